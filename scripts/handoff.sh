#!/bin/bash
set -o pipefail
build=$1
handoff=$2
threads=${HANDOFF_THREADS:-3}
kit_gds=$PLATFORM_DIR/gds
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

fail() {
  echo "FAIL handoff: $*"
  exit 1
}

[ -d "$PLATFORM_DIR" ] || fail "PLATFORM_DIR is not set to the kit's platform folder"

# every input present, and no view older than the layout that it was made from
missing=0
for level in mbf_tile mbf_cluster; do
  flow=$build/flow/$level
  [ $level = mbf_tile ] && views=views-tile || views=views-cluster
  for file in final.odb:route final.v:route final_slow.spef:route final.spef:route final_fast.spef:route final.gds:gds \
    abstract/$level.lef:$views abstract/${level}_slow.lib:$views abstract/${level}_typ.lib:$views abstract/${level}_fast.lib:$views; do
    path=$flow/${file%:*}
    if [ ! -s $path ]; then
      echo "FAIL handoff: $path is missing (made by make ${file#*:})"
      missing=1
    elif [ ${file#*:} != route ] && [ $path -ot $flow/final.odb ]; then
      echo "FAIL handoff: $path is older than $flow/final.odb (make ${file#*:} again)"
      missing=1
    fi
  done
  for mode in func shift; do
    [ -s constraints/$level/$mode.sdc ] || { echo "FAIL handoff: constraints/$level/$mode.sdc is missing"; missing=1; }
  done
done
if [ $build/flow/mbf_cluster/final.gds -ot $build/flow/mbf_tile/final.gds ]; then
  echo "FAIL handoff: $build/flow/mbf_cluster/final.gds is older than the partition's (make gds again)"
  missing=1
fi
[ $missing = 0 ] || fail "nothing gathered from $build"

# The folder is assembled beside its place and moved there only when complete, so that a failed run
# leaves only the partial one.
work=$handoff.partial
logs=$work/logs
rm -rf $handoff $work
mkdir -p $logs $work/mbf_tile $work/mbf_cluster || fail "cannot write $work"

# views as the flow wrote them
for level in mbf_tile mbf_cluster; do
  flow=$build/flow/$level
  cp $flow/final.gds $work/$level/$level.gds &&
  cp $flow/abstract/$level.lef $work/$level/$level.lef &&
  cp $flow/final.v $work/$level/$level.v &&
  cp $flow/final_slow.spef $work/$level/${level}_slow.spef &&
  cp $flow/final.spef $work/$level/${level}_typ.spef &&
  cp $flow/final_fast.spef $work/$level/${level}_fast.spef || fail "copying the views of $level"
  for corner in slow typ fast; do
    cp $flow/abstract/${level}_$corner.lib $work/$level/ || fail "copying ${level}_$corner.lib"
  done
done

# layouts: the top holds the partition's and the banks' own
klayout -zz -rd gds=$work/mbf_tile/mbf_tile.gds -rd top=mbf_tile -rd required="" \
  -rd source_files="$kit_gds/sg13g2_stdcell.gds" -r scripts/handoff_gds.py > $logs/gds_mbf_tile.log 2>&1
status=$?
cat $logs/gds_mbf_tile.log
[ $status = 0 ] || fail "mbf_tile.gds, see $logs/gds_mbf_tile.log"
klayout -zz -rd gds=$work/mbf_cluster/mbf_cluster.gds -rd top=mbf_cluster -rd required="mbf_tile $sram" \
  -rd source_files="$work/mbf_tile/mbf_tile.gds $kit_gds/$sram.gds $kit_gds/sg13g2_stdcell.gds" \
  -r scripts/handoff_gds.py > $logs/gds_mbf_cluster.log 2>&1
status=$?
cat $logs/gds_mbf_cluster.log
[ $status = 0 ] || fail "mbf_cluster.gds, see $logs/gds_mbf_cluster.log"

# constraints with the sign-off helper resolved on the final layout
for level in mbf_tile mbf_cluster; do
  for mode in func shift; do
    log=$logs/sdc_${level}_$mode.log
    HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_BUILD=$build HANDOFF_SDC=$work/$level/${level}_$mode.sdc \
      openroad -no_init -no_splash -threads $threads -exit scripts/handoff_sdc.tcl > $log 2>&1
    grep 'reference register' $log | sed "s/^/$level $mode: /"
    grep -q '^session complete' $log || { tail -n 5 $log; fail "${level}_$mode.sdc, see $log"; }
  done
done

# the handed-over netlist, constraints, abstract and Liberty read together
for level in mbf_tile mbf_cluster; do
  for mode in func shift; do
    log=$logs/views_${level}_$mode.log
    HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_FOLDER=$work/$level \
      sta -no_init -no_splash -threads $threads -exit scripts/handoff_views.tcl > $log 2>&1
    status=$?
    grep -E '^(FAIL|[0-9]+ ports|mbf_.*\.sdc reads)' $log
    grep -q '^session complete' $log && [ $status = 0 ] || fail "the views of $level in $mode, see $log"
  done
done

# insertion, skew and port register arrival of each clock, and the Gray pointer buses, at each corner;
# a limit that a report misses fails the hand-off once everything is gathered
misses=0
for corner in slow typ fast; do
  for report in clock_report:clocks gray_report:gray_pointers; do
    log=$logs/${report%:*}_$corner.log
    HANDOFF_CORNER=$corner HANDOFF_BUILD=$build sta -no_init -no_splash -threads $threads -exit scripts/${report%:*}.tcl > $log 2>&1
    grep -q '^session complete' $log || { tail -n 5 $log; fail "the $corner ${report%:*} session did not complete, see $log"; }
    grep -v -e '^Warning' -e '^session complete' $log > $work/mbf_cluster/${report#*:}_$corner.rpt
    grep '^FAIL' $log | sed "s/^/$corner ${report%:*}: /"
    misses=$((misses + $(grep -c '^FAIL' $log)))
  done
done

# manifests
for level in mbf_tile mbf_cluster; do
  (
    cd $work/$level
    for file in $(ls | grep -v '^manifest.txt$'); do
      printf '%-28s %11d  %s\n' $file $(stat -c %s $file) $(sha256sum $file | cut -d' ' -f1)
    done > manifest.txt
  ) || fail "manifest of $level"
done

mv $work $handoff || fail "moving $work to $handoff"
for level in mbf_tile mbf_cluster; do
  echo "$handoff/$level: $(($(wc -l < $handoff/$level/manifest.txt) + 1)) files"
done
[ $misses = 0 ] || fail "views gathered in $handoff, but the clock and Gray reports carry $misses FAIL lines (above)"
echo "PASS handoff"
