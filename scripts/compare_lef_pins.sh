#!/bin/bash
# outline, pins and obstructions of two LEF abstracts of one block, the earlier first. Antenna data is
# left out, since it follows the routing inside the block.
set -o pipefail
old=$1
new=$2
if [ $# != 2 ] || [ ! -s "$old" ] || [ ! -s "$new" ]; then
  echo "FAIL compare_lef_pins: give two LEF files, the earlier one first"
  exit 1
fi

shapes() {
  awk '
    $1 == "MACRO" { macro = $2 }
    $1 == "SIZE" { print "SIZE", $0 }
    $1 == "PIN" { pin = $2; next }
    $1 == "OBS" { pin = "OBS"; next }
    pin != "" && $1 == "END" && ($2 == pin || pin == "OBS") { pin = ""; next }
    pin != "" && $1 ~ /^(DIRECTION|USE|LAYER|RECT|POLYGON)$/ { print pin, $0 }
    END { if (macro == "") exit 1 }' "$1"
}

shapes "$old" > /tmp/compare_lef_pins.$$.old && shapes "$new" > /tmp/compare_lef_pins.$$.new || {
  rm -f /tmp/compare_lef_pins.$$.*
  echo "FAIL compare_lef_pins: no MACRO in $old or $new"
  exit 1
}
pins=$(awk '$2 == "DIRECTION"' /tmp/compare_lef_pins.$$.new | wc -l)
rects=$(grep -c ' RECT ' /tmp/compare_lef_pins.$$.new)
if [ "$pins" = 0 ]; then
  rm -f /tmp/compare_lef_pins.$$.*
  echo "FAIL compare_lef_pins: $new has no pin"
  exit 1
fi
if diff /tmp/compare_lef_pins.$$.old /tmp/compare_lef_pins.$$.new > /tmp/compare_lef_pins.$$.diff; then
  echo "PASS compare_lef_pins: outline, $pins pins and $rects rectangles of pins and obstructions unchanged"
  status=0
else
  head -n 20 /tmp/compare_lef_pins.$$.diff
  echo "FAIL compare_lef_pins: $(grep -c '^[<>]' /tmp/compare_lef_pins.$$.diff) lines differ"
  status=1
fi
rm -f /tmp/compare_lef_pins.$$.*
exit $status
