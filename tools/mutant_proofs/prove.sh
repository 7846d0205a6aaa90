#!/bin/sh
# usage: prove.sh NAME WORK, with SYNTH, EQUIV, SLOW_LIBS and PROOF_THREADS from make
set -eu

name=$1
work=$(realpath -m "$2")
config=tools/mutant_proofs/$name.cfg
test -f "$config" || { echo "FAIL $name: no $config"; exit 1; }

HINTS=
BLACKBOXES=
SETTLE=
. "$config"
BUDGET_S=${PROOF_BUDGET_S:-$BUDGET_S}

rm -rf "$work"
mkdir -p "$work/in" "$work/mutated"

# mutated copy of the sources
for file in $SOURCES; do
  mkdir -p "$work/mutated/$(dirname "$file")"
  cp "$file" "$work/mutated/$file"
done
patch -s -p1 -d "$work/mutated" < "$PATCH" > "$work/patch.log" 2>&1 \
  || { cat "$work/patch.log"; echo "FAIL $name: $PATCH does not apply"; exit 1; }
changed=0
for file in $SOURCES; do
  cmp -s "$file" "$work/mutated/$file" || changed=1
done
test $changed -eq 1 || { echo "FAIL $name: $PATCH changed nothing"; exit 1; }

libraries=
for lib in $SLOW_LIBS; do
  libraries="$libraries --lib $lib"
done
boxes=
for box in $BLACKBOXES; do
  boxes="$boxes --blackbox $box"
done

# the original as reference, the mutant as netlist
$SYNTH ref --top "$TOP" $libraries $boxes --findings "$work/in/findings.txt" -o "$work/in/reference.v" $SOURCES \
  > "$work/reference.log" 2>&1 || { tail -5 "$work/reference.log"; echo "FAIL $name: no reference"; exit 1; }
mutated_sources=
for file in $SOURCES; do
  mutated_sources="$mutated_sources $work/mutated/$file"
done
$SYNTH --top "$TOP" $libraries $boxes --same-polarity --registers keep --period 6667 --threads "$PROOF_THREADS" \
  --stages "$work/in/stages" -o "$work/in/mutant.v" $mutated_sources \
  > "$work/synthesis.log" 2>&1 || { tail -5 "$work/synthesis.log"; echo "FAIL $name: mutant not synthesized"; exit 1; }

hint_list="'in/stages'"
if [ -n "$HINTS" ]; then
  cp "$HINTS" "$work/in/relation.lec"
  hint_list="$hint_list, 'in/relation.lec'"
fi

liberty=
for lib in $SLOW_LIBS; do
  liberty="$liberty${liberty:+, }'$(realpath "$lib")'"
done

# functional mode, from the reset of the unit's own reset port
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/mutant.v', 'in/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$liberty]
mode: reset
reset: $RESET
reset_cycles: $RESET_TICKS
race: hold
golden_x: free
coarse_cells: true
clock: [$CLOCKS]
control_rule: off
constants: {scan_mode: 0, scan_enable: 0}
hints: [$hint_list]
threads: $PROOF_THREADS
budget_wall_s: $BUDGET_S
${SETTLE:+settle_on: $SETTLE}
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

status=0
(cd "$work" && $EQUIV --config job.yaml > run.log 2>&1) || status=$?
grep -m1 'Verdict:' "$work/run.log" | sed 's/^.*Verdict:/  verdict:/' || tail -3 "$work/run.log"

case $status in
  0) result=equivalent ;;
  1) result=different ;;
  2) result=undecided ;;
  *) result="refused (exit $status)" ;;
esac
if [ "$result" = "$EXPECT" ]; then
  echo "PASS $name: $result, as expected"
else
  echo "FAIL $name: $result, where $EXPECT was expected (see $work/run.log)"
  exit 1
fi
