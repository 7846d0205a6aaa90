#!/bin/bash
# the kit's antenna deck, changed so that a protection diode counts only on the layers that already join it to the
# gate. the kit's own deck counts a diode that only a higher metal joins, and so passes a gate whose lower wires break
# the ratio before that metal is made.
set -euo pipefail

gds=$1
top=$2
out=$3

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$gds" "$decks/antenna.drc"; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing or empty input $file"
    exit 1
  fi
done

mkdir -p "$out"
name=antenna_strict
deck=$out/$name.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"

# the deck must have taken all three edits, or it would run as the kit's own
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  if ! grep -qF "$pattern" "$deck"; then
    echo "FAIL the kit's antenna deck no longer takes the edit: $pattern"
    exit 1
  fi
done

# the kit's deck as it stands, for the self-test
if [ "${ANTENNA_KEEP_DIODES:-0}" = 1 ]; then
  name=antenna_kit
  deck=$decks/antenna.drc
fi

report=$(realpath -m "$out/$name.lyrdb")
rm -f "$report"
klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$report" -rd threads=1 \
  > "$out/$name.log" 2>&1
python3 scripts/antenna_report.py "$report"
