The supply fed where the chip can feed it (supply-feed-1)
=========================================================

Sign-off's ``ir`` check feeds a net over its block pins unless ``[power] sources`` name its feed
points. At the top the pins are the 33 TopMetal2 straps, so every point of every 3.3 mm strap was held
at the ideal supply, and release 1.4's 0.080% (signoff-21) left the drop along the straps out. The
chip can reach a strap only at its west or east end, since TopMetal2 is the kit's top layer. This run
measures release 1.4's grid with the feed that the chip can make, before any change to the grid.

Layout and configurations
-------------------------

The partition and the base's and the ECO's tops are those of the supply-entry trial
(supply-entry-1): release 1.4's layout, with the TopMetal2 bands from the strap ends to the edge
open. The partition's databases and its own sign-off run are signoff-21's, so that the top counts
each partition at its 17.413 mW. Each case ran ``signoff run CONFIG --only ir`` with its own
``--out`` and with ``-D feed=FILE``:

* both ends: one point at each end of every TopMetal2 strap, half the strap's width in from its end
  (66 points);
* west ends only (33 points), a recorded case for the chip's integration;
* whole straps: no sources (``signoff/pins.sources.toml``), as in signoff-21;
* the partition at its feed: one point at each crossing of the top's TopMetal1 stripes over its
  Metal5 straps of the same net, 140 points a rail, in the partition's coordinates.

The points are written by ``scripts/supply_sources.tcl`` from the top's grid (``make
supply-sources``), which reads the straps and stripes from the top's database. It fails where a strap
is broken between its ends, as it was on a first trial of 5.0 um straps over the partitions' 2.2 um
fill lanes::

   supply_sources: VDD TopMetal2 strap at y 64.020 is broken from x 40.540 to 833.060

The tool shows that it took the sources. Its note names them, and its solver script holds them as
pins, one square of the strap's width at each end::

   note: static, with ideal supplies: VSS at the 34 points of power.sources; VDD at the 32 points of power.sources
   set ::so::sources [list [list "TopMetal2" [list "12000" "65420" "14200" "67620"]] [list "TopMetal2" [list "3333320" "65420" "3335520" "67620"]] ...
   (whole straps) set ::so::sources [list [list "TopMetal2" [list "12000" "1199420" "3335520" "1201620"]] ...
   (partition) note: static, with ideal supplies: VDD at the 140 points of power.sources; VSS at the 140 points of power.sources

A first attempt from a build folder without the partition's own sign-off run gave each partition
0.0 W in the top's solver script (``"u_tile0" "0.0"``) and only 10.2 mW in all. Sign-off takes a
hardened block's power from its own run, found by the GDS's hash beside the run folder or under
``build/signoff``; that folder held a run of an older stream of the same partition. Those figures
(0.13% both ends) are discarded, and the runs below show 79.9 mW in the solver's log.

Drops
-----

==================================  ================  ================  =====================
Level and feed                      VDD               VSS               Worst point
==================================  ================  ================  =====================
top, whole straps                   0.080% (0.96 mV)  0.079% (0.95 mV)  partition pins
top, both ends                      0.573% (6.88 mV)  0.563% (6.75 mV)  ``u_tile2`` pins
top, west ends only                 1.962% (23.5 mV)  1.888% (22.7 mV)  ``u_tile3`` pins
base top, both ends                 0.573% (6.87 mV)  0.562% (6.75 mV)  ``u_tile2`` pins
partition, at its pins              0.057% (0.68 mV)  0.055% (0.66 mV)  clock buffers
partition, at the crossings         0.062% (0.75 mV)  0.060% (0.71 mV)  clock buffers
==================================  ================  ================  =====================

The top rows are the ECO's top. Fed at both ends, release 1.4's grid passes the top's 1.0% limit,
and with the partition's 0.062% the block comes to 0.64% of the 3% per rail. West ends only, the top
fails its limit::

   PASS  ir           2 of 2 items passed, 112 s       (base top, both ends)
   FAIL  ir           0 of 2 items passed, 109 s       (base top, west ends only)
           fail drop/VSS: 1.8863 % (at most 1), 22.6 mV at u_tile3 (2910.72, 369.84)
           fail drop/VDD: 1.9608 % (at most 1), 23.5 mV at u_tile3 (2910.72, 395.04)

The hand estimate of the issue, I R / 8 with 4.2 mA in each of 16 straps of 21.9 ohm, gives 11 mV
for the straps alone. The solver finds 5.9 mV above the whole-strap case. The partitions' Metal5 pin
straps, 14 a rail across each partition, and the top's Metal1 rails carry part of the current east
and west in the solver's model, so the estimate is no bound in either direction, and the plan sizes
the straps by it and judges them by this check (Design plan, Power grid).

Straps of 5.0 um
----------------

Sign-off's ``ir`` check does not run on a placed top: on the new grid's placed database (a copy of
the configuration with ``odb`` set to ``place.odb``) it stopped with ``error run: extraction found no
routed net``, since it takes the cells' power from the extracted layout. The new width was therefore
judged on release 1.4's routed top with its 33 TopMetal2 straps widened from 2.2 to 5.0 um about
their centres, a scripted edit of the database that kept the TopVia2 arrays at 1 x 2 cuts. Fed at
both ends, it gave 0.368% (4.42 mV) on VDD and 0.362% on VSS, worst at the partitions' pins, against
the design target of 0.5%. The grid as built then gave 0.345% (signoff-22).

Current density
---------------

The own check ``current_density`` read the end-fed current files of the ECO's top and the
partition fed at its crossings. It passed; the least margins by layer:

=========  ===================  ==================  ============  ==========================
Layer      Top, worst           Partition, worst    Limit         Where (top)
=========  ===================  ==================  ============  ==========================
Metal1     0.754 mA/um          0.095 mA/um         1 mA/um       a cell's pin (VSS)
Via1-4     0.0142 mA a cut      0.0083 mA a cut     0.0144 mA     10-cut stacks, east edge
Metal4     0.103 mA/um          0.039 mA/um         2 mA/um       a bank's pin
Metal5     0.283 mA/um          0.062 mA/um         2 mA/um       a partition's pin strap
TopVia1    0.070 mA a cut                           0.247 mA      8-cut arrays
TopMetal1  0.324 mA/um                              15 mA/um      stripes
TopVia2    0.456 mA a cut                           8.1 mA        1 x 2 arrays
TopMetal2  1.032 mA/um                              16 mA/um      straps at the ends
=========  ===================  ==================  ============  ==========================

The technology LEF gives a cut layer's figure per cut area (Via1 0.4 mA/um2, a 0.19 um cut 0.0144
mA), and the check judges each via on the lower of that and the figure read as mA a cut. The top's
Via1 to Via4 stacks beside the east feed then use 98.5% of the figure. Fed over the whole straps
(signoff-21) they used 58.4%: with the feed at the ends, the Metal1 rails carry current from the
stacks next to the edge.

Not run
-------

Only sign-off's ``ir`` and the own check ``current_density`` ran. The widened-strap case is an
edit of the database, not a layout that the flow made.
