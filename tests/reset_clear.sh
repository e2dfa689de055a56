#!/bin/bash
# copies of the RTL that lose one register's reset, with every reset at its minimum length
# OUT (default build/mutant_runs) holds the copies, the models and the logs
set -o pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/mutant_runs}/reset_clear
jobs=${JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
copies="original load_pending_never_reset frame_done_never_reset sums_valid_never_reset frame_c0_never_reset
    line_frame_never_reset stage2_never_reset load_pending_held"
rm -rf $out
mkdir -p $out

build() {
    local copy=$1
    cp -r rtl $out/$copy
    if [ $copy != original ] && ! (cd $out/$copy && patch -s -p2 < $OLDPWD/tests/cases/mutants/$copy.patch); then
        echo "FAIL reset_clear: tests/cases/mutants/$copy.patch does not apply"
        return 1
    fi
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
        --x-initial unique --x-assign unique --build-jobs 1 --Mdir $out/$copy/obj -o model --top-module reset_clear_tb \
        tests/cell_models.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $out/$copy/*.v tests/reset_clear_tb.sv > $out/$copy/build.log 2>&1 || {
        tail -n 20 $out/$copy/build.log
        echo "FAIL reset_clear: $copy does not build"
        return 1
    }
}

export -f build
export out sram
echo $copies | tr ' ' '\n' | xargs -P $jobs -I{} bash -c 'build {}' || exit 1

# one run: copy, start (random seed or ones), plusargs, and the verdict it must give
run() {
    local copy=$1 start=$2 want=$3
    shift 3
    local name=$copy.$start${1:+.${1#+}}
    local init="+verilator+rand+reset+2 +verilator+seed+$start"
    [ $start = ones ] && init="+verilator+rand+reset+1"
    $out/$copy/obj/model $init +seed=${start/ones/10} "$@" > $out/$name.log 2>&1
    local got=FAIL
    grep -q '^RESET CLEAR PASS' $out/$name.log && got=PASS
    local summary=$(grep '^reset_clear seed' $out/$name.log)
    if [ $got = $want ]; then
        echo "  $name: $got as it must, ${summary#reset_clear }"
    else
        echo "  $name: $got where $want was due, ${summary:-no result}"
        grep '^FAIL' $out/$name.log | head -n 5
        return 1
    fi
}

passed=0
failed=0
tally() {
    if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

for copy in original load_pending_never_reset frame_done_never_reset sums_valid_never_reset frame_c0_never_reset \
        line_frame_never_reset stage2_never_reset; do
    for start in 1 2 3 4 5 6 7 8 ones; do
        tally run $copy $start PASS
    done
done
tally run original 1 PASS +stop_lane=2

# bad inputs
tally run load_pending_held ones FAIL
tally run stage2_never_reset 1 FAIL +stop_lane=2

echo "reset_clear: $passed passed, $failed failed"
[ $failed = 0 ]
