#!/bin/bash
# Netlist and parasitics of one level for the flat timing sessions, written as a Tcl file of paths:
# the sign-off run's netlist and extraction where it has one, else the layout folder's routed netlist
# and extraction, else its newest database with parasitics estimated from placement. With FILL_SPEF_DIR
# set, the sign-off netlist is read with the extraction that scripts/fill_rise.py scaled for metal fill
# on late paths and sign-off's own on early paths.
set -o pipefail
level=$1
layout=$2
signoff=$3
out=build/checks
mkdir -p $out

if [ -z "$layout" ] || [ -z "$signoff" ]; then
  echo "FAIL: no layout or sign-off folder given for $level"
  exit 1
fi

describe() {
  cat > $out/${level}_timing.tcl <<END
set netlist($level) $1
set spef($level,slow) $2
set spef($level,fast) $3
set origin($level) "$4"
set tree($level) $5
END
}

if [ -n "$FILL_SPEF_DIR" ]; then
  scaled=$FILL_SPEF_DIR/$level
  if [ ! -f $signoff/layout/final.v ] || [ ! -f $scaled/slow_1p08V_125C.spef ] || [ ! -f $scaled/fast_1p32V_m40C.spef ]; then
    echo "FAIL: $level needs the sign-off netlist in $signoff and the extraction scaled for fill in $scaled"
    exit 1
  fi
  describe $signoff/layout/final.v $scaled/slow_1p08V_125C.spef $scaled/fast_1p32V_m40C.spef \
    "sign-off netlist in $signoff, late paths on its extraction scaled for metal fill in $scaled, early paths on its own" 1
  cat >> $out/${level}_timing.tcl <<END
set spef_early($level,slow) $signoff/parasitics/slow_1p08V_125C.spef
set spef_early($level,fast) $signoff/parasitics/fast_1p32V_m40C.spef
END
  echo "$level: sign-off extraction scaled for metal fill on late paths, from $scaled"
  exit 0
fi

if [ -f $signoff/layout/final.v ]; then
  describe $signoff/layout/final.v $signoff/parasitics/slow_1p08V_125C.spef $signoff/parasitics/fast_1p32V_m40C.spef \
    "sign-off netlist and extraction in $signoff" 1
  exit 0
fi

# the layout's own extraction, scaled to the corners as sign-off scales it
if [ -f $layout/final.odb ] && [ -f $layout/final.v ] && [ -f $layout/final_slow.spef ] && [ -f $layout/final_fast.spef ]; then
  describe $layout/final.v $layout/final_slow.spef $layout/final_fast.spef "$layout/final.odb, its extraction at the corners" 1
  exit 0
fi

for stage in global_route cts place; do
  [ -f $layout/$stage.odb ] && break
done
if [ ! -f $layout/$stage.odb ]; then
  echo "FAIL: $level has no database in $layout"
  exit 1
fi
CHECK_DB=$layout/$stage.odb CHECK_PREFIX=$out/${level}_timing CHECK_PURPOSE=timing \
  openroad -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl > $out/${level}_timing.log 2>&1 || {
  tail -n 20 $out/${level}_timing.log
  echo "FAIL: netlist of $layout/$stage.odb"
  exit 1
}
describe $out/${level}_timing.v $out/${level}_timing_slow.spef $out/${level}_timing_fast.spef \
  "$layout/$stage.odb, parasitics estimated from placement" $([ $stage = place ] && echo 0 || echo 1)
