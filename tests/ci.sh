#!/usr/bin/env bash
# Continuous integration steps
set -u

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log and count its verdict
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -25 "$log"
  fi
}

# Run steps in the background, one after another in a lane of their own,
# beside the steps that follow; each step's verdict is counted by
# finish_background at the end. A lane runs the words of each step through
# bash, so a step is given as one quoted command.
background_steps=()
background_pids=()
lane() {
  local entry name
  for entry in "$@"; do
    name=${entry%%=*}
    background_steps+=("$name")
    echo "ci: $name: queued in a background lane: ${entry#*=}"
  done
  ( for entry in "$@"; do
      name=${entry%%=*}
      start=$SECONDS
      if bash -c "${entry#*=}" > "build/ci/$name.log" 2>&1; then status=0; else status=1; fi
      echo "$status $((SECONDS - start))" > "build/ci/$name.status"
    done ) &
  background_pids+=("$!")
}
step_background() {
  local name=$1
  shift
  lane "$name=$*"
}
finish_background() {
  local name pid status seconds
  for pid in "${background_pids[@]}"; do
    wait "$pid"
  done
  for name in "${background_steps[@]}"; do
    if read -r status seconds < "build/ci/$name.status" 2>/dev/null && [ "$status" = 0 ]; then
      passed=$((passed + 1))
      echo "ci: $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: $name FAILED in ${seconds:-?} s; last lines of build/ci/$name.log:"
      tail -25 "build/ci/$name.log"
    fi
  done
}
rm -f build/ci/*.status

# Make the patched copy of the sources and every grade's design description
# first, since the benches in the background read them
step sources bash -c "make --no-print-directory GRADE=1180 eco1-source fix1-source && \
  for grade in 1300 1300_spare 1300_fix c16; do make --no-print-directory GRADE=\$grade grade-source || exit 1; done"

# Check the sources, the testbenches, their coverage and their mutants of
# releases 1.0, 1.1 (ECO 1), 2.0, 2.2, 2.3 and 3.0 (the 16-CPort
# derivative), in three lanes beside the flows. Release 2.1's sources and
# benches are release 2.2's, whose spare cells are made in the layout. The
# fix 1 cases must also fail on release 2.2's sources, which have both
# faults that they check.
only="--only lock,design,bench,coverage,mutants"
lane "bench=signoff run signoff/kamet_ntl.toml $only --out build/signoff/ci-bench" \
  "eco-bench=signoff run signoff/kamet_ntl_eco1.toml $only --out build/signoff/ci-eco-bench"
lane "grade-bench=signoff run signoff/kamet_ntl_1300.toml $only --out build/signoff/ci-grade-bench" \
  "spare-bench=signoff run signoff/kamet_ntl_1300_spare.toml $only --out build/signoff/ci-spare-bench" \
  "fix-cases-bad=make --no-print-directory fix-cases-bad"
lane "fix-bench=signoff run signoff/kamet_ntl_1300_fix.toml $only --out build/signoff/ci-fix-bench" \
  "c16-bench=signoff run signoff/kamet_ntl_c16.toml $only --out build/signoff/ci-c16-bench"

# Run the flow at full size and its checks, and prove its last netlist
# equal to the RTL. The proof must also fail on a netlist with a wrong
# register; that proof can take about 20 minutes on 4 threads, and it
# touches only its own folder of the checks, so it runs beside the later
# steps.
step flow make ci-flow
step equivalence make equivalence
step_background equivalence-bad make equivalence-bad

# Run release 1.1's ECO on the routed design and prove the ECO's netlist
# equal to the patched RTL
step eco make eco1-ci

# Run release 2.3's flow with the spare cells through detailed routing
# with its checks, and prove its routed netlist equal to its RTL. Releases
# 2.0 to 2.2 run the same flow scripts on other sources and settings (2.2
# differs only by its sources, 2.1 by the spares, 2.0 by the SRAM clock
# gates and stacks), so for time they are left to their sign-off targets
# (the README says so). The checks' bad inputs ran on release 1.0's layout
# above, with the same scripts, so they are not repeated here. Release
# 2.2's metal-only ECO rehearsal is left to make rehearsal-signoff as well.
step fix-flow make GRADE=1300_fix place-check route-check
step fix-equivalence make GRADE=1300_fix equivalence

# Run the 16-CPort derivative's flow through detailed routing with its
# checks, and prove its routed netlist equal to its RTL
step c16-flow make GRADE=c16 place-check route-check
step c16-equivalence make GRADE=c16 equivalence

finish_background
echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
