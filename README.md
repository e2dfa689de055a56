# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer under one 8 x 8 patch of a 48 x 48
matrix-array echo probe, in IHP SG13G2 at 115.2 MHz. It takes 64 elements from four
ADC tiles on source-synchronous lanes, retimes each lane into the core clock through
an elastic buffer, delays every element with eighth-sample interpolation, forms two
beams per tile, compresses each beam with a length-8 Golay pair, and adds firing A's
stored partials (eight 512 x 64 SRAM banks) to firing B's as they stream out on an
eight-channel uplink. The partition `mbf_tile` (one tile's buffer, delay lines,
interpolators, adders and correlators) is hardened once and placed four times.

<img src="runs/pictures/mbf_cluster_route.png" alt="mbf_cluster after routing (run signoff-4)" width="480">

The RTL is frozen at commit f927469. Later RTL changes need a reason from a report,
a review finding or a failing test.

## Status

The last clean run is signoff-4: `make signoff` from a clean checkout of 6cd8401.
Both levels gave `SIGNOFF PASS` in it (partition 28 checks passed, top 30, DRC and
LVS clean, top setup +0.523 ns and hold +0.143 ns), and six of the seven own checks
passed. The seventh, `clock_report`, failed: the flat `CORE_CLK` skew across both
levels is 0.768 ns against the 0.7 ns budget. So the design is not yet signed off as
a whole, and release 1.0 has not been made.

The skew comes from the partition's three registers that its clock tree hangs on
branch nets, 0.117 ns ahead of the rest (runs/signoff-4.rst). The repair after
routing buffers such registers at both levels since 44ac7fb. A clean run of 44ac7fb
(signoff-5) stopped in the top's first repair round on GRT-0703 inside setup repair, which
a2a60b9 avoids. `make signoff` rerun in that checkout at a2a60b9 then passed at both
levels with every own check (flat skew 0.544 ns, top setup +0.054 ns), but that is
not a clean run, and no clean run of a2a60b9 has been made yet. `signoff/pending` is
empty.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking and derived budgets.
- `doc/interface.rst`: the interface specification (ports, packets, words, arithmetic,
  resets, fixed latencies). The reference model in `model/` follows it.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs and the records of each run that decided something.

## Targets and results

Every figure comes from run signoff-4 (commit 6cd8401).

| Target | Limit | Measured |
|---|---|---|
| throughput, core cycles per sample | 8 | 8.000 (bench `test=workload`) |
| lane pin to delay-line entry | 10 cycles | 5.979 cycles, maximum over lanes and words (bench `test=drift`) |
| drift run: no overflow, underflow or misaligned sample | pass | pass |
| die area, partition / top | 580,000 / 4,300,000 um2 | 577,353 / 4,289,580 um2 |
| partition setup, slow corner | 0 ns | +0.064 ns (func), +7.396 ns (shift); +0.035 ns over all checks |
| partition hold, fast / slow corner | 0 ns | +0.081 / +0.264 ns (func), +0.052 / +0.258 ns (shift) |
| partition port skew (shift) | 0.8 ns | 0.181 ns |
| top setup, slow corner | 0 ns | +0.523 ns (func), +16.478 ns (shift) |
| top hold, every corner and mode | 0 ns | +0.143 ns (fast) |
| top electrical limits | none over | none over |
| CORE_CLK insertion, flat across the levels | 4.6 ns | 2.432 to 3.200 ns |
| **CORE_CLK skew, all registers and bank pins** | **0.7 ns** | **0.768 ns, missed** |
| LCLKn insertion / skew, flat | 2.7 / 0.5 ns | 1.222 to 1.252 ns / 0.025 ns |
| Gray pointer bits, arrival / spread from the source | 4.0 / 1.0 ns | 3.181 / 0.322 ns (slow) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.077%, top 0.115% |
| flat timing across the levels | 0 ns | setup +0.064 ns, hold +0.027 ns |
| utilization after placement | 52% +-3 | partition 51.5%, top 50.7% |
| global route overflow, top | 0 | 0 |
| DRC and LVS | clean | clean at both levels |
| scan shift, every chain, final netlists | pass | pass (2 chains of 1,431; 8 of 1,636 or 1,637) |
| four-state reset simulation | no unknown control output | pass |
| mutants caught, all / control | 85% / 70% | partition 96.7% / 90%, top 93.3% / 90% |
| line and branch coverage | 90% | 100% / 100% at both levels |

Setup and hold figures include 5% OCV derate and 0.3 ns / 0.05 ns uncertainty, on
wires extracted at the slow and fast corners as sign-off scales them. The flat clock,
Gray-bus and flat timing figures read both levels' sign-off netlists and extractions.
The banks' views are the kit's, so bank timing and power are estimates.

## Closed and open

Closed in this round of work, each with its run:

- the outline goals of the lock, met at both levels (signoff-4);
- the bank read path, judged again: one merged select-and-add cycle would miss setup
  by 3.160 ns, so the extra stage and `UPLINK_LATENCY` of 26 stay (read-path-1,
  read-path-2);
- double spacing on every clock trunk, 148 nets at the top and 82 in the partition
  (clock-trunk-1, signoff-4);
- a bench case for a lane reset while that lane's clock is stopped, which catches the
  write-side reset synchronizer mutant, and an argument with a run for every other
  survivor (mutants-3).

Open:

- the flat CORE_CLK skew of 0.768 ns, and a clean run with the fix (above);
- the top's detailed routing can stand still for over half an hour in one router
  thread, because the central strip between the bank rows is saturated on Metal3 and
  Metal5; the locked outline leaves no room to make the strip taller
  (route-stall-1);
- seven mutants survive (three partition, four top), each argued equivalent and shown
  by a run but not proved (mutants-3);
- no crosstalk analysis; the top's GDS holds doubled identical shapes in 53 cells;
  `make signoff` does not build the top's LEF and Liberty, which `make handoff` builds
  (doc/integration.rst lists these and the rest).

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
    make handoff     # GDS, LEF, Liberty, netlist, SPEF, SDC and clock reports of both
                     # levels into build/handoff, from the checkout's build
    make checks      # the project's own checks (scan shift, four-state reset, clocks, Gray
                     # buses, flat timing, latency, utilization)

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from `signoff run` on
`signoff/mbf_tile.toml` and `signoff/mbf_cluster.toml` signs the design off.
