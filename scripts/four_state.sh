#!/bin/bash
# four-state reset simulation of the RTL and of the synthesized netlists, with the kit's models
set -o pipefail
out=build/checks
rtl=${RTL_FILES:-$(ls rtl/*.v)}
top_netlist=${TOP_SYNTH:-build/flow/orfs/results/ihp-sg13g2/mbf_cluster/base/1_2_yosys.v}
tile_netlist=${TILE_SYNTH:-build/flow/orfs/results/ihp-sg13g2/mbf_tile/base/1_2_yosys.v}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
mkdir -p $out
status=0

simulate() {
  local name=$1
  shift
  for file in "$@"; do
    if [ ! -f $file ]; then
      echo "FAIL four_state: $name, $file is missing"
      status=1
      return
    fi
  done
  # the kit's models use edge-sensitive ifnone paths, which Icarus declines with a warning
  if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $out/four_state_$name.vvp scripts/four_state_tb.v "$@" $models \
      > $out/four_state_$name.build.log 2>&1; then
    grep -v 'sorry: ifnone\|Timing checks are not supported' $out/four_state_$name.build.log | tail -n 10
    echo "FAIL four_state: $name does not compile"
    status=1
    return
  fi
  vvp -n $out/four_state_$name.vvp > $out/four_state_$name.log 2>&1
  grep '^cycle' $out/four_state_$name.log | head -n 3
  result=$(grep -E '^(PASS|FAIL) four_state' $out/four_state_$name.log)
  echo "  $name: ${result:-no result, see $out/four_state_$name.log}"
  [[ $result == PASS* ]] || status=1
}

simulate rtl $rtl
simulate netlist $top_netlist $tile_netlist

if [ $status = 0 ]; then
  echo "PASS four_state"
else
  echo "FAIL four_state"
fi
exit $status
