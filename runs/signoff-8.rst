Release 1.1 run (signoff-8)
===========================

Release 1.1 is release 1.0 with the antenna ECO on its routed top (antenna-2). Run
signoff-8 is ``make signoff`` and then ``make handoff`` from a clean checkout of
commit 82ba643 with an empty build folder, at the flow's eight threads.
``make signoff`` rebuilt release 1.0, applied the ECO, ran sign-off on the
partition, on release 1.0's top and on the ECO's top, and then the eight own
checks on the ECO's top. It ended with status 0 after 105 min 29 s. ``make
handoff`` then gathered every view and passed in 3 min 27 s.

.. image:: pictures/mbf_cluster_eco_nets.png
   :alt: the two nets routed again by the ECO, between bank 4 and bank 5 and along the partition row (run signoff-8)
   :width: 720

The two nets that the ECO routes again (``net7496`` and ``net7510``, highlighted),
from their hold buffers in the north strip down the channel between banks 4 and 5
to ``u_tile3``'s pins. The close-up below shows the two diodes (highlighted) in
the first row above ``u_tile3`` and the stubs that reach them. Both pictures are
made by ``make eco-pictures`` (``eco/picture.tcl``) from this run's build.

.. image:: pictures/mbf_cluster_eco_diodes.png
   :alt: the two ECO diodes above u_tile3's pins cfg_data[0] and align_sched (run signoff-8)
   :width: 720

Release 1.0 rebuilt
-------------------

The frozen flow rebuilt release 1.0 unchanged. The routed DEFs of both levels are
byte for byte those of signoff-6, and release 1.0's top again gave ``SIGNOFF
PASS`` with 30 checks passed and the same slack (+0.055 ns setup, +0.149 ns hold).
The ECO's DEF is byte for byte that of its development run antenna-2::

   eco: partition abstract with antenna data
   eco: antenna diodes
   eco: routing of the repaired nets
   eco: check and extraction
   PASS: none of the 711 clock nets was routed again

   start: net7496 u_tile3/align_sched ratio 239.90 against 200.00 (Cumulative area)
   start: net7510 u_tile3/cfg_data[0] ratio 240.36 against 200.00 (Cumulative area)

Sign-off
--------

::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

   PASS  frozen       22 of 22 items passed, 104 s
   PASS  antenna      1 of 1 items passed, 42 s

The ECO's configuration reads the partition's LEF with antenna data, so its
antenna check judges the gates behind the partition's pins. It found no net over
the rule. Its frozen table held ports, pins, pin order, outline, clock tree,
placement, logic, netlist and every layer, and allowed changes only on the two
nets that it names. The frozen check gave 0 cells added, removed, resized or
moved, and 2 nets routed again. It counts neither the two diodes nor the fillers
beside them as cells, and the configuration names them in a comment. DRC took
1292 s on the ECO's top and 1340 s on release 1.0's, both clean, and LVS was clean
on all three.

The two top runs went side by side, and each wrote its row to
``runs/signoff.csv``. The ECO's configuration now has its row there, so its
``record`` check compares later runs with this one.

Own checks
----------

All eight passed. The flat figures are those of release 1.0 to the picosecond,
since the ECO routes only two data nets and no clock net again.

::

   PASS CORE_CLK 11346 pins, latency 2.666 to 3.209 ns, skew 0.544 ns (limits 4.6, 0.7)
   PASS func  slow setup WNS 0.045 TNS 0.000, hold WNS 0.242 TNS 0.000 ns
   PASS shift fast setup WNS 18.633 TNS 0.000, hold WNS 0.009 TNS 0.000 ns
   stands: ratio 218.2 at (433.785,936.87;...) (Ant.b_Metal3 Ant.b_Metal4 ...)
   2 marker polygons, 0 over the allowed ratio of 220
   PASS antenna_strict

The stricter deck passed the partition's GDS with no marker, as in antenna-1, so
the partition needs no ECO. On the ECO's top it found only the gate behind bank
0's ``A_DIN``, at 218.2. That ratio stands, because the sign-off tool's closing
notes for the kit allow up to 220 under this deck, and ``check_antennas`` with the
kit's bank LEF, whose pins carry their own antenna data, does not flag it.

Hand-off
--------

``make handoff`` gathered 12 files of the partition and 18 of the top, with the
top's views from the ECO and the partition's LEF with antenna data::

   build/eco/mbf_tile/mbf_tile.lef: antenna data on all 93 signal pins
   build/eco/mbf_cluster/abstract/mbf_cluster.lef: antenna data on all 175 signal pins
   mbf_cluster: 212 cells below the top, 8 empty as in the kit's own layout (...)
   PASS handoff

The top's GDS check now fails on a cell whose shapes are held twice, and it found
none. ``make handoff`` alone, from a second clean checkout of 82ba643 with an
empty build folder, built every view again in 75 min 43 s and passed. Its views
equal this run's apart from the ``*DATE`` line of each SPEF and the time stamps
of the GDS files, which have the same size and differ in 856 bytes.

Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-6)
     - Release 1.1 (signoff-8)
     - Target of the ECO
   * - sign-off of the handed-off top
     - PASS, 30 checks
     - PASS, 31 checks (with frozen)
     - SIGNOFF PASS
   * - stricter deck, gates behind ``u_tile3`` ``cfg_data[0]`` / ``align_sched``
     - 253.1 / 252.7 (antenna-1)
     - no marker
     - 200, up to 220 with its reason
   * - stricter deck, highest gate left on the top
     - 253.1
     - 218.2 (bank 0 ``A_DIN``, stands)
     - 200, up to 220 with its reason
   * - ``check_antennas`` with the partition's antenna data, same gates
     - 240.36 / 239.90 (antenna-2)
     - none over 200
     - none
   * - flat ``CORE_CLK`` skew
     - 0.544 ns
     - 0.544 ns
     - within 10 ps of release 1.0
   * - flat setup (func, slow)
     - +0.045 ns
     - +0.045 ns
     - within 10 ps of release 1.0
   * - flat hold (worst of modes and corners)
     - +0.009 ns
     - +0.009 ns
     - within 10 ps of release 1.0
   * - top setup / hold at sign-off
     - +0.055 / +0.149 ns
     - +0.055 / +0.149 ns
     - 0 ns
   * - cells added / moved (frozen check)
     - 
     - 0 / 0, and 2 diodes in the places of 2 fillers
     - diodes only
   * - nets routed again / clock nets among them
     - 
     - 2 / 0 of 711
     - failing nets only, no clock net
   * - cells defined twice in the top's GDS
     - 53
     - 0
     - each cell once
   * - signal pins with antenna data, partition / top LEF
     - 0 / 0
     - 93 / 175
     - every pin

Not run or open
---------------

Crosstalk analysis and the kit's DRC density deck were not run, as in release
1.0. The gate behind bank 0's ``A_DIN`` stands at 218.2 under the stricter deck.
The open items of release 1.0 other than the antenna finding, the doubled GDS
cells and the LEFs without antenna data stand as the README lists them.
