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

# Speed grades as name:period in ns. The first is the specification's 115.2 MHz, whose constraints keep
# their plain names (mbf_tile_func.sdc), and those of every other grade end in its name
# (mbf_tile_func_128.sdc). PERIOD is cleared, so that each session takes its period from here and the
# handed-over constraints are read without one.
unset PERIOD
number='^[0-9]*\.?[0-9]+$'
grades=()
declare -A period label suffix
for grade in $HANDOFF_GRADES; do
  name=${grade%:*}
  [[ ${grade#*:} =~ $number ]] || fail "the grade $name has no clock period in ns ('$grade')"
  period[$name]=${grade#*:}
  label[$name]=$(awk -v period=${grade#*:} 'BEGIN { printf "%.4g MHz (%s ns)", 1000 / period, period }')
  suffix[$name]=$([ ${#grades[@]} = 0 ] || echo _$name)
  grades+=($name)
done
[ ${#grades[@]} != 0 ] || fail "HANDOFF_GRADES names no speed grade"
[[ $REPORT_PERIOD =~ $number ]] || fail "REPORT_PERIOD, the period of the clock and Gray reports, is not set"

# the top handed over is the flow's, or with HANDOFF_ECO=1 the ECO's on the flow's routed top
tile=$build/flow/mbf_tile
base=$build/flow/mbf_cluster
if [ "${HANDOFF_ECO:-0}" = 1 ]; then
  top=$build/eco/mbf_cluster
  top_maker=eco
  top_route=eco
  top_start=$base/final.odb
else
  top=$base
  top_maker=views-cluster
  top_route=route-cluster
  top_start=-
fi
declare -A layout=([mbf_tile]=$tile [mbf_cluster]=$top)
declare -A lef=([mbf_tile]=$tile/abstract/mbf_tile.lef [mbf_cluster]=$top/abstract/mbf_cluster.lef)
declare -A views=([mbf_tile]=views-tile [mbf_cluster]=$top_maker)

# every input present, and none older than the database that it was made from
missing=0
while read path maker database; do
  if [ ! -s $path ]; then
    echo "FAIL handoff: $path is missing (made by make $maker)"
    missing=1
  elif [ $database != - ] && [ ! -e $database ]; then
    echo "FAIL handoff: $database, which $path is made from, is missing"
    missing=1
  elif [ $database != - ] && [ $path -ot $database ]; then
    echo "FAIL handoff: $path is older than $database (make $maker again)"
    missing=1
  fi
done <<END
$tile/final.odb route -
$tile/final.v route -
$tile/final_slow.spef route -
$tile/final.spef route -
$tile/final_fast.spef route -
$tile/final.gds gds $tile/final.odb
$tile/abstract/mbf_tile_slow.lib views-tile $tile/final.odb
$tile/abstract/mbf_tile_typ.lib views-tile $tile/final.odb
$tile/abstract/mbf_tile_fast.lib views-tile $tile/final.odb
${lef[mbf_tile]} views-tile $tile/final.odb
$top/final.odb $top_route $top_start
$top/final.v $top_route -
$top/final_slow.spef $top_route -
$top/final.spef $top_route -
$top/final_fast.spef $top_route -
$top/final.gds ${top_maker/views-cluster/gds-cluster} $top/final.odb
$top/final.gds ${top_maker/views-cluster/gds-cluster} $tile/final.gds
${lef[mbf_cluster]} $top_maker $top/final.odb
$top/abstract/mbf_cluster_slow.lib $top_maker $top/final.odb
$top/abstract/mbf_cluster_typ.lib $top_maker $top/final.odb
$top/abstract/mbf_cluster_fast.lib $top_maker $top/final.odb
END
for level in mbf_tile mbf_cluster; do
  for mode in func shift; do
    [ -s constraints/$level/$mode.sdc ] || { echo "FAIL handoff: constraints/$level/$mode.sdc is missing"; missing=1; }
  done
done

# antenna data on every signal pin of both abstracts, since the router of the level above checks the
# wires that it adds to a pin against them
for level in mbf_tile mbf_cluster; do
  [ -s ${lef[$level]} ] || continue
  result=$(awk '
    $1 == "PIN" { pin = $2; direction = ""; use = "SIGNAL"; gate = 0; diff = 0; metal = 0; next }
    pin == "" { next }
    $1 == "DIRECTION" { direction = $2 }
    $1 == "USE" { use = $2 }
    $1 == "ANTENNAGATEAREA" { gate = 1 }
    $1 == "ANTENNADIFFAREA" { diff = 1 }
    $1 == "ANTENNAPARTIALMETALAREA" { metal = 1 }
    $1 == "END" && $2 == pin {
      if (use != "POWER" && use != "GROUND") {
        signals++
        lacking = ""
        if (direction != "INPUT" && direction != "OUTPUT" && direction != "INOUT") lacking = lacking " DIRECTION"
        if ((direction == "INPUT" || direction == "INOUT") && !gate) lacking = lacking " ANTENNAGATEAREA"
        if ((direction == "OUTPUT" || direction == "INOUT") && !diff) lacking = lacking " ANTENNADIFFAREA"
        if (!metal) lacking = lacking " ANTENNAPARTIALMETALAREA"
        if (lacking != "" && ++bad <= 5) print "  " pin " " direction ": no" lacking
      }
      pin = ""
    }
    END { print signals + 0, bad + 0 }' ${lef[$level]}) || {
    echo "FAIL handoff: ${lef[$level]} could not be read"
    missing=1
    continue
  }
  read signals bad <<< "$(tail -n 1 <<< "$result")"
  if [ "$signals" = 0 ]; then
    echo "FAIL handoff: ${lef[$level]} has no signal pin"
    missing=1
  elif [ "$bad" != 0 ]; then
    echo "FAIL handoff: $bad of $signals signal pins in ${lef[$level]} lack antenna data (make ${views[$level]} again)"
    head -n -1 <<< "$result"
    missing=1
  else
    echo "${lef[$level]}: antenna data on all $signals signal pins"
  fi
done
[ $missing = 0 ] || fail "nothing gathered from $build"

# The folder is assembled beside its place and moved there only when complete, so that a failed run
# leaves only the partial one.
work=$handoff.partial
logs=$work/logs
rm -rf $handoff $work
mkdir -p $logs $work/mbf_tile $work/mbf_cluster || fail "cannot write $work"

# views as the flow wrote them
for level in mbf_tile mbf_cluster; do
  folder=${layout[$level]}
  cp $folder/final.gds $work/$level/$level.gds &&
  cp ${lef[$level]} $work/$level/$level.lef &&
  cp $folder/final.v $work/$level/$level.v &&
  cp $folder/final_slow.spef $work/$level/${level}_slow.spef &&
  cp $folder/final.spef $work/$level/${level}_typ.spef &&
  cp $folder/final_fast.spef $work/$level/${level}_fast.spef || fail "copying the views of $level"
  for corner in slow typ fast; do
    cp $folder/abstract/${level}_$corner.lib $work/$level/ || fail "copying ${level}_$corner.lib"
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

# constraints of each grade with the sign-off helper resolved on the final layout and the period written in
for grade in ${grades[@]}; do
  for level in mbf_tile mbf_cluster; do
    for mode in func shift; do
      sdc=${level}_$mode${suffix[$grade]}.sdc
      log=$logs/sdc_${level}_$mode${suffix[$grade]}.log
      PERIOD=${period[$grade]} HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_LAYOUT=${layout[$level]} \
        HANDOFF_TILE_VIEWS=$tile/abstract HANDOFF_SDC=$work/$level/$sdc \
        openroad -no_init -no_splash -threads $threads -exit scripts/handoff_sdc.tcl > $log 2>&1
      grep 'reference register' $log | sed "s/^/$sdc: /"
      grep -q '^session complete' $log || { tail -n 5 $log; fail "$sdc, ${label[$grade]}, see $log"; }
    done
  done
done

# the handed-over netlist, each grade's constraints, abstract and Liberty read together
for grade in ${grades[@]}; do
  for level in mbf_tile mbf_cluster; do
    for mode in func shift; do
      sdc=${level}_$mode${suffix[$grade]}.sdc
      log=$logs/views_${level}_$mode${suffix[$grade]}.log
      HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_FOLDER=$work/$level HANDOFF_SDC=$work/$level/$sdc \
        HANDOFF_PERIOD=${period[$grade]} sta -no_init -no_splash -threads $threads -exit scripts/handoff_views.tcl > $log 2>&1
      status=$?
      grep -E '^(FAIL|[0-9]+ ports|mbf_.*\.sdc reads)' $log
      grep -q '^session complete' $log && [ $status = 0 ] || fail "the views of $level with $sdc, see $log"
    done
  done
done

# Insertion, skew and port register arrival of each clock, and the Gray pointer buses, at each corner.
# Neither report holds a period, so each is written once and serves both grades. A limit that a report
# misses fails the hand-off once everything is gathered.
misses=0
for corner in slow typ fast; do
  for report in clock_report:clocks gray_report:gray_pointers; do
    log=$logs/${report%:*}_$corner.log
    PERIOD=$REPORT_PERIOD HANDOFF_CORNER=$corner HANDOFF_TOP=$top HANDOFF_TILE=$tile \
      sta -no_init -no_splash -threads $threads -exit scripts/${report%:*}.tcl > $log 2>&1
    grep -q '^session complete' $log || { tail -n 5 $log; fail "the $corner ${report%:*} session did not complete, see $log"; }
    grep -v -e '^Warning' -e '^session complete' $log > $work/mbf_cluster/${report#*:}_$corner.rpt
    grep '^FAIL' $log | sed "s/^/$corner ${report%:*}: /"
    misses=$((misses + $(grep -c '^FAIL' $log)))
  done
done

# flat port slacks and uplink pin arrivals of each grade, on the handed-over netlists, extractions and
# that grade's func constraints
for grade in ${grades[@]}; do
  for corner in slow fast; do
    log=$logs/port_timing_${grade}_$corner.log
    PORT_CORNER=$corner PORT_CONSTRAINTS=func${suffix[$grade]} HANDOFF_DIR=$work \
      sta -no_init -no_splash -threads $threads -exit scripts/port_timing.tcl > $log 2>&1
    grep -q '^session complete' $log || { tail -n 5 $log; fail "the $corner port timing, ${label[$grade]}, see $log"; }
    grep -v -e '^Warning' -e '^session complete' $log > $work/mbf_cluster/port_timing_${grade}_$corner.rpt
    grep -E '^(uplink pins|\S+ +(setup|hold) +-)' $log | sed "s/^/$corner port timing, ${label[$grade]}: /"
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
