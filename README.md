# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer under one 8 x 8 patch of a 48 x 48
matrix-array echo probe, in IHP SG13G2 at 115.2 MHz. It takes 64 elements from four
ADC tiles on source-synchronous lanes, retimes each lane into the core clock through
an elastic buffer, delays every element with eighth-sample interpolation, forms two
beams per tile, compresses each beam with a length-8 Golay pair, and adds firing A's
stored partials (eight 512 x 64 SRAM banks) to firing B's as they stream out on an
eight-channel uplink. The partition `mbf_tile` (one tile's buffer, delay lines,
interpolators, adders and correlators) is hardened once and placed four times.

![mbf_cluster after detailed routing (run signoff-3)](runs/pictures/mbf_cluster_route.png)

The RTL is frozen at commit f927469. Later RTL changes need a reason from a report,
a review finding or a failing test.

Both levels are **signed off** (`SIGNOFF PASS`, run signoff-3). In one `make signoff`
from a clean checkout the partition `mbf_tile` passed its full sign-off, both levels
were built to GDS and the project's own checks all passed. The top's sign-off in that
invocation failed only on two pending rows left from signoff-2, under which nothing
failed any more; with the pending list emptied, a second run of the top's sign-off in
the same checkout, on the same layout, gave `SIGNOFF PASS` (29 checks passed, DRC and
LVS clean, setup +0.068 ns, hold +0.125 ns). `signoff/pending` is empty.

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
| throughput, core cycles per sample | 8 | 8.000 | signoff-3, bench `test=workload` |
| lane pin to delay-line entry | 10 cycles | 5.979 cycles, maximum over lanes and words | signoff-3, bench `test=drift` |
| drift run: no overflow, underflow or misaligned sample | pass | pass | signoff-3, bench `test=drift` |
| partition setup, slow corner | 0 ns | +0.055 ns (func), +7.40 ns (shift) | signoff-3 |
| partition hold, fast / slow corner | 0 ns | +0.085 / +0.246 ns (func), +0.056 / +0.261 ns (shift) | signoff-3 |
| partition port skew (shift) | 0.8 ns | 0.168 ns | signoff-3 |
| top setup, slow corner | 0 ns | +0.068 ns (func), +17.85 ns (shift) | signoff-3 |
| top hold, every corner and mode | 0 ns | +0.125 ns (fast) | signoff-3 |
| top electrical limits | none over | none over | signoff-3 |
| CORE_CLK insertion, flat across the levels | 4.6 ns (plan 2.8 to 3.4) | 2.782 to 3.353 ns | signoff-3 |
| CORE_CLK skew, all registers and bank pins | 0.7 ns | 0.571 ns | signoff-3 |
| LCLKn insertion / skew, flat | 2.7 / 0.5 ns (plan 1.0 to 1.3) | 1.267 to 1.301 ns / 0.034 ns | signoff-3 |
| Gray pointer bits, arrival / spread from the source | 4.0 / 1.0 ns | 3.381 / 0.337 ns (slow) | signoff-3 |
| static IR drop | 2.0% partition, 1.0% top | partition 0.077%, top 0.120% | signoff-3 |
| flat timing across the levels | 0 ns | setup +0.067 ns, hold +0.035 ns (shift fast) | signoff-3 |
| utilization after placement | 52% +-3 | partition 51.5%, top 50.8% | signoff-3 |
| global route overflow, top | 0 | 0 (27.0% usage) | signoff-3 |
| DRC and LVS | clean | clean at both levels | signoff-3 |
| scan shift, every chain, final netlists | pass | pass (2 chains of 1,431; 8 of 1,636 or 1,637) | signoff-3 |
| four-state reset simulation | no unknown control output | pass | signoff-3 |

Every figure names the run in `runs/runs.rst` that made it. Setup and hold figures
include 5% OCV derate and 0.3 ns / 0.05 ns uncertainty, on wires extracted at the
slow and fast corners as sign-off scales them. The flat clock, Gray-bus and flat timing
figures read both levels' sign-off netlists and extractions. The banks' views are the
kit's, so bank timing and power are estimates.

Known weaknesses: three partition and four top mutants survive the bench. Each is shown
equivalent in `runs/mutants-3.rst` by an argument and a run, under the specification's
reset lengths and the kit's bank model, but none is proved. The top's
detailed routing stands still for 6 to 45 minutes at a time in one thread of the
router (`runs/cluster-route-2.rst`), so a top build takes 50 to 90 minutes.

## Building and testing

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. The kit is IHP SG13G2 in
`$PDK_ROOT`.

    make ci          # the test command: bench, mutants and coverage, the partition's placement,
                     # the top's placement on early partition views, early sign-off of both
                     # levels and the floorplan check
    make bench       # sign-off's lock, design and bench checks of the top
    make             # both levels from synthesis to GDS and hand-off views
    make signoff     # both levels built, the full sign-off runs of both, and the own checks
    make checks      # the project's own checks (scan shift, four-state reset, clocks, Gray
                     # buses, flat timing, latency, utilization)

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from `signoff run` on
`signoff/mbf_tile.toml` and `signoff/mbf_cluster.toml` signs the design off.
