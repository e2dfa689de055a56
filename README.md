# GUANACO-MBF receive micro-beamformer cluster

`mbf_cluster` is the receive micro-beamformer under one 8 x 8 patch of a 48 x 48
matrix-array echo probe, in IHP SG13G2 at 115.2 MHz. It takes 64 elements from four
ADC tiles on source-synchronous lanes, retimes each lane into the core clock through
an elastic buffer, delays every element with eighth-sample interpolation, forms two
beams per tile, compresses each beam with a length-8 Golay pair, and adds firing A's
stored partials (eight 512 x 64 SRAM banks) to firing B's as they stream out on an
eight-channel uplink. The partition `mbf_tile` (one tile's buffer, delay lines,
interpolators, adders and correlators) is hardened once and placed four times.

<img src="runs/pictures/mbf_cluster_route.png" alt="mbf_cluster after routing (run signoff-6; the ECO of signoff-8 leaves it as it is)" width="480">

The RTL is frozen at commit f927469. Later RTL changes need a reason from a report,
a review finding or a failing test.

## Status

Release 1.1 is commit 82ba643, signed off by run signoff-8: `make signoff` and then
`make handoff` from a clean checkout of that commit. It is release 1.0 with an
antenna ECO on its routed top (`make eco`, `eco/`). The RTL and flow scripts of
release 1.0 are unchanged, `make` rebuilt its routed top byte for byte, and the ECO
is a script on that database. Both levels' LEF views now carry the antenna data of
every signal pin, so the top's check sees the gates behind the partition's pins. The
ECO puts a diode beside the two gates behind `u_tile3` inputs that broke the rule and
routes only those two nets again, within the gcells and layers of their old wires.
The partition, release 1.0's top and the ECO's top each gave `SIGNOFF PASS` in one
invocation (28, 30 and 31 checks passed, DRC and LVS clean), all eight own checks
passed, and `make handoff` gathered every view, with antenna data in both LEFs, and
passed. `make handoff` alone from a second clean checkout of 82ba643 built the same
views. `signoff/pending` is empty.

The ECO's targets, as its sign-off configuration states them, and their figures in
signoff-8:

| ECO target | Release 1.0 (signoff-6) | Release 1.1 (signoff-8) |
|---|---|---|
| `SIGNOFF PASS` of `signoff/mbf_cluster_eco.toml` | (no ECO) | PASS, 31 checks, frozen table included |
| every gate of the top's GDS at or under 200 under `antenna_strict`, up to 220 with its reason | 253.1 and 252.7 behind `u_tile3` | none over 200 but bank 0's `A_DIN` at 218.2, which stands because `check_antennas` with the kit's bank LEF passes it |
| flat `CORE_CLK` skew within 10 ps of release 1.0 | 0.544 ns | 0.544 ns |
| flat setup within 10 ps of release 1.0 | +0.045 ns | +0.045 ns |
| flat hold within 10 ps of release 1.0 | +0.009 ns | +0.009 ns |

Release 1.0 is commit 595298c, signed off by run signoff-6 (`make signoff` and then
`make handoff` from a clean checkout of 44a784d, with the same flow inputs as
595298c). Its top failed the stricter antenna deck at two gates behind `u_tile3`
inputs (antenna-1), its LEF views carried no antenna data, and its top's GDS defined
53 cells twice. Releases are named by their commit.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking and derived budgets.
- `doc/interface.rst`: the interface specification (ports, packets, words, arithmetic,
  resets, fixed latencies). The reference model in `model/` follows it.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs and the records of each run that decided something.

## Targets and results

Every figure comes from run signoff-8 (commit 82ba643), printed from its build by
`scripts/run_figures.py`. The top's figures are those of the ECO's top, which is the
handed-off one.

| Target | Limit | Measured |
|---|---|---|
| throughput, core cycles per sample | 8 | 8.000 (bench `test=workload`) |
| lane pin to delay-line entry | 10 cycles | 5.979 cycles, maximum over lanes and words (bench `test=drift`; latency check 5.979) |
| drift run: no overflow, underflow or misaligned sample | pass | pass |
| die area, partition / top | 580,000 / 4,300,000 um2 | 577,353 / 4,289,579 um2 |
| partition setup, slow corner | 0 ns | +0.052 ns (func), +7.395 ns (shift) |
| partition hold, fast / slow corner | 0 ns | +0.081 ns / +0.248 ns (func), +0.051 ns / +0.257 ns (shift) |
| partition port skew, func / shift | 0.3 / 0.8 ns | 0.081 / 0.185 ns |
| top setup, slow corner | 0 ns | +0.055 ns (func), +16.512 ns (shift) |
| top hold, every corner and mode | 0 ns | +0.149 ns |
| top electrical limits | none over | none over |
| CORE_CLK insertion, flat across the levels | 4.6 ns | 2.666 to 3.209 ns |
| CORE_CLK skew, all registers and bank pins | 0.7 ns | 0.544 ns |
| LCLKn insertion / skew, flat | 2.7 / 0.5 ns | 1.219 to 1.248 ns / 0.028 ns |
| Gray pointer bits, arrival / spread from the source | 4.0 / 1.0 ns | 3.402 / 0.343 ns (slow) |
| static IR drop | 2.0% partition, 1.0% top | partition 0.077%, top 0.115% |
| flat timing across the levels | 0 ns | setup +0.045 ns (func, slow), hold +0.009 ns (worst of both modes and corners) |
| utilization after placement | 52% +-3 | partition 51.5%, top 50.6% |
| global route overflow, top | 0 | 0 |
| antenna ratio, stricter deck on the GDS, partition / top | 200 (220 with its reason) | pass, 0 over 220 / pass, 0 over 220, highest standing 218.2 |
| ECO on release 1.0's top: cells added, cells moved / nets routed again | diodes only / failing nets only, no clock net | 2 diodes in fillers' places, 0 moved / 2 nets (sign-off's frozen check; 2 in the wire comparison, none of the 711 clock nets) |
| DRC and LVS | clean | clean at both levels and on the ECO's top |
| scan shift, every chain, final netlists | pass | pass (partition 2 chains, 2,862 registers; top 8 chains, 13,090 registers) |
| four-state reset simulation | no unknown control output | pass |
| mutants caught, all / control | 85% / 70% | partition 96.7% / 90%, top 93.3% / 90% |
| line and branch coverage | 90% | 100% / 100% at the top, 100% / 100% in the partition |

Setup and hold figures include 5% OCV derate and 0.3 ns / 0.05 ns uncertainty, on
wires extracted at the slow and fast corners as sign-off scales them. The flat clock,
Gray-bus and flat timing figures read both levels' sign-off netlists and extractions.
The banks' views are the kit's, so bank timing and power are estimates.

## Closed and open

Closed, each with its run:

- one clean `make signoff` that passes both levels and every own check, with the
  flat `CORE_CLK` skew at 0.544 ns after the registers on clock-tree branch nets got a
  leaf buffer (signoff-6, against 0.768 ns in signoff-4);
- the outline goals of the lock, met at both levels (signoff-6);
- the bank read path, judged again on three signed-off builds: one merged
  select-and-add cycle would miss setup by 3.790 ns on the release build, so the extra
  stage and `UPLINK_LATENCY` of 26 stay (read-path-1 to read-path-3);
- double spacing on every clock trunk, 149 nets at the top and 82 in the partition
  (clock-trunk-1, signoff-6);
- a bench case for a lane reset while that lane's clock is stopped, which catches the
  write-side reset synchronizer mutant, and an argument with a run for every other
  survivor (mutants-3);
- hand-off views of both levels from `make handoff` (signoff-6);
- the two gates behind `u_tile3` inputs (`cfg_data[0]`, `align_sched`) at antenna
  ratios of 253.1 and 252.7 against 200, where hold buffers from the repair after
  routing split the nets from their diodes. The ECO adds a diode beside each and
  routes only those two nets again, and the stricter deck passes its top
  (antenna-2, signoff-8);
- antenna data on every signal pin of both levels' LEF views, where release 1.0's
  had none (antenna-2, signoff-8);
- the top's GDS defines every cell once, where release 1.0's held 53 cells twice,
  and the hand-off's GDS check fails on doubled shapes (antenna-2, signoff-8);
- `make signoff` builds the top's LEF and Liberty through `make eco` (signoff-8).

Open:

- one gate at bank 0's `A_DIN` pins stands at 218.2 under the stricter deck, within
  the 220 allowed, and the top's check with the kit's bank LEF does not flag it
  (antenna-1, antenna-2);
- the top's central strip between the bank rows is saturated on Metal3 and Metal5,
  so repaired nets can detour by up to 4 mm and detailed routing has stood still for
  over half an hour in one router thread (4 min 32 s at most in signoff-6), and the
  locked outline leaves no room to make the strip
  taller (route-stall-1);
- the clock-trunk rule costs 0.139 ns at global route, against the aim of no loss
  (clock-trunk-1), and the partition keeps the tree builder's own rules on 32 nets
  below its clock gates;
- seven mutants survive (three partition, four top), each argued equivalent and shown
  by a run but not proved (mutants-3);
- flat hold in shift mode at the fast corner has only 9 ps of margin (signoff-6,
  signoff-8);
- not run: crosstalk analysis and the kit's DRC density deck (the integration notes
  list these and the rest).

## Building and testing

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. The kit is IHP SG13G2 in
`$PDK_ROOT`.

    make ci          # the test command: bench, mutants and coverage, the partition's placement,
                     # the top's placement on early partition views, early sign-off of both
                     # levels and the floorplan check
    make bench       # sign-off's lock, design and bench checks of the top
    make             # both levels from synthesis to GDS, and the top's views before the ECO
    make eco         # the antenna ECO on the flow's routed top, with its GDS and views, and
                     # the partition's LEF with antenna data, into build/eco
    make signoff     # both levels and the ECO built, the full sign-off runs of the partition,
                     # the top and the ECO's top, and the own checks
    make handoff     # GDS, LEF, Liberty, netlist, SPEF, SDC and clock reports of the
                     # partition and the ECO's top into build/handoff, from the checkout's
                     # build; fails if a clock or Gray report misses its limit or a LEF
                     # signal pin lacks antenna data
    make checks      # the project's eight own checks (four-state reset, scan shift,
                     # utilization, latency, clocks, Gray buses, flat timing, stricter
                     # antenna deck), on the partition and the ECO's top
    make read-path   # the bank read path's stages on the routed top, and one merged cycle's slack
    make antenna-strict  # another name for the antenna_strict check: the kit's antenna deck
                         # with diode credit only for diodes over 0.16 um2, on the
                         # partition's GDS and the ECO's top GDS
    scripts/run_figures.py build LOG   # the targets table above, from a finished make signoff
                                       # and the log of that invocation

`make ci` is what `.ci/run` calls. Only `SIGNOFF PASS` from `signoff run` on
`signoff/mbf_tile.toml`, `signoff/mbf_cluster.toml` and, for the ECO's top,
`signoff/mbf_cluster_eco.toml` signs the design off.
