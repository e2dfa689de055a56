#!/bin/bash
# scan shift through every chain of each level's final routed netlist, in Icarus
set -o pipefail
out=build/checks
tile_db=${TILE_DB:-build/flow/mbf_tile/final.odb}
top_db=${TOP_DB:-build/flow/mbf_cluster/final.odb}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
mkdir -p $out

netlist() {
  local database=$1 level=$2
  if [ ! -f $database ]; then
    echo "FAIL scan_shift: no database at $database" >&2
    return 1
  fi
  CHECK_DB=$database CHECK_PREFIX=$out/${level}_scan CHECK_PURPOSE=simulation \
    openroad -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl > $out/${level}_scan.log 2>&1
  sed -n 's/^scan registers: \([0-9]*\)$/\1/p' $out/${level}_scan.log
}

tile_registers=$(netlist $tile_db mbf_tile)
top_registers=$(netlist $top_db mbf_cluster)
if [ -z "$tile_registers" ] || [ -z "$top_registers" ]; then
  echo "FAIL scan_shift: the netlists could not be written, see $out/*_scan.log"
  exit 1
fi
echo "  mbf_tile: $tile_db, $tile_registers scan registers"
echo "  mbf_cluster: $top_db, $top_registers scan registers in the top"

# the partition alone, then the top with four partitions; each block is 25% longer than an even chain
registers=$((top_registers + 4 * tile_registers))
iverilog -DPARTITION -o $out/scan_mbf_tile.vvp scripts/scan_shift_tb.v $out/mbf_tile_scan.v $models \
  > $out/scan_mbf_tile.build.log 2>&1 &&
iverilog -DFUNCTIONAL -o $out/scan_mbf_cluster.vvp scripts/scan_shift_tb.v $out/mbf_cluster_scan.v $out/mbf_tile_scan.v \
  $models $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > $out/scan_mbf_cluster.build.log 2>&1 || {
  echo "FAIL scan_shift: the benches do not compile, see $out/scan_*.build.log"
  exit 1
}
vvp -n $out/scan_mbf_tile.vvp +registers=$tile_registers +block=$((tile_registers * 5 / 8 + 16)) \
  > $out/scan_mbf_tile.log 2>&1 &
vvp -n $out/scan_mbf_cluster.vvp +registers=$registers +block=$((registers * 5 / 32 + 16)) \
  > $out/scan_mbf_cluster.log 2>&1
wait

status=0
for level in mbf_tile mbf_cluster; do
  echo "  $level:"
  grep '^chain' $out/scan_$level.log | sed 's/^/    /'
  grep -q '^PASS scan_shift' $out/scan_$level.log || status=1
done
if [ $status = 0 ]; then
  echo "PASS scan_shift"
else
  echo "FAIL scan_shift"
fi
exit $status
