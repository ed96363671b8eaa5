#!/usr/bin/env bash
# Antenna check with the kit's deck, crediting no diode that only a higher
# metal joins to the gate
#
# The kit's antenna deck counts a net's diode at every layer once any layer
# joins it, so a gate whose driver is reached only above Metal2 passes even
# when its Metal2 alone is over the ratio at the time Metal2 is etched. This
# derives a stricter deck from the kit's, in the output folder, and lists
# every gate that it marks with the ratios of that gate's net. It fails when
# any gate is marked.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT [THREADS]
set -euo pipefail

gds=$1
topcell=$2
out=$3
threads=${4:-2}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $decks/antenna.drc ]] || { echo "FAIL no antenna deck in $decks"; exit 1; }
[[ -f $gds ]] || { echo "FAIL $gds is missing"; exit 1; }
mkdir -p "$out"

# Stricter deck
# The two edits must each change the deck, or the kit's deck has moved on.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || { echo "FAIL the diode flag edit did not apply"; exit 1; }
grep -q '"d" => diode, var =>' "$out/strict.drc" || { echo "FAIL the ratio edit did not apply"; exit 1; }

klayout -b -r "$out/strict.drc" -rd threads="$threads" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 || { tail -5 "$out/antenna.log"; echo "FAIL klayout stopped"; exit 1; }

"${PYTHON_EXE:-python3}" - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET

try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL the report could not be read: {error}")
    sys.exit(1)
if root.find("categories") is None:
    print("FAIL the report has no categories")
    sys.exit(1)

# One line per marked gate, with the largest ratio of its net
gates = {}
for item in root.iter("item"):
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if value.startswith("polygon")), "")
    ratios = {}
    for value in values:
        if "float:" in value:
            name = value.split("]")[0].lstrip("[#")
            ratios[name] = float(value.split(":")[-1])
    key = (item.findtext("cell"), shape)
    entry = gates.setdefault(key, {"rules": set(), "ratios": {}})
    entry["rules"].add((item.findtext("category") or "").strip("'"))
    entry["ratios"].update(ratios)

for (cell, shape), entry in sorted(gates.items()):
    worst = max(entry["ratios"].items(), key=lambda pair: pair[1], default=("none", 0.0))
    print(f"{cell} {shape} largest {worst[0]} {worst[1]:.1f} rules {' '.join(sorted(entry['rules']))}")
if gates:
    print(f"FAIL {len(gates)} gate shapes marked")
    sys.exit(1)
print("ANTENNA STRICT PASS no gate marked")
PY
