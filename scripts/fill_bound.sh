#!/bin/bash
# each level's timing with sign-off's extraction raised by the capacitance that its metal fill adds
set -o pipefail
tile_db=$1
top_db=$2
top_layout=$3
top_signoff=$4
out=${FILL_OUT:-build/checks/fill}

# GRADES lists name:period pairs for the flat and partition timing, and PERIOD is the one period at
# which the clock and Gray reports read the constraints; neither has a default.
if [ -z "$GRADES" ] || [ -z "$PERIOD" ]; then
  echo "FAIL fill_bound: GRADES and PERIOD must both be set"
  exit 1
fi

# rise of wire capacitance per layer, and the scaled extraction
for run in mbf_tile:$tile_db:build/signoff/mbf_tile mbf_cluster:$top_db:$top_signoff; do
  IFS=: read level database signoff <<< "$run"
  work=$out/$level
  rm -rf $work
  mkdir -p $work
  if [ ! -f "$database" ]; then
    echo "FAIL fill_bound: $level has no filled database $database"
    exit 1
  fi
  for variant in plain grounded; do
    FILL_DB=$database FILL_VARIANT=$variant FILL_WORK=$work \
      openroad -no_init -no_splash -threads 4 -exit scripts/fill_rise.tcl > $work/$variant.log 2>&1
    if ! grep -q '^session complete' $work/$variant.log; then
      grep '^FAIL' $work/$variant.log || tail -n 5 $work/$variant.log
      echo "FAIL fill_bound: the $variant extraction of $database did not complete, see $work/$variant.log"
      exit 1
    fi
  done
  grep -h '^fill ' $work/grounded.log
  # the fill stage's keep-outs name the quiet nets
  keepouts=$(dirname $database)/fill/keepouts.txt
  if [ ! -f $keepouts ]; then
    echo "FAIL fill_bound: $level has no fill keep-outs $keepouts"
    exit 1
  fi
  python3 scripts/fill_rise.py --level $level --plain $work/plain.spef --grounded $work/grounded.spef \
    --def $work/routed.def --signoff $signoff --quiet $keepouts --out $work > $work/rise.txt 2>&1
  result=$?
  cat $work/rise.txt
  if [ $result != 0 ]; then
    echo "FAIL fill_bound: no rise for $level, see $work/rise.txt"
    exit 1
  fi
  echo
done

# flat and partition timing at each grade, both on sign-off's netlists with the same raised extraction
export FILL_SPEF_DIR=$out
status=0
failed=
for grade in $GRADES; do
  name=${grade%:*}
  period=${grade#*:}
  if ! [[ $period =~ ^[0-9]*\.?[0-9]+$ ]]; then
    echo "FAIL fill_bound: the grade $name has no clock period in ns ('$grade')"
    failed="$failed${failed:+, }timing at the grade $name"
    status=1
    continue
  fi
  label=$(awk -v period=$period 'BEGIN { printf "%.4g MHz (%s ns)", 1000 / period, period }')
  logs=$out/grade$name
  mkdir -p $logs
  grade_status=0
  PERIOD=$period CHECK_LOGS=$logs scripts/flat_check.sh flat_timing $top_layout $top_signoff || grade_status=1

  scripts/flat_inputs.sh mbf_tile build/flow/mbf_tile build/signoff/mbf_tile || exit 1
  for mode in func shift; do
    for corner in slow fast; do
      log=$logs/tile_timing_${mode}_$corner.log
      PERIOD=$period CHECK_MODE=$mode CHECK_CORNER=$corner sta -no_init -no_splash -threads 4 -exit scripts/tile_timing.tcl > $log 2>&1
      grep -E '^(mbf_tile |  mbf_|PASS|FAIL|     [A-Za-z])' $log | sed "s/\$/, $label/"
      if ! grep -q '^session complete' $log; then
        tail -n 5 $log
        echo "FAIL tile_timing, $label: the $mode $corner session did not complete, see $log"
        grade_status=1
      elif grep -q '^FAIL' $log; then
        grade_status=1
      fi
    done
  done

  if [ $grade_status = 0 ]; then
    echo "PASS fill_bound timing, $label"
  else
    echo "FAIL fill_bound timing, $label"
    failed="$failed${failed:+, }timing at $label"
    status=1
  fi
  echo
done

# the clock and Gray reports hold no period, so they run once
for check in clock_report gray_report; do
  CHECK_LOGS=$out scripts/flat_check.sh $check $top_layout $top_signoff || {
    failed="$failed${failed:+, }$check"
    status=1
  }
done

if [ $status = 0 ]; then
  echo "PASS fill_bound: every setup, hold, clock and Gray limit is met with the fill's rise, at every grade"
else
  echo "FAIL fill_bound: $failed"
fi
exit $status
