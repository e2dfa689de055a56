Design plan
===========

The cluster is the receive micro-beamformer under one 8 x 8 patch of a 48 x
48 matrix array, one of 36 on the probe ASIC. Four ADC tiles each deliver 16
elements of 12 bits at 14.4 MSPS on a source-synchronous lane. Each tile's
samples are retimed into the core clock, delayed per element with
eighth-sample interpolation, summed into two beams, and compressed with a
length-8 Golay pair. The compressed partials of firing A are stored in eight
SRAM banks and added to those of firing B as they stream out, so the uplink
carries the sidelobe-free sum of both firings on eight channels. The ports,
packets, words and arithmetic are specified in the interface specification;
this document gives the structure, clocking, floorplan and the budgets
derived from them.

The block is built in IHP SG13G2 at 115.2 MHz (period 8.680 ns) and
128 MHz (7.8125 ns) on one layout (see Speed grades), on two levels: the partition ``mbf_tile``, hardened once and placed four times as
``u_tile0`` to ``u_tile3``, and the top ``mbf_cluster``, which holds the
banks, the control logic and the four partition instances.

Data flow
---------

A sample period is a frame of eight core cycles. A lane delivers one word of
two elements per cycle, and each partition processes the two elements of one
beat for both beams in every cycle, so the datapath is time-multiplexed by
eight and never stalls. Every eight cycles the cluster takes in 64 samples
and, during a B line, emits eight uplink words.

=============================  ============  ======================================================
Unit                           Level         Function
=============================  ============  ======================================================
elastic buffer                 mbf_tile      16 x 26-bit dual-clock buffer written straight from
                                             the lane pins, Gray pointers, lap bit per word
frame aligner                  mbf_tile      discards while waiting, holds beat 0 in the hold
                                             window, checks beat 0 and the lap bit when running
delay lines                    mbf_tile      16 elements x ``DELAY_DEPTH`` samples x 12 bits in
                                             flops, one clock gate per beat
delay table                    mbf_tile      tap and eighth-sample fraction per element and beam
tap select and interpolators   mbf_tile      element-by-tap muxes, four linear interpolators
subaperture adders             mbf_tile      one accumulator per beam over a frame
Golay correlators              mbf_tile      one 8-tap matched filter per beam, code a or b
tile configuration             mbf_tile      shadow and active coefficient registers
downlink decoder               mbf_cluster   packet framing, check byte, register writes,
                                             firing setup, error count
line control                   mbf_cluster   alignment schedule, strobe acceptance, A/B pairing,
                                             sample index
pair combiner                  mbf_cluster   bank packing, bank wrappers, read capture, channel
                                             select and add
uplink formatter               mbf_cluster   data and status words
resets, test and wrappers      both          reset synchronizers, clock gates, clock muxes,
                                             synchronizers
=============================  ============  ======================================================

Sizing
~~~~~~

``DELAY_DEPTH``, the only parameter of ``mbf_tile`` (planned 8, accepted 6
to 12), moves the partition's size the most, through the delay-line flops
and the element-by-tap muxes. It is set to the value whose placed cell count
is nearest 16,000 per partition. The counts at each depth tried are in the run
records (sizing): depth 6 places 14,335 cells and depth 8 places 18,256, so
``DELAY_DEPTH`` is 6. A delay reaches 39 eighths, just under five samples.

The first synthesis put the top at about 3,500 cells, and about 8,000 placed with
its repeaters, hold cells and clock tree, against the 10,000 to 12,000 planned.
The pair combiner needs its capture flops and a 32-input select, far fewer cells
than its planned 6,500. The planned size of the top is therefore about 3,500
synthesized cells. No logic is added to reach the earlier figure. In run signoff-6
the top has 3,482 synthesized cells and 11,001 placed, 777 of them antenna diodes.

Clocks and modes
----------------

============  ============  =========  ==================================================
Clock         Source port   Period     Domain
============  ============  =========  ==================================================
CORE_CLK      CORE_CLK      8.680 ns   everything after the buffers' read side, the top,
                            or 7.8125  the banks
LCLK0 to 3    LCLK0 to 3    as CORE    write side of tile n's buffer
TEST_CLK      CORE_CLK      40 ns      shift mode only, every register
============  ============  =========  ==================================================

The lane clocks share the core's source but have unknown, drifting phase, so
they are asynchronous to the core and to each other. In mode ``func``,
``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1 by case
analysis, TEST_CLK is declared on the CORE_CLK port, and a clock mux in each
partition replaces LCLK by CORE_CLK, so one test clock reaches every
register. Uncertainty is 0.3 ns for setup and 0.05 ns for hold, with a 5%
OCV derate, in both modes.

The only crossings are the four elastic buffers and the resets:

* the Gray write pointer (LCLK to CORE_CLK) and Gray read pointer (CORE_CLK to
  LCLK) of each buffer, each into a two-flop synchronizer;
* the storage words, read through muxes selected by the read pointer, a
  qualified crossing: a waiting tile reads a word once the synchronized write
  pointer shows it, and a running tile on its read schedule, whose margin
  holds within the lane spread but not after a lane stop;
* the write-side level warning, a single bit into a two-flop synchronizer;
* the lane reset, synchronized into CORE_CLK by a two-flop synchronizer and
  used there only as a synchronous clear;
* the core reset into the lane side, through the lane side's reset
  synchronizer.

Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.
Synchronizers, clock gates, clock muxes and the SRAMs are instantiated only
through wrappers (``mbf_sync2``, ``mbf_reset_sync``, ``mbf_clock_gate``,
``mbf_clock_mux``, ``mbf_bank``).

Resets
~~~~~~

``rst_core_n`` is synchronized once in the top and distributed to the
partitions as a registered reset, so that all four tiles leave reset in the
same cycle. Inside a partition it clears the core side asynchronously and
the lane side through the lane side's reset synchronizer.

``rst_laneN_n`` passes through a two-flop synchronizer into tile n's core
domain. Both of its edges are synchronized, and the result clears the buffer's
read side and the aligner only at a core clock edge, so a lane reset never
changes a core register between edges while the other tiles run. The lane side
is cleared from the synchronized lane reset together with the core reset,
through its own reset synchronizer, in a cycle in which the read side already
ignores the storage and the write pointer. In ``shift`` the reset
synchronizers are bypassed by ``test_mode`` and the cross-domain reset terms
are forced inactive, so every asynchronous reset pin follows a reset port and
no scan register can clear another during shift.

Alignment and latency
---------------------

All tiles sample at the same instant, so their beat-0 words reach the pins
within one core cycle of each other at a schedule start, and each lane can
then walk up to one period either way. The aligners therefore accept a lane
spread of three cycles, counted where the lanes' write pointers become
visible. A waiting aligner keeps reading and discarding, so no buffer fills
while another lane is late or in reset. It keeps a beat-0 head only in the
five cycles before a join cycle, so a lane joining on the join cycles must
have its beat-0 word become visible in one of the six cycles J - 6 to J - 1.
That window cannot start earlier: a word visible in J - 7 would miss the
latency limit by up to the write pointer's path. A lane whose beat-0 word
becomes visible in J itself joins one beat behind instead. Its tile takes that
word in J + 1, one cycle after the others take theirs, and from then on reads
and writes each word into the delay lines one cycle later. The delay lines'
element pairs are read by the select stage two cycles after their write, so a
write a cycle late changes no sample, and such a lane's latency is the
smallest of all. Tiles that wait write their zeros a cycle late too, so that
every element pair is written once a frame: a tile joining on a join cycle
writes the zero of the pair before its beat-0 word in the same cycle, and a
tile dropping out from the join cycles leaves its failing word's zero to the
next cycle.

The seven places J - 6 to J hold a spread of three on either side of lanes
that start the schedule in one cycle. The start watches t = 1 to 3 for more
fresh beat-0 heads. If one shows, no lane can be more than two cycles earlier
than the first, and the first join at t = 12 puts the first lane's next
beat-0 word in J - 4, which takes lanes up to three cycles later on the join
cycles. If none shows, the first join at t = 11 puts them in J - 3, which
takes lanes up to three cycles earlier on the join cycles and three cycles
later one beat behind. A start counts only fresh heads, read in the
cycle in which they became visible, so that a held head or a backlog cannot
move the grid away from the lane's phase. The beat is held off 0 from t = 3
until it is loaded for t = 6, so no line can take the frame that spans the
loads.

From then on every buffer is read once per cycle, without gating the read on
the synchronized pointers. A running tile takes only a word that was visible
when it read it or in the cycle after, in which it is the head, and the lap bit of each word tells a stale or overwritten
word from a good one, so a stopped lane or a slip is found even though a
frame fits the buffer.

The latency of a lane word runs from the LCLK pin edge E that writes it to the
core edge that writes it into the delay lines. The write pointer reaches the
first synchronizer stage q after E, with q at most 4.0 ns (0.46 cycle, the
Gray pointer bound), and the second stage one cycle after the first core edge
that samples it, so the word is visible in cycle V with
1 + q/T < V - E <= 2 + q/T. A word that a waiting tile reads at once is in
the read register from V + 1. It is in the read register in the join cycle
J, or in a later cycle when it follows beat 0, and written into the delay
lines at the end of that cycle, at J + 1 for beat 0. A tile running one beat
behind has its beat-0 word, visible in J, in the read register in J + 1 and
writes it at J + 2, at most 4.46 cycles after its pin edge.

=====================================================  ===============
Step                                                   Core cycles
=====================================================  ===============
pin edge E to the first synchronizer stage             up to 0.46
both synchronizer stages, to the visible cycle V       up to 2
read into the read register                            1
hold in the window before the join                     up to 5
delay-line write                                       1
worst case, a word visible in J - 6, limit 10          9.46
=====================================================  ===============

The least latency is over 2 cycles, for a lane whose beat-0 words become
visible in J while its tile runs on the join cycles. A word visible in J had
its write pointer at the first synchronizer stage by the edge that begins
J - 1, so it has been in storage for more than a cycle when the read register
samples it at the end of J - 1, against a 4.0 ns bound on the storage-to-read
paths. After a lane stop this margin does not
hold. The longest time in storage is under 8 cycles plus the write pointer's
path beyond the storage flops (a few tenths of a nanosecond), for a lane
visible in J - 6. So after a lane stop of a whole frame, a read of such a lane
can meet the write of the word a frame later, in a band of its phase of that
width. That word becomes visible in J + 2, two cycles after the cycle in which
the tile tests it, since its write pointer has yet to pass both synchronizer
stages, so the tile drops out instead of taking it a sample ahead.

Occupancy follows from the same count. A lane visible in J - 6 has, when its
tile joins, the head and five words behind it visible and up to two more on
their way through the synchronizer. The write side sees the read pointer two
lane edges late, so it counts at most ten, and eleven when a synchronizer
resolves late, below the level warning of 12 and the depth of 16. Only at a
dropout of such a lane, whose double discard the write side can read one word
low, with a late synchronizer as well, can the count reach 12. The drift run
measures the latency of every word.

Pair combiner and banks
-----------------------

The banks are eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um,
pins on one long edge, Metal1 to Metal4 obstructed). Channels 0 to 3 (tiles
0 and 1) go to banks 0 to 3 and channels 4 to 7 to banks 4 to 7, with bank
4h + s[10:9] and address s[8:0] for sample s. Each frame therefore writes two
words during firing A and reads two during firing B, in different banks, so
one port serves and six banks idle with MEN low. The BIST inputs are tied
inactive and A_DLY is tied to 1.

The read path sets the top's timing. The bank's clock-to-output is 6.42 ns at
the slow corner. With 0.3 ns uncertainty, a 5% derate on the macro (0.32 ns)
and the capture flop's setup, about 1.5 ns is left for the wire from DOUT and
the clock skew, so read data is captured at once in 64 flops at each bank's
DOUT pins, clock-gated to the read cycle. In the next cycle one of the 32
captured channels (eight banks of four) is selected and registered beside
firing B's partial, and in the cycle after that the two are added and
registered in the uplink register. The captures span both bank rows over about
3.26 mm, so the select's bank part is decoded a frame ahead and the select
tree is placed in the central strip near the gaps that lead to the uplink
registers. With the select and the add in one cycle the path missed setup by
0.469 ns after the top's clock tree (run cluster-cts-1), which set the extra
stage and an ``UPLINK_LATENCY`` of 26. On the routed top of signoff-6 (run
read-path-3, built tree and extracted wires) the select cycle has +0.081 ns
and the add 1.624 ns to spare, while one merged cycle would miss setup by
3.790 ns. The stage therefore stays.

Bank inputs need up to 1.05 ns of hold at the slow corner. The bank clock
pins are advanced against the wrapper's registers, which also helps the read
path, and delay cells close the rest. The budget allows up to 0.3 ns, and the
flow uses 0.25 ns (``BANK_ADVANCE``). The advance is counted in the core
clock's skew budget.

Floorplan
---------

The outline is a rectangle set by the partition row and the two bank rows.
From south to north:

1. Two rows of lane port buffers along the south core edge, under the
   partitions' lane pins.
2. The four partitions in a row, about 800 um wide and 718 um tall, with 25 um
   channels, each under its tile's lane pins.
3. A narrow channel above the partitions for the top's clock and repeater
   rows.
4. Banks 0, 1, 4, 5 in a row, mirrored so that their pins face north.
5. The central strip: bank wrappers and captures at the pins, the combiner,
   line control, the decoder and the core clock root.
6. Banks 2, 3, 6, 7 in a row facing south.
7. A narrow north strip with the downlink and uplink registers and the port
   buffers in the span of the north ports.

Banks 0 to 3 lie over tiles 0 and 1 and banks 4 to 7 over tiles 2 and 3,
following the data. A bank pitch equal to the partition pitch (825 um) leaves
825 - 784.48 = 40.5 um gaps centred over the partition channels. Metal2 and
Metal4 are the only vertical signal layers and the banks obstruct them, so
every north-south signal and clock branch runs through these gaps, and Metal5
over a bank runs east-west only.

The gaps hold about 500 vertical tracks per bank row once the supply stacks
and the router's reserve are taken off, so the top's logic is kept in the
central strip. The lane buffer rows outside the lane pins' spans, the
channels beside and above the partitions, the bank gaps and the north strip
outside the port span are soft placement blockages, which take only buffers
from repair and the clock tree. When the placer could fill every row, 696
nets crossed the first bank row and 680 the second; with the blockages the
counts are 199 and 84, and global routing has no overflow (run
cluster-route-1).

The row is 4 x 800 + 5 x 25 = 3,325 um wide, so the outline is about 3.35 mm
wide with the core margins. Its height is 718 um of partitions, 2 x 191.34 um
of banks, the lane buffer rows and the strips. Utilization is standard-cell
area over the area left for standard cells: the partition's core, and at the
top the rows less the partitions, the banks, their keep-outs and the
buffer-only areas. Both start at 52%. The central strip is grown from the
top's synthesized area until that area lands at 52% with the repair
allowance. In run cluster-route-1 it was 102 um tall, and in run signoff-6 it
is 98.28 um, with the die at 3,347.52 x 1,281.42 um in both. After placement
in signoff-6 utilization is 51.5% in the partition and 50.6% at the top. The
die area becomes a locked goal at RTL freeze.

Inside a partition the data flows north: the buffer at the south edge under
the lane pins, the delay lines and interpolators in the middle, the
correlators and outputs at the north edge under the top's central logic.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route signals on Metal1 to Metal4 under a Metal5 grid whose straps
are the partition's supply pins. The top routes signals up to Metal5 and
carries power on TopMetal1 and TopMetal2, with Metal5 straps across the
banks' Metal4 supply pins (VDD!, VDDARRAY!, VSS!). Static IR drop is shared
between the levels: 2.0% inside a partition and 1.0% in the top, 3% together.

Power grid
~~~~~~~~~~

TopMetal2 is the kit's top layer, so the chip's grid reaches the top's
horizontal TopMetal2 straps only at their west and east ends, 12 um inside the
die's edges. Each level's drop is therefore counted from the points where the
level above feeds it: the top's from both ends of every strap, the
partition's from the crossings of the top's TopMetal1 stripes over its Metal5
straps. The sign-off configurations set these points as the ir check's
sources (``signoff/*.sources.toml``, written from the top's grid by ``make
supply-sources``).

Each rail carries the power budget's 83.0 mW / 1.2 V = 69.2 mA (release 1.4:
66.6 mA). The TopMetal1 stripes tie the straps of a rail together, so the
core's 1,251.18 um height at a strap pitch of 75.6 um shares the current
among 16.5 straps per rail, 4.18 mA each. A strap of length L = 3,323.52 um and
width W, fed at both ends under an even load, drops I R / 8 at its middle,
with R = 0.0145 ohm/sq x L / W (technology LEF). The top keeps half of its
1.0% share for the chip's own grid up to the edge, so its target is 0.5% of
1.2 V. Less the 0.08% of the grid below the straps (run signoff-21, fed over
the whole straps), the straps may take 5.04 mV, which gives W = 4.995 um, set
to 5.0 um. Release 1.4's 2.2 um straps drop 11.0 mV by the same estimate at
their 66.6 mA.

The estimate is not a bound. The partitions draw 58.0 of the 69.2 mA under
the south 57% of the core, and if no current crossed north to the other
straps, the nine or ten straps over them would take 6.1 mA each and drop
7.4 mV. The straps are not alone either: the partitions' Metal5 straps and
the top's TopMetal1 stripes carry part of the current. The grid is therefore
judged by sign-off's ir check fed at the strap ends. Run supply-feed-1
measured release 1.4's grid, and the same routed layout with its straps
widened to 5.0 um (a scripted edit, since the check needs routed nets for the
cells' power):

=========================================  ===========  ===========
Feed                                       VDD          VSS
=========================================  ===========  ===========
2.2 um straps, whole straps (block pins)   0.080%       0.079%
2.2 um straps, both ends                   0.573%       0.563%
2.2 um straps, west ends only              1.962%       1.888%
5.0 um straps, both ends                   0.368%       0.362%
5.0 um straps as built, both ends          0.345%       0.341%
5.0 um straps as built, west ends only     1.098%       1.063%
partition, at crossings                    0.062%       0.060%
partition, at its pins                     0.057%       0.055%
=========================================  ===========  ===========

The rows of 2.2 um straps are release 1.4's ECO top, the widened straps its base's
top, and the rows as built release 1.5's ECO top (run signoff-22). The worst points
are partition pins, whose 17.41 mW each sets the current. The one-end case is
recorded for the chip's integration and is not a target.

The strap pitch stays at 75.6 um, so that the partition's TopMetal2 fill lanes
keep their centres. Each strap takes a lane of its width and 0.5 um on either
side in the partition's TopMetal2 fill, whose density as a layout of its own
is 25.83% with 5.0 um straps against the kit's 25% minimum, so no wider strap
fits. The kit's recommended wide-metal spacing (TM2.bR, 5.0 um beside drawn
TopMetal2 wider than 5.0 um over a 50 um run) does not come into play: the
nearest drawn TopMetal2 is the other rail's strap 32.8 um away, and fill
keeps its own 3 um (TM2Fil.c) whatever the strap's width. The TopMetal1
stripes stay 4.0 um wide in pairs at 74.97 um. They carry current north and
south between straps at most 37.8 um apart, and a stripe takes the current
of the partition area under its 74.97 um pitch, 1.36 mA.

The LEF's supply pins are the whole straps on TopMetal2, 12 um short of the
west and east edges. TopMetal2 is the top layer, so nothing reaches a strap
from above. The top's fill and its abstract leave a band open along each
strap from its end to the die's edge, the strap's width and 3 um on either
side, and the chip's TopMetal2 wire enters there and lands on the strap's
end. The straps are not carried to the edge, so that the chip chooses its
own wire width in the band.

Each crossing of a 4.0 um TopMetal1 stripe and a 5.0 um TopMetal2 strap holds
a 2 x 2 array of TopVia2 cuts (0.9 um, 1.06 um apart, 0.5 um enclosure). With
the rail's 69.2 mA spread over 16.5 straps and 45 stripes, a crossing takes
about 0.1 mA. The technology LEF gives a cut layer's DC figure per cut area
(TopVia2 10 mA/um2, 8.1 mA for a 0.9 um cut), so the margin is wide. The own check
``current_density`` reads sign-off's ``ir`` current files and holds every
supply layer and cut to the technology LEF's DC average figures.

TopMetal density at the top comes first from the supply metal: the straps
cover 2 x 5.0 / 75.6 = 13.2% of the core on TopMetal2 and the stripes 2 x 4.0 /
74.97 = 10.7% on TopMetal1, and fill makes up the rest (Fill).

Power
-----

The cluster's power is judged at the typical corner over the bench's
sustained A/B workload, at the 8.680 ns period, by the sign-off power check.
Release 1.1 (run signoff-8) took 110.77 mW: each partition 25.10 mW, the
top's own cells 10.13 mW and the eight banks 0.24 mW. The probe carries 36
clusters, so the cluster must come down by at least a quarter, to 83.0 mW,
without a change of function, ports, outline or any fixed latency.

Budget
~~~~~~

The top counts each partition at its own sign-off figure, so the goal is
shared out as four partitions and the top's own cells:

==========================  ==============  ================  ==============
Item                        Release 1.1     Goal              Planned
==========================  ==============  ================  ==============
partition (each)            25.10 mW        18.5 mW           about 17 mW
top cells and banks         10.37 mW        9.0 mW            about 10 mW
cluster                     110.77 mW       83.0 mW           about 78 mW
==========================  ==============  ================  ==============

The partition's goal is (83.0 - 9.0) / 4 = 18.5 mW. Both goals stand in the
level's own sign-off configuration. The top's share was set before the trials.
Once the top kept release 1.1's clock tree (run signoff-9), its own cells came
to about 10 mW, over their 9.0 mW, and the cluster's goal holds because each
partition comes in about 1.5 mW under its own.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run power-1 splits release 1.1's figures by unit. In the partition the clock
tree takes 10.02 mW (40%), the elastic buffer 3.05 mW, the correlators
2.62 mW, the tap select 2.38 mW, the interpolators 2.01 mW and the delay lines
1.66 mW. Its 2,862 scan flops take 11.17 mW as a group. A flop on a free clock
averages 5.6 uW whether it loads or not, and one of the delay lines, gated to
one cycle in eight, 1.4 uW. The tree builder chose ``sg13g2_buf_16`` for every
level, leaves included, and its 819 such buffers take 9.74 mW, of which the
free core and lane leaves take 5.52 mW. At the top the tree takes 5.51 mW
with 641 ``sg13g2_buf_16``, the pair combiner 2.57 mW and the downlink
0.79 mW.

Registers that load less than every cycle, on free clocks:

====================  ==========  ==================  ==============================
Unit                  Registers   Load                Enable of the new gate
====================  ==========  ==================  ==============================
correlator history    224         one cycle in 8      ``sums_valid``, one gate a beam
and stage 1           and 136
correlator stages     150         one cycle in 8      ``token[0]``, ``token[1]``,
2 to 4                                                ``token[2]``
correlator results    32          one cycle in 8      ``token[3]``
tile shadow fields    54          on a write          ``cfg_valid``
tile active fields    55          on ``fire_load``    ``fire_load``
tile frame fields     55          one cycle in 8      ``align_beat`` = 0
subaperture outputs   36          one cycle in 8      ``frame_done``
downlink packet and   86          on a byte or a      ``byte_valid``, a good check
request                           request             byte, ``write_request``
====================  ==========  ==================  ==============================

The delay table, tap select, interpolators, subaperture accumulators and the
beat pipeline load a new value in every cycle and stay on the free clock. The
elastic buffer's 416 storage flops load one LCLK cycle in 16 but stay on the
free lane clock too. Gated by word, they put the partition's LCLK skew at
0.739 ns against 0.5 ns and its lane port registers 0.581 ns from their mean
against 0.3 ns (run power-3), because the lane clock's one balanced tree then
split into gated branches and a few free registers that the tree builder did
not bring to the same depth. A
gate's enable is the union of the load conditions of its registers. Where a
register has a narrower condition (a shadow field's address, a packet byte's
state), that condition stays in front of the register as before, so a gate
that opens for one field reloads the others with their own value.

Changes
~~~~~~~

The changes are taken largest first, each judged on the partition with the
workload's activity before a full run:

1. Clock tree buffers in the partition. Leaves take ``sg13g2_buf_4``. A leaf
   cluster of eight flop pins and 60 um of wire, about 40 fF, is well inside
   the smaller cell's range, and its internal energy per edge is a quarter of
   the larger cell's (0.019 against 0.075 pJ). The inner levels take
   ``sg13g2_buf_8``, with ``sg13g2_buf_16`` only at the root, and repeaters
   stand every 200 um, since the gated branches set the partition's mean clock
   arrival (run power-3). On the partition alone (run power-2) the tree fell
   from 10.00 to 5.30 mW and the partition from 25.10 to 20.31 mW. The top
   keeps release 1.1's tree. Its trunk spans 3.3 mm and sets the flat
   insertion and the Gray pointers' launch: with ``sg13g2_buf_8`` there, its
   registers' mean arrival rose from 2.973 to 3.680 ns and a read pointer
   missed its 4.0 ns by 0.021 ns, and its ``sg13g2_buf_4`` leaves broke the
   150 ps clock slew limit (run signoff-9).
2. Clock gates in the partition, through ``mbf_clock_gate``. The correlator,
   the tile configuration and the subaperture outputs hold about 720 flops at
   5.6 uW, which fall to about 1.4 uW or less, and their leaves stop with
   them: about 3.5 mW.
3. Clock gates on the downlink's packet and request registers, about 0.4 mW.
4. Operands held where a result is discarded. Gating the correlator's stages
   holds its adders' operands between passes. Run power-1 finds no other unit
   whose inputs toggle for a discarded result in the sustained workload.
5. Cells on paths with slack sized down after closure, where the repair
   rounds leave margin. Release 1.2 met its goal without this step, and it
   was not tried.

Together these plan the partition at about 17 mW and the top's cells at
about 10 mW, about 78 mW for the cluster.

Gating rules
~~~~~~~~~~~~

Every gate is ``sg13g2_slgcp_1`` behind ``mbf_clock_gate``, with its test
enable on ``scan_en``, so in ``shift`` every gated register is clocked in
every cycle and the chains are unchanged. An enable is taken from registers or
ports of the same clock, so a gated register loads in exactly the cycles in
which it loaded before. Registers whose value is read only in the pass that is
kept (the correlator's stages) may hold a stale value in the other cycles; the
bench compares every uplink word and the equivalence check compares the RTL
with the netlist. A synchronous clear is never behind a gate.

Asynchronous resets reach gated registers unchanged. Each new gate also opens
while its registers' reset is asserted, so that they see clock edges in reset
as free registers do. A simulation that starts from random register values
without a reset edge otherwise leaves a gated register at its random value,
which a bench run showed on the shadow fields.

The gate's clock pin is a sink of the free tree, and its branch is built below
it. The tree builder counts each branch's insertion delay in the sink's
latency, so the gate is tapped earlier than the free registers by about its
branch. The flat ``CORE_CLK`` skew must stay within 0.7 ns, against 0.544 ns
in release 1.1, and insertion within 4.6 ns (3.209 ns). Read-pointer launch
registers and first synchronizer stages stay on free leaves, within their
3.2 ns and 1.3 ns launch budgets. The lane clock keeps its one balanced tree,
whose flat skew was 0.028 ns at 1.22 to 1.25 ns, against 0.5 ns and 2.7 ns.
The flat clock report covers every register clock pin, gated ones included.

An enable must settle before its gate's clock edge, which is earlier than the
registers' by the branch, about 0.5 to 1 ns. The latest enables are
``cfg_valid``, ``fire_load`` and ``align_beat`` at 3.5 ns after the clock,
several nanoseconds inside the period.

Scan chains are stitched by location, so a chain can pass between a free and
a gated branch. Such a hop loses hold margin to the derate on the two clock
paths, so repair at each level leaves ``scan_en`` free and repairs hold in
shift too, and the flat shift timing check covers the hops across the
partition boundary.

Timing budgets
--------------

==========================  ===========================================================
Item                        Budget
==========================  ===========================================================
CORE_CLK insertion          at most 4.6 ns, designed to about 2.8 to 3.4 ns at the slow
                            corner: about 1.5 ns in the top to a partition's clock pin
                            and 1.7 ns inside it; read-pointer registers within 3.2 ns
CORE_CLK skew               0.7 ns over all core registers and bank clock pins, bank
                            advance included
LCLK insertion              at most 2.7 ns, designed as one balanced tree at about 1.0
                            to 1.3 ns
LCLK skew                   0.5 ns
lane inputs                 1.0 to 3.9 ns after LCLKn at the pin; delay cells ahead of
                            the fanout close the hold against a 1.0 to 1.3 ns tree
downlink inputs             0.5 to 3.5 ns from the mean core clock arrival
uplink outputs              4.7 ns output delay from the mean core clock arrival, which
                            leaves 3.68 ns for clock-to-output and wire, so the uplink
                            registers sit in the north strip
Gray pointers               each bit at most 4.0 ns from its launch clock's source to its
                            first synchronizer, and the arrivals of a bus within 1.0 ns
scan shift                  25 MHz, ports at 30% of the period, eight chains of similar
                            length
static IR drop              2.0% in a partition, 1.0% in the top
==========================  ===========================================================

Budgets against the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of runs signoff-6 (release 1.0) and signoff-12 (release 1.2) at the
slow corner, across both levels:

==========================  ================  ======================  ======================
Item                        Budget            signoff-6               signoff-12
==========================  ================  ======================  ======================
CORE_CLK insertion          at most 4.6 ns    2.666 to 3.209 ns       2.580 to 3.118 ns
CORE_CLK skew               0.7 ns            0.544 ns                0.538 ns
LCLK insertion              at most 2.7 ns    1.219 to 1.248 ns       1.130 to 1.180 ns
LCLK skew                   0.5 ns            0.028 ns                0.050 ns
Gray pointer arrival        at most 4.0 ns    3.402 ns                3.130 ns
Gray pointer spread         1.0 ns            0.343 ns                0.332 ns
static IR drop, partition   2.0%              0.077%                  0.057%
static IR drop, top         1.0%              0.115%                  0.078%
utilization                 52%               51.5% partition,        50.1% partition,
                                              50.6% top               50.4% top
power, cluster              83.0 mW           110.8 mW                77.6 mW
==========================  ================  ======================  ======================

The Gray bound includes the launch clock latency, measured from the clock's
source. The constraints therefore bound each pointer's data path by 4.0 ns
less its launch clock budget, with ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold``: 4.0 - 3.2 = 0.8 ns for a read pointer launched
by CORE_CLK and 4.0 - 1.3 = 2.7 ns for a write pointer launched by LCLK.
Each pointer's launch registers sit on one clock-tree leaf beside the first
synchronizer stage, so the bits of a bus arrive within a small part of the
1.0 ns spread. The Gray-bus report checks the full arrival from the source.

Long paths are fixed in the RTL while placed timing at the slow corner, with
scan flops, clock gates, OCV and uncertainty, is more than about 5% of the
period (0.43 ns) short.

Speed grades
------------

The cluster has two grades on one layout. Tiles that sample at 14.4 MSPS run
CORE_CLK and LCLK0 to LCLK3 at 115.2 MHz (8.680 ns), tiles that sample at
16.0 MSPS at 128 MHz (7.8125 ns), both at eight core cycles a sample. The
chip takes one GDS and one LEF, and its clock sets the grade.

Function, ports, pins, outline and supply entries are the same in both, as
is every fixed latency (``UPLINK_LATENCY`` of 26, lane to delay line at most
10 cycles). The interface budgets come from the tiles', the probe
controller's and the serializer's own timing, so they stay in ns: lanes valid
1.0 to 3.9 ns after LCLKn at the pin, downlink 0.5 to 3.5 ns, uplink output
delay 4.7 ns. So do the timing conditions (0.3 ns setup and 0.05 ns hold
uncertainty, 5% OCV, setup at the slow corner and hold at both), the clock
targets (CORE_CLK insertion 4.6 ns and skew 0.7 ns, LCLKn 2.7 and 0.5 ns),
the Gray buses' 4.0 ns arrival and 1.0 ns spread, scan shift at 25 MHz, and
the power-grid and layout limits.

Period and constraints
~~~~~~~~~~~~~~~~~~~~~~

Each level has one functional SDC, which takes the period from the variable
``PERIOD`` and stops if it is unset. Sign-off sets it per mode from its
configuration's ``period``, the flow from ``flow/common.mk``, and the own
checks per grade. The flow implements both levels at 7.8125 ns, and the same
layout is signed off at both periods:

============  ==================================  ======================================
Level         115.2 MHz                           128 MHz
============  ==================================  ======================================
partition     ``signoff/mbf_tile.toml``           ``signoff/mbf_tile_128.toml``
base's top    ``signoff/mbf_cluster.toml``        none
ECO's top     ``signoff/mbf_cluster_eco.toml``    ``signoff/mbf_cluster_eco_128.toml``
============  ==================================  ======================================

The base's top is the ECO's starting point and is not handed over, so it has
no 128 MHz configuration. Its own sign-off at 115.2 MHz stays, since the
ECO's ``[frozen]`` check compares against it. The 128 MHz configurations run
the bench at 7.8125 ns, from design descriptions that
``scripts/grade_design.py`` writes with each clock at the grade's period, so
that their power comes from activity at 128 MHz.

The partition's core-clock inputs keep 4.88 ns inside at both grades: the
115.2 MHz grade's 8.38 ns after uncertainty less the top's 3.5 ns. The
input delay is therefore the period less 5.18 ns, 3.5 ns at 8.680 ns and
2.63 ns at 7.8125 ns, and the top's registers must reach the partition pins
0.87 ns sooner at 128 MHz. With the old 3.5 ns at 7.8125 ns, the partition
would keep 4.01 ns, and its ``align_sched`` paths took 4.4 ns on release
1.5's layout (run grade128-1). The outputs keep the top's 3.5 ns, and the
partition's paths to them need well under the 4.01 ns that leaves.

Where the slack comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's layout at 7.8125 ns (run grade128-1) misses by 0.12 ns flat on
sign-off's extraction and by 0.81 ns with the fill's rise, over 313
endpoints. The grade is therefore set by the metal fill, which the flow does
not see, more than by the logic. Per unit:

* Bank read capture. 7.8125 - 0.3 ns uncertainty leaves 7.51 ns. The
  clock-to-output is 6.42 ns in the slow view, 6.74 ns with the 5% derate
  that sign-off applies to the macro, and 6.80 ns at the DOUT load and clock
  slew. The capture flop's setup is 0.34 ns and the wire and buffer from DOUT
  0.21 ns, so 0.16 ns is left for the bank's clock to trail its capture flops.
  The 5% derate on the unshared clock paths from their common buffer to the
  bank and to the capture flops, about 1.0 to 1.3 ns each, takes about 0.1 ns
  of it. ``BANK_ADVANCE`` lets a bank's clock lead its data and address
  registers by 0.25 ns, which helps the read, but the capture flops hang on
  their own gated branch, and in bank 4 the earliest of them led the bank by
  0.31 ns. The clock tree stage therefore gives each capture flop clocked less
  than 0.1 ns after its bank delay buffers of its own (``CAPTURE_TRAIL``).
* Select and add stages. ``UPLINK_LATENCY`` of 26 fixes the two stages. The
  add cycle keeps 7.51 - 0.43 ns setup - 0.4 ns clock-to-output = 6.7 ns for
  the 17-bit add and the wire from ``sum_a`` and ``sum_b`` to the uplink
  register. The add mapped for 8.680 ns was a ripple of 24 cells (6.80 ns)
  behind a 0.41 pF wire. Synthesis maps to the period and the flow repairs it
  with the top's setup margin. The select cycle had +0.24 ns at 7.8125 ns on
  release 1.5's layout and -0.64 ns with the fill's rise, so its shortfall is
  the fill's.
* Tap-select muxes and interpolators. The beat select reaches the far taps
  through chains of the smallest buffers, each driving eight pins. The fill
  bound raises such nets by their own rise where it is above their layers',
  up to 82% in the partition, and these paths lost 0.46 to 0.90 ns to it. The
  partition repairs setup 0.5 ns beyond the period, and its repair rounds
  after routing see part of the fill.
* Correlators. No setup endpoint lies within 1.0 ns of its limit at
  7.8125 ns. Their clock-gate enables are counted with the gates, and their
  reset recovery under reset recovery.
* Lane inputs and uplink outputs. From the LCLKn pin the lanes leave 7.51 -
  3.9 = 3.61 ns against an insertion of at most 2.7 ns (1.1 to 1.2 ns built),
  and hold is unchanged. The uplink's 4.7 ns output delay leaves 2.81 ns for
  clock-to-output and wire (3.68 ns at 115.2 MHz), and the uplink registers
  in the north strip had +1.16 ns at 7.8125 ns. The downlink's 3.5 ns input
  delay leaves 4.01 ns.
* Gray bounds. The bounds count from the clock source and hold no period
  (4.0 ns, and 0.8 ns for the read pointer's data path), so they are met as
  before (+0.05 ns with the fill's rise). A synchronizer's first stage has
  one period less the second stage's setup and the first's clock-to-output to
  settle, about 7.06 ns at 128 MHz against 7.93 ns at 115.2 MHz.
* Clock-gate enables. A gate sits at the root of its branch, up to 1.07 ns
  before the registers that launch its enable, so its enable has that much
  less time. The correlators' gates take the registered partition reset into
  their enables, -0.31 ns with the fill's rise on release 1.5's layout. The
  repair with the fill's rise covers them.
* Reset recovery. Each asynchronous reset that reaches more than eight
  pins is distributed through a buffer tree built at placement
  (``flow/scripts/reset_tree.tcl``), not through fanout repair, whose chains
  of ``sg13g2_buf_1`` ran up to ten deep in the partition and were slowed
  past the recovery checks by the fill's rise. The reset pins are grouped by
  position into leaves of at most eight, each driven by an ``sg13g2_buf_4``
  at its centre; the leaf buffers are grouped the same way under
  ``sg13g2_buf_8``, and an ``sg13g2_buf_16`` at the reset's source drives
  the last level, so the source drives one short wire. This covers the
  partition's ``rst_core_n`` and its read-side reset, and the top's
  ``core_reset_n``. At the top each partition's reset bypass gate, an
  ``sg13g2_o21ai_1``, drives the partition's ``rst_core_n`` through an
  ``sg13g2_buf_8`` placed beside it.
* Register drive. A single-strength register whose output slew exceeds
  0.5 ns, at placement and again on the global route, takes the next drive
  strength (``REGISTER_DRIVE_SLEW``), so that the select stage's registers,
  which drive up to 0.3 pF, do not hand a slow edge to the add.
* The alignment schedule into the elastic buffer's read, from the top's
  ``u_align_schedule`` into each partition, is covered by the new input
  budget. Its bits reach the four partitions through buffers at the partition
  pins (below).

Slews and the ECO's taps
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's top at 7.8125 ns (run signoff-23) met sign-off at 128 MHz but
missed the fill's bound by 0.496 ns at 57 endpoints. Of these, 56 start on
four nets that the ECO taps (``strobe``, ``align_beat[1]``, ``align_beat[2]``,
``line_role``), and one is the select stage into ``sum_a``. At the slow corner
on sign-off's extraction 450 of the top's nets had slews over 1 ns, and 603
with the fill's rise, up to 2.64 ns (run slews-1). The repair works to 80% of
the kit's 2.51 ns limit, so a long net whose paths have slack keeps its
smallest driver, and the fill's rise of up to 23% on a layer then lengthens
that driver's delay with it. The ECO can add no cell and resize none, so the
nets it taps keep the base's drivers under its extra load.

A slew target for every net of the top was tried first (run slews-2). Held to
0.8 ns, placement added 528 buffers and sized up about 200 cells, the top's
utilization rose from 51.7 to 55.6%, and global routing had not removed its
overflow after 190 rounds, where release 1.6 took 22. Held to 1.0 ns it added
419 buffers (54.1%) and had not settled after 75 rounds. The repeaters stand
in the central strip, which is already full, so the top keeps the kit's limit
and its slews over 1 ns stay open. The paths that set the grade get designed
drivers instead:

* The ECO's taps. The ECO added 0.010 to 0.143 pF to each net it taps and took
  seven of the nine over 1 ns with the fill's rise. The base's repair keeps
  0.15 pF free under the capacitance limit of the driver of every copy of the
  outputs of the nine registers that the patch reads (``ECO_TAP_LOAD``, the
  largest added load rounded up), so that their nets are split for the ECO
  before it is made. A load set on such a net would stand in for its own
  wire, which the repair would then not see: on release 1.8's layout
  ``line_role``'s net read 0.15 pF against 0.34 pF of wire and kept a 1.10 ns
  slew. The ECO's own top reads the real load.
* Partition feeds. Each partition input that carries the alignment schedule
  or the firing setup (``align_beat``, ``align_sched``, ``fire_load``,
  ``fire_code``) gets an ``sg13g2_buf_4`` at its pin before global
  placement, 24 in all. A bit then runs as one trunk from line control into
  four buffers at the partition edges, which the repair sizes with the ECO's
  load, and each partition's branch is a short stub. The feeds are held at
  their pins through both global placements, and their branch nets stay
  dont_touch until the tree is built, since the repair inside timing-driven
  global placement takes buffers out; no layout before run signoff-29 held
  them. In release 1.6 the
  repair built the distribution itself, and ``beat[1]`` and ``beat[2]``
  reached the partitions through one ``sg13g2_buf_2`` over 0.505 pF at a
  1.59 ns slew, which took 1.28 ns.
* A copy of the schedule registers beside each partition would shorten the
  trunks further, but it changes the RTL, the scan chains and the context of
  the ECO's patch, where the feeds change none of them.
* The path that the ECO lengthens most, into
  ``u_line_control.line_unpaired``, went from +3.14 ns on the base's top to
  -0.50 ns with the fill's rise, 3.64 ns in all. A setup uncertainty of
  3.1 ns on that register in the base's repair, to keep that much for the
  ECO, was tried as well (run slews-2). Global routing then read the select
  stage at -1.85 ns and hold misses of up to 2.5 ns, and legalization after
  the repair moved cells by up to 242 um, so it was not taken. The tap load
  on ``strobe`` and the other inputs of that path is what the base keeps for
  it.

These settings act in the top's flow only, and not in its global placement,
which keeps its repair from a rough placement.

On release 1.7's layout (run signoff-24) the nets that the ECO taps pass the
fill's bound at 128 MHz. It still misses by 0.329 ns at 24 endpoints, on two
nets of the same kind that the ECO does not touch: the select register's
branches into ``sum_a``, three ``sg13g2_buf_1`` over up to 0.28 pF, and the
reset bypass's ``sg13g2_o21ai_1`` over 0.10 pF on the registered partition
reset. Both also capture 0.35 to 0.57 ns before they launch. The tap load only
steers sizing for timing, so ``u_align_schedule.sched_seen`` keeps a 1.23 ns
slew with the fill's rise.

Power and IR at 128 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Power scales with the clock at the same work per cycle, and leakage is a few
microwatts. The 128 MHz goals are the 115.2 MHz goals times 128 / 115.2:
83.0 mW becomes 92.2 mW for the cluster and 18.5 mW becomes 20.5 mW (20.56
rounded down) for the partition. On release 1.5's layout the partition took
19.35 mW at 128 MHz and the cluster 88.75 mW. The 115.2 MHz goals stand as
they are on the layout closed at 128 MHz, whose extra repair costs power at
both grades; release 1.5 had 3.1 mW to spare at the top and 1.1 mW in each
partition.

The supply current rises by the same factor, to 76.8 mA a rail at the
128 MHz goal. The strap estimate above then drops 5.6 mV, and sign-off's
0.345% at the top and 0.062% in the partition at 115.2 MHz become about
0.38% and 0.07%, within the 1.0% and 2.0% limits.

Sign-off counts a partition in the top's power from its own run. Found by its
GDS hash, which both grades share, at 7.8125 ns it took the 115.2 MHz run's
17.41 mW (run grade128-1). Each top configuration therefore names the
partition run of its own grade as the macro's report: the 128 MHz top reads
``build/signoff/mbf_tile_128``, the others ``build/signoff/mbf_tile``.

The own check ``current_density`` judges the 128 MHz runs of the partition
and of the ECO's top as well, since their currents are about 11% higher on
the same grid.

Hold on one layout
~~~~~~~~~~~~~~~~~~

Hold compares launch and capture on the same edge, so it does not depend on
the period, and the asynchronous crossings have no hold check. One layout
therefore has the same hold at both grades, at the fast and slow corners. The
ECO's spares and their nets are held to the Liberty and SDC slew limits,
which hold no period either.

Implementation
~~~~~~~~~~~~~~

* ``PERIOD`` is 7.8125 ns in the flow, and synthesis maps to it.
* The partition's repair rounds after routing read the slow corner's wire
  capacitance raised by 1.25 (``REPAIR_CAP_RISE``), the fill bound's rise of
  the busiest signal layers: 17 to 24% on Metal2 and Metal3, a mean net factor
  of 1.19 in the partition and 1.23 at the top. The factor steers the repair
  and is no bound for a single net. The top's rounds read the flow's own
  extraction: on the raised one they chased the 512 bank capture paths, which
  sizing cannot shorten, and put buffers on the banks' read data pins (run
  grade128-2), while its 0.8 ns margin covered the fill's rise (grade128-3).
  The rounds end when one makes no progress on the one before. The own check ``fill_bound`` judges the grade: it
  raises every net by the larger of its layers' rise and its own, and times
  both levels at both periods.
* The partition repairs setup 0.5 ns beyond the period at every stage, as the
  top does with 0.8 ns.
* Each bank's capture flops are clocked at least 0.1 ns after the bank, by
  delay buffers at the leaf buffers of their branch.
* Each bank's clock pin hangs on a buffer of its own beside its wrapper's
  input clock gate, which stays on its leaf where the tree put it. Up to
  release 1.5 the pin and the gate shared one buffer in the gate's place,
  which set each wrapper's whole branch about 0.12 ns behind the tree's
  balance. The wrappers' registers were then CORE_CLK's latest sinks, and with
  the fill's rise the skew was 0.704 ns against the 0.7 ns target (run
  grade128-3). A delay buffer in front of each partition's clock pin, tried
  first, brought the skew to 0.630 ns, but it gave the top's repair 0.15 to
  0.27 ns more time into the partitions, and the alignment schedule's net,
  left on one ``sg13g2_buf_2`` over 0.54 pF, then missed by 0.290 ns flat
  with the fill's rise at 128 MHz (run grade128-4).
* The partition's core reset keeps 1.3 ns of the top's share of its 4.0 ns
  bound into the write side's reset synchronizer, instead of 1.5 ns. The bound
  counts the partition's 1.57 ns mean clock arrival as well as its own 0.93
  ns, and it missed by 0.068 ns with the fill's rise on the partition closed
  at 7.8125 ns. The top's registered reset reached that synchronizer with
  0.35 ns to spare flat with the fill's rise (run grade128-1), which the flat
  checks judge. The least input delays stay at 0.1 ns at both grades, so the
  partition's hold at its inputs does not depend on the grade.

Spare cells
-----------

Both levels carry spare cells, so that a late change of function can be made
in the metal and via layers alone. A late change is almost always control
logic: an extra condition on an enable or a decision, a small counter or
comparator, a register that remembers a state. Such a change, made in the RTL
and synthesized as the flow synthesizes, takes mostly two-input gates and
inverters, XOR and XNOR for compares and counts, a multiplexer for each
register that holds its value, AOI and OAI cells where ABC merges terms,
reset flip-flops for new state, a buffer for a longer wire, a delay cell for
hold on a new short path and a diode for a new wire that breaks the antenna
rule, since an ECO may add no cell. One group holds that mix in 27 cells:

============================  =====  ====================================
Cell                          Count  Use
============================  =====  ====================================
``sg13g2_sdfrbpq_1``          2      new register, scan flop with reset
``sg13g2_nand2_1``            3      two-input terms
``sg13g2_nor2_1``             2      two-input terms
``sg13g2_inv_1``              3      inversions
``sg13g2_and2_1``             1      terms without an inversion
``sg13g2_or2_1``              1      terms without an inversion
``sg13g2_xor2_1``             1      compares and counts
``sg13g2_xnor2_1``            2      compares and counts
``sg13g2_mux2_1``             2      register hold, selects
``sg13g2_a21oi_1``            2      AOI
``sg13g2_o21ai_1``            2      OAI
``sg13g2_a22oi_1``            1      two-term AOI
``sg13g2_nand3_1``            1      three-input terms
``sg13g2_nor3_1``             1      three-input terms
``sg13g2_buf_2``              1      drive on a longer wire
``sg13g2_dlygate4sd3_1``      1      hold delay
``sg13g2_antennanp``          1      antenna diode on a new wire
============================  =====  ====================================

Each level holds eight groups, 216 spare cells and 56 tie cells. That is 2.1%
of the top's 10,263 placed cells and 1.4% of the partition's 14,977 in
release 1.2. The partition's spares stand in every one of its four instances.
No change of release 1.3 uses them. They are kept because the partition holds
most of the logic, and a late change there (a delay-table term, a
correlator enable, the aligner's tests) would otherwise need a new layout of
the partition and of the top.

Adding the spares changes the base. Against release 1.2, release 1.3's base
differs in every layer at both levels, and it is signed off on its own before
the ECO starts from its routed top. The ECO is metal-only against that base.

Placement
~~~~~~~~~

The groups are placed where a change would need them. At the top, two groups
each stand by the line control and alignment schedule, the pair combiner's
select and add registers, the uplink and the downlink. A group's place is the
register of its unit that lies nearest the mean position of the unit's
registers, with the two groups of a unit 40 um to either side of it, so the
uplink's groups follow its registers into the north strip and the others
stand in the central strip. In the partition the core is cut into two columns
of four rows, and each group stands at the register nearest the mean position
of the registers in its part, so the groups spread over the partition's logic
from the elastic buffer to the correlators.

The groups are created after global placement, in the place that the script
computes, and detailed placement legalizes them with the other cells. At the
top they are first held there while a second global placement places the
other cells around them. Pressed in among cells placed without them, the
groups had raised the overflow of the top's first global routing from 1,243 to
1,741 and kept it from converging (run signoff-13); placed again around them
it was 1,187. The partition closed with its spares legalized in place
(signoff-13), and placed again it missed setup by 0.084 ns (signoff-14), so it
keeps its first placement.

Connections
~~~~~~~~~~~

Every input of a combinational spare, and each diode, is tied low through an
``sg13g2_tielo`` of its group, each tie cell serving at most eight inputs, so
that the fanout limit of 8 holds. Their outputs stay open. The combinational
spares and their tie cells are ``dont_touch``, so repair and buffer removal
leave them alone. The supplies are connected before ``dont_touch`` is set,
since ``global_connect`` passes over such cells.

A spare flip-flop has its clock pin on the ``CORE_CLK`` port net and its
reset pin on the reset net of the nearest core-clock register whose reset
comes, through buffers, from the root that most core-clock registers share
(``rst_core_n`` in the partition, ``core_reset_n`` at the top). The reset's
buffer tree, built after the spares (Where the slack comes from), takes it
with the other registers. Its data input is tied low, so it
holds 0 after reset and leaves no unknown in the four-state simulation. It is
left free for the tree builder, which places it on the core clock tree like
any other register, and for scan stitching, which puts it in its chain by
position. A spare register therefore already has its clock, reset and scan
when a change takes it, and the change only reconnects its data input and
adds loads to its output.

Spare cells are counted apart in every figure of cells and area, under names
that begin with ``spare_``. Their tie cells are counted with them.

Strobe-phase change
-------------------

Release 1.3 pairs a B line only when its strobe lies a whole number of frames
after the A line's and no schedule start set the grid again between them
(Interface specification, Lines and the pair combiner). The change is made as
a metal-only ECO on the routed top of the base, whose RTL and scripts stay as
they are, so that ``make`` still builds the base.

Logic
~~~~~

``align_beat`` counts the core cycles modulo 8 in every cycle and is loaded
only when a schedule start sets the grid. Two strobes in the same beat are
therefore a multiple of 8 cycles apart whenever no grid was set between them.
The alignment schedule loads the beat and sets ``sched`` in one branch of its
state machine, on the same edge R. ``sched`` and its one-cycle copy
``sched_seen``, both existing registers, are therefore 1 and 0 exactly in the
cycle that begins at R. The RTL patch (``eco/rtl.patch``) adds:

- an output ``grid_set`` of the alignment schedule, ``sched`` and not
  ``sched_seen``, which adds no register;
- in line control, ``strobe_beat[2:0]``, loaded with ``align_beat`` on every
  accepted strobe, and ``grid_kept``, set on every accepted strobe and cleared
  in a cycle with ``grid_set`` and no accepted strobe. A strobe accepted in
  the cycle of ``grid_set`` stands on the new grid, so setting wins there;
- a pairing term: a B strobe pairs only if, besides the existing test,
  ``grid_kept`` is 1, ``grid_set`` is 0 and ``strobe_beat`` equals
  ``align_beat``;
- a late term: ``line_unpaired`` is set when ``grid_set`` comes while a B line
  is active. A start is decided a few cycles before it loads the beat, and it
  no longer looks at ``line_active`` then, so a B strobe accepted in those
  cycles (sampled at t = 2 to 5 of the start, Interface specification, Frame
  grid and strobe phase) runs on the new grid. The bit is set at the load, at
  least two frames before that line's first sample reaches line control, so no
  sample of it is read as paired.

``line_unpaired`` keeps its place and timing, so every port, field and fixed
latency stays.

Netlist change
~~~~~~~~~~~~~~

The change is written against the base netlist as a small module of its own
(``eco/pair_phase.v``). Its inputs are register outputs that exist in the
base by name (``u_downlink.strobe``, ``u_downlink.role``,
``u_line_control.active``, ``u_line_control.line_role``,
``u_align_schedule.beat``, ``sched`` and ``sched_seen``) and the net at the
data pin of ``u_line_control.line_unpaired``. Its output drives that data pin
in place of the old net. The old next state is ORed with the new terms, which
are active only in the cycle of an accepted strobe or while a B line is
active, so the register behaves as before in every other cycle.

Yosys maps the module's gates onto the spare gate types alone
(``eco/synth_patch.tcl``) and leaves its four registers generic: 3 ``o21ai``,
3 ``inv``, 3 ``mux2``, 2 ``nand2``, 2 ``nor3``, 2 ``xnor2``, 1 ``a21oi``,
1 ``nor2`` and 1 ``xor2``. A script (``eco/map_spares.py``) then lays them
onto the routed database. Each gate first takes the free spare of its type
nearest the changed register. Where those spares' pins are covered, that
choice can reach a far group: on one base a spare ``nor3`` drove a spare
``o21ai`` 400 um away at a 2.86 ns slew (run slews-2). The script therefore
improves the choice by connectivity. It moves a gate or a register to another
free spare of its type, or swaps two of a type, while the patch's wire falls,
estimated from the spares' centres and the distance of each tapping pin to the
base net's wiring. The patch's own nets count three times in that estimate
and a tapped net's wire once. Each of the patch's own nets is a stage driven
by a single-strength spare, while a tapped net is driven by a base cell for
which the base's repair kept ``ECO_TAP_LOAD`` free under its capacitance limit.
Weighed the other way round (a tap four times, the patch's own wire once), the
gates went to the groups that the tapped wires pass, and strobe's inverter,
the accept gate and a ``strobe_beat`` multiplexer stood three groups apart,
each driving 0.21 to 0.25 pF; setup at 7.8125 ns missed by 1.04 ns (run
signoff-30). Each register takes a spare flip-flop, after the script has
traced its clock and reset pins back to the same roots as the changed
register's. The spare flip-flops keep their clock, reset and scan
connections, so the new registers sit on the leaf buffers that already clock
them and stay in their scan chains. The script fails when a type runs out.
Where a register output has a buffered copy whose wire comes nearer the
changed register, the patch reads that copy, so that fewer long wires are
routed again. A hold delay cell's output is no copy where the cell is one
load among others, since it comes 1.2 to 2 ns late (in run signoff-30
``active`` was read behind one, at a cost of 1.15 ns). A net whose only load
is a hold delay cell is a stub in front of it, and a tap there slows every
base path through the cell: in run signoff-31 the patch read ``beat[2]`` on
such a stub, whose 0.33 pF of new wire delayed ``align_beat[2]`` at the
partition pins by 0.83 ns, and flat timing at 128 MHz missed by 0.000 ns
(0.389 ns with the fill bound) at the partitions' clock-gate enables. The
patch therefore reads past such a cell and never the stub, and the base's
repair keeps the tap headroom on the same copies. A copy whose driver would
pass the kit's fanout limit of 8 with the patch's readers added is not read
either.

The equivalence check proves the changed layout against the synthesized
patched RTL (``files.synth``), so the separate module and the patch cannot
part. The spare registers keep their ``spare_`` names, and the check is left
to match them to ``strobe_beat`` and ``grid_kept`` by their logic.

Routing
~~~~~~~

Every net whose pins change is routed again whole: the new nets between
spares, the tie nets whose inputs were taken, the register nets that gain
loads, the spare registers' output nets and the old and new nets at the data
pin. The central strip is saturated, so the router works in a scratch session
on the patched DEF in which every other net is a special net with its wiring
as special wires. Nothing else can move, the clock trunks included. Global
routing of the changed nets alone gives the guides, and detailed routing
follows. The new wiring is then spliced into the database, and a script fails
the run if any net outside that list has different wiring from the base, or if
a clock net changed. Antenna check, extraction and timing follow as in the
base flow, with no cell added, moved or resized. Where global routing's
estimate finds that a changed net breaks the antenna rule, it gives that net a
hop to the layer above, which is metal only; the finish step checks the routed
wire and fails the run on any net that still breaks it. In run signoff-30 a
held net routed again whole lost the Metal5 in its middle, and a spare read
from a hold cell's output hung on a 293 um Metal3 island, and the run stopped
there.

The spares' outputs are open in the base, so its router runs other nets'
Metal2 over them. The mapping script therefore counts each spare pin without
a free Metal2 track above it as 1,000 um of distance, and one with a single
free track as 100 um. Keeping Metal2 clear over every spare output through the
base's routing, with a 0.3 um margin, kept the top's detailed routing from
converging (run signoff-16), and is off (``SPARE_OUTPUT_CLEARANCE``).

The router can still drop a via onto a spare's pin under a held net's Metal2
(run signoff-19). Mapping and routing therefore run in rounds: where the
router's report shows a short inside a taken spare's outline, the next round
routes the held net in it again, whole, with the changed nets, and only if the
short stays is the spare left out. Leaving the spare out at once, or counting
every pin with one free track as 1,000 um, sent gates to spares 350 to 400 um
away whose nets broke the slow corner's slew limit (run signoff-20).

Hold on the new paths is short register to register inside the strip, on
leaves of the same tree. Where it fails, a spare delay cell goes on the path,
never a new cell.

Sign-off
~~~~~~~~

``signoff/mbf_cluster_eco.toml`` has the same limits, ``files.synth`` set to
the synthesized patched netlist, and a ``[frozen]`` table whose start is the
base's routed top, keeping ``base_layers``, ``pins``, ``pin_order``,
``ports`` and ``outline``, with goals of at most 0 for ``cells_added``,
``cells_moved`` and ``cells_resized``. Its bench and model are the base's
with ``eco/tb.patch`` and ``eco/model.patch`` applied, and the own checks run
on the ECO's top. ``make signoff`` builds the base, then the ECO, and signs
off all three, and ``make handoff`` hands over the ECO's top with the base's
partition. With ``WITH_ECO=0`` both take the base's top, as release 1.2's did.
The ECO's router runs on a fixed six threads, since its result depends on
the thread count (run eco-1, trial F); until run signoff-31 it ran on twelve.

Fill
----

The kit's density rules apply to each level as a layout of its own and to the cluster in the
chip: Activ 35 to 55% over the whole layout and 25 to 65% in any 800 x 800 um window, GatPoly at
least 15%, Metal1 to Metal5 35 to 60% and 25 to 75% in any window, TopMetal1 and TopMetal2 25 to
70%. Without fill, release 1.3 meets only the GatPoly rule (run density-1):

=========  =====================  ===========================
Layer      Partition, global      Cluster, global
=========  =====================  ===========================
Activ      34.90%                 32.85%
GatPoly    22.62%                 21.02%
Metal1     27.75%                 28.77%
Metal2     9.28%                  16.91%
Metal3     12.97%                 21.61%
Metal4     9.57%                  19.19%
Metal5     8.53%                  13.28%
TopMetal1  0                      10.48%
TopMetal2  0                      5.62%
=========  =====================  ===========================

The cells give most of the Activ and GatPoly: in the partition the filler cells hold 13.5% of
the area in Activ and 13.8% in GatPoly, the other cells 21.4% and 8.9%. The banks hold 35% Activ
and 38 to 48% of Metal1 to Metal4 of their own, but only the top's straps on Metal5 and above.
The partition is smaller than a window, so its rules are global ones.

Ownership
~~~~~~~~~

Each level fills what it owns, so that each meets the rules as a layout of its own and the
cluster meets them as the sum.

==========  ======================================  ==========================================
Layer       Partition                               Top
==========  ======================================  ==========================================
Activ       the core margin outside its rows        outside every cell, partition and bank
GatPoly     none                                    none
Metal1-4    its outline, 0.6 um in from the edge    outside the partitions and the banks
Metal5      its outline, 3 um in from the edge      outside the partitions, over the banks
TopMetal    between the lanes of the top's stripes  outside the partitions
==========  ======================================  ==========================================

The partition's outline leaves Metal4 and Metal5 to the top only along its edges, where the
top's wires reach the pins within 1.3 um of the edge. The top's TopMetal1 stripes run
north-south over every partition in pairs of 4 um stripes 2 um apart, at a pitch of 74.97 um
from 55.49 um, and its TopMetal2 straps run east-west, 5.0 um wide at 37.8 um from 3.54 um.
The partitions stand unmirrored on one row at a pitch of 824.64 um, eleven TopMetal1 pitches
less 0.03 um, so the stripes fall 0.03 um further east over each partition and 0.09 um over the
last. The partition takes each stripe group, widened by 0.5 um on each side for that drift,
as a lane, keeps its TopMetal fill 4.9 um from the lane (the table below; the kit asks 3 um) and fills
between the lanes, so that as a layout of its own it meets the TopMetal rules: 20.8 um of each
74.97 um and 15.8 um of each 37.8 um stay free of it. Its abstract obstructs its fill regions on
Metal5, TopMetal1 and TopMetal2, grown by 0.42 um, so that the top routes and runs its
stripes clear of them. The top's fill stage fails if a supply stripe stands within 3 um, the
kit's TopMetal fill-to-metal space, of a macro's fill.

The chip's grid reaches the top's TopMetal2 supply straps at their ends, 12 um inside the
west and east edges. The top's fill therefore leaves a band along each strap free out to the
die's edge, the strap's width and 3 um on either side, and the top's abstract, which
otherwise obstructs every layer over the whole die, leaves the same bands open on TopMetal2.

No Activ may lie over a cell, so Activ fill goes only where no cell stands: in the
partition's 4.2 um core margin and, at the top, in the die margin and beside the banks and
partitions. It keeps 1.1 um from a standard cell, whose well reaches its outline, and 1.5 um
from a macro.

Shapes and keep-outs
~~~~~~~~~~~~~~~~~~~~

Fill follows the kit's fill rules: metal fill 1 to 5 um wide and 0.42 um apart, TopMetal
fill 5 to 10 um wide and 3 um apart, Activ fill 1 to 5 um wide. The free area of a layer is
cut across the layer's direction into pieces at the pitch of the table, so that the narrow
runs between wires lose only the cuts along them, and each piece is opened by the least width
so that it is at least 1 um wide everywhere. A piece wider than the table's size is cut
along the layer's direction too, so no metal fill shape is longer than 5 um and no TopMetal
fill shape longer than 8 um on either side (the kit's TopMetal fill is at most 10 um, TM1Fil.a1
and TM2Fil.a1). Each TopMetal layer's fill leaves lanes only for the stripes on that layer. Its space to other metal is fixed by layer, above
the kit's 0.42 um, to hold down the added capacitance, and chosen so that every layer lands
near 40%, between the rules' 35 and 60% (run fill-1):

==========  ===========  ===========  =====================
Layer       Space        Quiet nets   Pitch of the pieces
==========  ===========  ===========  =====================
Metal1      0.8 um       2.4 um       6.5 um
Metal2-3    0.6 um       1.8 um       5.42 um
Metal4      1.0 um       3.0 um       6.5 um
Metal5      1.0 um       3.0 um       7.5 um
TopMetal    4.9 um       4.9 um       11 um
==========  ===========  ===========  =====================

Quiet nets keep fill at three times the space on their own layer and on the layers beside
it:

* the clock trunks, the nets with the tree's non-default rule of double spacing. Their
  insertion sets the flat CORE_CLK insertion and skew, which has 0.15 ns to spare, and the
  launch of the read pointers;
* the Gray pointer bits into their first synchronizer stage. The read pointer's 0.8 ns bound
  holds the partition's and the flat design's least setup margin, +0.054 ns;
* the lane inputs, from each lane port through its port buffers. They carry the 0.3 ns port
  skew budget of the lanes and LCLKn;
* the partition's reset inputs, from ``rst_lane_n`` and ``rst_core_n`` through their port
  buffers, and the nets into the write reset synchronizer's reset pins. The recovery into
  that synchronizer holds +0.074 ns of its 4.0 ns bound, and with twice the space it missed
  by 0.022 ns on the raised extraction (run fill-2);
* at the top, the nets into the partitions' schedule, firing and configuration pins.
  They are long and driven by small cells, and with the fill's rise the path from
  ``u_align_schedule.beat[0]`` to a partition's FIFO read missed flat setup by 0.041 ns
  (run signoff-19).

Windows
~~~~~~~

A window across a partition edge and a channel holds partition area filled to at least 35%
and a channel filled by the top, whose rows hold filler cells and whose metal the top fills
like its own area. A window that lies mostly over a bank takes Metal1 to Metal4 and Activ from
the bank's own layout, at 35 to 48%, and Metal5 and TopMetal from the top's fill over it.
Every part of a window is therefore near or above the global figure, and the window rules
follow from the global ones by a wide margin.

Where the fill sits
~~~~~~~~~~~~~~~~~~~

Metal fill is in each level's database as fill shapes, written to the DEF and streamed to the
GDS's top cell on the kit's fill datatype. Sign-off's routing check therefore traces it for
shorts, and its DRC holds it to the database. Activ fill has no database layer and is added to
the GDS's top cell alone. Sign-off's extraction reads the database but leaves fill shapes out:
on release 1.3's partition its SPEF with and without the fill was the same (run fill-1). The
fill's capacitance is therefore not in sign-off's timing, and an own check bounds it
(Verification).

The ECO on a filled top
~~~~~~~~~~~~~~~~~~~~~~~

The ECO routes its changed nets in a scratch design without fill. On the patched database,
the metal that the ECO added, wires, vias and the pads of stacked vias, is found against the
base's layout without fill. The base's metal fill shapes within a layer's space of the table
from any added shape on that layer are then taken out, and the place that they held is filled
again around the new wires by the same rules. The corridors that rerouted nets leave empty are
not filled again. Activ fill stays the base's, since the change is metal-only. The ECO's
``[frozen]`` table keeps ``base_layers``, with the fill that the ECO changed listed under
``except``.

Budget
~~~~~~

With the fill as grounded shapes, an upper bound for floating fill, the partition's wire on
each layer rose by at most 16.8% on Metal2, 18.4% on Metal3 and 29.2% on Metal4 in any 100 um
window, and the quiet nets' by at most 6.2, 7.5 and 7.8% (run fill-2). The margins that take
it are:

================================  =====================  ============
Item                              Margin at signoff-17   Net class
================================  =====================  ============
flat setup (read pointer bound)   +0.054 ns of 0.8 ns    quiet
Gray pointer arrival / spread     0.977 / 0.668 ns       quiet
CORE_CLK insertion                1.543 ns of 4.6 ns     trunks quiet
CORE_CLK skew                     0.149 ns of 0.7 ns     trunks quiet
flat hold                         +0.061 ns              any
================================  =====================  ============

The own check raises every net's wire capacitance by the largest rise of any layer that it
uses and times both levels with the raised extraction as the late parasitics and sign-off's
as the early ones, in every mode and corner. A late capture clock against early data then
shows in hold, and a late branch against an early one in skew.

Scan
----

The design has full scan. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``. Tile n carries chains 2n and 2n+1, and the top's own
registers are stitched ahead of them, so the chains are of similar length. No
chain ends on a synchronizer's first stage, and a lockup latch is placed
where a chain crosses from one clock tree to another.

Verification
------------

The self-checking bench ``mbf_cluster_tb`` drives all five clocks and resets,
the lanes and the downlink, and compares every uplink word with a reference
computed from the interface specification, tied to the Python model in
``model/`` by a committed golden case. The partition is tested where it
stands in the top. Its runs are listed in the design review table, each
against the finding it covers. Sign-off is the ``signoff`` command on
``signoff/mbf_tile.toml`` and ``signoff/mbf_cluster.toml``, whose layouts
and views are the ones handed off. The project's own scripts cover
what it does not measure: insertion delay and skew per clock across the
levels, the Gray-bus report, lane-to-delay-line latency, flat timing across
the hierarchy, utilization, the scan shift simulation through every chain, a
four-state reset simulation and a stricter antenna deck on the GDS of both
levels.
