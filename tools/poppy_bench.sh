#!/usr/bin/env bash
# Testbench runs in Poppy, four-state
set -u

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}/poppy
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

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# Start the design from X, or from the state that START names (0, 1 or random:SEED)
start=()
if [ -n "${START:-}" ]; then
  start=(--two-state="$START" --two-state-module kamet_ntl)
  echo "design registers start as $START"
fi

# Run each one; poppy exits 1 on $error or a failed assertion
passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  timeout 300 poppy sim -f "$build/files.f" --top kamet_ntl_tb "${start[@]}" $args +period_ns=0.847 > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %s  %s\n' "$name" "$verdict" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 'ERROR\|BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
