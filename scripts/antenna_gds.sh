#!/usr/bin/env bash
# ============================================================================
# antenna_gds.sh
# Antenna ratios on the GDS, with the metal and gates inside the macros
# ============================================================================
#
# Usage: antenna_gds.sh GDS TOPCELL OUT_DIR
#
# The kit's antenna deck counts a diode anywhere on a gate's net and then
# applies the with-diode limit (Ant.e, 20000). This check runs a copy of the
# kit's deck, written into OUT_DIR at run time, in which a diode or driver
# counts only on the layers at and above the metal that joins it to the gate,
# and every gate is held to the without-diode limit (Ant.b, 200) on the metal
# that its net holds before a diode joins. The copy is made by three edits of
# the kit's deck, and the check fails if any of them finds nothing to edit.
# It fails on any marker in the report, and on a missing tool, deck, report
# or report section.
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "antenna-gds: usage: antenna_gds.sh GDS TOPCELL OUT_DIR"
  exit 2
fi
gds=$1
topcell=$2
out=$3
threads=${ANTENNA_THREADS:-4}

fail() { echo "antenna-gds: FAIL: $*"; exit 1; }

command -v klayout >/dev/null 2>&1 || fail "klayout not found"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $deck_dir/antenna.drc ]] || fail "the kit's antenna deck $deck_dir/antenna.drc not found"
[[ -f $gds ]] || fail "$gds not found"

mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log" "$out/summary.txt"

# The three edits: no net counts as protected for the with-diode limit; each
# layer's ratio reads the diodes joined to the gate up to that layer; and a
# layer's metal counts as zero where such a diode is joined
for pattern in "area(d) > 0.16 ? 1 : 0" "{ var =>" "area(#{var})"; do
  grep -qF "$pattern" "$deck_dir/antenna.drc" || fail "the kit's deck has no '$pattern' to edit"
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
grep -qF '{ "d" => diode, var =>' "$out/strict.drc" || fail "the per-layer diode edit did not apply"
grep -qF "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc" || fail "the per-layer metal edit did not apply"
grep -qF "area(d) > 0.16 ? 1 : 0" "$out/strict.drc" && fail "the with-diode edit did not apply"
grep -qF "script_dir = '$deck_dir'" "$out/strict.drc" || fail "the rule folder edit did not apply"

echo "antenna-gds: $gds ($topcell), $threads threads"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
echo "antenna-gds: deck ran for $(( $(date +%s) - start )) s, exit $status"
[[ $status -eq 0 ]] || { tail -n 20 "$out/antenna.log"; fail "klayout exited with $status, see $out/antenna.log"; }
[[ -s $out/antenna.lyrdb ]] || fail "no report written"

python3 - "$out/antenna.lyrdb" "$out/summary.txt" <<'PYTHON'
import sys
import xml.etree.ElementTree as ElementTree

report, summary = sys.argv[1], sys.argv[2]
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    print(f"antenna-gds: FAIL: report not parsed: {error}")
    sys.exit(1)
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print("antenna-gds: FAIL: report has no categories or items section")
    sys.exit(1)
names = [category.findtext("name", "").strip("'") for category in categories.iter("category")]
for rule in ("Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_Metal5", "Ant.b_TopMetal2"):
    if rule not in names:
        print(f"antenna-gds: FAIL: rule {rule} missing from the report's categories")
        sys.exit(1)
counts = {}
lines = []
for item in items.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    values = [value.text or "" for value in item.iter("value")]
    lines.append(f"{category} {' '.join(values)[:200]}")
total = sum(counts.values())
with open(summary, "w") as output:
    output.write(f"{len(names)} rules, {total} markers\n")
    for category in sorted(counts):
        output.write(f"{category} {counts[category]}\n")
    for line in lines:
        output.write(line + "\n")
print(f"antenna-gds: {len(names)} rules, {total} markers")
for category in sorted(counts):
    print(f"antenna-gds:   {category}: {counts[category]}")
for line in lines[:20]:
    print(f"antenna-gds:   {line}")
if total:
    print("antenna-gds: FAIL")
    sys.exit(1)
print("antenna-gds: PASS")
PYTHON
