#!/bin/bash
# usage: tests/current_density.sh, with OUT (default build/checks/current_density_test) for the runs and
# TOP_SIGNOFF (default build/signoff/mbf_cluster_eco) for the top that is handed over
# The small grid of tests/cases/current_density with good and bad current files, then the build's own runs.
set -o pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/current_density
out=${OUT:-build/checks/current_density_test}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
top=${TOP_SIGNOFF:-build/signoff/mbf_cluster_eco}

rm -rf $out
mkdir -p $out
cat > $out/grid.tcl << EOF
read_lef $lef
read_def $cases/grid.def
write_db $out/grid.odb
EOF
if ! openroad -no_init -no_splash -exit -threads 1 $out/grid.tcl > $out/grid.log 2>&1; then
    echo "FAIL current_density test: the small grid does not load, see $out/grid.log"
    exit 1
fi

# a sign-off run folder of the small grid with one current file, and the voltages unless told not to
run_folder() {
    local name=$1 current=$2 voltage=${3:-yes}
    mkdir -p $out/$name/layout $out/$name/ir
    ln -sf "$(realpath $out/grid.odb)" $out/$name/layout/final.odb
    cp $cases/$current $out/$name/ir/VDD.current.csv
    [ $voltage = yes ] && cp $cases/voltage.csv $out/$name/ir/VDD.voltage.csv
    return 0
}

passed=0
failed=0

# expect: pass, or fail with a message that matches the pattern
judge() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    python3 scripts/current_density.py --lef $lef --work $out/work "$@" > $out/$name.log 2>&1
    local status=$?
    if [ $expect = pass ] && [ $status = 0 ] && grep -q '^PASS current_density' $out/$name.log; then
        echo "current_density $name: passes as it must"
        passed=$((passed + 1))
    elif [ $expect = fail ] && [ $status != 0 ] && grep -q -E "$pattern" $out/$name.log; then
        echo "current_density $name: fails as it must, $(grep -m 1 -E "$pattern" $out/$name.log | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "current_density $name: exit $status, not the expected $expect${pattern:+ with '$pattern'}, see $out/$name.log"
        failed=$((failed + 1))
    fi
}

run_folder pass pass.csv
judge pass pass "" --nets VDD $out/pass

for bad in "wire_over_limit:^  OVER .* Metal4 " "via_over_limit:^  OVER .* Via1 " "malformed_line:cannot parse" \
           "no_figure:layer GatPoly has no DCCURRENTDENSITY figure" "off_shape:lies on no Metal1 shape"; do
    name=${bad%%:*}
    run_folder $name $name.csv
    judge $name fail "${bad#*:}" --nets VDD $out/$name
done

run_folder no_voltage pass.csv no
judge no_voltage fail "missing .*VDD.voltage.csv" --nets VDD $out/no_voltage

# the partition's and the top's sign-off runs, both rails
judge build pass "" build/signoff/mbf_tile $top
tail -n 1 $out/build.log

echo "current_density test: $passed passed, $failed failed"
[ $failed = 0 ]
