# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer under one 8 x 8 patch of a 48 x 48
matrix-array echo probe, in IHP SG13G2 at 115.2 MHz. It takes 64 elements from four
ADC tiles on source-synchronous lanes, retimes each lane into the core clock through
an elastic buffer, delays every element with eighth-sample interpolation, forms two
beams per tile, compresses each beam with a length-8 Golay pair, and adds firing A's
stored partials (eight 512 x 64 SRAM banks) to firing B's as they stream out on an
eight-channel uplink. The partition `mbf_tile` (one tile's buffer, delay lines,
interpolators, adders and correlators) is hardened once and placed four times.

<img src="runs/pictures/mbf_cluster_route_signoff-15.png" alt="mbf_cluster after routing (run signoff-15, the base of release 1.3, whose layout run signoff-17 rebuilt byte for byte)" width="480">

The RTL was frozen at commit f927469. Release 1.2 changed it for power only, at
commit c27356b, each change citing the lines of the power breakdown (run power-1)
that called for it. Release 1.3 changes its function by a patch to that RTL
(`eco/rtl.patch`), made on the routed top as a metal-only ECO, so `rtl/` still builds
the base. Later RTL changes need a reason from a report, a review finding or a
failing test.

## Status

Release 1.3 is commit 47a0c1d, signed off by run signoff-17: `make signoff` and then
`make handoff` from a clean checkout of that commit. It is release 1.2's design with
spare cells at both levels and one change of function, made as a metal-only ECO on the
routed top:

- spare cells: eight groups a level of 27 cells (two scan flip-flops with reset, gates,
  a buffer, a delay cell and an antenna diode) and seven tie cells, placed after global
  placement beside the registers that a late change would touch (Design plan, Spare
  cells). Every cell and area figure counts them apart;
- the strobe-phase check: a B line is paired only when its strobe was sampled a whole
  number of frames after the A strobe and no schedule start set the frame grid again
  between them. Any other B line emits p_B alone with bit 29 of its status word set
  (Interface specification, Lines and the pair combiner). Releases 1.0 to 1.2 pair a B
  strobe in any phase, which adds A samples up to 7/8 of a sample away.

The ECO's RTL, bench and model changes are patches in `eco/` that `make` applies to
copies, so main's RTL still builds the base. The patch is synthesized onto the spare
types and laid onto 22 spares of the top's groups 0 to 3 (4 flip-flops, 18 gates).
48 nets were routed again or added, on Metal2 to Metal5 with their vias (Metal1 only
at via landings, no TopMetal), with every other net,
every clock net, every cell and the base's other layers unchanged. The ECO has its own
sign-off configuration (`signoff/mbf_cluster_eco.toml`) with the same locked limits, a
`[frozen]` table whose start is the base's routed top, and goals of no cell added,
moved or resized.

One `make signoff` gave `SIGNOFF PASS` at all three: the partition (28 checks), the
base's top (30) and the ECO's top (31, frozen, equivalence with the patched RTL, bench
and gate simulation included). The eight own checks passed on the ECO's top, and `make
handoff` handed over the ECO's top with the partition. The run's record is
`runs/signoff-17.rst`, and the ECO's trials are in `runs/eco-1.rst`. `tb/pending` holds
only the row of the locked list, and no item is open under it.

| Figure | Release 1.2 (signoff-12) | Release 1.3 (signoff-17) |
|---|---|---|
| `power_mw`, cluster, at most 83.0 mW | 77.636 mW | 79.080 mW (ECO's top), 79.816 mW (base's top) |
| `power_mw`, partition, at most 18.5 mW | 16.955 mW | 17.413 mW |
| top setup / hold | +0.070 / +0.152 ns | +0.634 / +0.142 ns |
| flat setup / hold | +0.057 / +0.067 ns | +0.054 / +0.061 ns |
| placed cells, partition / top, spares apart | 14,977 / 10,263 | 15,044 / 10,262, with 272 spare and tie cells at each level |

The ECO's top reads 0.74 mW less than the base's because the bench's sustained
workload strobes its B line in phase 2 of the A strobe, so under the new rule it is
unpaired and the bank reads and pair adds drop out (Closed and open).

Main has moved on from release 1.3 towards release 1.4, which adds fill at both levels
and on the ECO's top and the kit's density rules in sign-off (`[decks] density = true` in
all three configurations). Release 1.4 is not made yet. Its candidate run signoff-19
(`make signoff` from a clean checkout of commit c2ec3c8) gave:

| Figure | Release 1.3 (signoff-17) | Candidate (signoff-19) |
|---|---|---|
| verdicts: partition / base's top / ECO's top | PASS / PASS / PASS | PASS (28) / PASS (30) / FAIL: `routing`, `lvs` |
| density rules, partition / top | not run | pass / pass (Activ 36.09 / 35.72%, least margin) |
| `power_mw`, cluster / partition | 79.080 mW (ECO's top, unpaired workload) / 17.413 mW | 79.878 mW (ECO's top, paired workload) / 17.413 mW |
| top setup / hold | +0.634 / +0.142 ns | +0.819 / +0.151 ns (base's top) |
| flat setup / hold, without / with the fill's rise | +0.054 / +0.061 ns | +0.054 / +0.062 ns; -0.041 / +0.047 ns (`fill_bound`) |
| DRC, partition / top | 7 min / 28 min | 6 min / 20 min, density rules 2 min / 9 min of it |

The ECO's top failed on one short: its router, in the scratch design, dropped a Metal1
to Metal2 via onto the output pin of the spare `spare_0_o21ai_1_0` under the base's
Metal2 wire of `u_pair_combiner.u_bank6.data_q[28]`, whose new routing now passes
over that pin, and ended with the short among its three markers (run signoff-19). Since
that run, the ECO's mapping keeps off spares with a pin of at most one free Metal2
track, and on that base the ECO's `routing`, `lvs` and `frozen` then passed; and the
top's fill keeps the nets into the partitions' schedule, firing and configuration pins
quiet, against `fill_bound`'s flat miss. Both levels' routing is unchanged by either.

Earlier releases are rebuilt from their commits, each with `make signoff` and then
`make handoff` from a clean checkout and an empty build folder:

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.3 | 47a0c1d | signoff-17 | spare cells at both levels, the strobe-phase check as a metal-only ECO on the top |
| 1.2 | 8c3c26a | signoff-12 | power recovery, antennas closed in the flow |
| 1.1 | 82ba643 | signoff-8 | release 1.0 with an antenna ECO on its routed top (`make eco` at that commit) |
| 1.0 | 595298c | signoff-6 | first release, run from the flow inputs of 44a784d |

Release 1.2's and 1.0's commits build their tops from the flow alone. Release 1.1's
checkout rebuilds release 1.0's routed top byte for byte and then applies its antenna
ECO. Release 1.3's `make signoff` and `make handoff` take the ECO's top, and with
`WITH_ECO=0` they take the base's top, which is the ECO's start. Releases are named by
their commit.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking and derived budgets.
- `doc/interface.rst`: the interface specification (ports, packets, words, arithmetic,
  resets, fixed latencies). The reference model in `model/` follows it.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs and the records of each run that decided something.

## Targets and results

Every figure comes from run signoff-17 (commit 47a0c1d), printed from its build by
`scripts/run_figures.py build LOG mbf_cluster_eco`. The top's figures are those of the ECO's top, which is
handed over; the global-route overflow is the base's top's, since the ECO routes only its changed nets.

| Target | Limit | Measured |
|---|---|---|
| throughput, core cycles per sample | 8 | 8.000 (bench `test=workload`) |
| lane pin to delay-line entry | 10 cycles | 5.979 cycles, maximum over lanes and words (bench `test=drift`; latency check 5.979) |
| drift run: no overflow, underflow or misaligned sample | pass | pass |
| power on the sustained workload, typical corner, top / partition | 83.0 / 18.5 mW (own goals) | 79.080 / 17.413 mW (sign-off `power_mw`) |
| die area, partition / top | 580,000 / 4,300,000 um2 | 577,353 / 4,289,579 um2 |
| partition setup, slow corner | 0 ns | +0.000 ns (func), +7.077 ns (shift) |
| partition hold, fast / slow corner | 0 ns | +0.064 ns / +0.282 ns (func), +0.064 ns / +0.282 ns (shift) |
| partition port skew, func / shift | 0.3 / 0.8 ns | 0.197 / 0.343 ns |
| top setup, slow corner | 0 ns | +0.634 ns (func), +17.475 ns (shift) |
| top hold, every corner and mode | 0 ns | +0.142 ns |
| top electrical limits | none over | none over |
| CORE_CLK insertion, flat across the levels | 4.6 ns | 2.506 to 3.057 ns |
| CORE_CLK skew, all registers and bank pins | 0.7 ns | 0.551 ns |
| LCLKn insertion / skew, flat | 2.7 / 0.5 ns | 1.122 to 1.177 ns / 0.055 ns |
| Gray pointer bits, arrival / spread from the source | 4.0 / 1.0 ns | 3.023 / 0.332 ns (slow) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.057%, top 0.080% |
| flat timing across the levels | 0 ns | setup +0.054 ns (func, slow), hold +0.061 ns (worst of both modes and corners) |
| utilization after placement | 52% +-3 | partition 50.7%, top 51.6% |
| global route overflow, top | 0 | 0 |
| antenna ratio, stricter deck on the GDS, partition / top | 200 (220 with its reason) | pass, 0 over 220 / pass, 0 over 220, highest standing 215.7 |
| DRC and LVS | clean | clean at both levels |
| scan shift, every chain, final netlists | pass | pass (partition 2 chains, 2,878 registers; top 8 chains, 13,170 registers) |
| four-state reset simulation | no unknown control output | pass |
| mutants caught, all / control | 85% / 70% | partition 96.7% / 90%, top 100.0% / 95% |
| line and branch coverage | 90% | 100% / 100% at the top, 100% / 100% in the partition |

The partition's setup of +0.000 ns in `func` is the lockup latch `scan_lockup0`,
which borrows its full window. Its worst flip-flop check is the read pointer's
0.8 ns bound into its first synchronizer at +0.054 ns, and the recovery into the
lane side's reset synchronizer holds +0.074 ns (integration notes, signoff-17). Setup and hold figures include 5% OCV
derate and 0.3 ns / 0.05 ns uncertainty, on
wires extracted at the slow and fast corners as sign-off scales them. The flat clock,
Gray-bus and flat timing figures read both levels' sign-off netlists and extractions.
The banks' views are the kit's, so bank timing and power are estimates.

## Closed and open

Closed on main since release 1.3, each with its run:

- the kit's density rules pass on the partition and the base's top, inside sign-off,
  and on the ECO's top, whose sign-off fails only on its short (signoff-19); without fill,
  release 1.3 broke eight global rules at each level and 76 windows at the top
  (density-1);
- the own checks `fill_abstract` (every fill shape inside an obstruction of its
  level's abstract) and `fill_bound` (both levels timed with the fill's rise, see Open)
  run in `make checks`; `fill_abstract` passes at both levels (signoff-19);
- the ECO bench's workload B line is paired, and the ECO's power counts its bank reads
  and pair adds (eco-pair-workload, signoff-19);
- the ECO router's Metal2 marker between `spare_1_low_3` and `spare_1_low_4` is false:
  the router reads each held box 0.10 um longer at both ends, and the drawn gap is
  0.280 um against 0.21 um (eco-m2-marker).

Closed before, and still holding in signoff-19: the spare cells at both levels
(signoff-17); release 1.2's power goals; antennas closed in the flow; the outline goals
of the lock; the bank read path's extra stage and `UPLINK_LATENCY` of 26 (read-path-1
to read-path-3); double spacing on the clock trunks (clock-trunk-1); the stopped-lane
reset case and the argued survivors (mutants-3); antenna data on every signal pin of
both LEF views (antenna-2).

Open:

- release 1.4 itself: the ECO's top of signoff-19 has one Metal2 short between its net
  `eco_pair_spare_0_o21ai_1_0_y` and `u_pair_combiner.u_bank6.data_q[28]`, which fails
  its sign-off's `routing` and `lvs`. The ECO's mapping now keeps off spares with a pin
  of at most one free Metal2 track, and on signoff-19's base its sign-off's `frozen`,
  `routing` and `lvs` then pass; a clean `make signoff` and `make handoff` must run;
- the own check `fill_bound` fails in signoff-19: with every net raised by the largest
  window rise of its layers, flat setup misses by 0.041 ns at
  `u_tile0/u_fifo.read_word[15]` (the FIFO's read of its storage words) and the
  partition alone by 0.008 ns at the recovery into `u_write_reset_sync.stage2`. Counting
  quiet windows from 100 um of quiet wire, as `fill_rise.py` now does, closes the
  partition's miss on the same extractions. The flat miss starts at the top's
  `align_beat[0]`; with the top's nets into the partitions' schedule, firing and
  configuration pins made quiet, as main now does, a trial on signoff-19's top passed
  by +0.005 ns. Clock and Gray limits pass with the rise;
- the fill's bound raises each net by the worst 100 um window of each layer that it
  uses. It is far above most nets' own rise (the select stage's nets rise by 2 to 3%
  with the fill grounded and are raised by 17 to 24%), and the quiet nets are too few
  for windows of their own at the top. Aiming at it, the top now repairs setup to 0.8 ns
  (fill-2). The SPEF handed over leaves fill out;
- the partition's Metal2 density, 35.3%, has 0.3 points of margin, and its TopMetal1,
  27.6%, 2.6 points, since its fill leaves the top's stripes and its own Metal5 straps
  open (signoff-19);
- the ECO's scratch routing holds the clock trunks at the LEF's spacing, not their
  rule's double spacing (review finding R45), and the corridors that its rerouted nets
  leave are not filled again;
- Metal5 fill over the banks couples to the banks' own wiring, which their timing views
  do not hold (R50);
- sign-off's bench takes twelve runs, all used by the base, so the ECO bench's new
  checks run after the stimulus of existing runs. Its start-window rounds cover one
  lane spread (L = 1);
- mutant 93, `last_done` in line control with its next state inverted, survives in
  the draws of both tops, proven equivalent only under an argued assumption
  (mutants-4). The same three partition survivors as in mutants-3 recur;
- `make power-breakdown` stops at the spare cells on both tops (a loop through a spare
  flip-flop's scan net, and a tie cell that it cannot attribute); the ECO's power by
  unit was read from sign-off's `instances.tsv` instead (eco-pair-workload);
- the elastic buffer's 416 storage flops still load on a free lane clock (power-3);
- cells on paths with slack were not sized down after closure;
- the partition's recovery into the lane side's reset synchronizer holds +0.074 ns in
  sign-off (power-3, R29);
- the top's central strip between the bank rows is saturated on Metal3 and Metal5
  (route-stall-1);
- the clock-trunk rule costs 0.139 ns at global route (clock-trunk-1);
- not run: crosstalk analysis.

## Building and testing

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. The kit is IHP SG13G2 in
`$PDK_ROOT`.

    make ci          # the test command: bench, mutants and coverage, the partition's placement,
                     # the top's placement on early partition views, early sign-off of both
                     # levels and the floorplan check
    make bench       # sign-off's lock, design and bench checks of the top
    make             # both levels from synthesis to GDS, with their views
    make signoff     # both levels built, the ECO on the routed top, the full sign-off runs
                     # of the partition, the base's top and the ECO's top, and the own checks
    make handoff     # GDS, LEF, Liberty, netlist, SPEF, SDC and clock reports of the
                     # partition and the ECO's top into build/handoff, from the checkout's
                     # build; fails if a clock or Gray report misses its limit or a LEF
                     # signal pin lacks antenna data
    make checks      # the project's ten own checks (four-state reset, scan shift,
                     # utilization, latency, clocks, Gray buses, flat timing, stricter
                     # antenna deck, fill inside the abstracts' obstructions, the fill's
                     # timing bound), on the partition's and the ECO's top's final layouts
    make fill_bound  # both levels timed with the wire capacitance that the fill adds
    make power-breakdown  # power by group and unit, registers clocked without loading and
                          # toggles for discarded results, from both sign-off runs
    make read-path   # the bank read path's stages on the routed top, and one merged cycle's slack
    make antenna-strict  # another name for the antenna_strict check: the kit's antenna deck
                         # with diode credit only for diodes over 0.16 um2, on both levels' GDS
    make eco-src     # release 1.3's patched RTL, bench and model in build/eco/src
    make eco         # the strobe-phase ECO on the base's routed top, in build/eco, with
                     # the spares left free at both levels
    make eco-picture # the ECO's nets on the layout and their wire by layer, for the run record
    make eco-survivor  # proofs and lockstep runs for surviving mutant 93 of the ECO's draw
    make signoff WITH_ECO=0  # as release 1.2: the base's top signed off, checked and handed over
    scripts/run_figures.py build LOG mbf_cluster_eco  # the targets table above, from a finished
                                                      # make signoff and the log of that invocation

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from `signoff run` on
`signoff/mbf_tile.toml`, `signoff/mbf_cluster.toml` and `signoff/mbf_cluster_eco.toml`
signs the design off. Open
items stand in `tb/pending`, the one list that sign-off reads.
