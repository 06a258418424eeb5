#!/usr/bin/env bash
# Speed grade case runs with Verilator
set -u

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--tree DIR] [--define NAME=VALUE] [--period NS] [RUN ...]"
  echo "  DIR holds rtl, model and tb (build/eco1/source for release 1.1)"
  echo "  RUN is one quoted set of plusargs, such as \"+case=restart_pause +seed=1\""
}

# Read the source copy, the define and the core period
tree=.
define=
period=0.847
while [ "$#" -gt 0 ]; do
  case "$1" in
    --tree) tree=${2:?--tree needs a folder}; shift 2 ;;
    --define) define=${2:?--define needs NAME=VALUE}; shift 2 ;;
    --period) period=${2:?--period needs a value in ns}; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    --*) usage; echo "0 passed, 1 failed (the arguments)"; exit 1 ;;
    *) break ;;
  esac
done
for folder in rtl model tb; do
  if [ ! -d "$tree/$folder" ]; then
    echo "$tree holds no $folder folder"
    echo "0 passed, 1 failed (the build)"
    exit 1
  fi
done
prefix=${tree%/}/
[ "$tree" = . ] && prefix=

# Keep one build for each source copy and define
tag=$(basename "$(cd "$tree" && pwd)")
[ -n "$define" ] && tag=${tag}_$(echo "$define" | tr '=' '_')
build=${BENCH_BUILD:-build/grade_cases/$tag}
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

# List the copy's model and bench modules, the new bench top and the RTL
{
  printf '%s\n' "${prefix}model/kamet_ntl_pkg.sv" "${prefix}model/kamet_ntl_model.sv"
  printf '%s\n' "${prefix}tb/kamet_tb_pkg.sv" "${prefix}tb/kamet_engine.sv" "${prefix}tb/kamet_link_peer.sv"
  printf '%s\n' "${prefix}tb/kamet_reg_driver.sv" "${prefix}tb/kamet_forward_check.sv"
  printf '%s\n' "${prefix}tb/fakeram_256x64.sv" tb/kamet_grade_cases_tb.sv
  printf '%s\n' "$build/kit_cells.sv"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
    sed "s|^rtl/|${prefix}rtl/|"
} > "$build/files.f"

# Build
defines=()
[ -n "$define" ] && defines=("+define+$define")
echo "building the grade case testbench in $build from ${prefix:-./}rtl${define:+ with $define}"
build_start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 "${defines[@]}" \
    --top-module kamet_grade_cases_tb --Mdir "$build/obj" -o kamet_grade_cases_tb \
    -f "$build/files.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed (the build)"
  exit 1
fi
echo "build took $(echo "$(date +%s.%N) - $build_start" | bc | cut -c1-6) s"

# Take the runs from the arguments, else the default list
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  runs=(
    "+case=restart_pause +seed=1"
    "+case=restart_pause +seed=2"
    "+case=restart_pause +seed=3"
  )
fi

# Run each one at the core period and judge it by its last line
passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$build/$name,period_ns=$period.log"
  echo "running $name at $period ns"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/kamet_grade_cases_tb" $args +period_ns=$period > "$log" 2>&1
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
    grep -m 8 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
done

echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc | cut -c1-6) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
