#!/bin/bash
# usage: tests/eco_survivor.sh [MUTANT...], on the ECO's copies that make eco-src writes
# Each MUTANT (default last_done_inverted and last_done_set_on_accept) must be proven equivalent at the
# line control's ports, and the differences below must be found. OUT (default build/eco/survivor) holds
# the copies and the logs; LOCKSTEP=0 leaves out the lockstep runs of the cluster.
set -o pipefail
cd "$(dirname "$0")/.."

src=build/eco/src
design=build/eco/design.json
out=${OUT:-build/eco/survivor}
original=$src/rtl/mbf_line_control.v
equivalent=${*:-last_done_inverted last_done_set_on_accept}

if [ ! -f $original ] || [ ! -f $design ]; then
    echo "FAIL eco_survivor: no $original or $design, run make eco-src first"
    exit 1
fi
for tool in yosys verilator patch; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL eco_survivor: no $tool"
        exit 1
    fi
done
rm -rf $out
mkdir -p $out
sed 's/\bmbf_line_control\b/gold_mbf_line_control/' $original > $out/gold.v

# A copy of the patched module with one change: sed on one line, or for the sign-off's own form of
# mutant 93 (the register's whole next state inverted) the lockstep patch that the base's survivor used.
mutate() {
    local mutant=$1 edit=
    [ -f $out/$mutant.v ] && return 0
    case $mutant in
        last_done_set_on_accept)
            edit="/phase <= WAIT_FIRST;/,/last_done <=/ s/last_done <= 1'b0;/last_done <= 1'b1;/" ;;
        last_done_inverted_on_sample)
            edit="s/last_done <= next_index == line_len;/last_done <= next_index != line_len;/" ;;
        last_done_inverted) ;;
        *)
            echo "FAIL eco_survivor: no change for mutant $mutant"
            return 1 ;;
    esac
    if [ -n "$edit" ]; then
        sed "$edit" $original > $out/$mutant.new.v
        local changes=$(diff $original $out/$mutant.new.v | grep -c '^[<>]')
        local hunks=$(diff $original $out/$mutant.new.v | grep -c '^[0-9]')
        if [ "$changes" != 2 ] || [ "$hunks" != 1 ]; then
            echo "FAIL eco_survivor: the edit for $mutant changed $((changes / 2)) lines in $hunks places, not one"
            return 1
        fi
        local line=$(diff $original $out/$mutant.new.v | head -n 1 | cut -d c -f 1)
        echo "  $mutant: line $line of $original, $(sed -n "${line}s/^ *//p" $out/$mutant.new.v)"
    else
        if ! patch -s --fuzz=0 -o - $original < tests/cases/mutants/$mutant.patch > $out/$mutant.new.v; then
            echo "FAIL eco_survivor: tests/cases/mutants/$mutant.patch does not apply to $original"
            return 1
        fi
        echo "  $mutant: $original with tests/cases/mutants/$mutant.patch," \
            "$(diff $original $out/$mutant.new.v | grep -c '^<') lines out, $(diff $original $out/$mutant.new.v | grep -c '^>') in"
    fi
    diff -u --label a/rtl/mbf_line_control.v --label b/rtl/mbf_line_control.v $original $out/$mutant.new.v > $out/$mutant.patch
    sed 's/\bmbf_line_control\b/mutant_mbf_line_control/' $out/$mutant.new.v > $out/$mutant.v
}

# the frame spacing that each mutant's invariant needs
assumption() {
    case $1 in
        last_done_inverted | last_done_inverted_on_sample) echo EVEN_FRAMES ;;
    esac
}

# Yosys on the miter. STEPS bounds the induction, so that an undecided proof ends as a failure. The
# equivalence goal is the miter's invariant, the difference goal the outputs alone.
STEPS=8
shown=gold.phase,gold.frame,gold.last_done,mutant.last_done,gold_outputs,mutant_outputs
prove() {
    local mutant=$1 goal=$2 define=$3
    local log=$out/$mutant.$goal${define:+.$define}.log
    local property="-prove-asserts -verify"
    [ $goal = difference ] && property="-prove outputs_equal 1"
    echo "  $mutant, $goal${define:+ with $define}:"
    yosys -p "read_slang ${define:+-D $define} $out/gold.v $out/$mutant.v tests/eco_survivor_miter.sv --top line_control_miter
        hierarchy -check -top line_control_miter
        proc
        flatten
        async2sync
        opt_clean
        sat -tempinduct $property -set-assumes -set-at 1 rst_n 0 -maxsteps $STEPS -timeout 300 -show-inputs -show $shown" \
        > $log 2>&1
    local status=$?
    grep -E '^(\*\* Trying|Base case|Induction step|SAT temporal induction|Reached maximum)' $log | sed 's/^/    /'
    if [ $status != 0 ]; then
        grep -m 5 -o 'ERROR: .*' $log | sed 's/^/    /'
        echo "    yosys exited with $status, see $log"
        return 1
    fi
    if [ $goal = equivalence ]; then
        grep -q '^Induction step proven: SUCCESS!' $log && ! grep -q -E 'base case: FAIL|Reached maximum' $log
    else
        grep -q '^SAT temporal induction proof finished - model found for base case: FAIL!' $log
    fi
}

passed=0
failed=0

# each survivor proven from reset, with an invariant that induction closes
for mutant in $equivalent; do
    define=$(assumption $mutant)
    if mutate $mutant && prove $mutant equivalence $define; then
        echo "eco_survivor $mutant: equivalent from reset${define:+ with $define}"
        passed=$((passed + 1))
    else
        echo "eco_survivor $mutant: NOT PROVEN equivalent"
        failed=$((failed + 1))
    fi
done

# Each of these must reach an output from reset. The sign-off's mutant does so with frame marks an odd
# number of cycles apart, and the inversion on sample cycles does so in spite of the frame spacing.
for check in "last_done_inverted" "last_done_inverted_on_sample" "last_done_inverted_on_sample EVEN_FRAMES"; do
    set -- $check
    if mutate $1 && prove $1 difference $2; then
        echo "eco_survivor $1: different${2:+ with $2} as it must"
        passed=$((passed + 1))
    else
        echo "eco_survivor $1: no difference${2:+ with $2} where one was due"
        failed=$((failed + 1))
    fi
done

# the whole cluster in lockstep on the patched bench, run from the copies so that every source is patched
lockstep() {
    env OUT=$PWD/$out DESIGN=$PWD/$design PATCH=$PWD/$out/$1.patch $src/tests/lockstep.sh $1
}
if [ "${LOCKSTEP:-1}" = 1 ]; then
    for mutant in $equivalent; do
        if lockstep $mutant; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    done
    control=last_done_inverted_on_sample
    if ! mutate $control; then
        failed=$((failed + 1))
    elif lockstep $control; then
        echo "lockstep $control: no difference where one was due"
        failed=$((failed + 1))
    else
        echo "lockstep $control: different as it must"
        passed=$((passed + 1))
    fi
else
    echo "eco_survivor: lockstep runs not run (LOCKSTEP=0)"
fi

echo "eco survivor: $passed passed, $failed failed"
[ $failed = 0 ]
