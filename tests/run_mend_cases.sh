#!/usr/bin/env bash
# Mend case runs with Verilator
set -u

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--tree DIR] [--define NAME=VALUE ...] [RUN ...]"
  echo "  DIR holds rtl, model and tb (the worktree itself by default)"
  echo "  NAME=VALUE is a design define, such as KAMET_CORE_PERIOD_PS=769 or KAMET_NUM_CPORTS=16"
  echo "  RUN is one quoted set of plusargs, such as \"+case=tx_word_whole +seed=1\""
}

# Read the source copy and the defines
tree=.
defines=()
while [ "$#" -gt 0 ]; do
  case "$1" in
    --tree) tree=${2:?--tree needs a folder}; shift 2 ;;
    --define) defines+=("${2:?--define needs NAME=VALUE}"); shift 2 ;;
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

# Keep one build for each source copy and set of defines
tag=$(basename "$(cd "$tree" && pwd)")
for define in "${defines[@]}"; do
  tag=${tag}_$(echo "$define" | tr '=' '_')
done
build=${BENCH_BUILD:-build/mend_cases/$tag}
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

# List the copy's model and bench modules, this bench top and the copy's RTL
description=${prefix}design.json
[ -f "$description" ] || description=design.json
{
  printf '%s\n' "${prefix}model/kamet_ntl_pkg.sv" "${prefix}model/kamet_ntl_model.sv"
  printf '%s\n' "${prefix}tb/kamet_tb_pkg.sv" "${prefix}tb/kamet_engine.sv" "${prefix}tb/kamet_link_peer.sv"
  printf '%s\n' "${prefix}tb/kamet_reg_driver.sv" "${prefix}tb/kamet_forward_check.sv"
  printf '%s\n' "${prefix}tb/fakeram_256x64.sv" tb/kamet_mend_cases_tb.sv
  printf '%s\n' "$build/kit_cells.sv"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$description" |
    sed "s|^rtl/|${prefix}rtl/|"
} > "$build/files.f"

# Build
flags=()
for define in "${defines[@]}"; do
  flags+=("+define+$define")
done
echo "building the mend case testbench in $build from ${prefix:-./}rtl${defines[*]:+ with ${defines[*]}}"
build_start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 "${flags[@]}" \
    --top-module kamet_mend_cases_tb --Mdir "$build/obj" -o kamet_mend_cases_tb \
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
    "+case=tx_word_whole +seed=1"
    "+case=tx_word_whole +seed=2"
    "+case=rx_segment_rate +seed=1"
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
  timeout 300 "$build/obj/kamet_mend_cases_tb" $args > "$log" 2>&1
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
  simulated=$(grep -o 'finish at [0-9.]* ns' "$log" | head -1 | sed 's/finish at /simulated /')
  printf '%-36s %s  %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$simulated"
  grep '^FIGURE' "$log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    grep -m 8 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
done

echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc | cut -c1-6) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
