# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer under one 8 x 8 patch of a 48 x 48
matrix-array echo probe, in IHP SG13G2 at 115.2 MHz. It takes 64 elements from four
ADC tiles on source-synchronous lanes, retimes each lane into the core clock through
an elastic buffer, delays every element with eighth-sample interpolation, forms two
beams per tile, compresses each beam with a length-8 Golay pair, and adds firing A's
stored partials (eight 512 x 64 SRAM banks) to firing B's as they stream out on an
eight-channel uplink. The partition `mbf_tile` (one tile's buffer, delay lines,
interpolators, adders and correlators) is hardened once and placed four times.

![mbf_cluster after detailed routing (run signoff-2)](runs/pictures/mbf_cluster_route.png)

The RTL is frozen at commit f927469. Later RTL changes need a reason from a report,
a review finding or a failing test.

The design is **not signed off**. In one `make signoff` from a clean checkout (run
signoff-2) the partition `mbf_tile` passes its full sign-off (`SIGNOFF PASS`). The top
`mbf_cluster` passes 27 checks, among them DRC, LVS, equivalence, crossings, clocks,
IR drop, bench, coverage and mutants, and meets setup (+0.067 ns) and hold (+0.136
ns); its slack check failed only on a pending row left from signoff-1, since removed.
It misses the electrical limits on six pins: five slew pins of one partition output
net to the banks, 0.11 ns over, and one bank read-data pin at 82 fF against its 64 fF. The
project's own checks all pass. `signoff/pending` lists the open misses with their
figures.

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
| throughput, core cycles per sample | 8 | 8.000 | signoff-2, bench `test=workload` |
| lane pin to delay-line entry | 10 cycles | 5.979 cycles, maximum over lanes and words | signoff-2, bench `test=drift` |
| drift run: no overflow, underflow or misaligned sample | pass | pass | signoff-2, bench `test=drift` |
| partition setup, slow corner | 0 ns | +0.055 ns (func), +7.40 ns (shift) | signoff-2 |
| partition hold, fast / slow corner | 0 ns | +0.085 / +0.246 ns (func), +0.056 / +0.261 ns (shift) | signoff-2 |
| partition port skew (shift) | 0.8 ns | 0.168 ns | signoff-2 |
| top setup, slow corner | 0 ns | +0.067 ns (func), +17.84 ns (shift) | signoff-2 |
| top hold, every corner and mode | 0 ns | +0.136 ns (fast) | signoff-2 |
| top electrical limits | none over | 5 slew pins (worst 2.615 ns against 2.507 ns), 1 capacitance pin (82.1 fF against 64 fF) (miss) | signoff-2 |
| CORE_CLK insertion, flat across the levels | 4.6 ns (plan 2.8 to 3.4) | 2.767 to 3.341 ns | signoff-2 |
| CORE_CLK skew, all registers and bank pins | 0.7 ns | 0.575 ns | signoff-2 |
| LCLKn insertion / skew, flat | 2.7 / 0.5 ns (plan 1.0 to 1.3) | 1.267 to 1.301 ns / 0.034 ns | signoff-2 |
| Gray pointer bits, arrival / spread from the source | 4.0 / 1.0 ns | 3.367 / 0.336 ns (slow) | signoff-2 |
| static IR drop | 2.0% partition, 1.0% top | partition 0.077%, top 0.120% | signoff-2 |
| flat timing across the levels | 0 ns | setup +0.067 ns, hold +0.035 ns (shift fast) | signoff-2 |
| utilization after placement | 52% +-3 | partition 51.5%, top 50.8% | signoff-2 |
| global route overflow, top | 0 | 0 (27.0% usage) | signoff-2 |
| DRC and LVS | clean | clean at both levels | signoff-2 |
| scan shift, every chain, final netlists | pass | pass (2 chains of 1,431; 8 of 1,636 or 1,637) | signoff-2 |
| four-state reset simulation | no unknown control output | pass | signoff-2 |

Every figure names the run in `runs/runs.rst` that made it. Setup and hold figures
include 5% OCV derate and 0.3 ns / 0.05 ns uncertainty, on wires extracted at the
slow and fast corners as sign-off scales them. The flat clock, Gray-bus and flat timing
figures read both levels' sign-off netlists and extractions. The banks' views are the
kit's, so bank timing and power are estimates.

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
