#!/bin/sh
# Strict antenna check of a GDS
# The kit's deck counts a diode that only a higher metal joins, so it passes antennas at the inputs
# of a hardened partition, whose abstract carries no gate area. This copy counts no such diode.
set -eu
gds=$1
test -s "$gds" || { echo "FAIL: strict antenna: no GDS at $gds"; exit 1; }
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# KLayout resolves a relative report path from the GDS folder
out=$(cd "$out" && pwd)

# Derive the strict deck from the kit's
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict_antenna.drc"
if cmp -s "$deck_dir/antenna.drc" "$out/strict_antenna.drc"; then
  echo "FAIL: the deck was not changed"
  exit 1
fi

# Run it
echo "Running the strict antenna deck on $gds"
klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1
test -s "$out/antenna.lyrdb" || { echo "FAIL: strict antenna: no report"; exit 1; }
echo "Report in $out/antenna.lyrdb"

# Judge the ratios
python3 "$(dirname "$0")/antenna_summary.py" "$out/antenna.lyrdb" --limit 220 | tee "$out/antenna_summary.txt"
