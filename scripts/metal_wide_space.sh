#!/usr/bin/env bash
# Wide-line spacing Mn.e and Mn.f on Metal2 to Metal5 of a GDS (scripts/metal_wide_space.drc),
# with the values of the kit's rule table.
#   scripts/metal_wide_space.sh GDS TOP OUT_DIR [THREADS]
# Exit 0: no marker; 1: a marker; 2: the check could not run or its report could not be read.
set -u
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${4:-4}
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
[ -f "$rules" ] || { echo "metal_wide_space: no $rules"; exit 2; }
[ -f "$gds" ] || { echo "metal_wide_space: no $gds"; exit 2; }
mkdir -p "$out"
rm -f "$out/wide_space.lyrdb"
start=$(date +%s)
klayout -b -r "$(dirname "$0")/metal_wide_space.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/wide_space.lyrdb" -rd rules="$rules" -rd threads="$threads" > "$out/wide_space.log" 2>&1 \
  || { echo "metal_wide_space: klayout failed; see $out/wide_space.log"; exit 2; }
echo "metal_wide_space: $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/lyrdb_markers.py" "$out/wide_space.lyrdb" --expect M2.e M2.f M3.e M3.f M4.e M4.f M5.e M5.f \
  --rst "$out/wide_space.rst"
