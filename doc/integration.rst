Integration notes
=================

``mbf_cluster`` is delivered as one hard block in IHP SG13G2. It holds the four
partitions ``u_tile0`` to ``u_tile3`` in a row along its south edge, the eight
512 x 64 banks in two rows above them, and the top's logic in the strips between.
The chip places 36 copies, one under each 8 x 8 patch of the array. Every lane
connects on the south edge under its partition, and the core clock, the downlink,
the uplink and the test ports connect on the north edge. Power enters on TopMetal2
straps that span the block.

The figures below come from run signoff-6, a ``make signoff`` followed by
``make handoff`` from a clean checkout of commit 44a784d, unless a table names another
run, and each table names the run that made its figures. Pin positions are read from
the routed top database of signoff-6. The clock and Gray-bus figures at the three
corners are those of the hand-off reports. The reference register arrivals, the flat
port slacks and the uplink pin arrivals were measured afterwards on that build's final
netlists and extractions of both levels, with the hand-off constraints, in flat timing
sessions. They are not figures of the ``signoff`` command itself.

Release 1.1 hands over the top after the antenna ECO (runs antenna-2 and
signoff-8), which puts two diodes on release 1.0's routed top and routes two data
nets into ``u_tile3`` again. It moves no placed cell and routes no clock net again.
In its release run signoff-8 the timing, clock, Gray-bus and flat figures of the
ECO's top equal those of release 1.0's top in signoff-6, so the figures below,
where they name signoff-6, stand for release 1.1 as well.

Views
-----

``make`` builds both levels to GDS and writes the top's LEF and Liberty. ``make
eco`` applies the antenna ECO to the flow's routed top and writes the ECO's GDS,
netlist, parasitics, Liberty and LEF into ``build/eco/mbf_cluster``, and the
partition's LEF with antenna data into ``build/eco/mbf_tile``. ``make signoff`` and
``make handoff`` both build the ECO. ``make handoff`` gathers the views below from a
finished build into ``build/handoff``, one folder per level with a manifest of sizes
and SHA-256 sums, together with the clock and Gray-bus reports at the three corners.
The top's views are the ECO's. The partition's LEF is the one with antenna data, and
its other views are the flow's. The constraints stand alone, since each mean clock
arrival is replaced by the reference register of the final layout (see Port
budgets).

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

In signoff-6 the partition's folder holds these eleven files and the manifest, and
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
top's 175 (134 inputs and 41 outputs). Supply pins carry none. The banks' antenna
data is in the kit's LEF of ``RM_IHPSG13_1P_512x64_c2_bm_bist``, which the flow,
the ECO and sign-off read as it is. ``make handoff`` fails on a handed-off LEF whose
signal pins lack antenna data, as all 93 and 175 pins of release 1.0's LEFs did.
Overlapping shapes are summed, so the partial metal areas are slightly high.

The project's eight own checks run beside sign-off: ``four_state``, ``scan_shift``,
``utilization``, ``latency``, ``clock_report``, ``gray_report``, ``flat_timing`` and
``antenna_strict``. Those that read the top's layout take the ECO's
(``build/eco/mbf_cluster``) and its sign-off run (``build/signoff/mbf_cluster_eco``).
``four_state``, ``utilization`` and ``latency`` read the frozen flow's netlists,
placed databases and drift run, since the ECO changes no logic and moves no placed
cell. ``antenna_strict`` runs the kit's antenna deck with diode credit only for
diodes over 0.16 um2 on the partition's GDS and the ECO's top GDS, and ``make
antenna-strict`` is another name for it. Ratios up to 220 against the rule's 200
stand, as the sign-off tool's closing notes for the kit allow, and higher ones fail.

The top's Liberty views are written with the partition's Liberty of their corner, so
that every pin has a timing arc, ``LCLK0`` to ``LCLK3`` and the lane inputs included.
Each lane input has setup and hold arcs against its own ``LCLKn``. ``make handoff``
checks that no pin is left out of the arcs (apart from ``scan_en`` and ``test_mode``,
which the views hold constant) and that the Liberty, the LEF and the netlist carry the
same 175 ports.

================  ========================  ==============  ============  ==========
Level             Outline                   Standard cells  Cell area     Run
================  ========================  ==============  ============  ==========
``mbf_tile``      799.68 x 721.98 um        15,865          328,145 um2   signoff-6
``mbf_cluster``   3,347.52 x 1,281.42 um    11,001          220,742 um2   signoff-6
================  ========================  ==============  ============  ==========

The cell counts include the antenna diodes (777 at the top, 1 in the partition) and
leave out fill. With its four partitions the block holds 74,461 standard cells and the
eight banks. The antenna ECO adds two diodes (``sg13g2_antennanp``) at the top in the
places of two fillers (antenna-2).

The final netlists include the repair after routing. Each round times the extracted
wires at the sign-off corners and repairs what misses, and only the changed nets are
routed again. Hold delay cells on paths that miss setup become plain buffers, and
hold repair then puts back only the delay that the extracted wires call for. A
register that the clock tree hangs on a branch net beside leaf buffers gets a leaf
buffer of its own. A net still over a slew or capacitance limit gets a strong buffer
at its driver, and if it then still misses at a load, a buffer beside that load.
Setup repair removes no buffers.

In the partition the routed layout met every limit but left three registers on
branch nets (``u_correlator.filter[0].correlation[9]``, ``u_tap_select.near[21]``
and ``u_fifo.read_word[11]``). One round gave them leaf buffers and ended clean at
+0.053 ns setup and +0.051 ns hold. The top took three rounds:

=====  ===================================  ========================  =========  =========  ==========
Round  Repair                               Left over                 Setup      Hold       Run
=====  ===================================  ========================  =========  =========  ==========
0      none, the routed layout is judged    22 slew and 3             -1.996 ns  +0.104 ns  signoff-6
                                            capacitance pins, 1
                                            register on a branch net
1      leaf buffer for the register, 39     11 slew and 1             -0.711 ns  +0.133 ns  signoff-6
       buffers and 6 cells resized, 34      capacitance pin
       hold delay cells made buffers, 2
       cells resized for setup, 2 hold
       buffers
2      5 driver buffers, 8 buffers and 1    5 slew and 3              +0.052 ns  +0.148 ns  signoff-6
       cell resized, 6 hold delay cells     capacitance pins
       made buffers, 1 cell resized for
       setup
3      4 driver buffers, 1 buffer, 1 hold   none                      +0.054 ns  +0.149 ns  signoff-6
       buffer
=====  ===================================  ========================  =========  =========  ==========

The setup figures are those of each round's own timing after the changed nets are
routed again. Setup repair in round 1 had reached +0.060 ns on its own estimate, and
after the changed nets were routed again ``sum_a[11]`` missed by 0.711 ns, which
round 2 repaired. No round needed a buffer beside a load.

Pins
----

=======================  ===============================  ==========
Figure                   Value                            Run
=======================  ===============================  ==========
outline                  3,347.52 x 1,281.42 um           signoff-6
core area                (12.00, 15.12) to                signoff-6
                         (3,335.52, 1,266.30) um
obstruction              every layer, x 12.00 to          signoff-6
                         3,335.52 um, full height
signal pins              175, all Metal4, 0.20 x 0.72 um  signoff-6
supply pins              TopMetal2 straps, see Power      signoff-6
=======================  ===============================  ==========

The 12 um strips along the west and east edges are free on every layer. No chip
wiring may cross the block elsewhere.

Every signal pin touches the outline and is centred on the 0.48 um Metal4 track
grid, so neighbouring spacings differ by up to 0.48 um about the pitch given
below. The LEF gives each pin's exact rectangle. Coordinates are pin centres from
the block's origin (south-west corner).

==============  =====  ===================================  ==============  ======  ==========
Group           Edge   Order, west to east                  Centres x (um)  Pitch   Run
==============  =====  ===================================  ==============  ======  ==========
lane 0          south  ``LCLK0``, ``lane0_valid``,          282.72 to       11.4    signoff-6
                       ``lane0_frame``,                     590.88
                       ``lane0_data[23]`` to ``[0]``,
                       ``rst_lane0_n``
lane 1          south  as lane 0                            1,107.36 to     11.4    signoff-6
                                                            1,415.52
lane 2          south  as lane 0                            1,932.00 to     11.4    signoff-6
                                                            2,240.16
lane 3          south  as lane 0                            2,756.64 to     11.4    signoff-6
                                                            3,064.80
core            north  ``CORE_CLK``, ``rst_core_n``,        1,488.00 to     6.0     signoff-6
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
takes that arrival at the register nearest the mean, which in signoff-6 is
``u_pair_combiner.u_bank2.address_q[3]`` at all three corners.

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

The reference of the core-clock budgets, and sign-off's mean over the top's 1,642
registers (the banks are not counted):

=======  =========================  =========================  ===========  ==========
Corner   Reference register,        Reference register,        Mean of top  Run
         early arrival              late arrival               registers
=======  =========================  =========================  ===========  ==========
slow     2.693 ns                   2.976 ns                   2.835 ns     signoff-6
typical  1.718 ns                   1.899 ns                   1.806 ns     signoff-6
fast     1.179 ns                   1.303 ns                   1.245 ns     signoff-6
=======  =========================  =========================  ===========  ==========

Port slacks on the flat design, with the reference register above, are the worst
of the four lanes where a row covers them:

====================  ==========  ==========  ==========  ==========  ==========
Ports                 Setup,      Setup,      Setup,      Hold,       Run
                      slow        typical     fast        worst
====================  ==========  ==========  ==========  ==========  ==========
lane inputs           +1.108 ns   +2.540 ns   +3.316 ns   +0.372 ns   signoff-6
                                                          (slow)
downlink inputs       +2.365 ns   +3.429 ns   +4.008 ns   +0.440 ns   signoff-6
                                                          (fast)
uplink outputs        +2.307 ns   +2.829 ns   +3.099 ns   +0.175 ns   signoff-6
                                                          (fast)
``rst_core_n``        +2.647 ns   +3.214 ns   +3.543 ns   none        signoff-6
``rst_laneN_n``       +3.249 ns   +3.553 ns   +3.715 ns   none        signoff-6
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
CORE_CLK  slow     11,346  2.666 to 3.209 ns  0.544 ns  43, 2.907 to    2.656 / 2.935 ns   signoff-6
                                                        2.948 ns
CORE_CLK  typical  11,346  1.710 to 2.126 ns  0.416 ns  1.850 to        1.699 / 1.878 ns   signoff-6
                                                        1.894 ns
CORE_CLK  fast     11,346  1.179 to 1.538 ns  0.359 ns  1.283 to        1.184 / 1.309 ns   signoff-6
                                                        1.326 ns
LCLKn     slow     438     1.219 to 1.248 ns  0.028 ns  425, 1.219 to   1.116 / 1.236 ns   signoff-6
                                                        1.248 ns
LCLKn     typical  438     0.762 to 0.790 ns  0.027 ns  0.762 to        0.703 / 0.779 ns   signoff-6
                                                        0.790 ns
LCLKn     fast     438     0.511 to 0.539 ns  0.028 ns  0.511 to        0.476 / 0.527 ns   signoff-6
                                                        0.539 ns
========  =======  ======  =================  ========  ==============  =================  ==========

The LCLKn rows span all four lane clocks, which agree within 2 ps. The skew is that
of each lane clock, and the mean arrivals are averaged over the four. The slow
figures are within the specification's 4.6 ns insertion and 0.7 ns skew for CORE_CLK
and its 2.7 ns and 0.5 ns for LCLKn. At the slow corner the earliest
CORE_CLK sink is ``u_tile0/u_correlator.filter[0].lead_difference[2]`` and the latest
``u_pair_combiner.u_bank6.data_q[58]``. At the typical and fast corners the latest is
``u_tile3/u_delay_lines.pair[6].line[7]``, and at the fast corner the earliest is bank
0's clock pin. The partition's three registers that
its tree had hung on branch nets now have leaf buffers of their own, so no register
runs ahead of the rest. At the slow corner the partitions' registers take 2.666 to
3.127 ns, the top's 1,642 registers 2.829 to 3.209 ns and the bank clock pins 2.720
to 2.935 ns. The CORE_CLK skew includes the bank clock pins, which are
advanced against their wrappers' registers to help the bank read path and the bank
input hold.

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
slow     3.402 ns             0.343 ns           signoff-6
typical  2.297 ns             0.234 ns           signoff-6
fast     1.663 ns             0.164 ns           signoff-6
=======  ===================  =================  ==========

The latest bits at every corner are those of the read pointer in ``u_tile3``, which
is launched by CORE_CLK. The write pointers arrive by 1.794 ns at the slow corner.

Sign-off results of the top:

=================================  ==========================  ==========
Figure                             Value                       Run
=================================  ==========================  ==========
setup, slow, ``func``              +0.055 ns                   signoff-6
setup, slow, ``shift``             +16.51 ns                   signoff-6
hold, fast, both modes             +0.149 ns                   signoff-6
flat setup, slow, ``func``         +0.045 ns                   signoff-6
flat hold, worst (``shift`` fast)  +0.009 ns                   signoff-6
=================================  ==========================  ==========

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains. The banks'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD``. The supply pins are horizontal
TopMetal2 straps that run from x = 12.00 to 3,335.52 um, the full core width.
TopMetal2 is the kit's top layer and the LEF obstructs it between the two free
strips, so the chip's grid must reach each strap at its west or east end.

=========  ==========  =======  ======  ===========================  ========  ==========
Layer      Direction   Width    Count   Centres                      Pitch     Run
=========  ==========  =======  ======  ===========================  ========  ==========
TopMetal2  horizontal  2.2 um   16 VDD  y = 66.52 to 1,200.52 um     75.6 um   signoff-6
TopMetal2  horizontal  2.2 um   17 VSS  y = 28.72 to 1,238.32 um     75.6 um   signoff-6
TopMetal1  vertical    4.0 um   45 VDD  x = 25.48 to 3,324.16 um     74.97 um  signoff-6
TopMetal1  vertical    4.0 um   45 VSS  x = 19.48 to 3,318.16 um     74.97 um  signoff-6
Metal5     horizontal  2.2 um   over    every 20.16 um across each   20.16 um  signoff-6
                                banks   bank's Metal4 supply pins
Metal1     horizontal  0.44 um  rails   follow the cell rows                   signoff-6
=========  ==========  =======  ======  ===========================  ========  ==========

Only the TopMetal2 straps are pins. The TopMetal1 pitch divides the partition pitch,
so a VSS and VDD pair stands in the middle of each channel between partitions.
Inside a partition, straps on Metal4 and Metal5 (1.84 um and 2.2 um, every 50.4 um)
carry the supply from the TopMetal1 stripes above.

The specification's 3% static drop per rail is divided between the block's two
levels. Both limits count from the supply pins of their own level, with every point
of those pins held at the ideal supply.

==================  =======  ================  ================  ==========
Level               Limit    VDD drop          VSS drop          Run
==================  =======  ================  ================  ==========
partition           2.0%     0.077% (0.93 mV)  0.066% (0.80 mV)  signoff-6
top                 1.0%     0.115% (1.38 mV)  0.114% (1.37 mV)  signoff-6
block, both levels  3.0%     0.192%            0.181%            signoff-6
==================  =======  ================  ================  ==========

The chip's own drop, from its supply to the block's TopMetal2 pins and along those
straps, is not part of the block's 3%. It must be budgeted by the chip, and it adds
to the block's figures. The sums above add each level's worst point, which lie in
different places, so the sums are an upper bound.

The power at the typical corner on the bench's sustained workload is 110.8 mW, or
about 92 mA per rail at 1.20 V (run signoff-6). Each partition takes 25.10 mW of it,
and the banks 0.24 mW. Activity comes from a simulation without cell delays, so
glitch power is left out.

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

Chain n runs from ``scan_in[n]`` through about 205 of the top's registers, then
through chain n mod 2 of the partition ``u_tile(n div 2)``, to ``scan_out[n]``. The
top's registers are split from west to east over the eight chains.

=======  =========  ==========  ================  ==========  ========  ==========
Chain    Partition  Top         Partition         Shift       Lockup    Run
                    registers   registers         length      latches
=======  =========  ==========  ================  ==========  ========  ==========
0        u_tile0    205         1,431             1,636       2         signoff-6
1        u_tile0    205         1,431             1,636       0         signoff-6
2        u_tile1    205         1,431             1,636       2         signoff-6
3        u_tile1    206         1,431             1,637       0         signoff-6
4        u_tile2    205         1,431             1,636       2         signoff-6
5        u_tile2    205         1,431             1,636       0         signoff-6
6        u_tile3    205         1,431             1,636       2         signoff-6
7        u_tile3    206         1,431             1,637       0         signoff-6
=======  =========  ==========  ================  ==========  ========  ==========

The even chains carry each partition's 438 lane-side registers. In shift these are
clocked by ``CORE_CLK`` through the lane clock mux and the lane clock tree, which is
balanced apart from the core tree. A negative-level latch (``sg13g2_dllrq_1``,
``scan_lockup0``) is placed where the chain enters the lane
registers and another (``scan_lockup1``) where it returns to the core registers.
The latches hold data and add no shift cycle. No chain ends on a synchronizer's
first stage. A shift simulation with random, all-zero and all-one patterns passed
through all eight chains on the final netlist (run signoff-6).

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
lane pin to delay lines     at most 10  measured at most 5.979 in the drift run
                                        (signoff-6)
==========================  ==========  ================================================

At the pins the uplink outputs change after the ``CORE_CLK`` edge at the block's
pin as follows:

=======  ====================  ====================  ==========
Corner   Earliest change       Latest settled        Run
=======  ====================  ====================  ==========
slow     3.186 ns              4.349 ns              signoff-6
typical  2.031 ns              2.750 ns              signoff-6
fast     1.404 ns              1.884 ns              signoff-6
=======  ====================  ====================  ==========

The bank read path has three register stages. Read data is captured at the banks'
output pins, one of the 32 captured channels is selected and registered beside firing
B's partial, and the add is registered in the uplink register. The specification
places the select and the add in one cycle. On the routed top of signoff-6 that cycle
would miss setup by 3.790 ns, so the extra stage stays and ``UPLINK_LATENCY`` is 26.

=========================================  ==========  ============
Path                                       Slack       Run
=========================================  ==========  ============
capture register to ``sum_a``              +1.231 ns   read-path-3
select register (``select``) to ``sum_a``  +0.081 ns   read-path-3
``sum_a`` and ``sum_b`` to uplink          +1.624 ns   read-path-3
select and add merged into one cycle       -3.790 ns   read-path-3
=========================================  ==========  ============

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
   * - any phase of a lane clock against CORE_CLK and the other lane clocks at the
       schedule start
     - joins at the common sample index
   * - walk of up to one period in either direction after the join
     - no overflow, underflow or misaligned sample, latency at most 10 core cycles
   * - walk beyond one period after the join
     - outside the specification. A late lane drops out on the lap bit once the read
       side overtakes its writes.
   * - rejoin after a lane reset or dropout
     - possible up to one period later or two periods earlier than the latest lane was
       at the schedule start
   * - lane clock or ``laneN_valid`` stopped
     - tile drops out and rejoins with its first beat-0 word in the join window

Lane data must be valid 1.0 to 3.9 ns after the rising ``LCLKn`` edge at the
block's pin, so the chip must route each lane's clock and data from the tile with
matched delays. Every lane register uses the rising edge, and the clocks are timed
with a 50% duty cycle. The drift run walked each lane clock one period at its own
rate, two early and two late, over 30,000 to 41,000 lane edges, and showed no
overflow, underflow or misaligned sample (run signoff-6). Cycle-to-cycle jitter of the
lane clocks was not simulated. The join window and the dropout rules are given in the
Interface specification, Elastic buffer and alignment.

Estimates
---------

The banks' LEF, Liberty and GDS are the kit's own, so every figure that rests on
them is an estimate:

* the read-path slacks above, since those paths start at the bank read (clock to
  output 6.42 ns at the slow corner). The top's worst setup path in signoff-6
  (``u_downlink.cfg_field[2]`` to ``u_tile3/cfg_data[2]``) does not touch a bank.
* bank input hold (up to 1.05 ns at the slow corner) and the bank clock advance
* the CORE_CLK skew, which includes the bank clock pins
* the banks' 0.24 mW of power, and their share of the top's IR drop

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
   * - setup margins are +0.055 ns at the top (``u_downlink.cfg_field[2]`` to
       ``u_tile3/cfg_data[2]``, with the bank read path's select cycle at
       +0.081 ns), +0.052 ns in the partition (the recovery check into the lane
       side's reset synchronizer) and +0.045 ns flat
     - little room at either level for more derate, and the top's read-path margin
       rests on the kit's bank model
     - signoff-6, read-path-3
   * - three partition and four top mutants survive the sign-off draw
     - each is argued equivalent and shown by a run, under the specification's reset
       lengths and the kit's bank model, but none is proved
     - mutants-3, signoff-6
   * - the top's central strip is saturated on Metal3 and Metal5. Between y = 957 and
       1,044 um, 265 to 378 of the 465 gcells of each row hold 13 or more of global
       routing's guides on Metal3, and 194 to 235 on Metal5. The cause of the stall
       below is the strip's height, which the locked outline does not allow to grow.
     - nets repaired after routing can detour by about 4 mm, and detailed routing can
       stand still in one router thread (6 to 45 minutes at a time in earlier builds).
       In signoff-6 the top took 54 minutes from floorplan to GDS, and its longest
       detailed-routing iteration ran 4 min 32 s in one thread.
     - route-stall-1, signoff-6
   * - the partition keeps the clock tree builder's own non-default rules on 32 nets
       below its clock gates. The trunk rule with double spacing covers 82 nets of the
       partition and 149 of the top.
     - those 32 nets are routed to the tree builder's rules, not to the trunk rule
     - signoff-6
   * - the trunk rule cost the top 0.139 ns of setup at global route
     - none after detailed routing, which ended 0.105 ns better, but the rule makes
       the central strip fuller for the repair rounds
     - clock-trunk-1
   * - no crosstalk analysis was run at either level
     - coupling onto the clock trunks and the long nets of the central strip is
       not bounded
     - signoff-6
   * - the IR-drop share counts from the block's own supply pins and uses the whole
       3% there
     - nothing is left for the chip's own grid, whose drop adds to the block's
     - signoff-6
   * - the kit's fast bank view is characterized at -55 C and the cells at -40 C
     - the fast corner combines the two, so bank hold and clock arrival at the fast
       corner are estimates
     - signoff-6
   * - one gate at bank 0's ``A_DIN`` pins reads 218.2 under the stricter antenna
       deck, against the rule's 200. ``check_antennas`` with the kit's bank LEF does
       not flag it, so the ECO leaves it.
     - within the 220 that the sign-off tool's closing notes allow, but a
       plasma-charging risk to that gate above the rule
     - antenna-1, antenna-2

The following were not run or not checked in signoff-6:

* DRC density, at both levels. The top's DRC and LVS take the partition and the banks
  as black boxes (the partition passed its own, and the banks are the kit's).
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
