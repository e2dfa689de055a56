#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
tally() {
    if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

tally tests/reset_clear.sh
for mutant in stage2_never_reset capture_scan_enable frame_c0_never_reset line_frame_never_reset last_done_inverted \
        load_pending_never_reset frame_done_never_reset sums_valid_never_reset; do
    tally tests/lockstep.sh $mutant
done

# last_done inverted on sample cycles alone must change the uplink
if tests/lockstep.sh last_done_inverted_on_sample; then
    echo "lockstep found no difference where one was due"
    failed=$((failed + 1))
else
    echo "lockstep last_done_inverted_on_sample: different as it must"
    passed=$((passed + 1))
fi

echo "survivor runs: $passed passed, $failed failed"
[ $failed = 0 ]
