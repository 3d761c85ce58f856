#!/bin/bash
# antenna_strict.sh GDS TOPCELL REPORT: runs the kit's antenna deck made stricter, so that a protection
# diode counts only where the net reaches it below the layer being checked (the kit's deck counts a diode
# that only a higher metal joins). Writes the deck next to the report and prints the rules that fire.
# A report, not a check: it passes or fails nothing.
set -eo pipefail
gds=$1
top=$2
report=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=${report%.lyrdb}.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report"
grep -o "<category>[^<]*</category>" "$report" | sort | uniq -c || echo "antenna_strict: no rule fired"
