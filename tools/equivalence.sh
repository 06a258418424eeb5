#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -eu -o pipefail

: "${EQUIV_DIR:?}" "${EQUIV_TOP:?}" "${EQUIV_RTL:?}" "${EQUIV_LIBS:?}" "${EQUIV_NETLIST:?}"
: "${EQUIV_STAGES:?}" "${EQUIV_CLOCKS:?}"
EQUIV_HOLD=${EQUIV_HOLD:-}
EQUIV_DEFINES=${EQUIV_DEFINES:-}
EQUIV_REMOVE_PORTS=${EQUIV_REMOVE_PORTS:-}
EQUIV_BUDGET_S=${EQUIV_BUDGET_S:-1800}
EQUIV_THREADS=${EQUIV_THREADS:-4}

# Work in the real folder, with every input one folder below it, because
# eqcheck refuses paths through a symbolic link and inputs beside its job
mkdir -p "$EQUIV_DIR"
work=$(cd -P "$EQUIV_DIR" && pwd)
rm -rf "$work/in" "$work/eqcheck.log" "$work/eqcheck_report.json"
mkdir -p "$work/in"
echo "equivalence: working in $work"

for file in "$EQUIV_NETLIST" $EQUIV_LIBS; do
  if [ ! -f "$file" ]; then
    echo "equivalence: FAIL missing input $file"
    exit 1
  fi
done
for stages in $EQUIV_STAGES; do
  if [ ! -d "$stages" ]; then
    echo "equivalence: FAIL missing synthesis stages $stages"
    exit 1
  fi
done

# Write the reference from the RTL without the ports that the netlist rewires
echo "equivalence: writing the reference of $EQUIV_TOP"
ref_options=()
for library in $EQUIV_LIBS; do
  ref_options+=(--lib "$library")
done
for port in $EQUIV_REMOVE_PORTS; do
  ref_options+=(--remove-port "$port")
done
for define in $EQUIV_DEFINES; do
  ref_options+=(-D "$define")
done
gatesyn ref --top "$EQUIV_TOP" "${ref_options[@]}" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1
if grep -q '^stop' "$work/in/ref.findings"; then
  echo "equivalence: FAIL the reference was refused"
  grep '^stop' "$work/in/ref.findings"
  exit 1
fi

# Copy the netlist without the same ports. They stay as plain wires, so the
# cells that drive them are still read.
echo "equivalence: copying $EQUIV_NETLIST"
python3 - "$EQUIV_TOP" "$EQUIV_NETLIST" "$work/in/netlist.v" $EQUIV_REMOVE_PORTS <<'PY'
import re
import sys

top, source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r'module\s+' + re.escape(top) + r'\s*\(([^;]*)\);', text)
names = [name.strip() for name in header.group(1).split(',')]
for port in ports:
    declaration = re.compile(r'^(\s*)output(\s*\[[^]]+\])?\s+' + re.escape(port) + r'\s*;', re.M)
    text, count = declaration.subn(lambda m: m.group(1) + 'wire' + (m.group(2) or '') + ' ' + port + ';', text)
    if port not in names or count != 1:
        sys.exit(f'equivalence: output {port} not found in {source}')
    names.remove(port)
text = text[:header.start(1)] + ',\n    '.join(names) + text[header.end(1):]
open(target, 'w').write(text)
PY
# Copy each synthesis's inner stages as hints. A metal-only ECO's netlist
# needs both the release's and the patched RTL's, because its untouched
# logic comes from the first and its patch from the second.
hints=""
count=0
for stages in $EQUIV_STAGES; do
  count=$((count + 1))
  cp -r "$stages" "$work/in/stages_$count"
  hints+="'in/stages_$count', "
done

# Write the job. Several clocks need control_rule off, so glitches and
# crossings are left to the crossing check.
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
libraries=$(printf "'%s', " $EQUIV_LIBS)
constants=""
for hold in $EQUIV_HOLD; do
  constants+="${hold%%=*}: ${hold#*=}, "
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [${libraries%, }]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [${clocks%, }]"
  echo "control_rule: off"
  [ -n "$constants" ] && echo "constants: {${constants%, }}"
  echo "hints: [${hints%, }]"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "report_json: eqcheck_report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass, and 2 (no answer) is a failure. The search
# is not the same from run to run: a proof that ends with no answer is run
# again, up to EQUIV_TRIES runs in all, and each run's verdict is printed.
# A pass is always a certified proof; a difference (exit 1) or a refusal is
# never run again.
tries=${EQUIV_TRIES:-2}
try=1
while :; do
  echo "equivalence: proving, at most $EQUIV_BUDGET_S s (run $try of at most $tries)"
  rm -f "$work/eqcheck.log" "$work/eqcheck_report.json"
  start=$(date +%s)
  set +e
  (cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  cp "$work/eqcheck.out" "$work/eqcheck_run$try.out"
  grep -E 'Verdict|Found difference' "$work/eqcheck.out" | sed 's/^.*\] //' | head -8 || true
  if [ "$status" -ne 2 ] || [ "$try" -ge "$tries" ]; then
    break
  fi
  echo "equivalence: run $try ended with no answer (exit 2) after $seconds s; running the proof again"
  try=$((try + 1))
done
point=$(grep -m1 'Found difference for PO:' "$work/eqcheck.out" | sed 's/^.*PO: //; s/ (index.*//' || true)
if [ -n "$point" ]; then
  echo "equivalence: first difference at $point"
fi
if [ "$status" -eq 0 ]; then
  echo "equivalence: PASS in $seconds s (run $try of at most $tries)"
else
  echo "equivalence: FAIL, exit $status after $seconds s in run $try of at most $tries (1 differs, 2 no answer, 3 to 5 refused or not run)"
fi
exit "$status"
