# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer under one 8 x 8 patch of a 48 x 48
matrix-array echo probe, in IHP SG13G2 at 115.2 MHz. It takes 64 elements from four
ADC tiles on source-synchronous lanes, retimes each lane into the core clock through
an elastic buffer, delays every element with eighth-sample interpolation, forms two
beams per tile, compresses each beam with a length-8 Golay pair, and adds firing A's
stored partials (eight 512 x 64 SRAM banks) to firing B's as they stream out on an
eight-channel uplink. The partition `mbf_tile` (one tile's buffer, delay lines,
interpolators, adders and correlators) is hardened once and placed four times.

![mbf_tile after detailed routing](runs/pictures/mbf_tile_route.png)

The design is **not signed off**. See the targets table and `signoff/pending`.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking and derived budgets.
- `doc/interface.rst`: the interface specification (ports, packets, words, arithmetic,
  resets, fixed latencies). The reference model in `model/` follows it.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs and the records of each run that decided something.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, core cycles per sample | 8 | 8.000 | bench `test=workload` |
| lane pin to delay-line entry | 10 cycles | 5.98 cycles (maximum over lanes and words) | bench `test=drift` |
| drift run: no overflow, underflow or misaligned sample | pass | pass | bench `test=drift` |
| partition setup, slow corner, routed, extracted | 0 ns | +0.015 ns | runs: tile-route-1 |
| partition hold, fast corner, routed | 0 ns | +0.090 ns | runs: tile-route-1 |
| top setup, slow corner, placed, ideal clocks | 0 ns | +0.003 ns | runs: place-1 |
| CORE_CLK insertion / skew | 4.6 / 0.7 ns | partition only: 1.38 to 1.60 ns, skew 0.21 ns | runs: tile-route-1 |
| LCLKn insertion / skew | 2.7 / 0.5 ns | partition: 0.91 to 0.93 ns, skew 0.03 ns | runs: tile-route-1 |
| Gray pointer bits within 4.0 ns, spread 1.0 ns | 4.0 / 1.0 ns | not measured yet | |
| static IR drop | 2.0% partition, 1.0% top | not measured yet | |
| utilization | 52% | partition 51.1%, top 50.3% after placement | runs: place-1 |
| DRC (routed partition) | 0 | 0 router violations; kit deck not run yet | runs: tile-route-1 |

Every figure names the run in `runs/runs.rst` that made it. Setup and hold figures
include 5% OCV derate and 0.3 ns / 0.05 ns uncertainty. Figures at the top that rest
on the partition's timing views from a trial clock tree are estimates.

## Building and testing

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. The kit is IHP SG13G2 in
`$PDK_ROOT`.

    make ci          # the test command: bench, mutants, flow through placement, early sign-off, floorplan check
    make bench       # sign-off's lock, design and bench checks of the top
    make             # synthesis and placement of both levels, and the floorplan check
    make checks      # the project's own checks (scan shift, four-state reset, clocks, Gray buses, latency)

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from `signoff run` on
`signoff/mbf_tile.toml` and `signoff/mbf_cluster.toml` signs the design off.
