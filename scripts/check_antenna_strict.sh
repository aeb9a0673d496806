#!/usr/bin/env bash
# Antenna check of a GDS with the kit's deck made stricter
#
#   check_antenna_strict.sh GDS TOPCELL OUTDIR
#
# The kit's antenna deck credits a gate with the diffusion of a driver that
# only a higher metal joins, so nets that cross an SRAM's edge can break the
# rule at a lower metal and still pass. This copy of the deck, made at run
# time from the installed kit, gives every net without a diode of its own
# the limit for a gate without a diode. Any marker fails the check, as does
# a kit deck that the edits no longer match, or a missing or unread report.
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: check_antenna_strict.sh GDS TOPCELL OUTDIR"
  exit 2
fi
gds=$(realpath "$1")
top=$2
out=$3
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${THREADS:-4}

fail() {
  echo "check_antenna_strict: FAIL: $*"
  exit 1
}

[[ -f "$gds" ]] || fail "no GDS at $1"
[[ -f "$deck_dir/antenna.drc" ]] || fail "no kit deck at $deck_dir/antenna.drc"
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

# Make the strict deck: no net counts as having a diode, a net whose own
# diode is larger than 0.16 um2 gets a ratio of 0, and the deck's helper
# scripts are found in the kit
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
if [[ "$changed" -ne 4 ]]; then
  fail "the edits changed $changed lines of the kit's deck instead of 4; the deck is not the one they were written for"
fi

echo "check_antenna_strict: $gds ($top) with $threads threads"
start=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
echo "check_antenna_strict: klayout ended with $status after $((SECONDS - start)) s"
[[ $status -eq 0 ]] || fail "klayout failed, see $out/antenna.log"
[[ -s "$out/antenna.lyrdb" ]] || fail "no report at $out/antenna.lyrdb"

python3 - "$out/antenna.lyrdb" <<'EOF'
import collections
import sys
import xml.etree.ElementTree as ElementTree

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"check_antenna_strict: FAIL: report not read: {error}")
    sys.exit(1)
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    print("check_antenna_strict: FAIL: the report names no rule")
    sys.exit(1)
markers = collections.Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
for rule, count in sorted(markers.items()):
    print(f"check_antenna_strict: {rule}: {count} markers")
total = sum(markers.values())
print(f"check_antenna_strict: {len(rules)} rules, {total} markers")
sys.exit(1 if total else 0)
EOF
status=$?
[[ $status -eq 0 ]] || fail "antenna markers, see $out/antenna.lyrdb"
echo "check_antenna_strict: pass"
