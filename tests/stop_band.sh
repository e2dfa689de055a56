#!/bin/bash
# A lane stop of exactly one frame in the band of a lane's phase where a running tile reads a word more
# than eight cycles after its write (Interface specification, Elastic buffer and alignment; Design plan,
# Alignment and latency). The partition's RTL runs with its synchronizers' inputs delayed by the write
# pointer's path (tests/sync2_delayed.v) in Icarus. The design must pass; a copy whose running tile takes
# words without the visibility test must fail, which shows that the check sees the slip.
# OUT (default build/tests) holds the builds and logs.
set -o pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/tests}/stop_band
rm -rf $out
mkdir -p $out/original $out/no_visibility
files="mbf_tile mbf_clock_mux mbf_reset_sync mbf_elastic_buffer mbf_frame_aligner mbf_tile_config
    mbf_delay_table mbf_delay_lines mbf_clock_gate mbf_tap_select mbf_interpolator mbf_subaperture_adder
    mbf_golay_correlator"
for f in $files; do
    cp rtl/$f.v $out/original/
    cp rtl/$f.v $out/no_visibility/
done
sed -i 's/head_lap_ok \&\& head_visible \&\&/head_lap_ok \&\&/' $out/no_visibility/mbf_frame_aligner.v
if cmp -s rtl/mbf_frame_aligner.v $out/no_visibility/mbf_frame_aligner.v; then
    echo "FAIL stop_band: the copy without the visibility test could not be made"
    exit 1
fi

status=0
run() {
    local copy=$1 want=$2 lead=$3 delay=$4
    local name=$copy.lead$lead.path$delay
    local log=$out/$name.log
    if ! iverilog -g2012 -DLEAD=$lead -DPOINTER_DELAY=$delay -o $out/$name.vvp tests/cell_models.v \
            tests/sync2_delayed.v $out/$copy/*.v tests/stop_band_tb.sv > $log 2>&1; then
        echo "  $name: does not build"
        tail -n 5 $log
        status=1
        return
    fi
    timeout 120 vvp -n $out/$name.vvp >> $log 2>&1
    local got=FAIL
    grep -q '^STOP BAND PASS' $log && got=PASS
    if [ $got = $want ]; then
        echo "  $name: $got as it must, $(grep '^stop_band' $log)"
    else
        echo "  $name: $got where $want was due"
        grep '^FAIL' $log | head -n 5
        status=1
    fi
}

# in the band: LCLK edges 0.4 ns before the core edges, the pointer's path 3.8 ns
run original PASS 0.4 3.8
run no_visibility FAIL 0.4 3.8
# outside it: LCLK edges 0.4 ns after the core edges, where the tile reads the unwritten slot
run original PASS -0.4 3.8
run no_visibility PASS -0.4 3.8
[ $status = 0 ] && echo "stop_band: pass" || echo "stop_band: FAIL"
exit $status
