#!/usr/bin/env bash
# Protocol case runs with Verilator
set -u

cd "$(dirname "$0")/.."

# Take the RTL and the reference model from another tree when one is given
# (--tree DIR, with DIR/rtl and DIR/model), for a patched release
tree=.
prefix=
if [ "${1:-}" = "--tree" ]; then
  tree=${2:?--tree needs a folder}
  shift 2
  if [ ! -d "$tree/rtl" ] || [ ! -d "$tree/model" ]; then
    echo "$tree holds no rtl and model folders"
    echo "0 passed, 1 failed (the build)"
    exit 1
  fi
  prefix=${tree%/}/
fi
if [ "$tree" = . ]; then
  build=${BENCH_BUILD:-build/cases}
else
  build=${BENCH_BUILD:-build/cases_$(basename "$tree")}
fi
mkdir -p "$build"

# Write behavioural models of the kit cells that the RTL instantiates
cat > "$build/kit_cells.sv" <<'CELLS'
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
CELLS

# List the bench, the SRAM model and the RTL
{
  printf '%s\n' "${prefix}model/kamet_ntl_pkg.sv" "${prefix}model/kamet_ntl_model.sv"
  printf '%s\n' tb/kamet_tb_pkg.sv tb/kamet_engine.sv tb/kamet_link_peer.sv
  printf '%s\n' tb/kamet_reg_driver.sv tb/kamet_forward_check.sv tb/kamet_cases_tb.sv
  printf '%s\n' tb/fakeram_256x64.sv
  printf '%s\n' "$build/kit_cells.sv"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
    sed "s|^rtl/|${prefix}rtl/|"
} > "$build/files.f"

# Build
echo "building the case testbench in $build from ${prefix}rtl and ${prefix}model"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module kamet_cases_tb --Mdir "$build/obj" -o kamet_cases_tb -Itb \
    -f "$build/files.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed (the build)"
  exit 1
fi

# Take the runs from the arguments, else one per case
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  runs=(
    "+case=restart_apart +seed=1"
    "+case=restart_apart +seed=6"
    "+case=connect_while_unaligned +seed=2"
    "+case=connect_without_drain +seed=3"
    "+case=grant_while_pending +seed=4"
    "+case=return_send_and_drop +seed=5"
    "+case=flag_fall +seed=7"
    "+case=disconnect_buffered +seed=8"
    "+case=restart_during_hold +seed=9"
    "+case=credit_slip +seed=10"
    "+case=launch_fill +seed=9"
    "+case=loss_lane0_first +seed=11"
    "+case=loss_lane0_second +seed=12"
    "+case=cut_one_lane +seed=13"
    "+case=cut_both_lanes +seed=14"
  )
fi

# Run each one and judge it by its last line
passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  echo "running $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/kamet_cases_tb" $args +period_ns=0.847 > "$log" 2>&1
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
  simulated=$(grep -o 'finish at [0-9.]*[munp]s' "$log" | head -1 | sed 's/finish at /simulated /')
  printf '%-40s %s  %5.2f s  %s\n' "$name" "$verdict" "$seconds" "$simulated"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
done

echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc | cut -c1-6) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
