#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
tally() {
    if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

tally tests/reset_clear.sh
for mutant in capture_scan_enable frame_c0_never_reset line_frame_never_reset last_done_inverted \
        load_pending_never_reset frame_done_never_reset sums_valid_never_reset; do
    tally tests/lockstep.sh $mutant
done

# these must change the uplink: last_done inverted on sample cycles alone, and the write side's stage2
# without its reset, which the stopped_lane run shows with a lane reset while the lane clock is stopped
for mutant in last_done_inverted_on_sample stage2_never_reset; do
    if tests/lockstep.sh $mutant; then
        echo "lockstep $mutant: no difference where one was due"
        failed=$((failed + 1))
    else
        echo "lockstep $mutant: different as it must"
        passed=$((passed + 1))
    fi
done

# faults that the bench alone must catch, each in the run named: setup_request without its reset keeps the
# role of a firing-setup packet with its check byte in cycle k across a core reset asserted in cycle k + 2
tally tests/bench_catch.sh setup_request_never_reset core_reset

echo "survivor runs: $passed passed, $failed failed"
[ $failed = 0 ]
