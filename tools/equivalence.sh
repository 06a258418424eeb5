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

# Print what ended a run that did not pass
ended_by() {
  python3 - "$work/eqcheck_report.json" <<'PY2' || true
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit()
used = report.get('resources') or {}
figures = f"{used.get('wall_s', 0):.0f} s, {used.get('cpu_s', 0):.0f} s of CPU, {used.get('peak_rss_mb', 0)} MB"
if used.get('steps'):
    figures += f", {used['steps']} steps"
cause = f"its {report['budget']} budget" if report.get('budget') else 'the search, within its budgets'
print(f"equivalence: ended by {cause} ({figures}): {report.get('why', '')}")
PY2
}

# Check the kept certificate of an earlier pass, with no search. The
# search is not the same from run to run, and a rerun of files that once
# passed can end with no answer, while the check gives the same verdict on
# the same files. eqcheck's Lean checker refuses a certificate that does
# not fit these files, and the proof then searches as usual.
certificate=${EQUIV_CERT-$work/certificate}
if [ -n "$certificate" ]; then
  certificate=$(realpath -m "$certificate")
fi
pending=${certificate:+$certificate.new}
tries=${EQUIV_TRIES:-2}
if [ -n "$certificate" ] && [ -f "$certificate/head" ]; then
  echo "equivalence: checking the kept certificate $certificate"
  grep -v '^hints:' "$work/job.yaml" > "$work/check.yaml"
  rm -f "$work/eqcheck.log" "$work/eqcheck_report.json"
  start=$(date +%s)
  set +e
  (cd "$work" && eqcheck --config check.yaml --check "$certificate") > "$work/eqcheck.out" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  cp "$work/eqcheck.out" "$work/eqcheck_check.out"
  grep -E 'Verdict' "$work/eqcheck.out" | sed 's/^.*\] //' | head -2 || true
  if [ "$status" -eq 0 ]; then
    echo "equivalence: PASS in $seconds s (kept certificate, no search)"
    exit 0
  fi
  echo "equivalence: the kept certificate was not accepted (exit $status after $seconds s); proving with a search"
  rm -rf "$certificate"
fi

# Prove; only exit 0 is a pass, and 2 (no answer) is a failure. A proof
# that ends with no answer is run again, up to EQUIV_TRIES runs in all,
# and each run's verdict is printed. A pass is always a certified proof,
# and its certificate is kept for the check above. A difference (exit 1)
# or a refusal is never run again.
keep=()
if [ -n "$certificate" ]; then
  rm -rf "$certificate" "$pending"
  keep=(--keep "$pending")
fi
try=1
while :; do
  echo "equivalence: proving, at most $EQUIV_BUDGET_S s (run $try of at most $tries)"
  rm -rf "$work/eqcheck.log" "$work/eqcheck_report.json" ${pending:+"$pending"}
  start=$(date +%s)
  set +e
  (cd "$work" && eqcheck --config job.yaml "${keep[@]}") > "$work/eqcheck.out" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  cp "$work/eqcheck.out" "$work/eqcheck_run$try.out"
  grep -E 'Verdict|Found difference' "$work/eqcheck.out" | sed 's/^.*\] //' | head -8 || true
  if [ "$status" -ne 0 ]; then
    ended_by
  fi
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
  if [ -n "$certificate" ] && [ -d "$pending" ]; then
    mv "$pending" "$certificate"
  fi
  echo "equivalence: PASS in $seconds s (run $try of at most $tries)"
else
  rm -rf ${pending:+"$pending"}
  echo "equivalence: FAIL, exit $status after $seconds s in run $try of at most $tries (1 differs, 2 no answer, 3 to 5 refused or not run)"
fi
exit "$status"
