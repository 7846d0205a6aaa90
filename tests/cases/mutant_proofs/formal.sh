#!/bin/sh
# usage: formal.sh NAME WORK
set -eu

name=$1
work=$(realpath -m "$2")
cases=tests/cases/mutant_proofs

mutant_patch=
case $name in
  fall_frame_unreset|fall_frame_stuck|rise_frame_unreset)
    job=fall_frame_unreset
    sources="rtl/common/es_pkg.sv rtl/common/clock_mux.sv rtl/common/reset_sync.sv rtl/common/clock_gate.sv
      rtl/partition/lane_receiver.sv $cases/formal_cells.sv $cases/fall_frame_miter.sv"
    mutant_patch=$cases/$name.patch
    expect=$([ "$name" = fall_frame_unreset ] && echo PASS || echo FAIL)
    ;;
  seq_beats_valid_unreset)
    job=seq_beats_valid_unreset
    sources="rtl/common/es_pkg.sv rtl/common/clock_mux.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv
      rtl/common/sync_cell.sv rtl/partition/partition_port.sv $cases/formal_cells.sv $cases/beats_valid_miter.sv"
    expect=PASS
    ;;
  active_enable_unreset)
    job=active_enable_unreset
    sources="rtl/common/es_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/top/config_regs.sv
      $cases/formal_cells.sv $cases/active_enable_miter.v"
    mutant_patch=$cases/$name.patch
    expect=PASS
    ;;
  *)
    echo "FAIL $name: no formal proof of that name"
    exit 1
    ;;
esac

rm -rf "$work"
mkdir -p "$work/mutated"
for file in $sources; do
  cp "$file" "$work/"
done
cp "$cases/$job.sby" "$work/"

# the mutated module, as the sign-off changes it, under a name of its own
if [ -n "$mutant_patch" ]; then
  target=$(sed -n 's#^+++ b/##p' "$mutant_patch")
  module=$(basename "$target" .sv)
  mkdir -p "$work/mutated/$(dirname "$target")"
  cp "$target" "$work/mutated/$target"
  patch -s -p1 -d "$work/mutated" < "$mutant_patch" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; echo "FAIL $name: $mutant_patch does not apply"; exit 1; }
  cmp -s "$target" "$work/mutated/$target" && { echo "FAIL $name: $mutant_patch changed nothing"; exit 1; }
  sed "s/^module $module\\b/module ${module}_mutant/" "$work/mutated/$target" > "$work/${module}_mutant.sv"
fi

status=0
(cd "$work" && timeout 1800 sby -f "$job.sby" > run.log 2>&1) || status=$?
result=$(cat "$work/$job/status" 2>/dev/null | cut -d' ' -f1)
result=${result:-ERROR}
if [ "$result" = "$expect" ]; then
  echo "PASS $name: $result, as expected"
else
  echo "FAIL $name: $result (exit $status), where $expect was expected (see $work/run.log)"
  exit 1
fi
