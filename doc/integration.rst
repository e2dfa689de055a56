Integration notes
=================

``mbf_cluster`` is delivered as one hard block in IHP SG13G2. It holds the four
partitions ``u_tile0`` to ``u_tile3`` in a row along its south edge, the eight
512 x 64 banks in two rows above them, and the top's logic in the strips between.
The chip places 36 copies, one under each 8 x 8 patch of the array. Every lane
connects on the south edge under its partition, and the core clock, the downlink,
the uplink and the test ports connect on the north edge. Power enters on TopMetal2
straps that span the block.

Release 1.9 (run signoff-33, a ``make signoff`` followed by ``make handoff`` from a clean
checkout of commit 73981a8) carries the alignment repairs made after release 1.7 (Interface
specification, Elastic buffer and alignment), whose lane spread, join window and latency the
LCLK section states. Its layout is new at both levels since release 1.7, with the same outline,
pins and supply grid. Sign-off passes at both grades, and every own check at 115.2 MHz; at
128 MHz the project's bound on the metal fill's timing misses by 0.819 ns (Releases, Release
1.9). Its figures are in the README and in Releases. Release 1.8 (run signoff-27, commit
7028e2b) carried the first of those repairs. The tables below keep the runs that they name,
which are earlier releases' layouts unless they name signoff-33.

Release 1.7 (run signoff-24, a ``make signoff`` followed by ``make handoff`` from a
clean checkout of commit 45b74c8) changes the top's logic between the ports of release
1.6's layout and passes sign-off at both grades. With the banks counted in full it
misses the power goal at both, and at 128 MHz the fill's bound as well (Speed grades
below, Power). Release 1.6 (run signoff-23, from commit b189706) is one layout for two
speed grades, 115.2 and 128 MHz, and was signed off at 115.2 MHz only. Its own figures are
in the Speed grades subsection and name signoff-23; the tables elsewhere keep the runs
that they name, and their layouts are release 1.4's and 1.5's. Release 1.6 changed the
layout of both levels (built at 7.8125 ns), not the outline, the pins or the supply
grid.

The figures below are those of release 1.5, run signoff-22, a ``make signoff``
followed by ``make handoff`` from a clean checkout of commit 942ca15, and each table
names the run that made its figures. Release 1.5 changed only the top's supply grid
and the TopMetal2 fill beside it. The Power and Fill sections were measured again on
signoff-22. The other tables keep the figures of release 1.4's run signoff-21, from a
clean checkout of commit 50f2d3f, and name it. Where signoff-22 measures the same
figure (timing, clocks, Gray buses, power, utilization; README, Targets and results),
it gave the same value but for the top's shift-mode setup, +17.552 against +17.553 ns.
The power table sets earlier releases beside the last, and the rows of known
weaknesses keep the runs that they name.
Release 1.4 hands over the ECO's top, which is the base's routed and filled top with
the strobe-phase change laid onto its spare cells, together with the flow's partition.
Pin positions and cell counts are read from the routed databases with
``scripts/layout_figures.tcl``, and the LEF views are compared with those of
signoff-17 by ``scripts/compare_lef_pins.sh``. The clock and Gray-bus figures at the
three corners are those of the hand-off reports. The reference register arrivals
(``scripts/reference_arrival.tcl``), the flat port slacks and the uplink pin arrivals
(``scripts/port_timing.tcl``) were measured after the run on that build's hand-off
netlists, extractions and constraints of both levels, in flat timing sessions, and the
bank read path with ``scripts/read_path.tcl`` on its routed tops. They are not figures
of the ``signoff`` command itself.

Release 1.5 is release 1.4's design with the top's TopMetal2 supply straps 5.0 um wide
instead of 2.2 um, the bands from their ends to the die's edge open in the fill and in
the LEF, and the partition's TopMetal2 fill lanes widened to match (see Power).

Release 1.4 is release 1.3's design with metal and Activ fill at both levels and on
the ECO's top (see Fill) and the kit's density rules in sign-off. The top's flow
repairs setup to a margin of 0.8 ns, because the fill adds capacitance to long wires
that sign-off's extraction does not see. The ECO's mapping counts a spare pin that
other nets' Metal2 leaves without a free track as 1,000 um of distance, and one with a
single track as 100 um. Where its router still leaves a short at a spare's pin, the
next round routes the held net there again with the ECO's nets. The partition's routed
layout is that of release 1.3, and only its fill and abstract are new.

Release 1.3 is release 1.2's design with eight groups of spare cells at each level
and a metal-only ECO on the routed top that changes the pairing rule (see Pairing
and spare cells). Release 1.2 gates the clocks of the correlators, the tile
configuration, the subaperture outputs and the downlink packet registers in the RTL,
and gives the partition a smaller clock tree, with ``sg13g2_buf_4`` leaves,
``sg13g2_buf_8`` inner levels and repeaters every 200 um. The top keeps the tree of
release 1.1. Antennas are closed in the flow at both levels, so no antenna ECO
follows. The outline and the pin positions are unchanged. Release 1.1 (commit
82ba643) carried an antenna ECO that applies to release 1.0's database alone, and it
is rebuilt from that commit.

Views
-----

``make`` builds both levels to GDS and writes the LEF and Liberty views of each
level into ``build/flow/<level>/abstract``. ``make eco`` lays the strobe-phase change
onto the spare cells of the base's routed top and writes the ECO's top with its views
into ``build/eco/mbf_cluster``. ``make handoff`` gathers the views below from a
finished build into ``build/handoff``, one folder per level with a manifest of sizes
and SHA-256 sums, together with the clock and Gray-bus reports at the three corners.
The partition's views are those of the flow, taken from ``build/flow/mbf_tile``, and
the top's are the ECO's, taken from ``build/eco/mbf_cluster``. With ``WITH_ECO=0``,
``make signoff`` and ``make handoff`` take the base's top from
``build/flow/mbf_cluster`` instead, as release 1.2 did. The constraints stand alone,
since each mean clock arrival is replaced by the reference register of the final
layout (see Port budgets).

==========================  ====================================================
View                        Contents
==========================  ====================================================
GDS                         top with the partitions and the kit's banks, every
                            cell defined once
LEF                         outline, pins with antenna data, every routing layer
                            obstructed
Liberty                     slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
                            (1.32 V, -40 C), one corner per file
Netlist                     top, with the partition as a cell
SPEF                        each level at each of the three corners
SDC                         modes ``func`` and ``shift``
==========================  ====================================================

In signoff-21 the partition's folder holds these eleven files and the manifest, and
the top's folder the same eleven, the clock and Gray-bus reports of the three corners
and the manifest, 18 files in all. A ``logs`` folder beside them keeps the hand-off's
own checks of the GDS, the constraints and the views.

The partition's netlist and SPEF are needed with the top's for flat timing, which
is how the flat figures in these notes were obtained.

The top's GDS holds the partition's and the bank's layouts, and it defines every
cell once. A copy of a cell that a later source layout defines again is compared
with the one already read and left out. The hand-off's GDS check fails on a cell
that carries its shapes more than once, as 53 cells of release 1.0's top GDS did.

Every signal pin of both LEF views carries its antenna data, from the routed layout
of its own level:

===========================  ===============  ==================================================
Keyword                      Pins             Area
===========================  ===============  ==================================================
``ANTENNAGATEAREA``          inputs           gates behind the pin inside the level
``ANTENNADIFFAREA``          outputs          diffusion of the driver and of the diodes
``ANTENNAPARTIALMETALAREA``  every signal     the level's own wiring on the pin's net, per
                             pin              metal layer
``ANTENNAPARTIALCUTAREA``    every signal     the level's own vias on the pin's net, per cut
                             pin              layer
===========================  ===============  ==================================================

The partition's LEF annotates 93 signal pins (52 inputs and 41 outputs) and the
top's 175 (134 inputs and 41 outputs). Supply pins carry none. The top's flow reads
the partition's LEF with this data before its antenna repair, so that the repair and
the checks after routing see the gates behind the partition's inputs and the drivers
behind its outputs. The banks' antenna data is in the kit's LEF of
``RM_IHPSG13_1P_512x64_c2_bm_bist``, which the flow and sign-off read as it is.
``make handoff`` fails on a handed-off LEF whose signal pins lack antenna data, as
all 93 and 175 pins of release 1.0's LEFs did. Overlapping shapes are summed, so the
partial metal areas are slightly high.

The project's thirteen own checks run beside sign-off (``make checks``):
``four_state``, ``scan_shift``, ``utilization``, ``latency``, ``clock_report``,
``gray_report``, ``flat_timing``, ``antenna_strict``, ``fill_abstract``,
``fill_bound`` (see Fill), ``supply_sources``, ``current_density`` and
``bank_power`` (see Power). ``flat_timing``, ``fill_bound`` and ``bank_power`` run
at both grades (``GRADES`` in ``scripts/checks.mk``). Those that read the top's layout take the ECO's
(``build/eco/mbf_cluster``) and its sign-off run
(``build/signoff/mbf_cluster_eco``). ``four_state`` reads the patched RTL and its
synthesized netlist, ``utilization`` the flow's placed databases, and ``latency``
the drift run of the ECO's sign-off. ``antenna_strict`` runs the kit's antenna deck
with diode credit only for diodes over 0.16 um2 on the GDS of each level, and ``make
antenna-strict`` is another name for it. Ratios up to 220 against the rule's 200
stand, as the sign-off tool's closing notes for the kit allow, and higher ones fail.

The top's Liberty views are written with the partition's Liberty of their corner, so
that every pin has a timing arc, ``LCLK0`` to ``LCLK3`` and the lane inputs included.
Each lane input has setup and hold arcs against its own ``LCLKn``. ``make handoff``
checks that no pin is left out of the arcs (apart from ``scan_en`` and ``test_mode``,
which the views hold constant) and that the Liberty, the LEF and the netlist carry the
same 175 ports.

Each Liberty view is written in a session that loads its corner alone, and from
constraints without the boundary's driving cell, which the view writer would
otherwise count into every arc. The chip times its own drivers. The top's views of
releases 1.0 to 1.2 still counted it. With the same layout, the fast view's
rising arc from ``CORE_CLK`` to ``ul_valid`` reads 1.572 to 2.107 ns over its table
in signoff-15's build and 1.501 to 2.035 ns in signoff-17's.

================  ========================  ==============  ============  ====================  ==========
Level             Outline                   Standard cells  Cell area     Spare and tie cells   Run
================  ========================  ==============  ============  ====================  ==========
``mbf_tile``      799.68 x 721.98 um        15,331          315,653 um2   272, 3,397 um2        signoff-21
``mbf_cluster``   3,347.52 x 1,281.42 um    11,216          224,775 um2   272, 3,397 um2        signoff-21
================  ========================  ==============  ============  ====================  ==========

The cell counts and areas are those of sign-off, on the ECO's top for
``mbf_cluster``. They include the antenna diodes that the flow inserted
(``sg13g2_antennanp``, 694 at the top and 15 in the partition) and the spare and tie
cells, and they leave out fill. The spare and tie cells are counted apart in the
fifth column: 216 spare cells in eight groups, among them eight diodes, and 56
``sg13g2_tielo``. The ECO adds, removes, moves and resizes no cell, so its top holds
the same cells as the base's. Without spares and ties the partition holds 15,059
cells and the top 10,944. With its four partitions the block holds 72,540 standard
cells, 1,360 of them spare and tie cells, and the eight banks.

The final netlists include the repair after routing. Each round times the extracted
wires at the sign-off corners and repairs what misses, and only the changed nets are
routed again. Hold delay cells on paths that miss setup become plain buffers, and
hold repair then puts back only the delay that the extracted wires call for. A
register that the clock tree hangs on a branch net beside leaf buffers gets a leaf
buffer of its own. A net still over a slew or capacitance limit gets a strong buffer
at its driver, and if it then still misses at a load, a buffer beside that load.
Setup repair removes no buffers.

The rounds below are those of the base at both levels, as ``scripts/repair_rounds.py``
reads them from the flow's logs. In the partition the routed layout met every limit
but left 13 registers on branch nets, among them three spare flip-flops
(``spare_4_sdfrbpq_1_0``, ``spare_5_sdfrbpq_1_0`` and ``spare_5_sdfrbpq_1_1``),
``u_fifo.read_word[1]`` and ``u_fifo.u_level_sync.stage1``. One round gave them leaf
buffers, added three buffers for fanout and one for setup, and ended clean at
+0.064 ns hold. Its setup slack reads 0.000 ns, which is the scan lockup latch
``scan_lockup0`` borrowing time from its transparent phase (0.143 ns at the slow
corner in sign-off's report). The top took two rounds:

=====  ===================================  ========================  =========  =========  ==========
Round  Repair                               Left over                 Setup      Hold       Run
=====  ===================================  ========================  =========  =========  ==========
0      none, the routed layout is judged    5 slew and 2              -1.019 ns  +0.136 ns  signoff-21
                                            capacitance pins, 3
                                            registers on branch nets
1      leaf buffers for the registers, 26   10 slew pins              +0.815 ns  +0.149 ns  signoff-21
       buffers and 4 cells resized, 1
       cell resized for setup, 23 hold
       buffers, 6 antenna diodes
2      2 driver buffers, 3 hold buffers     none                      +0.819 ns  +0.151 ns  signoff-21
=====  ===================================  ========================  =========  =========  ==========

The setup figures are those of each round's own timing after the changed nets are
routed again. Round 0 reads the routed layout before its slew and capacitance repair.
After that repair in round 1, setup repair found one endpoint under the top's 0.8 ns
margin (``u_pair_combiner.sum_a[6]`` at +0.692 ns) and resized one cell, which
``scripts/repair_rounds.py`` does not count, so that step is taken from the round's
log. No hold delay cell sat on a path that missed setup, so none was made a buffer.
Round 2 put a buffer at the drivers of ``beam_data[93]`` and ``beam_data[90]``, whose
loads include the ``data_q`` registers of banks 4 and 6. The diodes come from the
antenna repair after each round's routing.

The ECO starts from the base's final top and runs no repair round. It adds, moves
and resizes no cell, as its sign-off's ``frozen`` check confirms. In signoff-21 it
adds 18 nets and routes 28 of the base's nets again, 46 in all by its own wire check
and by the nets of the DEF. These include ``u_pair_combiner.u_bank6.data_q[28]``,
whose wire its router had crossed at the output pin of ``spare_0_o21ai_1_0`` in the
first round, so the second round routed it again whole with the ECO's nets. Sign-off's
``nets_rerouted`` figure reads 47: its ``frozen`` check keeps the fill in its wire table
as one more entry, named ``fill``, and the ECO took 412 fill shapes out and put 157 new
ones in on Metal2 to Metal4. Signoff-22 repeats the same ECO on release 1.5's base.

Pins
----

=======================  ===============================  ==========
Figure                   Value                            Run
=======================  ===============================  ==========
outline                  3,347.52 x 1,281.42 um           signoff-21
core area                (12.00, 15.12) to                signoff-21
                         (3,335.52, 1,266.30) um
obstruction              every layer, the whole outline   signoff-21
signal pins              175, all Metal4, 0.20 x 0.72 um  signoff-21
supply pins              TopMetal2 straps, see Power      signoff-21
=======================  ===============================  ==========

The outline and every pin rectangle of both LEF views are those of release 1.3, and
the ECO's top has the base's pins, as its sign-off's ``frozen`` check confirms.
Against the LEFs of signoff-17, ``scripts/compare_lef_pins.sh`` reports 14 lines
changed in the top's LEF and 369 in the partition's, all of them obstructions. The
top's seven obstructions now cover the whole outline instead of the span from
x = 12.00 to 3,335.52 um, and the partition's LEF adds its Metal5, TopMetal1 and
TopMetal2 fill regions (see Fill). The block's fill comes to 1 um of its edge, so the 12 um strips along the west
and east edges are no longer free, and no chip wiring may cross the block.

Every signal pin touches the outline and is centred on the 0.48 um Metal4 track
grid, so neighbouring spacings differ by up to 0.48 um about the pitch given
below. The LEF gives each pin's exact rectangle. Coordinates are pin centres from
the block's origin (south-west corner).

==============  =====  ===================================  ==============  ======  ==========
Group           Edge   Order, west to east                  Centres x (um)  Pitch   Run
==============  =====  ===================================  ==============  ======  ==========
lane 0          south  ``LCLK0``, ``lane0_valid``,          282.72 to       11.4    signoff-21
                       ``lane0_frame``,                     590.88
                       ``lane0_data[23]`` to ``[0]``,
                       ``rst_lane0_n``
lane 1          south  as lane 0                            1,107.36 to     11.4    signoff-21
                                                            1,415.52
lane 2          south  as lane 0                            1,932.00 to     11.4    signoff-21
                                                            2,240.16
lane 3          south  as lane 0                            2,756.64 to     11.4    signoff-21
                                                            3,064.80
core            north  ``CORE_CLK``, ``rst_core_n``,        1,488.00 to     6.0     signoff-21
                       ``dl_data[7]`` to ``[0]``,           1,860.00
                       ``dl_valid``, ``dl_strobe``,
                       ``ul_data[31]`` to ``[0]``,
                       ``ul_valid``, ``test_mode``,
                       ``scan_en``, ``scan_in[7]`` to
                       ``[0]``, ``scan_out[7]`` to ``[0]``
==============  =====  ===================================  ==============  ======  ==========

South pins lie at y = 0.36 um and north pins at y = 1,281.06 um. The lane groups
repeat at the partition pitch of 824.64 um, and each pin stands directly under the
partition pin that it feeds. The north group of 63 pins is centred on the middle of
the north edge (x = 1,673.76 um).

Inside the block the partitions are at x = 36.96, 861.60, 1,686.24 and
2,510.88 um (each 799.68 um wide, y = 22.68 to 744.66 um). Banks 0, 1, 4 and 5 form
the lower bank row (y = 759.78 to 951.12 um, mirrored about the x axis) and banks
2, 3, 6 and 7 the upper row (y = 1,050.84 to 1,242.18 um).

Timing
------

Speed grades
~~~~~~~~~~~~

The block is built for two grades on one layout: 115.2 MHz (CORE_CLK and LCLK0 to LCLK3
at 8.680 ns), for tiles that sample at 14.4 MSPS, and 128 MHz (7.8125 ns), for tiles
that sample at 16.0 MSPS. The chip takes one GDS and one LEF, and its clock sets the
grade. In release 1.9 (signoff-33) sign-off passes at both grades, and so does flat timing
across the levels (setup +0.052 ns at 115.2 MHz and +0.035 ns at 128 MHz). The project's own
bound on the metal fill's timing passes at 115.2 MHz (+0.047 ns) and misses by 0.819 ns at
128 MHz, at the partition reset's recovery into the partitions, through the top's reset bypass
gate and each partition's chain of ``sg13g2_buf_1``. With the banks' reads and writes counted
at their Liberty energies the cluster takes 80.13 mW at 115.2 MHz and 89.03 mW at 128 MHz,
within its 83.0 and 92.2 mW goals (Releases, Release 1.9). A chip that runs the block at
128 MHz does so without the fill's margin. The port slacks, clocks and power below are release
1.6's, and release 1.9's were not read again from its hand-off.

The interface budgets are the same at both grades, in ns: lane inputs valid 1.0 to 3.9
ns after LCLKn at the pin, downlink inputs 0.5 to 3.5 ns and uplink outputs 4.7 ns from
the mean CORE_CLK arrival. At 128 MHz the block's own share of each cycle is therefore
0.87 ns smaller: it keeps 2.81 ns for the uplink's clock-to-output and wire instead of
3.68 ns, and 4.01 ns after the downlink's 3.5 ns instead of 4.88 ns.

Flat port slacks of release 1.6 at each grade, from the hand-off's
``port_timing_GRADE_CORNER.rpt`` (signoff-23), with the reference register
``u_pair_combiner.u_bank0.capture[39]``; setup at the slow corner, hold the worse of the
slow and fast corners:

====================  ==============  ==============  ================
Ports                 Setup,          Setup,          Hold, both
                      115.2 MHz       128 MHz         grades
====================  ==============  ==============  ================
lane inputs           +1.754 ns       +0.887 ns       +0.373 ns (slow)
downlink inputs       +2.819 ns       +1.952 ns       +0.374 ns
uplink outputs        +2.261 ns       +1.393 ns       +0.262 ns
scan inputs           +2.162 ns       +1.295 ns       +0.232 ns
scan outputs          +1.817 ns       +0.949 ns       +0.401 ns
``rst_core_n``        +3.559 ns       +3.559 ns       none
``rst_laneN_n``       +3.297 ns       +3.297 ns       none
====================  ==============  ==============  ================

The reset bounds hold no period. CORE_CLK's insertion is 2.526 to 3.173 ns with 0.647
ns skew at the slow corner (1.614 to 2.092 ns typical, 1.106 to 1.498 ns fast), and its
43 port registers' mean arrival is 2.798 ns early and 3.092 ns late at the slow corner;
LCLKn's insertion is 1.163 to 1.227 ns with 0.055 ns skew (``clocks_CORNER.rpt``,
signoff-23). These hold no period either.

=============================  ==================  ==================
Figure (signoff-23)            115.2 MHz           128 MHz
=============================  ==================  ==================
power, cluster / partition     81.599 / 17.829 mW  90.657 / 19.808 mW
supply current a rail, 1.2 V   about 68 mA         about 75.5 mA
IR drop, top / partition       0.354 / 0.066%      0.393 / 0.074%
=============================  ==================  ==================

The supply current is the power over 1.2 V, worked out here, not a sign-off figure.
To run the block at 128 MHz the chip must:

* drive CORE_CLK and LCLK0 to LCLK3 at 7.8125 ns, with the tiles' lane timing and the
  probe controller's and serializer's budgets unchanged in ns;
* take the 128 MHz constraints from the hand-off (``mbf_cluster_func_128.sdc`` and
  ``mbf_cluster_shift_128.sdc``), which differ from the 115.2 MHz ones in the period;
* feed every supply strap at both ends, as at 115.2 MHz. The block draws about 11% more
  current at 128 MHz, which raises each level's drop by the same factor, and a feed
  from one end only would take the top further over its 1.0% share;
* accept that the block's 128 MHz timing holds on sign-off's extraction, which leaves
  the metal fill out, and not under the project's bound for the fill, which it misses
  by 0.496 ns on the ECO's top (Releases, Release 1.6).

Clocks and modes
~~~~~~~~~~~~~~~~

============  ========  ==========================  =========================================
Clock         Period    Port                        Mode
============  ========  ==========================  =========================================
CORE_CLK      8.680 ns  ``CORE_CLK``                ``func``
LCLK0 to 3    8.680 ns  ``LCLK0`` to ``LCLK3``      ``func``, asynchronous to CORE_CLK and to
                                                    each other
TEST_CLK      40.0 ns   ``CORE_CLK``                ``shift``
============  ========  ==========================  =========================================

Both modes use 0.3 ns setup and 0.05 ns hold uncertainty and a 5% early and late
derate on cells and nets. Every input is driven by ``sg13g2_buf_4`` and every output
loaded with 20 fF. In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case
analysis, and in ``shift`` both are 1. The shift SDC also declares TEST_CLK on
``LCLK0`` to ``LCLK3``, because the partition's Liberty clocks its lane side from
its ``LCLK`` pin. In the netlist the lane clock muxes select ``CORE_CLK`` in test
mode, so the chip need not drive the lane clocks in shift.

Port budgets
~~~~~~~~~~~~

Lane inputs are timed against the lane clock at the block's pin. The core-clock
ports are timed from the mean CORE_CLK arrival at the top's registers. Sign-off
takes that arrival at the register nearest the mean of each corner. The hand-off
constraints name one register, the one nearest the mean at all three corners, which
in signoff-21 is ``u_pair_combiner.u_bank7.data_q[35]`` and in signoff-23
``u_pair_combiner.u_bank0.capture[39]``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock, reference
     - Input min / max
     - Output min / max
   * - ``laneN_data``, ``laneN_valid``, ``laneN_frame``
     - func
     - LCLKn at the pin
     - 1.0 / 3.9 ns
     -
   * - ``dl_data``, ``dl_valid``, ``dl_strobe``
     - func
     - CORE_CLK, mean arrival
     - 0.5 / 3.5 ns
     -
   * - ``ul_data``, ``ul_valid``
     - func
     - CORE_CLK, mean arrival
     -
     - 0.0 / 4.7 ns
   * - ``scan_in``, ``scan_out``
     - func
     - CORE_CLK, mean arrival
     - 0.1 / 3.5 ns
     - 0.0 / 3.5 ns
   * - ``rst_core_n``
     - func
     - none
     - 4.0 ns max
     -
   * - ``rst_laneN_n``
     - func
     - none
     - 4.0 ns max
     -
   * - every input and output
     - shift
     - TEST_CLK, mean arrival
     - 1.0 / 12.0 ns
     - 0.0 / 12.0 ns

The reset bounds run from the port to the first reset synchronizer (``rst_core_n``
in the top, ``rst_laneN_n`` in partition n). They ignore clock latency and have no
hold check. The top takes 1.0 ns of each lane reset's 4.0 ns to bring it to the
partition pin.

The reference of the core-clock budgets, and sign-off's mean over the top's 1,658
registers (the 16 spare flip-flops are counted and the banks are not), from
``scripts/reference_arrival.tcl`` on the ECO's top:

=======  =========================  =========================  ===========  ==========
Corner   Reference register,        Reference register,        Mean of top  Run
         early arrival              late arrival               registers
=======  =========================  =========================  ===========  ==========
slow     2.555 ns                   2.824 ns                   2.687 ns     signoff-21
typical  1.618 ns                   1.789 ns                   1.703 ns     signoff-21
fast     1.105 ns                   1.221 ns                   1.165 ns     signoff-21
=======  =========================  =========================  ===========  ==========

Port slacks on the flat design, with the reference register above, are the worst
of the four lanes where a row covers them. ``scripts/port_timing.tcl`` measured them
on the hand-off's netlists, extractions and ``func`` constraints of both levels:

====================  ==========  ==========  ==========  ==========  ==========
Ports                 Setup,      Setup,      Setup,      Hold,       Run
                      slow        typical     fast        worst
====================  ==========  ==========  ==========  ==========  ==========
lane inputs           +1.447 ns   +2.703 ns   +3.395 ns   +0.439 ns   signoff-21
                                                          (slow)
downlink inputs       +2.808 ns   +3.673 ns   +4.158 ns   +0.581 ns   signoff-21
                                                          (fast)
uplink outputs        +2.031 ns   +2.616 ns   +2.944 ns   +0.288 ns   signoff-21
                                                          (fast)
``rst_core_n``        +2.422 ns   +3.051 ns   +3.428 ns   none        signoff-21
``rst_laneN_n``       +3.214 ns   +3.538 ns   +3.705 ns   none        signoff-21
====================  ==========  ==========  ==========  ==========  ==========

Clock insertion
~~~~~~~~~~~~~~~

Insertion is the late arrival, with the 5% late derate, from the block's clock pin
to every register and bank clock pin. The port registers are those on the paths of
the clock's ports (the downlink and uplink registers for CORE_CLK, and the
registers that the lane inputs reach for LCLKn). Their mean early and late
arrivals are given beside their range.

========  =======  ======  =================  ========  ==============  =================  ==========
Clock     Corner   Sinks   Insertion          Skew      Port            Port registers,    Run
                                                        registers       mean early / late
========  =======  ======  =================  ========  ==============  =================  ==========
CORE_CLK  slow     11,426  2.522 to 3.069 ns  0.547 ns  43, 2.765 to    2.655 / 2.935 ns   signoff-21
                                                        2.971 ns
CORE_CLK  typical  11,426  1.620 to 1.934 ns  0.315 ns  1.759 to        1.723 / 1.905 ns   signoff-21
                                                        1.934 ns
CORE_CLK  fast     11,426  1.108 to 1.365 ns  0.258 ns  1.216 to        1.215 / 1.343 ns   signoff-21
                                                        1.365 ns
LCLKn     slow     438     1.122 to 1.177 ns  0.055 ns  425, 1.122 to   1.037 / 1.149 ns   signoff-21
                                                        1.177 ns
LCLKn     typical  438     0.699 to 0.732 ns  0.033 ns  0.699 to        0.647 / 0.716 ns   signoff-21
                                                        0.732 ns
LCLKn     fast     438     0.466 to 0.488 ns  0.021 ns  0.466 to        0.432 / 0.478 ns   signoff-21
                                                        0.488 ns
========  =======  ======  =================  ========  ==============  =================  ==========

The LCLKn rows span all four lane clocks, which agree within 1 ps. The skew is that
of each lane clock, and the mean arrivals are averaged over the four. The slow figures
are within the specification's 4.6 ns insertion and 0.7 ns skew for CORE_CLK and its
2.7 ns and 0.5 ns for LCLKn. At the slow corner the earliest CORE_CLK sink is
``u_tile0/u_subaperture.accumulator[1].total[14]`` and the latest
``u_pair_combiner.u_bank6.data_q[19]``. At the typical corner the earliest is
``u_tile0/u_subaperture.accumulator[1].total[0]``, and at the fast corner the clock
pin of bank 5. At both the latest is ``u_downlink.byte_data[0]``. The registers that
the trees had hung on branch nets (13 in the partition, 3 at the top) have leaf
buffers of their own. At the slow corner the partitions' registers take 2.522 to 2.917
ns, the top's 1,658 registers 2.677 to 3.069 ns and the bank clock pins 2.584 to 2.842
ns (``scripts/clock_split.tcl``). The CORE_CLK skew includes the bank clock pins,
which are advanced against their wrappers' registers to help the bank read path and
the bank input hold.

The chip's core tree must treat the block's ``CORE_CLK`` pin as a sink whose
insertion is the mean arrival in the reference table, because the downlink and
uplink budgets count from there. Any other pin insertion moves the downlink and
uplink timing by the difference. The lane clocks come from the tiles and are not
balanced by the chip, since the lane inputs are timed against the lane clock at the
pin.

The Gray pointer buses are internal to the block. Their arrivals, counted from the
launch clock's pin and with its insertion included, are:

=======  ===================  =================  ==========
Corner   Latest bit           Widest spread      Run
=======  ===================  =================  ==========
slow     3.039 ns             0.333 ns           signoff-21
typical  1.916 ns             0.214 ns           signoff-21
fast     1.320 ns             0.141 ns           signoff-21
=======  ===================  =================  ==========

The latest bits are those of a read pointer, which is launched by CORE_CLK, in
``u_tile1`` at the slow corner, in ``u_tile1`` and ``u_tile3`` alike at the typical
corner and in ``u_tile3`` at the fast corner.
The write pointers arrive by 2.296 ns at the slow corner.

Sign-off results of the top, from the sign-off of the ECO's top (configuration
``mbf_cluster_eco``), and of the flat design with that top:

=================================  ==========================  ==========
Figure                             Value                       Run
=================================  ==========================  ==========
setup, slow, ``func``              +0.819 ns                   signoff-21
setup, slow, ``shift``             +17.55 ns                   signoff-21
hold, fast, both modes             +0.150 ns                   signoff-21
flat setup, slow, ``func``         +0.054 ns                   signoff-21
flat hold, worst (fast, both)      +0.062 ns                   signoff-21
=================================  ==========================  ==========

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains. The banks'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD``. The supply pins are the horizontal
TopMetal2 straps, 5.0 um wide, that run from x = 12.00 to 3,335.52 um, the full core
width. TopMetal2 is the kit's top layer, so the chip's grid can reach a strap only at
its ends, in TopMetal2.

The chip must feed every strap at both ends:

* each strap's west end at x = 12.00 um and its east end at x = 3,335.52 um, on
  TopMetal2, with a wire that runs in line with the strap from the die's edge;
* the straps' centres are those of the table below, VDD at y = 66.52 + 75.6 k um
  (k = 0 to 15) and VSS at y = 28.72 + 75.6 k um (k = 0 to 16);
* the chip's wire may be at most the strap's 5.0 um wide and must stay centred on it.
  Along each strap, from its end to the die's edge, a band of the strap's width and
  3 um on either side (11.0 um) is free of the block's fill and of the LEF's TopMetal2
  obstruction, so that a wire of that width keeps the kit's 3 um TopMetal fill space.

Up to release 1.3 the 12 um strips at the west and east edges were free. Release 1.4
obstructed TopMetal2 over the whole outline and had TopMetal2 fill in those strips in
line with the straps, so it gave the chip no clean path onto them. Release 1.5 opens
the bands, and the own check ``fill_abstract`` fails when a strap's end is closed.

=========  ==========  =======  ======  ===========================  ========  ==========
Layer      Direction   Width    Count   Centres                      Pitch     Run
=========  ==========  =======  ======  ===========================  ========  ==========
TopMetal2  horizontal  5.0 um   16 VDD  y = 66.52 to 1,200.52 um     75.6 um   signoff-22
TopMetal2  horizontal  5.0 um   17 VSS  y = 28.72 to 1,238.32 um     75.6 um   signoff-22
TopMetal1  vertical    4.0 um   45 VDD  x = 25.48 to 3,324.16 um     74.97 um  signoff-22
TopMetal1  vertical    4.0 um   45 VSS  x = 19.48 to 3,318.16 um     74.97 um  signoff-22
Metal5     horizontal  2.2 um   over    every 20.16 um across each   20.16 um  signoff-22
                                banks   bank's Metal4 supply pins
Metal1     horizontal  0.44 um  rails   follow the cell rows                   signoff-22
=========  ==========  =======  ======  ===========================  ========  ==========

Only the TopMetal2 straps are pins. The TopMetal1 pitch divides the partition pitch,
so a VSS and VDD pair stands in the middle of each channel between partitions. The
straps cover 13.2% of the core on TopMetal2 and the stripes 10.7% on TopMetal1
(Design plan, Power grid). Inside a partition, straps on Metal4 and Metal5 (1.84 um
and 2.2 um, every 50.4 um) carry the supply from the TopMetal1 stripes above.

The specification's 3% static drop per rail is divided between the block's two
levels, 2.0% in a partition and 1.0% in the top. Each level's drop counts from the
points where the level above feeds it, and sign-off's ``ir`` check is fed there: the
top at both ends of every strap (66 points), the partition where the top's TopMetal1
stripes cross its Metal5 straps (140 points a rail). The figures are those of the
ECO's top, which is handed over.

==============================  =======  ================  ================  ==========
Level and feed                  Limit    VDD drop          VSS drop          Run
==============================  =======  ================  ================  ==========
partition, at the crossings     2.0%     0.062% (0.75 mV)  0.060% (0.71 mV)  signoff-22
top, at both strap ends         1.0%     0.345% (4.14 mV)  0.341% (4.09 mV)  signoff-22
block, both levels              3.0%     0.407%            0.401%            signoff-22
top, west ends only             none     1.098% (13.2 mV)  1.063% (12.8 mV)  signoff-22
top, whole straps held ideal    none     0.070% (0.84 mV)  0.070% (0.84 mV)  signoff-22
==============================  =======  ================  ================  ==========

The top's worst points are partition pins. Fed from the west ends alone, the top
misses its 1.0%, so the chip must feed both ends. The top's grid is sized for 0.5% at
the power budget, so that the chip's own drop from its supply to the strap ends has
room within the top's 1.0% share. That drop is the chip's to budget, and it adds to the
figures above. The sums add each level's worst point, which lie in different places,
so they are an upper bound. Release 1.4's grid (2.2 um straps) took 0.573% at the top
fed at both ends and 1.962% from the west ends (run supply-feed-1), where its own
sign-off, fed over the whole straps, gave 0.080%.

The feed points are written from the top's grid by ``make supply-sources`` into
``signoff/mbf_cluster.sources.toml`` and ``signoff/mbf_tile.sources.toml``, which the
configurations include through their ``feed`` variable. Another feed is measured with
``-D feed=FILE`` and an ``--out`` of its own, for example
``signoff/mbf_cluster.sources-west.toml`` (west ends only) or
``signoff/pins.sources.toml`` (over the block pins).

The own check ``current_density`` holds the DC current in the solver's model to the
technology LEF's average figures, per um of width on each layer and per cut on each
via layer, on the lower of the LEF's per-area and per-cut readings:

==========================  ==================  ==================  ============
Layer                       Top, worst          Partition, worst    Figure
==========================  ==================  ==================  ============
Metal1, rails               0.238 mA/um         0.082 mA/um         1 mA/um
Metal1, cell pins           0.402 mA/um         0.095 mA/um         1 mA/um
Via1 to Via3, a cut         0.0081 mA           0.0083 mA           0.0144 mA
Metal4, stripes             0.082 mA/um (bank   0.039 mA/um         2 mA/um
                            pins)
Via4, a cut                 0.0081 mA           0.0074 mA           0.0144 mA
Metal5                      0.236 mA/um         0.062 mA/um         2 mA/um
                            (partition pins)
TopVia1, a cut              0.058 mA                                0.247 mA
TopMetal1                   0.251 mA/um                             15 mA/um
TopVia2, a cut              0.196 mA                                8.1 mA
TopMetal2                   0.438 mA/um                             16 mA/um
==========================  ==================  ==================  ============

A strap end carries at most 2.19 mA. On the per-area reading, the partition's 4-cut
Via1 to Via3 arrays take 57% of their figure and the top's 10-cut stacks from
TopMetal1 to the Metal1 rails 56%; read as a figure per cut, each takes about 2%.

Power is given at the typical corner on the bench's sustained workload. The rail
current is the power divided by 1.20 V. The figures of releases 1.3 to 1.5 are those
of the ECO's top with the flow's partition.

=====================  ========================  ========================  ========================
Figure                 Release 1.3 (signoff-17)  Release 1.4 (signoff-21)  Release 1.5 (signoff-22)
=====================  ========================  ========================  ========================
block                  79.08 mW                  79.88 mW                  79.88 mW
current per rail       65.9 mA                   66.6 mA                   66.6 mA
each partition         17.41 mW                  17.41 mW                  17.41 mW
banks                  0.11 mW                   0.24 mW                   0.24 mW
=====================  ========================  ========================  ========================

The spare cells add 0.46 mW to each partition. In release 1.4 the ECO's workload
strobes its B line in phase with its A line, so the line is paired under the new rule
and the ECO's figure counts the bank reads and pair adds. In release 1.3 that B strobe
was not sampled a whole number of frames after its A strobe, so the line was unpaired
and the figure left them out. The base's top took 79.821 mW with 0.24 mW in the banks
in signoff-21's sign-off of the base. Release 1.2 (signoff-12) took 77.64 mW with
16.96 mW in each partition. Activity comes from a simulation without cell delays, so
glitch power is left out.

The banks' power in sign-off's figure is too low. In the workload each bank takes 512
reads and 512 writes (528 in banks 0 and 4) in 33,333 core cycles, and the kit's typical
Liberty gives a read 68.90 pJ and a write 80.02 pJ on A_CLK. Sign-off's power check
passes OpenSTA only each pin's toggle rate and duty, so OpenSTA weights each A_CLK
energy by the product of the A_MEN, A_WEN and A_REN duties, as if the enables were
independent. The bank wrapper asserts A_WEN or A_REN only together with A_MEN, for one
cycle an access, so each read and write is counted at about A_MEN's duty (0.031) of its
energy. The inputs are not the cause: every bank pin is annotated from the workload, and
A_CLK runs ungated at the full clock rate.

The own check ``bank_power`` therefore counts the banks itself, from the kit's typical
Liberty and sign-off's activity. Each cycle takes the A_CLK energy of the enables that
the activity gives, each transition on A_MEN, A_WEN, A_REN, A_ADDR, A_DIN and A_BM the
energy of its pin, and the bank its leakage. The check replaces sign-off's internal and
leakage power of the eight banks by this estimate and keeps sign-off's switching power on
their read data nets. It judges the result against the cluster's goal at each grade.
The bank figures rest on the typical Liberty only and are estimates.

===============================  ==================  ==================
Figure (signoff-23)              115.2 MHz           128 MHz
===============================  ==================  ==================
a bank, own estimate             283.0 to 287.8 uW   314.4 to 319.7 uW
eight banks, own estimate        2.274 mW            2.526 mW
eight banks, sign-off            0.238 mW            0.264 mW
cluster, sign-off                81.599 mW           90.657 mW
cluster, with the own estimate   83.64 mW            92.92 mW
goal                             83.0 mW             92.2 mW
===============================  ==================  ==================

With the banks counted in full, the cluster misses its power goal at both grades, by
0.64 mW at 115.2 MHz and 0.72 mW at 128 MHz, although sign-off's goal check passes on
its own figure. The rail current is then about 69.7 mA at 115.2 MHz and 77.4 mA at
128 MHz. Sign-off's ``ir`` check draws the banks' current at its own figure, so the drop
near the banks is understated. It was not run again with the estimate.

Resets
------

All resets are active low and asynchronous at their ports, and are released
synchronously inside the block. The chip needs no timing relation between a reset
and any clock, but every clock must run while the core reset is asserted. A lane
clock may stop while only its own lane reset is asserted, and the lane then writes
again from the third edge after the synchronized release, however late the clock
returns. Resets may overlap in any order. The rules are given in full in the
Interface specification, Resets.

================  ==================================================  =================
Reset             Minimum low time                                    Clears
================  ==================================================  =================
``rst_core_n``    4 cycles of ``CORE_CLK`` and 4 cycles of every      the whole block
                  ``LCLKn``
``rst_laneN_n``   4 cycles of ``CORE_CLK``                            tile n's elastic
                                                                      buffer and aligner
================  ==================================================  =================

After ``rst_core_n`` rises, downlink bytes and strobes in the first four core cycles
are ignored, and those from the fifth cycle on count. The uplink is idle during the
reset. Afterwards the registers hold their reset values, the firing role is A, and
the next B line is unpaired.

A lane reset alone takes tile n out of the beam. Its elements are zeros from the
second core edge after the one that first samples the reset low, the lane's words are
no longer written, and the other tiles, the schedule and any active line are not
disturbed. After the release the tile rejoins at the same sample index as the others with the
first whole frame in the join window (Interface specification, Elastic buffer and
alignment). The line's status word shows that the tile was out.

Test
----

``test_mode`` is static. It is 1 throughout scan test and 0 in functional mode. With
``test_mode`` at 1 the lane clocks are replaced by ``CORE_CLK`` inside each
partition, the reset synchronizers pass their ports straight through, and no domain
can reset another. The tester must therefore hold every reset port inactive while
shifting. ``scan_en`` at 1 shifts the chains, and it also enables every clock gate.

The shift clock is TEST_CLK at 25 MHz on the ``CORE_CLK`` pin. Scan ports are timed
at 30% of its period (see Port budgets). The chains are inserted after synthesis, so
``scan_out`` is 0 in the RTL and the chains exist only in the netlist.

Chain n runs from ``scan_in[n]`` through about 207 of the top's registers, then
through chain n mod 2 of the partition ``u_tile(n div 2)``, to ``scan_out[n]``. The
top's registers are split from west to east over the eight chains. The counts include
the spare flip-flops, 16 at each level, and the four that the ECO took stay in their
chains.

=======  =========  ==========  ================  ==========  ========  ==========
Chain    Partition  Top         Partition         Shift       Lockup    Run
                    registers   registers         length      latches
=======  =========  ==========  ================  ==========  ========  ==========
0        u_tile0    207         1,439             1,646       2         signoff-21
1        u_tile0    207         1,439             1,646       0         signoff-21
2        u_tile1    207         1,439             1,646       2         signoff-21
3        u_tile1    208         1,439             1,647       0         signoff-21
4        u_tile2    207         1,439             1,646       2         signoff-21
5        u_tile2    207         1,439             1,646       0         signoff-21
6        u_tile3    207         1,439             1,646       2         signoff-21
7        u_tile3    208         1,439             1,647       0         signoff-21
=======  =========  ==========  ================  ==========  ========  ==========

The even chains carry each partition's 438 lane-side registers. In shift these are
clocked by ``CORE_CLK`` through the lane clock mux and the lane clock tree, which is
balanced apart from the core tree. A negative-level latch (``sg13g2_dllrq_1``,
``scan_lockup0``) is placed where the chain enters the lane
registers and another (``scan_lockup1``) where it returns to the core registers.
The latches hold data and add no shift cycle. No chain ends on a synchronizer's
first stage. A shift simulation with random, all-zero and all-one patterns passed
through all eight chains on the final netlist of the ECO's top (run signoff-21).

Uplink
------

``ul_data`` and ``ul_valid`` come from registers in the north strip, clocked by
CORE_CLK, through the port buffers. ``ul_valid`` is 1 for one cycle per word, and
``ul_data`` is 0 whenever ``ul_valid`` is 0. The eight words of a sample leave in
eight consecutive cycles in channel order, and a status word follows every line.
Word formats are given in the Interface specification, Uplink.

==========================  ==========  ================================================
Figure                      Cycles      From, to
==========================  ==========  ================================================
``UPLINK_LATENCY``          26          beat 0 of frame s written into the delay lines, to
                                        the channel-0 word of sample s on the uplink
``STROBE_LEAD``             3           ``dl_strobe``, to the earliest beat-0 delay-line
                                        write that can be sample 0
lane pin to delay lines     at most 10  measured at most 6.979 in the drift run
                                        (signoff-33)
==========================  ==========  ================================================

At the pins the uplink outputs change after the ``CORE_CLK`` edge at the block's
pin as follows (``scripts/port_timing.tcl``):

=======  ====================  ====================  ==========
Corner   Earliest change       Latest settled        Run
=======  ====================  ====================  ==========
slow     3.211 ns              4.470 ns              signoff-21
typical  2.067 ns              2.852 ns              signoff-21
fast     1.443 ns              1.957 ns              signoff-21
=======  ====================  ====================  ==========

The bank read path has three register stages. Read data is captured at the banks'
output pins, one of the 32 captured channels is selected and registered beside firing
B's partial, and the add is registered in the uplink register. The specification
places the select and the add in one cycle. On the ECO's routed top of signoff-21
that cycle would miss setup by 3.926 ns, so the extra stage stays and
``UPLINK_LATENCY`` is 26. The slacks below are at the slow corner. ``make read-path``
reads the base's top in ``build/flow/mbf_cluster``, so after the run its script
(``scripts/read_path.tcl``) was given a ``BUILD_DIR`` that links the ECO's top in
that place, and was run once more on the base's top:

=========================================  ==========  ==========  ============
Path                                       ECO's top   Base's top  Run
=========================================  ==========  ==========  ============
capture register to ``sum_a``              +1.721 ns   +1.734 ns   signoff-21
select register (``select``) to ``sum_a``  +1.108 ns   +1.127 ns   signoff-21
``sum_a`` and ``sum_b`` to uplink          +0.819 ns   +0.819 ns   signoff-21
select and add merged into one cycle       -3.926 ns   -3.919 ns   signoff-21
=========================================  ==========  ==========  ============

In signoff-21 the add stage (``u_pair_combiner.sum_b[0]`` to
``u_uplink.ul_data[29]``) is the worst setup path of both tops. The select stage, the
worst in signoff-17 at +0.634 ns, reads +1.108 ns on the ECO's top after the top's
setup repair to 0.8 ns.

Pairing and spare cells
-----------------------

Releases 1.0 to 1.2 pair a B line with an A line of the same length that ran to
its end after the last core reset, whatever the phase of its strobe. Release 1.3
pairs it only when, in addition, its strobe is sampled a whole number of frames
(a multiple of 8 cycles) after the A strobe and no schedule start set the frame
grid again between them (Interface specification, Lines and the pair combiner,
and Frame grid and strobe phase). Any other B line emits p_B alone and sets bit
29 of its status word. The controller must strobe the firings of a pair a
multiple of 8 cycles apart in every release; the change shows a strobe that is
not. No port, field or fixed latency changes. Release 1.3 is signed off in run
signoff-17: the base at both levels and the ECO's top each gave ``SIGNOFF PASS``, the
eight own checks passed on the ECO's top, and ``make handoff`` gathered it. Release
1.4 is signed off in run signoff-21: the partition (28 checks), the base's top (30)
and the ECO's top (31) each gave ``SIGNOFF PASS``, the ten own checks passed on the
ECO's top, and ``make handoff`` gathered it.

Both levels of the base hold, since release 1.3, eight groups of spare cells, which a
later metal-only change can take (Design plan, Spare cells), each with seven
``sg13g2_tielo``. The spare flip-flops are on the core clock and reset and in the scan
chains, and a free one has its data input tied low. Their instance names begin with
``spare_``, followed by the group number. The ECO took 22 spares at the top, four
flip-flops and 18 gates, and none in the partition. The groups and the spares left
free after the ECO, from the ECO's reports (``reports/spares_left.tsv`` and
``reports/spares_left_tile.tsv`` in ``build/eco/mbf_cluster``, written by
``eco/spares_left.py``), are:

==========  ======  ======================================  ==============  ==============  =====  ======  ==========
Level       Group   Beside                                  x (um)          y (um)          Free   Taken   Run
==========  ======  ======================================  ==============  ==============  =====  ======  ==========
top         0       line control and alignment schedule     1,999 to 2,036  1,005 to 1,028  12     15      signoff-21
            1       line control and alignment schedule     2,080 to 2,116  998 to 1,036    21     6       signoff-21
            2       pair combiner select and add            1,597 to 1,636  1,002 to 1,024  27     0       signoff-21
            3       pair combiner select and add            1,680 to 1,717  1,002 to 1,024  26     1       signoff-21
            4       uplink registers                        1,715 to 1,762  1,247 to 1,266  27     0       signoff-21
            5       uplink registers                        1,799 to 1,885  1,247 to 1,266  27     0       signoff-21
            6       downlink                                1,006 to 1,059  1,009 to 1,036  27     0       signoff-21
            7       downlink                                1,091 to 1,139  1,013 to 1,036  27     0       signoff-21
partition   0       west column                             186 to 234      83 to 121       27     0       signoff-21
            1       west column                             183 to 234      246 to 287      27     0       signoff-21
            2       west column                             161 to 226      423 to 495      27     0       signoff-21
            3       west column                             200 to 246      616 to 669      27     0       signoff-21
            4       east column                             566 to 615      91 to 121       27     0       signoff-21
            5       east column                             566 to 614      200 to 238      27     0       signoff-21
            6       east column                             598 to 646      431 to 488      27     0       signoff-21
            7       east column                             585 to 635      612 to 654      27     0       signoff-21
==========  ======  ======================================  ==============  ==============  =====  ======  ==========

The places are the outline of each group's cells, in the coordinates of its own
level. The partition's spares stand in each of its four instances.

========================  =========  ===========  =================  ===============
Cell                      Per group  Free at top  Top groups with    Free in the
                                                  none left          partition
========================  =========  ===========  =================  ===============
``sg13g2_sdfrbpq_1``      2          12 of 16     0                  16 of 16
``sg13g2_nand2_1``        3          22 of 24     none               24 of 24
``sg13g2_nor2_1``         2          15 of 16     none               16 of 16
``sg13g2_inv_1``          3          21 of 24     0                  24 of 24
``sg13g2_and2_1``         1          8 of 8       none               8 of 8
``sg13g2_or2_1``          1          8 of 8       none               8 of 8
``sg13g2_xor2_1``         1          7 of 8       1                  8 of 8
``sg13g2_xnor2_1``        2          14 of 16     none               16 of 16
``sg13g2_mux2_1``         2          13 of 16     0                  16 of 16
``sg13g2_a21oi_1``        2          15 of 16     none               16 of 16
``sg13g2_o21ai_1``        2          13 of 16     0                  16 of 16
``sg13g2_a22oi_1``        1          8 of 8       none               8 of 8
``sg13g2_nand3_1``        1          8 of 8       none               8 of 8
``sg13g2_nor3_1``         1          6 of 8       0, 1               8 of 8
``sg13g2_buf_2``          1          8 of 8       none               8 of 8
``sg13g2_dlygate4sd3_1``  1          8 of 8       none               8 of 8
``sg13g2_antennanp``      1          8 of 8       none               8 of 8
all                       27         194 of 216                      216 of 216
========================  =========  ===========  =================  ===============

Release 1.2 has no spare cells, and the base of releases 1.3 and 1.4 takes none of its
own.

LCLK
----

Each ``LCLKn`` is returned by tile n with its lane data. The block assumes that it
runs at the core's frequency, since it shares the core's source, and that
only its phase is unknown and wanders. The elastic buffer has no rate adaptation, so
a lasting frequency offset shows as a steady phase walk.

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
   * - any phase of a lane clock against CORE_CLK, with the lanes' beat-0 words within
       one cycle of each other at the schedule start
     - joins at the common sample index
   * - walk of up to one period in either direction after the join, so that the lanes'
       write pointers reach their synchronizers within the lane spread of three cycles
     - no overflow, underflow or misaligned sample, latency 9 cycles plus the write
       pointer's path, under 10
   * - lanes beyond the lane spread
     - outside the specification. A late lane drops out on the lap bit once the read
       side overtakes its writes, and a lane outside the join window stays out.
   * - rejoin after a lane reset or dropout, or a new schedule start
     - joins at the common sample index while every lane stays within the lane spread
   * - lane clock or ``laneN_valid`` stopped
     - tile drops out and rejoins with its first beat-0 word in the join window

The lane spread is counted where each lane's write pointer reaches its first
synchronizer stage, so the differences between the lanes' clock insertion and
Gray pointer paths inside the block count against it at the pins.

Lane data must be valid 1.0 to 3.9 ns after the rising ``LCLKn`` edge at the
block's pin, so the chip must route each lane's clock and data from the tile with
matched delays. Every lane register uses the rising edge, and the clocks are timed
with a 50% duty cycle. The drift run walked each lane clock one period at its own
rate, two early and two late, over 30,000 to 41,000 lane edges, and showed no
overflow, underflow or misaligned sample (run signoff-21). Cycle-to-cycle jitter of the
lane clocks was not simulated. The join window and the dropout rules are given in the
Interface specification, Elastic buffer and alignment.

Fill
----

Both levels carry their own fill, and the cluster meets the kit's density rules as a
block of its own. Metal fill (Metal1 to TopMetal2) is in each level's database as
fill shapes and in the GDS on the kit's fill datatype (22) in the top cell of its
level; Activ fill, which has no database layer, is in the GDS alone. The partition's
fill lies inside the partition's cell of the cluster's GDS. No level has GatPoly fill.

===========================  ==================================================
View                         Fill
===========================  ==================================================
GDS                          metal and Activ fill of both levels
DEF (the databases)          metal fill of the level, as FILLS
LEF, partition               Metal1 to Metal4 obstructed whole; its Metal5,
                             TopMetal1 and TopMetal2 fill regions obstructed,
                             grown by 0.42 um
LEF, cluster                 every routing layer obstructed whole
SPEF                         no fill: sign-off's extraction leaves it out
Liberty                      no fill, since they follow the SPEF
===========================  ==================================================

The chip must place no fill of any layer inside the cluster's outline, and must keep
its own fill 1 um from it, since the cluster's fill comes to 1 um of its edge. The
cluster's TopMetal2 straps are its supply pins; the chip's feed wires enter the bands
that run from each strap's end to the edge (Power), and the chip's fill keeps its own
space from them like from any TopMetal2.

Each level's fill report (``reports/fill.tsv`` in its flow folder) counts the fill
that the level places itself, so the top's column leaves out the partitions' fill. It
is the fill of the base's top, of which the ECO takes out the pieces near its new
metal and puts some back around its wires. The densities are those of sign-off's run
of the kit's density deck (``drc/density.log``) on the whole layout of each level, and
the cluster's are those of the ECO's top.

=========  ==================  ==================  ==========  ==========  ==========
Layer      Fill, partition     Fill, top           Density,    Density,    Run
           (shapes / um2)      (shapes / um2)      partition   cluster
=========  ==================  ==================  ==========  ==========  ==========
Activ      779 / 6,886         9,726 / 95,553      36.09%      35.72%      signoff-22
GatPoly    none                none                22.62%      21.02%      signoff-22
Metal1     10,249 / 65,063     18,544 / 194,127    39.02%      39.36%      signoff-22
Metal2     36,818 / 150,411    34,592 / 302,419    35.33%      37.98%      signoff-22
Metal3     23,864 / 145,353    19,086 / 241,666    38.15%      40.82%      signoff-22
Metal4     12,288 / 178,735    20,135 / 242,510    40.53%      41.48%      signoff-22
Metal5     9,507 / 193,161     28,819 / 471,166    41.99%      42.25%      signoff-22
TopMetal1  2,700 / 159,531     10,789 / 669,407    27.63%      40.96%      signoff-22
TopMetal2  2,485 / 149,111     9,639 / 578,769     25.83%      40.18%      signoff-22
=========  ==================  ==================  ==========  ==========  ==========

The kit's limits are 35 to 60% for Metal1 to Metal5, 35 to 55% for Activ, 25 to 70%
for TopMetal1 and TopMetal2 and at least 15% for GatPoly. The deck's window rules
passed as well, with no marker at either level.

Sign-off times both levels without the fill. The own check ``fill_bound`` bounds it:
each level is extracted with the fill as grounded shapes, a layer's rise is the
largest rise of its wire in any 100 um window, and flat timing, the clock report and
the Gray report run with every net raised by the rises of its layers on late paths.
Quiet nets, from which the fill keeps three times its space, are counted apart from
the other nets. The layers' largest rises, other nets against quiet nets, were:

=========  =====================  =====================  ==========
Layer      Partition              Top                    Run
=========  =====================  =====================  ==========
Metal2     16.8% / 6.2%           23.4% / 21.1%          signoff-21
Metal3     18.4% / 7.5%           24.3% / 8.8%           signoff-21
Metal4     29.2% / 7.8%           7.5% / 3.4%            signoff-21
Metal5     none                   9.8% / 2.4%            signoff-21
=========  =====================  =====================  ==========

No signal wire runs on Metal1, TopMetal1 or TopMetal2 at either level, nor on Metal5
in the partition. With every net raised so, ``fill_bound`` passed in signoff-21:

======================================  ====================  ====================  ==========
Figure                                  Without the fill      With the rise         Run
======================================  ====================  ====================  ==========
flat setup, slow, ``func``              +0.054 ns             +0.046 ns             signoff-21
flat hold, fast, both modes             +0.062 ns             +0.048 ns             signoff-21
partition alone, setup / hold           +0.000 / +0.064 ns    +0.000 / +0.054 ns    signoff-21
CORE_CLK insertion and skew, slow       2.522 to 3.069 ns,    2.588 to 3.166 ns,    signoff-21
                                        0.547 ns              0.578 ns
LCLKn insertion and skew, slow          1.122 to 1.177 ns,    1.136 to 1.200 ns,    signoff-21
                                        0.055 ns              0.063 ns
Gray latest bit and spread, slow        3.039 ns, 0.333 ns    3.112 ns, 0.406 ns    signoff-21
======================================  ====================  ====================  ==========

A chip that times the cluster from the handed-over SPEF should add those rises to
its own margins.

Estimates
---------

The banks' LEF, Liberty and GDS are the kit's own, so every figure that rests on
them is an estimate:

* the read-path slacks above, since those paths start at the bank read (clock to
  output 6.42 ns at the slow corner). The top's worst setup path in signoff-21
  (``u_pair_combiner.sum_b[0]`` to ``u_uplink.ul_data[29]``, +0.819 ns) starts at a
  register and touches no bank. The next, bank 4's read into
  ``u_pair_combiner.u_bank4.capture[17]`` at +0.8275 ns, is an estimate.
* bank input hold (up to 1.05 ns at the slow corner) and the bank clock advance
* the CORE_CLK skew, which includes the bank clock pins
* the banks' power, sign-off's 0.24 mW on the ECO's top as well as the own check
  ``bank_power``'s 2.27 mW from their typical Liberty (Power), and their share of the
  top's IR drop.

The kit's fast bank view is characterized at -55 C and the cells' at -40 C, and the
fast corner combines them. The kit gives the banks' read data pins a capacitance limit
of 6.4e-14 pF, a unit slip for 64 fF. The flow and the SDC hold those 512 pins to
64 fF in its place.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1

   * - Weakness
     - Effect on integration
     - Run
   * - setup margins are +0.819 ns at the top (``u_pair_combiner.sum_b[0]`` to
       ``u_uplink.ul_data[29]``, the add stage of the bank read path), +0.054 ns in
       the partition (the read pointer's 0.8 ns bound to its first synchronizer, with
       +0.074 ns on the recovery check into the lane side's reset synchronizer) and
       +0.054 ns flat, +0.046 ns with the fill's rise. The partition's setup slack of
       0.000 ns is the lockup latch, which borrows.
     - little room in the partition, and so in the flat design, for more derate
     - signoff-21
   * - three partition mutants and one top mutant survive the sign-off draw. They
       are faults that mutants-3 answers, under other numbers
       (``u_config.load_pending``, ``u_subaperture.frame_done`` or ``sums_valid``
       never reset in the partition, and ``last_done`` inverted after an accepted
       line at the top, mutant 93). On the ECO's top, sign-off proved the mutant that
       never resets ``u_line_control.frame`` equivalent.
     - each is argued equivalent and shown by a run, under the specification's reset
       lengths and the kit's bank model, but none is proved. The arguments and runs
       of mutants-3 were made on release 1.0's RTL, before the clock gates and the
       pairing change.
     - mutants-3, signoff-21
   * - the top's central strip is saturated on Metal3 and Metal5. Between y = 957 and
       1,044 um, 265 to 378 of the 465 gcells of each row hold 13 or more of global
       routing's guides on Metal3, and 194 to 235 on Metal5. The cause of the stall
       below is the strip's height, which the locked outline does not allow to grow.
     - nets repaired after routing can detour by about 4 mm, and detailed routing can
       stand still in one router thread (6 to 45 minutes at a time in earlier builds).
       In signoff-11 the top's global routing, taking the repaired nets again,
       dropped the clock trunks' rule net by net in the strip and ran 53 minutes in
       one thread before the run was stopped. Global routing now lifts the trunks'
       rule for that step. In signoff-12 the top took 60 minutes from floorplan to
       GDS, and its longest detailed-routing iteration (in the first repair round)
       ran 6 min 54 s in one thread. The guide counts and these times were not
       measured again in signoff-17 or signoff-21. The ECO's routing keeps every
       other wire where it is, so in the strip a changed net can only take the free
       tracks left there (run eco-1).
     - route-stall-1, signoff-11, signoff-12, eco-1
   * - the partition keeps the clock tree builder's own non-default rules on 52 nets
       below its clock gates. The trunk rule with double spacing covers 65 nets of the
       partition and 154 of the top.
     - those 52 nets are routed to the tree builder's rules, not to the trunk rule
     - signoff-21
   * - the trunk rule cost the top 0.139 ns of setup at global route
     - none after detailed routing, which ended 0.105 ns better, but the rule makes
       the central strip fuller for the repair rounds
     - clock-trunk-1
   * - no crosstalk analysis was run at either level
     - coupling onto the clock trunks and the long nets of the central strip is
       not bounded
     - signoff-21
   * - the block's drop counts from the strap ends, and the chip's own drop from its
       supply up to the strap ends is not in it
     - the top's grid is sized for 0.5% so that the chip's drop has room in the top's
       1.0% share; fed from one end only the top takes 1.098% and misses it
     - signoff-22
   * - the kit's fast bank view is characterized at -55 C and the cells at -40 C
     - the fast corner combines the two, so bank hold and clock arrival at the fast
       corner are estimates
     - signoff-21
   * - the antenna data of the banks' pins is the kit's LEF as it is, which the flow
       and sign-off read. In release 1.0 one gate at bank 0's ``A_DIN`` pins read
       218.2 under the stricter antenna deck, against the rule's 200, without a
       flag from ``check_antennas``.
     - the stricter deck finds no marker in either level's GDS in signoff-21. In
       signoff-17 it found two markers of one gate inside bank 1's outline
       (x = 1,258.9 um, y = 935 to 937 um) at a ratio of 215.7, which stood under
       220 and which sign-off's antenna check passed.
     - antenna-1, signoff-17, signoff-21
   * - release 1.4's LEF obstructs TopMetal2 over the whole outline, and its own
       TopMetal2 fill lies in the 12 um strips beyond the ends of the supply straps
     - in release 1.4 the chip's grid cannot reach a strap's end without crossing
       the block's fill. Release 1.5 leaves a band along each strap open to the edge
     - signoff-21, supply-entry-1, signoff-22
   * - no synchronizer MTBF is given at either grade, because the kit states no
       resolution time constant for its flops and none was characterized (R66)
     - the chip must judge the lane-clock crossings on its own data
     - none
   * - the buffers' storage crossing is qualified only within the lane spread. After a
       lane stop a running tile's read can meet the lane's first write. That word is
       not visible when it is read or in the cycle after, so the tile drops out
       whatever the read register holds, but the register's frame and lap bits still
       reach the aligner, the read pointer and ``align_head0`` in the same cycle,
       gated there by the visibility test. Their paths leave 2.637 ns to resolve at
       115.2 MHz and 1.770 ns at 128 MHz (``make storage-resolution`` on run
       signoff-33's partition, alone with its port budgets)
     - a metastable read register after a lane stop; no MTBF is given for it
     - signoff-33
   * - Metal5 fill over the banks couples to the banks' own wiring, which their
       timing views do not hold (R50)
     - bank timing carries a coupling that no figure here includes
     - signoff-21
   * - the ECO's routing holds the clock trunks at the LEF's spacing, not at the
       trunk rule's double spacing (R45), and the corridors that its rerouted nets
       leave are not filled again
     - coupling between the ECO's nets and the trunks is not bounded by the trunk
       rule. The unfilled corridors passed the density rules on the ECO's top.
     - signoff-21

The following were not run or not checked in signoff-21:

* DRC and LVS of the partition and the banks inside the top. The top's DRC and LVS
  take them as black boxes (the partition passed its own, and the banks are the
  kit's).
* Dynamic IR drop and electromigration.
* Timing of scan capture (``test_mode`` 1, ``scan_en`` 0). Only ``func`` and
  ``shift`` are constrained.
* Equivalence with scan enabled. Equivalence ran with ``scan_en`` and ``test_mode``
  at 0, and the chains are covered by the shift simulation.
* A search for clock-domain crossings in ``shift``, and a check of the reasons given
  for the reset crossings (``rst_core_n``, ``rst_laneN_n`` and the partitions'
  registered core reset).
* Corner extraction decks. The slow and fast parasitics are the nominal extraction
  with capacitance scaled by 1.12 and 0.88.
* Extraction with the fill. Sign-off's extraction leaves it out, and ``fill_bound``
  bounds its effect (see Fill).
