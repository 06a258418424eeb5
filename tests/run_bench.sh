#!/usr/bin/env bash
# Testbench runs with Verilator
set -u

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Write behavioural models of the kit cells that the RTL instantiates
cat > "$build/kit_cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx2_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule

module BUFx4_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = A;
endmodule
EOF

# List the bench, the SRAM model and every RTL file
{
  printf '%s\n' model/kamet_ntl_pkg.sv model/kamet_ntl_model.sv
  printf '%s\n' tb/kamet_tb_pkg.sv tb/kamet_engine.sv tb/kamet_link_peer.sv
  printf '%s\n' tb/kamet_reg_driver.sv tb/kamet_forward_check.sv tb/kamet_credit_check.sv tb/kamet_ntl_tb.sv
  printf '%s\n' tb/fakeram_256x64.sv
  printf '%s\n' "$build/kit_cells.sv"
  ls rtl/*.sv
} > "$build/files.f"

# Build
echo "building the testbench in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module kamet_ntl_tb --Mdir "$build/obj" -o kamet_ntl_tb \
    -f "$build/files.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed (the build)"
  exit 1
fi

# Take the runs from the design description
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "0 passed, 1 failed (no runs listed)"
  exit 1
fi

# Run each one and judge it by its last line
passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/kamet_ntl_tb" $args +period_ns=0.847 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %s  %5.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
done

echo "the runs took $(echo "$(date +%s.%N) - $total_start" | bc | cut -c1-6) s together"

# Run the listed cases that must fail, each with the message that shows why
misses=0
while IFS='|' read -r args message; do
  case "$args" in
    ''|'#'*) continue ;;
  esac
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/kamet_ntl_tb" $args +period_ns=0.847 > "$log" 2>&1
  if grep -q 'BENCH FAIL' "$log" && ! grep -q '^BENCH PASS$' "$log" && grep -qF "$message" "$log"; then
    verdict="FAILS AS IT MUST"
  else
    verdict="MISS, it must fail with: $message"
    misses=$((misses + 1))
  fi
  printf '%-32s %s\n' "$name" "$verdict"
  grep -m 2 -F "$message" "$log" | sed 's/^/    /'
done < tests/cases/bench_failing.txt

echo "$passed passed, $failed failed, $misses failing cases missed"
[ "$failed" -eq 0 ] && [ "$misses" -eq 0 ]
