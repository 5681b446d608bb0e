#!/usr/bin/env bash
# Usage: check_antennas_gds.sh GDS TOP_CELL OUT_DIR
set -uo pipefail
gds=$(realpath -m "$1")
top_cell=$2
out=$(realpath -m "$3")

fail() {
  echo "FAIL: antennas in $gds: $*"
  exit 1
}

# STRICT DECK
# The kit's antenna deck takes a net as protected once any diode is on it, even one that a higher metal joins
# only after the lower wires are etched. A copy in the build folder counts the metal of every net against its
# gates alone, as if it had no diode, which catches a long wire of the top on a partition's input whose
# diode sits in the partition.
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "the kit's antenna deck is missing"
[ -f "$gds" ] || fail "no layout"
mkdir -p "$out" || fail "cannot write $out"
deck=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
  "$deck_dir/antenna.drc" > "$deck" || fail "cannot write the deck"
[ "$(grep -c "put('has_diode', 0)" "$deck")" -eq 1 ] || fail "the diode flag was not cleared in the deck"
[ "$(grep -c '"d" => diode, var =>' "$deck")" -eq 1 ] || fail "the diode was not joined to the ratios in the deck"
[ "$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' "$deck")" -eq 1 ] || fail "the ratios were not changed in the deck"

# RUN
# KLayout takes a relative report path from the layout's folder, so every path here is absolute.
report=$out/antenna.lyrdb
rm -f "$report"
timeout 7200 klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top_cell" -rd report="$report" \
  > "$out/antenna.log" 2>&1 || fail "the deck stopped (see $out/antenna.log)"
[ -f "$report" ] || fail "no report"
grep -q '<name>Ant.i</name>' "$report" || fail "the report ends before the last rule"

# MARKERS
markers=$(grep -c '<item>' "$report")
echo "     $markers markers in $report"
if [ "$markers" -ne 0 ]; then
  grep -o "<category>[^<]*</category>" "$report" | sort | uniq -c | sed 's/^/     /'
  fail "$markers markers"
fi
echo "PASS: antennas in $gds, no marker"
