#!/bin/bash
# Antenna check of a GDS with the kit's deck made stricter, run beside sign-off.
# The kit's deck credits a gate with any diode and with a driver that only a higher metal joins, so it
# can pass gates behind a partition's inputs that break the rule. The copy written here credits only
# diodes of more than 0.16 um2, as the sign-off tool's closing notes for ihp-sg13g2 describe; those
# notes let a ratio of up to 220 stand against the rule's 200, so markers up to that ratio are listed
# and the rest fail.
gds=$1
top=$2
out=${3:-build/antenna/$top}
allowed=${ANTENNA_ALLOWED_RATIO:-220}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "FAIL antenna_strict: $*"
  exit 1
}

[ -s "$gds" ] || fail "no GDS at '$gds'"
[ -n "$top" ] || fail "no top cell given"
[ -f $decks/antenna.drc ] || fail "the kit's antenna deck is missing from $decks"
mkdir -p $out || fail "cannot write $out"

# KLayout takes a relative report path from the layout's folder, so both are made absolute
gds=$(realpath $gds)
out=$(realpath $out)

# the deck, edited in three places; each edit must take, or the copy is the kit's own
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" $decks/antenna.drc > $out/strict.drc || fail "writing the deck"
for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
  grep -qF "$edit" $out/strict.drc || fail "the deck edit '$edit' did not apply to $decks/antenna.drc"
done

rm -f $out/antenna.lyrdb
klayout -b -r $out/strict.drc -rd threads=4 -rd input=$gds -rd topcell=$top -rd report=$out/antenna.lyrdb > $out/klayout.log 2>&1 ||
  { tail -n 5 $out/klayout.log; fail "klayout stopped, see $out/klayout.log"; }
[ -s $out/antenna.lyrdb ] || fail "klayout wrote no report"

python3 - $out/antenna.lyrdb $allowed <<'EOF'
import sys
import xml.etree.ElementTree as ET

report, allowed = sys.argv[1], float(sys.argv[2])
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    sys.exit(f"FAIL antenna_strict: {report} does not parse ({error})")
if root.find("categories") is None or root.find("items") is None:
    sys.exit(f"FAIL antenna_strict: {report} has no categories or items")

# one entry per marker polygon and rule, with the cumulative ratio of its layer
gates = {}
for item in root.iter("item"):
    rule = item.find("category").text.strip("'")
    polygon, ratio = None, None
    for value in item.find("values"):
        text = value.text or ""
        if text.startswith("polygon:"):
            polygon = text
        elif rule.startswith("Ant.b_") and text.startswith(f"[#sum_m1_{rule[6:].lower().replace('metal', 'm').replace('topm', 'tm')}]"):
            ratio = float(text.split()[-1])
    if polygon is None:
        sys.exit(f"FAIL antenna_strict: a {rule} marker has no polygon")
    worst = gates.setdefault(polygon, {"ratio": 0.0, "rules": set(), "unrated": False})
    worst["rules"].add(rule)
    if ratio is None:
        worst["unrated"] = True
    else:
        worst["ratio"] = max(worst["ratio"], ratio)

failed = 0
for polygon, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
    over = gate["unrated"] or gate["ratio"] > allowed
    failed += over
    rules = " ".join(sorted(gate["rules"]))
    ratio = "no ratio read" if gate["unrated"] else f"ratio {gate['ratio']:.1f}"
    print(f"{'over' if over else 'stands'}: {ratio} at {polygon[9:]} ({rules})")
print(f"{len(gates)} marker polygons, {failed} over the allowed ratio of {allowed:g}")
print("FAIL antenna_strict" if failed else "PASS antenna_strict")
sys.exit(1 if failed else 0)
EOF
