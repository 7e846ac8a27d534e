#!/bin/bash
# Antenna ratios on a level's GDS, with a driver or diode counted only from
# the metal that joins it
#
# The sign-off command's antenna check and the router's check_antennas read
# the routed database, where the gates and metal inside the memories and the
# partitions' abstracts are not seen. The kit's antenna deck reads the GDS
# but counts a diode or driver for every layer once any layer joins it. This
# check runs a copy of the kit's deck, made at run time in the build folder,
# that counts a layer's metal unless a diode or driver is joined to the gate
# through that layer or one below, against the kit's limits (Ant.b 200 for
# the cumulative metal, Ant.d 20 for the cumulative vias). A partition's
# GDS takes over half an hour.

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:-khojak_lane_pair}
gds=${STRICT_GDS:-build/$level/6_final.gds}
topcell=${STRICT_TOPCELL:-$level}
out=${STRICT_OUT:-build/$level/strict_antennas}
threads=${THREADS:-4}
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "strict antennas: FAIL, $*"
  exit 1
}

command -v klayout > /dev/null || fail "klayout is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$decks/antenna.drc" ] || fail "the kit's deck $decks/antenna.drc is missing"
[ -f "$gds" ] || fail "$gds is missing"
rm -rf "$out"
mkdir -p "$out"
# klayout reads a relative report path from the layout's folder
out=$(realpath "$out")
gds=$(realpath "$gds")

# The stricter copy: no diode flag for the whole net; each layer's ratio is 0
# where a diode or driver of over 0.16 um2 is joined up to that layer
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
# Each change must have been made exactly once, or the copy checks something else
expect_once() {
  local count
  count=$(grep -c -F -- "$1" "$out/strict.drc")
  [ "$count" -eq 1 ] || fail "the deck copy has $count lines with '$1', expected 1 (the kit's deck changed)"
}
expect_once "put('has_diode', 0)"
expect_once '{ "d" => diode, var => eval(layer.to_s) }'
expect_once "area(d) > 0.16 ? 0 : area(#{var}) / area"
expect_once "script_dir = '$decks'"

echo "strict antennas: $gds, top cell $topcell, $threads threads"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1 || fail "klayout stopped, see $out/klayout.log"
grep -q "ERROR\|Error" "$out/klayout.log" && fail "klayout logged an error, see $out/klayout.log"
echo "strict antennas: klayout took $(( $(date +%s) - start )) s"
python3 flow/strict_antennas/report.py "$out/antenna.lyrdb" "$out/report.txt" "$topcell"
