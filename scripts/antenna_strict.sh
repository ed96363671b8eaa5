#!/usr/bin/env bash
# Antenna check with the kit's deck, crediting no diode that only a higher
# metal joins to the gate
#
# The kit's antenna deck counts a net's diode at every layer once any layer
# joins it, so a gate whose driver is reached only above Metal2 passes even
# when its Metal2 alone is over the ratio at the time Metal2 is etched. This
# derives a stricter deck from the kit's, in the output folder, and judges
# every gate with it against the kit's limits: the cumulative metal ratio
# (Ant.b, 200) and the cumulative via ratio (Ant.d, 20). The derived deck
# reports every gate from REPORT_FRACTION (default 0.5) of those limits up,
# so that the script can list the ten highest gates and count those above
# 90%. It fails when any gate reaches a limit, when the deck marks a gate
# under any other rule, or when the report cannot be read.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT [THREADS]
set -euo pipefail

gds=$1
topcell=$2
out=$3
threads=${4:-2}
fraction=${REPORT_FRACTION:-0.5}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $decks/antenna.drc ]] || { echo "FAIL no antenna deck in $decks"; exit 1; }
[[ -f $decks/sg13g2_tech_default.json ]] || { echo "FAIL no rule values in $decks"; exit 1; }
[[ -f $gds ]] || { echo "FAIL $gds is missing"; exit 1; }
# KLayout places a relative report path beside the layout, so both are made
# absolute.
gds=$(realpath "$gds")
out=$(realpath -m "$out")
[[ $fraction =~ ^0\.[0-9]+$|^1(\.0*)?$ ]] || { echo "FAIL REPORT_FRACTION $fraction is not in (0, 1]"; exit 1; }
mkdir -p "$out"

# Stricter deck
# Each edit must change the deck, or the kit's deck has moved on.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s/^\( *ant_[bd]_ratio = drc_rules\['Ant_[bd]'\].to_f\) *$/\1 * $fraction/" \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || { echo "FAIL the diode flag edit did not apply"; exit 1; }
grep -q '"d" => diode, var =>' "$out/strict.drc" || { echo "FAIL the ratio edit did not apply"; exit 1; }
[[ $(grep -c "^ *ant_[bd]_ratio = drc_rules\['Ant_[bd]'\].to_f \* $fraction$" "$out/strict.drc") == 2 ]] \
  || { echo "FAIL the reporting threshold edit did not apply"; exit 1; }

klayout -b -r "$out/strict.drc" -rd threads="$threads" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 || { tail -5 "$out/antenna.log"; echo "FAIL klayout stopped"; exit 1; }

"${PYTHON_EXE:-python3}" - "$out/antenna.lyrdb" "$decks/sg13g2_tech_default.json" "$fraction" <<'PY'
import json
import re
import sys
import xml.etree.ElementTree as ET

report, rules_file, fraction = sys.argv[1], sys.argv[2], float(sys.argv[3])
try:
    rules = json.load(open(rules_file))["drc_rules"]
    metal_limit, via_limit = float(rules["Ant_b"]), float(rules["Ant_d"])
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL the limits could not be read: {error}")
    sys.exit(1)
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL the report could not be read: {error}")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print("FAIL the report has no categories or no items")
    sys.exit(1)

# One entry per gate shape, with the largest cumulative ratios of its net
gates = {}
bad = []
value_pattern = re.compile(r"^\[#(\w+)\] float: (\S+)$")
for item in root.find("items").iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if value.startswith("polygon")), None)
    if shape is None:
        bad.append(f"an item of {category} has no polygon")
        continue
    entry = gates.setdefault((item.findtext("cell"), shape),
                             {"rules": set(), "metal": 0.0, "via": 0.0, "metal_at": "", "via_at": ""})
    entry["rules"].add(category)
    for value in values:
        if value.startswith("polygon"):
            continue
        match = value_pattern.match(value)
        if not match:
            bad.append(f"unparsed value {value!r} in {category}")
            continue
        name, number = match.group(1), float(match.group(2))
        if name.startswith("sum_m1_") and number > entry["metal"]:
            entry["metal"], entry["metal_at"] = number, name
        if name.startswith("sum_v") and number > entry["via"]:
            entry["via"], entry["via_at"] = number, name
    if not re.match(r"^Ant\.[bd]_\w+$", category):
        bad.append(f"{category} marks {item.findtext('cell')} {shape}")
if bad:
    for line in bad[:20]:
        print(f"FAIL {line}")
    sys.exit(1)

def share(entry):
    return max(entry["metal"] / metal_limit, entry["via"] / via_limit)

ranked = sorted(gates.items(), key=lambda pair: share(pair[1]), reverse=True)
print(f"limits: cumulative metal {metal_limit:g}, cumulative via {via_limit:g}; "
      f"gates reported from {fraction:g} of them: {len(gates)}")
print("ten highest:")
for (cell, shape), entry in ranked[:10]:
    via = f"{entry['via']:6.2f} ({entry['via_at']})" if entry["via_at"] else f"under {fraction * via_limit:g}"
    print(f"  {share(entry) * 100:6.1f}%  metal {entry['metal']:7.1f} ({entry['metal_at'] or '-'})  "
          f"via {via}  {cell} {shape}")
above_90 = [pair for pair in ranked if share(pair[1]) > 0.9]
over = [pair for pair in ranked if share(pair[1]) >= 1.0]
print(f"above 90% of a limit: {len(above_90)}; at or over a limit: {len(over)}")
for (cell, shape), entry in above_90:
    print(f"  above 90%: {share(entry) * 100:6.1f}%  metal {entry['metal']:7.1f} ({entry['metal_at']})  {cell} {shape}")
if over:
    print(f"FAIL {len(over)} gate shapes at or over a limit")
    sys.exit(1)
print("ANTENNA STRICT PASS no gate at its limit")
PY
