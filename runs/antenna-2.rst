Antenna ECO on release 1.0's top (antenna-2)
============================================

The stricter deck failed release 1.0's top at two gates behind ``u_tile3``
inputs (antenna-1). The gate behind ``cfg_data[0]`` (net ``net7510``, driven by
the hold buffer ``hold7511``) reads 253.1 and the gate behind ``align_sched``
(``net7496``, driven by ``hold7497``) reads 252.7, both on Metal4, against the
rule's 200. The top's flow puts a diode beside each partition input at global
route, but the repair rounds after routing inserted hold buffers that split these
two nets from their diodes. The partition's abstract, written by
``write_abstract_lef``, carried no antenna data, so ``check_antennas`` at the top
saw no gate behind the pin and passed. Sign-off's antenna check reads the same
LEF and passed as well.

Release 1.0 is commit 595298c, signed off by run signoff-6 with the flow inputs
of 44a784d. Its RTL and flow scripts stay as they are, and the fix is an ECO on
its routed top (``make eco``, ``eco/``). This run is the ECO's development at
commit 709fba1 on release 1.0's build, whose top database
``build/flow/mbf_cluster/final.odb`` the frozen flow rebuilt unchanged.

Antenna data in the abstracts
-----------------------------

``scripts/antenna_lef.py`` writes a copy of a level's abstract LEF in which every
signal pin carries its antenna data, read from the level's routed DEF. An input
gets ``ANTENNAGATEAREA``, the sum of the gate areas behind it inside the level.
An output gets ``ANTENNADIFFAREA``, the diffusion of its driver and diodes. Every
signal pin gets ``ANTENNAPARTIALMETALAREA`` per metal layer and
``ANTENNAPARTIALCUTAREA`` per cut layer, from the level's own wiring on the pin's
net: DEF segments with their widths and extensions, ``RECT`` patches and via
shapes. Overlaps are summed, which overstates the metal slightly, on the safe
side.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal pins
     - Annotated
     - LEF and report
   * - ``mbf_tile``
     - 93
     - 52 inputs with gate area, 41 outputs with diffusion area
     - ``build/eco/mbf_tile/mbf_tile.lef``, ``antenna.tsv`` beside it
   * - ``mbf_cluster``
     - 175
     - 134 inputs with gate area, 41 outputs with diffusion area
     - ``build/eco/mbf_cluster/abstract/mbf_cluster.lef``,
       ``build/eco/mbf_cluster/reports/antenna_pins.tsv``

The partition's two supply pins are skipped. Each level takes about 4 s. No top
pin connects directly to a partition or bank pin, since every top input passes a
port buffer, so the partition's data changes no figure of the top's LEF.

The kit's LEF of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` already carries antenna data
on every signal pin: 284 inputs with ``ANTENNAGATEAREA`` under ``ANTENNAMODEL
OXIDE1`` and partial metal, and the 64 outputs ``A_DOUT`` with ``ANTENNADIFFAREA``
and partial metal. ``A_DIN[0]``, for example, has 0.20085 um2 of gate and 1.794
um2 of Metal2. The flow, the ECO and sign-off read the kit's LEF, and no copy of
it is made.

The partition pin ``cfg_data[0]`` was worked by hand from its DEF net::

   - cfg_data[0] ( PIN cfg_data[0] ) ( input3569 A ) + USE SIGNAL
     + ROUTED Metal4 ( 446400 712740 ) ( * 721560 0 ) NEW Metal3 ( 446400 712740 ) ( 446880 * )
     NEW Metal3 ( 446400 712740 ) Via3_XY NEW Metal1 ( 446880 712740 ) Via1_XY
     NEW Metal2 ( 446880 712740 ) Via2_YX NEW Metal2 ( 446880 712740 ) RECT ( -100 -570 100 0 ) ;

``input3569`` is an ``sg13g2_buf_1``, whose pin ``A`` has an ``ANTENNAGATEAREA``
of 0.1807 um2. The wires are 0.16 um wide on Metal1 and 0.20 um on Metal2 to
Metal4.

=======  =========================================================  ==========
Layer    Shapes                                                     Area (um2)
=======  =========================================================  ==========
Metal4   wire 0.20 x (8.820 + 0.10 start extension + 0 end          1.8420
         extension) = 1.7840, ``Via3_XY`` top pad 0.20 x 0.29 =
         0.0580
Metal3   wire 0.20 x (0.480 + 0.10 + 0.10) = 0.1360, ``Via3``       0.2549
         bottom pad 0.29 x 0.21 = 0.0609, ``Via2`` top pad 0.29 x
         0.20 = 0.0580
Metal2   ``Via1`` top pad 0.0580, ``Via2`` bottom pad 0.21 x 0.29   0.2329
         = 0.0609, ``RECT`` 0.200 x 0.570 = 0.1140
Metal1   ``Via1`` bottom pad 0.29 x 0.21                            0.0609
Via1     one cut, 0.19 x 0.19                                       0.0361
Via2     one cut, 0.19 x 0.19                                       0.0361
Via3     one cut, 0.19 x 0.19                                       0.0361
gate     ``input3569/A``                                            0.1807
=======  =========================================================  ==========

The pin has no diffusion. After its ``USE SIGNAL`` line the annotated LEF reads::

   ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
   ANTENNAPARTIALMETALAREA 0.2329 LAYER Metal2 ;
   ANTENNAPARTIALMETALAREA 0.2549 LAYER Metal3 ;
   ANTENNAPARTIALMETALAREA 1.8420 LAYER Metal4 ;
   ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
   ANTENNAPARTIALCUTAREA 0.0361 LAYER Via2 ;
   ANTENNAPARTIALCUTAREA 0.0361 LAYER Via3 ;
   ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.1807 ;

``align_sched``, 19.2 um to the right, has the same figures. OpenROAD reads these
lines back, and the database gives ``cfg_data[0]`` a gate area of 0.1807 with no
layer. A separate sum of the wire and via boxes in the database (``dbWirePathItr``)
over the nets of all 93 and 175 pins agrees on every layer except for the ``RECT``
patches, which that iterator leaves out, and there it differs by exactly their
areas.

The script fails on a DEF that it cannot account for. With ``input3569``'s master
renamed it stops with exit status 1::

   component input3569 has master sg13g2_buf_one, which is in no LEF
   input pin cfg_data[0]: net cfg_data[0] reaches no gate

An unknown via, a point that does not parse and a renamed pin fail as well.

The top's check with the annotated views
----------------------------------------

With the annotated partition LEF, ``check_antennas`` on release 1.0's top reports
exactly the two gates of antenna-1 (its report, ``reports/antenna_start.rpt``)::

   Net: net7496
     Pin:   u_tile3/align_sched (mbf_tile)
       Layer: Metal4
         Cumulative area ratio:  239.90
         Required ratio:  200.00 (Cumulative area) (VIOLATED)
   Net: net7510
     Pin:   u_tile3/cfg_data[0] (mbf_tile)
       Layer: Metal4
         Cumulative area ratio:  240.36
         Required ratio:  200.00 (Cumulative area) (VIOLATED)
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0001] Found 2 pin violations.

Without the annotation it reports none. The checker reads the pins' gate area but
not their partial metal areas. A trial with a crude LEF (gate 0.2 um2, partial
metal 1.0 um2 on Metal4) gave 217.17 for ``cfg_data[0]``. Both results come to the
same 43.43 um2 of top metal (217.17 x 0.2 = 240.36 x 0.1807), although the
partition's Metal4 differs (1.0 against 1.842 um2). The stricter deck on the GDS
counts the partition's metal as well, so it reads 253 where the checker reads 240.
The deck therefore stays the check of these gates.

The ECO
-------

``make eco`` starts from ``build/flow/mbf_cluster/final.odb``, the frozen flow's
routed top, and its DEF. Its steps are the following.

1. ``eco/antenna.tcl`` reads the antenna lines of the annotated partition LEF
   into the database's ``mbf_tile`` master and runs ``check_antennas``. The 711
   clock nets (type ``CLOCK`` or in the clock network) are listed with their
   ratio and not repaired, and none of them broke the rule. Each failing data
   net gets one ``sg13g2_antennanp`` (diffusion 2.0154 um2) beside the failing
   gate pin, in the place of the nearest filler of 4 or 8 sites, and the sites
   left over are filled again.
2. ``eco/route.py`` (``openroad -python``) reads the placed DEF into a scratch
   design and holds the other 10,954 nets as special nets, their wires copied
   into 384,733 special boxes, so that the router sees them as fixed shapes. The
   two nets get route guides from the gcells and layers of their old wires and
   the gcells to their diodes (334 gcells), and ``detailed_route`` routes only
   them. It ended with 0 violations after 5 iterations in about 1 minute. The
   wiring of the two nets is written as a DEF.
3. ``eco/finish.tcl`` rebuilds the two nets' wires in the real database from
   that DEF through the wire encoder, runs ``check_antennas`` again (0 net
   violations), ``check_placement`` and ``check_supplies``, writes ``final.odb``,
   ``final.def`` and ``final.v``, extracts at the three corners and reports the
   slack.
4. ``eco/wire_changes.py`` compares the routing of every net in the start DEF
   and in the ECO's DEF, and fails if the wiring of any clock net differs.

======================  ===========  ===================  =========  ==========================
Diode                   Net          Place (um)           From pin   Replaces
======================  ===========  ===================  =========  ==========================
eco_antenna_diode_0     ``net7496``  (2977.92, 748.44)    5.58 um    ``FILLER_194_6179``
                                                                     (``sg13g2_fill_8``)
eco_antenna_diode_1     ``net7510``  (2958.72, 748.44)    5.58 um    ``FILLER_194_6139``
                                                                     (``sg13g2_fill_8``)
======================  ===========  ===================  =========  ==========================

``eco_antenna_fill_0_4``, ``eco_antenna_fill_0_1``, ``eco_antenna_fill_1_4`` and
``eco_antenna_fill_1_1`` fill the five sites left beside each diode.

The scratch design is read from the DEF because the router crashes on the
database itself while it writes access points back
(``drt::io::Writer::updateDbAccessPoints``, signal 11).

On the release build ``eco/wire_changes.py`` printed::

   10956 nets at the start, 2 routed again, 0 removed, 0 added
     routed again: net7496
     routed again: net7510
   PASS: none of the 711 clock nets was routed again

On a DEF with one coordinate of ``clknet_0_CORE_CLK`` changed it failed::

   FAIL: 1 clock nets were routed again or removed: clknet_0_CORE_CLK

``make eco`` then streams the GDS (``scripts/stream_gds.py``), writes the three
timing views one corner a session (``flow/scripts/abstract.tcl``) and writes the
top's LEF with antenna data. The whole target took 1 min 40 s at 4 threads. At 8
threads, and again on a repeat run, it wrote the same DEF. The flow's extraction
after the ECO gives setup +0.055 ns and hold +0.149 ns, as released.

Attempts not taken
------------------

Three other repairs were tried on the release build and not taken.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Reason
   * - ``detailed_route`` on the whole routed top after incremental global
       routing, as the flow's repair rounds do
     - the wiring of 64 nets changed, 49 of them clock nets (pin vias and
       patches, for example ``Via1_YY`` became ``Via1_XY`` on
       ``clknet_1_0_2_CORE_CLK``), in 3 min 10 s
     - clock nets must not be routed again
   * - the other nets held as special nets in the database itself
     - the router crashed in ``updateDbAccessPoints`` (signal 11)
     - no result
   * - the scratch design, with global routing of the two nets in place of
       guides from their old wires
     - only the 2 nets were routed, but on new paths (``net7510`` on Metal2 at x =
       2481 um and on Metal3 at y = 748.86 um) beside the net of
       ``u_downlink.cfg_valid[3]``, whose extracted capacitance rose from 0.225
       to 0.252 pF with coupling counted to ground. Setup at
       ``u_tile3/cfg_valid`` fell from +0.066 to -0.111 ns (flow's extraction).
     - a setup miss, so the guides are taken from the old wires

Sign-off of the ECO
-------------------

The ECO has its own configuration, ``signoff/mbf_cluster_eco.toml``, with the
limits of the top. Its ``[frozen]`` table starts from
``build/flow/mbf_cluster/final.odb``, keeps ports, pins, pin order, outline, clock
tree, placement, logic and netlist, and holds every layer from Metal1 to
TopMetal2 with all vias. It excepts ``net7496`` and ``net7510``, with the reason
that they are the two data nets into ``u_tile3`` that the repair routes again,
within their old gcells and layers, to reach their new diodes.

==================  =====
Frozen figure       Value
==================  =====
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       2
==================  =====

The frozen check counts neither diodes nor fillers as cells added or removed, and
an except name that matches no change fails (``3 frozen.except names that match
no change``). The diodes therefore cannot stand under ``except``, and the
configuration names them in a comment.

Sign-off on this configuration passed every check but ``record`` in 18.5 minutes,
of which DRC took 1106 s. ``record`` failed because ``runs/signoff.csv`` has no
row for ``mbf_cluster_eco`` yet. The release run writes it.

The stricter deck on the ECO's top GDS took 7 minutes::

   2 marker polygons, 0 over the allowed ratio of 220
   PASS antenna_strict

Both markers belong to the gate behind bank 0's ``A_DIN`` at ratio 218.2, as in
antenna-1. It stands, because the sign-off tool's closing notes for the kit allow
ratios up to 220, and ``check_antennas`` with the kit's bank LEF does not flag it,
so the ECO does not repair it.

GDS with every cell once
------------------------

The flow's top GDS defined 53 cells twice (``VIA_Via1_XY`` and ``sg13g2_a21o_1``
among them), once from the kit's cell layouts and once from the partition's GDS,
so those cells held exactly twice their shapes. ``scripts/stream_gds.py`` streams
the routed DEF over the kit's cells and the bank's and the partition's layouts
with every cell defined once. A later source's copy of a cell that is already
defined is compared with it and skipped, and a copy with different geometry
fails. On release 1.0's top it gives the same 212 cells below the top, an empty
flat XOR over all 38 layer and datatype pairs, and equal texts.
``scripts/handoff_gds.py`` now fails on doubled shapes, and it failed on release
1.0's top GDS with "53 cells carry their shapes more than once".

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-6 build)
     - ECO (antenna-2)
   * - stricter deck, gates behind ``u_tile3`` ``cfg_data[0]`` / ``align_sched``
     - 253.1 / 252.7 (antenna-1)
     - under 200, no marker
   * - ``check_antennas`` with the annotated partition LEF, same gates
     - 240.36 / 239.90
     - none
   * - stricter deck, gate behind bank 0's ``A_DIN``
     - 218.2, stands
     - 218.2, stands
   * - flow setup / hold slack
     - +0.055 / +0.149 ns
     - +0.055 / +0.149 ns
   * - nets routed again
     - 0
     - 2 (``net7496``, ``net7510``)
   * - clock nets routed again
     - 0
     - 0 of 711
   * - antenna diodes added
     - 0
     - 2
   * - cells defined twice in the top GDS
     - 53
     - 0

Not checked
-----------

The only sign-off check that failed was ``record``, since its row is written by
the release run. The flat clock, Gray-bus and flat timing checks, the scan shift
and ``make handoff`` have no figures for the ECO's top in this record. Release
1.1's run signoff-8 covers them.
