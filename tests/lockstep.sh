#!/bin/bash
# usage: tests/lockstep.sh MUTANT [SEED], with MUTANT a patch in tests/cases/mutants, or PATCH a patch by path
# OUT (default build/mutant_runs) holds the copies, the models and the logs; DESIGN (default design.json)
# gives the bench runs
set -o pipefail
cd "$(dirname "$0")/.."

mutant=$1
seed=${2:-1}
patch_file=${PATCH:-tests/cases/mutants/$mutant.patch}
design=${DESIGN:-design.json}
out=${OUT:-build/mutant_runs}/lockstep_$mutant
jobs=${JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ ! -f "$patch_file" ]; then
    echo "FAIL lockstep: no patch $patch_file"
    exit 1
fi
patch_file=$(realpath $patch_file)

# copies, with their modules renamed so that both stand in one model
rm -rf $out
mkdir -p $out
for copy in reference mutant; do
    cp -r rtl $out/$copy
done
if ! (cd $out/mutant && patch -s -p2 < $patch_file); then
    echo "FAIL lockstep: $patch_file does not apply"
    exit 1
fi
sed -i -E 's/\bmbf_/ref_mbf_/g' $out/reference/*.v
sed -i -E 's/\bmbf_/mut_mbf_/g' $out/mutant/*.v

# the bench, and the strobes around the schedule start, each on both copies
for top in mbf_cluster_tb strobe_start_tb; do
    bench=tb/mbf_cluster_tb.sv
    [ $top = strobe_start_tb ] && bench=tests/strobe_start_tb.sv
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
            -DFUNCTIONAL --x-initial unique --x-assign unique --build-jobs $jobs --Mdir $out/$top -o model \
            --top-module $top tests/cell_models.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $out/reference/*.v $out/mutant/*.v \
            tests/lockstep_cluster.sv $bench > $out/$top.build.log 2>&1; then
        tail -n 20 $out/$top.build.log
        echo "FAIL lockstep: $mutant does not build with $top"
        exit 1
    fi
done

# every run of the bench, from a random start
runs=$(python3 -c 'import json, sys; print("\n".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design)
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design)
random_start="+verilator+rand+reset+2 +verilator+seed+$seed"
(
    echo "$runs" | xargs -P $((jobs - 1)) -I{} sh -c \
        "$out/mbf_cluster_tb/model +test={} +period_ns=$period $random_start > $out/{}.log 2>&1"
) &
$out/strobe_start_tb/model $random_start > $out/strobe_start.log 2>&1
wait

passed=0
failed=0
for run in $runs; do
    log=$out/$run.log
    counts=$(grep -E '^lockstep: ' $log)
    if grep -q '^BENCH PASS' $log && [[ $counts =~ ", 0 differ" ]]; then
        passed=$((passed + 1))
        verdict=same
    else
        failed=$((failed + 1))
        verdict=DIFFERENT
    fi
    bench=$(grep -E '^BENCH (PASS|FAIL)' $log || echo "no bench verdict")
    echo "  $mutant $run seed $seed: $verdict, ${counts:-no lockstep count}, $bench"
done
counts=$(grep -E '^lockstep: ' $out/strobe_start.log)
episodes=$(grep -E '^strobe_start: ' $out/strobe_start.log)
if [ -n "$episodes" ] && [[ $counts =~ ", 0 differ" ]]; then
    passed=$((passed + 1))
    verdict=same
else
    failed=$((failed + 1))
    verdict=DIFFERENT
fi
echo "  $mutant strobe_start seed $seed: $verdict, ${counts:-no lockstep count}, ${episodes:-no episode count}"
echo "lockstep $mutant: $passed passed, $failed failed"
[ $failed = 0 ]
