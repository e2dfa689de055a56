#!/bin/bash
# usage: tests/bank_power.sh, with OUT (default build/checks/bank_power_test) for the runs
# The made-up bank views and sign-off run of tests/cases/bank_power, good and spoiled; needs no build.
set -o pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/bank_power
out=${OUT:-build/checks/bank_power_test}
rm -rf $out
mkdir -p $out

# sign-off's activity for eight banks at 115.2 MHz, each written once and read once in about 32 cycles
write_activity() {
    local file=$1 bank bit
    {
        echo 'set "::so::activity(CORE_CLK)" {2.30415e+08 0.5}'
        for bank in 0 1 2 3 4 5 6 7; do
            local pin="set \"::so::activity(u_pair_combiner.u_bank$bank.u_sram"
            echo "$pin.A_CLK)\" {2.30415e+08 0.5}"
            echo "$pin.A_MEN)\" {7.2e+06 0.0312}"
            echo "$pin.A_WEN)\" {3.65e+06 0.0158}"
            echo "$pin.A_REN)\" {3.54e+06 0.0154}"
            echo "$pin.A_BIST_EN)\" {0 0}"
            for bit in $(seq 0 8); do
                echo "$pin.A_ADDR\\[$bit\\])\" {1e+06 0.5}"
            done
            for bit in $(seq 0 63); do
                echo "$pin.A_DIN\\[$bit\\])\" {1.75e+06 0.5}"
                echo "$pin.A_BM\\[$bit\\])\" {0 1}"
            done
        done
        echo 'foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {'
        echo '    foreach object $objects { }'
        echo '}'
    } > $file
}

# a run folder with the good files, then an edit of one of them (a sed script, or 'remove')
run_folder() {
    local name=$1 file=$2 edit=$3
    mkdir -p $out/$name/power $out/$name/activity
    cp $cases/report.json $out/$name/report.json
    cp $cases/instances.tsv $out/$name/power/instances.tsv
    cp $cases/mbf_cluster_eco.toml $cases/bank.lib $out/$name/
    write_activity $out/$name/activity/activity.tcl
    if [ "$edit" = remove ]; then
        rm $out/$name/$file
    elif [ -n "$edit" ]; then
        sed -i "$edit" $out/$name/$file
    fi
}

passed=0
failed=0

# expect: pass, or fail with a message that matches the pattern
judge() {
    local name=$1 expect=$2 pattern=$3 period=${4:-8.680}
    python3 scripts/bank_power.py $out/$name --config $out/$name/mbf_cluster_eco.toml --liberty $out/$name/bank.lib \
        --period $period > $out/$name.log 2>&1
    local status=$?
    if [ $expect = pass ] && [ $status = 0 ] && grep -q '^PASS bank_power' $out/$name.log; then
        echo "bank_power $name: passes as it must, $(grep -m 1 '^  cluster:' $out/$name.log | sed 's/^ *//')"
        passed=$((passed + 1))
    elif [ $expect = fail ] && [ $status != 0 ] && grep -q '^FAIL bank_power' $out/$name.log &&
         grep -q -E "$pattern" $out/$name.log; then
        echo "bank_power $name: fails as it must, $(grep -m 1 -o -E "$pattern.*" $out/$name.log)"
        passed=$((passed + 1))
    else
        echo "bank_power $name: exit $status, not the expected $expect${pattern:+ with '$pattern'}, see $out/$name.log"
        failed=$((failed + 1))
    fi
}

run_folder pass
judge pass pass ""

run_folder over_goal mbf_cluster_eco.toml 's/^max = 83.0/max = 81.0/'
judge over_goal fail "over the goal of 81.0 mW"

run_folder no_read_energy bank.lib '/when : "A_MEN & !A_WEN & A_REN"/d'
judge no_read_energy fail "no internal_power on A_CLK when A_MEN & !A_WEN & A_REN"

run_folder no_enable activity/activity.tcl '/u_bank3\.u_sram\.A_REN)/d'
judge no_enable fail "u_bank3.u_sram: no activity on A_REN"

run_folder seven_banks power/instances.tsv '/^u_pair_combiner\.u_bank7\.u_sram\t/d'
judge seven_banks fail "7 instances of RM_IHPSG13_1P_512x64_c2_bm_bist, expected 8"

run_folder no_power_figure report.json '/"power_mw"/d'
judge no_power_figure fail "no figure power_mw"

run_folder no_activity activity/activity.tcl remove
judge no_activity fail "cannot read the activity"

run_folder gated_clock activity/activity.tcl 's/\(u_bank2\.u_sram\.A_CLK)" \){2.30415e+08/\1{1.15207e+08/'
judge gated_clock fail "u_bank2.u_sram: A_CLK toggles"

run_folder overlap activity/activity.tcl 's/\(u_bank5\.u_sram\.A_WEN)" \){3.65e+06 0.0158}/\1{7.2e+06 0.0312}/'
judge overlap fail "u_bank5.u_sram: A_REN and A_WEN duties .* exceed"

run_folder other_grade
judge other_grade fail "runs at 8.680 ns, not the grade's" 7.8125

echo "bank_power test: $passed passed, $failed failed"
[ $failed = 0 ]
