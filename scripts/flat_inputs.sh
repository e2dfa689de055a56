#!/bin/bash
# Netlist and parasitics of one level for the flat timing sessions, written as a Tcl file of paths:
# the sign-off run's netlist and extraction where it has one, else the flow's routed netlist and
# extraction, else the newest database with parasitics estimated from placement.
set -o pipefail
level=$1
out=build/checks
signoff=${SIGNOFF_OUT:-build/signoff}/$level
flow=build/flow/$level
mkdir -p $out

describe() {
  cat > $out/${level}_timing.tcl <<END
set netlist($level) $1
set spef($level,slow) $2
set spef($level,fast) $3
set origin($level) "$4"
set tree($level) $5
END
}

if [ -f $signoff/layout/final.v ]; then
  describe $signoff/layout/final.v $signoff/parasitics/slow_1p08V_125C.spef $signoff/parasitics/fast_1p32V_m40C.spef \
    "sign-off netlist and extraction in $signoff" 1
  exit 0
fi

# the flow's extraction, scaled to the corners as sign-off scales it
if [ -f $flow/final.odb ] && [ -f $flow/final.v ] && [ -f $flow/final_slow.spef ] && [ -f $flow/final_fast.spef ]; then
  describe $flow/final.v $flow/final_slow.spef $flow/final_fast.spef "$flow/final.odb, the flow's extraction at the corners" 1
  exit 0
fi

for stage in global_route cts place; do
  [ -f $flow/$stage.odb ] && break
done
if [ ! -f $flow/$stage.odb ]; then
  echo "FAIL: $level has no database in $flow"
  exit 1
fi
CHECK_DB=$flow/$stage.odb CHECK_PREFIX=$out/${level}_timing CHECK_PURPOSE=timing \
  openroad -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl > $out/${level}_timing.log 2>&1 || {
  tail -n 20 $out/${level}_timing.log
  echo "FAIL: netlist of $flow/$stage.odb"
  exit 1
}
describe $out/${level}_timing.v $out/${level}_timing_slow.spef $out/${level}_timing_fast.spef \
  "$flow/$stage.odb, parasitics estimated from placement" $([ $stage = place ] && echo 0 || echo 1)
