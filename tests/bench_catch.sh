#!/bin/bash
# usage: tests/bench_catch.sh MUTANT RUN, with MUTANT a patch in tests/cases/mutants and RUN a run of the bench
# (its +test name). The run must end in BENCH PASS on the RTL as it stands and in BENCH FAIL, with at least one
# MISS, on a copy with the patch applied; a copy that does not build or a run with no verdict fails the script.
# OUT (default build/mutant_runs) holds the copies, the models and the logs.
set -o pipefail
cd "$(dirname "$0")/.."

mutant=$1
run=$2
patch_file=tests/cases/mutants/$mutant.patch
out=${OUT:-build/mutant_runs}/bench_$mutant
jobs=${JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ -z "$run" ] || [ ! -f "$patch_file" ]; then
    echo "FAIL bench_catch: usage tests/bench_catch.sh MUTANT RUN, with tests/cases/mutants/MUTANT.patch"
    exit 1
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json) || exit 1
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) || exit 1
rm -rf $out
mkdir -p $out

build() {
    local copy=$1
    mkdir -p $out/$copy
    cp -r rtl $out/$copy/
    if [ $copy = mutant ] && ! (cd $out/$copy && patch -s -p1 < $OLDPWD/$patch_file); then
        echo "FAIL bench_catch: $patch_file does not apply"
        return 1
    fi
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -DFUNCTIONAL --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
        --build-jobs $jobs --Mdir $out/$copy/obj -o model --top-module mbf_cluster_tb tests/cell_models.v \
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $(for f in $files; do echo $out/$copy/$f; done) tb/mbf_cluster_tb.sv > $out/$copy/build.log 2>&1 || {
        tail -n 20 $out/$copy/build.log
        echo "FAIL bench_catch: the $copy copy does not build"
        return 1
    }
}

# both copies build side by side, then each runs
build original & original_build=$!
build mutant & mutant_build=$!
wait $original_build || exit 1
wait $mutant_build || exit 1

status=0
for copy in original mutant; do
    $out/$copy/obj/model +verilator+seed+1 +test=$run +period_ns=$period > $out/$copy/run.log 2>&1
    summary=$(grep -E "^run $run: " $out/$copy/run.log)
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' $out/$copy/run.log | tail -n 1)
    want="BENCH PASS"
    [ $copy = mutant ] && want="BENCH FAIL"
    if [ -z "$verdict" ] || [ -z "$summary" ]; then
        echo "  $copy $run: no verdict (see $out/$copy/run.log)"
        status=1
    elif [ "$verdict" != "$want" ] || { [ $copy = mutant ] && ! grep -q '^MISS ' $out/$copy/run.log; }; then
        echo "  $copy $run: $verdict where $want was due, $summary"
        status=1
    else
        echo "  $copy $run: $verdict as it must, $summary"
        [ $copy = mutant ] && grep -m 1 '^MISS ' $out/$copy/run.log | sed 's/^/    first: /'
    fi
done

echo "bench_catch $mutant $run: $([ $status = 0 ] && echo pass || echo FAIL)"
exit $status
