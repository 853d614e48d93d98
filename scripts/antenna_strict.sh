#!/usr/bin/env bash
# Antenna report with the kit's deck made strict (a report, not a check)
#
# The kit's antenna deck takes any diode area on a net as protection, so a gate whose net a
# diode joins only on a higher metal passes. This copy, made at run time from the installed
# deck, counts no gate as protected, and lists every gate whose cumulative metal or via ratio
# reaches the rule's limit. Usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
set -euo pipefail
gds=$1
top=$2
out=$3
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$deck_dir/antenna.drc" "$gds"; do
  [[ -f $file ]] || { echo "antenna strict: FAIL, $file is missing" >&2; exit 1; }
done
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$out/strict.drc"
# Each edit must have taken, or the copy is the kit's deck under another name
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna strict: FAIL, the deck no longer has the text to edit" >&2; exit 1; }
done
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" >"$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; echo "antenna strict: FAIL, klayout stopped" >&2; exit 1; }
python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

root = ET.parse(sys.argv[1]).getroot()
gates = defaultdict(list)
for item in root.iter("item"):
    rule = item.find("category").text.strip("'")
    values = {}
    polygon = ""
    for value in item.find("values"):
        text = value.text or ""
        if text.startswith("polygon: "):
            polygon = text[len("polygon: "):]
        elif text.startswith("[#") and "] float: " in text:
            name, number = text[2:].split("] float: ")
            values[name] = float(number)
    corner = polygon.strip("()").split(";")[0]
    ratios = [v for k, v in values.items() if k.startswith("sum_")]
    gates[rule].append((corner, max(ratios) if ratios else float("nan")))
if not gates:
    print("antenna strict: no gate reaches a limit")
for rule in sorted(gates):
    worst = max(ratio for _, ratio in gates[rule])
    print(f"antenna strict: {rule}: {len(gates[rule])} gate polygons, worst cumulative ratio {worst:.1f}")
    for corner, ratio in gates[rule][:10]:
        print(f"antenna strict:   at {corner} um, ratio {ratio:.1f}")
PY
