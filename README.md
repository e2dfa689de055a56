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

The design is **not signed off**. The partition has a routed layout and a full
sign-off run whose misses are all in shift mode and port buffering; the top has a
clock tree but does not yet route. `signoff/pending` lists every open miss with
its figure. The sign-off and top figures below were made at `DELAY_DEPTH` 8, before it
was set to 6 (run record sizing); only the routed partition (tile-route-2) has
been made again at 6.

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
| lane pin to delay-line entry | 10 cycles | 5.98 cycles, maximum over lanes and words | bench `test=drift` |
| drift run: no overflow, underflow or misaligned sample | pass | pass | bench `test=drift` |
| partition setup / hold, routed, DELAY_DEPTH 6 | 0 ns | +0.059 ns slow / +0.102 ns fast | tile-route-2 |
| partition setup, slow corner, func, sign-off | 0 ns | +0.009 ns | tile-signoff-1 |
| partition hold, func / shift, sign-off | 0 ns | +0.091 ns / -1.012 ns (miss) | tile-signoff-1 |
| top setup, slow corner, after its clock tree | 0 ns | -0.469 ns (miss) | cluster-cts-1 |
| top hold | 0 ns | not repaired yet | cluster-cts-1 |
| CORE_CLK insertion | 4.6 ns | partition 1.40 to 1.62 ns; top registers up to 4.14 ns | tile-signoff-1, cluster-cts-1 |
| CORE_CLK skew | 0.7 ns | partition 0.22 ns; across the levels 2.34 ns (miss) | tile-route-1, cluster-cts-1 |
| LCLKn insertion / skew | 2.7 / 0.5 ns | 0.82 to 0.86 ns, skew 0.04 ns | tile-signoff-1 |
| Gray pointer bits, arrival / spread | 4.0 / 1.0 ns | 3.438 ns / 0.367 ns, before the top is routed | cluster-cts-1 |
| static IR drop | 2.0% partition, 1.0% top | partition 0.093%; top not measured | tile-signoff-1 |
| utilization after placement | 52% +-3 | partition 51.2%, top 50.2% | tile-route-2 (CI trial at 94c3b60) |
| DRC and LVS | clean | partition clean; top not routed | tile-signoff-1 |

Every figure names the run in `runs/runs.rst` that made it. Setup and hold figures
include 5% OCV derate and 0.3 ns / 0.05 ns uncertainty. The top's figures come from a
database before routing, with placement parasitics, and are estimates.

## Building and testing

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. The kit is IHP SG13G2 in
`$PDK_ROOT`.

    make ci          # the test command: bench, mutants, the partition's flow, the top's placement,
                     # early sign-off of both levels and the floorplan check
    make bench       # sign-off's lock, design and bench checks of the top
    make             # both levels from synthesis onwards (the top does not route yet)
    make signoff     # the full sign-off runs of both levels
    make checks      # the project's own checks (scan shift, four-state reset, clocks, Gray
                     # buses, flat timing, latency, utilization)

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from `signoff run` on
`signoff/mbf_tile.toml` and `signoff/mbf_cluster.toml` signs the design off.
