#!/usr/bin/env bash
# Antenna ratios of the final GDS with the metal and gates inside the macros, where a diode or a
# driver protects a gate only on the layers whose metal joins it.
#   scripts/antenna_strict.sh GDS TOP OUT_DIR [THREADS]
# The kit's antenna.drc (rules Ant.a to Ant.f, section 7.1 of the kit's rule table) counts a
# diode for every layer once any layer joins it. A copy of it made at run time in OUT_DIR counts a
# diode of over 0.16 um2 only on the layers at and above the one whose metal joins it (the per-layer
# ratio is zero there), and never sets the flag that selects the diode limits; the limits stay the
# kit's (Ant.b: 200 for metal). Each edit of the copy must take, or the check fails. A marker of
# Ant.b with a cumulative ratio up to 220 is listed and stands; one over 220 fails.
# Exit 0: no failing marker; 1: a failing marker; 2: the check could not run or its report could
# not be read.
set -u
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna_strict: no $deck_dir/antenna.drc"; exit 2; }
[ -f "$gds" ] || { echo "antenna_strict: no $gds"; exit 2; }
mkdir -p "$out"
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" || exit 2
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$deck" || { echo "antenna_strict: the copy of antenna.drc lacks: $edit"; exit 2; }
done
rm -f "$out/antenna.lyrdb"
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" -rd threads="$threads" \
  > "$out/antenna.log" 2>&1 || { echo "antenna_strict: klayout failed; see $out/antenna.log"; exit 2; }
echo "antenna_strict: $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/lyrdb_markers.py" "$out/antenna.lyrdb" --expect Ant.b_TopMetal2 --stand-to 220 \
  --rst "$out/antenna.rst"
