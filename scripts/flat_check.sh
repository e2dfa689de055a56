#!/bin/bash
# one flat check across the levels, in one sta session per corner and mode
set -o pipefail
check=$1
top_layout=$2
top_signoff=$3
out=${FILL_SPEF_DIR:-build/checks}
modes=func
if [ $check = flat_timing ]; then
  modes="func shift"
fi

scripts/flat_inputs.sh mbf_tile build/flow/mbf_tile build/signoff/mbf_tile &&
scripts/flat_inputs.sh mbf_cluster "$top_layout" "$top_signoff" || {
  echo "FAIL $check: the levels' netlists could not be written"
  exit 1
}

status=0
for mode in $modes; do
  for corner in slow fast; do
    log=$out/${check}_${mode}_$corner.log
    CHECK_MODE=$mode CHECK_CORNER=$corner sta -no_init -no_splash -threads 4 -exit scripts/$check.tcl > $log 2>&1
    grep -E '^(flat |  mbf_|PASS|FAIL|     [A-Za-z])' $log
    if ! grep -q '^session complete' $log; then
      tail -n 5 $log
      echo "FAIL $check: the $mode $corner session did not complete, see $log"
      status=1
    elif grep -q '^FAIL' $log; then
      status=1
    fi
  done
done

if [ $status = 0 ]; then
  echo "PASS $check"
else
  echo "FAIL $check"
fi
exit $status
