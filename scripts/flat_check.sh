#!/bin/bash
# one flat check across the levels, in one sta session per corner and mode
set -o pipefail
check=$1
top_layout=$2
top_signoff=$3
out=${CHECK_LOGS:-${FILL_SPEF_DIR:-build/checks}}
modes=func
if [ $check = flat_timing ]; then
  modes="func shift"
fi

# The functional constraints take the clock period from PERIOD and have no default.
if ! [[ $PERIOD =~ ^[0-9]*\.?[0-9]+$ ]]; then
  echo "FAIL $check: PERIOD, the clock period in ns, is not set"
  exit 1
fi

# flat timing names its grade on every line, since it runs once for each
grade=
if [ $check = flat_timing ]; then
  grade=", $(awk -v period=$PERIOD 'BEGIN { printf "%.4g MHz (%s ns)", 1000 / period, period }')"
fi

mkdir -p $out
scripts/flat_inputs.sh mbf_tile build/flow/mbf_tile build/signoff/mbf_tile &&
scripts/flat_inputs.sh mbf_cluster "$top_layout" "$top_signoff" || {
  echo "FAIL $check$grade: the levels' netlists could not be written"
  exit 1
}

status=0
for mode in $modes; do
  for corner in slow fast; do
    log=$out/${check}_${mode}_$corner.log
    CHECK_MODE=$mode CHECK_CORNER=$corner sta -no_init -no_splash -threads 4 -exit scripts/$check.tcl > $log 2>&1
    grep -E '^(flat |  mbf_|PASS|FAIL|     [A-Za-z])' $log | sed "s/\$/$grade/"
    if ! grep -q '^session complete' $log; then
      tail -n 5 $log
      echo "FAIL $check$grade: the $mode $corner session did not complete, see $log"
      status=1
    elif grep -q '^FAIL' $log; then
      status=1
    fi
  done
done

if [ $status = 0 ]; then
  echo "PASS $check$grade"
else
  echo "FAIL $check$grade"
fi
exit $status
