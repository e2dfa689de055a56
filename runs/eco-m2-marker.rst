The ECO router's Metal2 marker between two tie nets (eco-m2-marker)
===================================================================

The ECO routes its changed nets in a scratch design in which every other net
is held as special wiring (``eco/route.py``). In release 1.3 (run signoff-17,
and trial F of run eco-1 before it) the router's own check ended with one
marker, written to ``build/eco/mbf_cluster/reports/eco_drc.rpt``::

   violation type: Metal Spacing
     srcs: net:spare_1_low_3 net:spare_1_low_4
     bbox = (2102.5000, 1018.8200) - (2102.6800, 1019.0200) on Layer Metal2

The kit's KLayout deck and sign-off's routing check passed on the same top.
The marker is false. It exists only in the scratch design, where the router
reads each held shape 0.10 um longer at both ends than it is drawn. This record
gives the shapes and the cause. The work used signoff-17's build, whose ECO
GDS is the top's hand-off GDS (same SHA-256).

Shapes
------

Both nets are tie-low nets of spare group 1. ``spare_1_low_3`` lost pins to the
patch and was routed again whole. ``spare_1_low_4`` is not among the changed
nets and keeps the base's wiring. It was one of the held nets, so it is not one
of two nets routed again, as eco-1 says. The two meet at
``spare_1_a21oi_1_0``, whose input ``A1`` is on ``spare_1_low_3`` and ``A2``
on ``spare_1_low_4``. Metal2 near the marker, from ``final.odb`` and the same
in ``final.gds`` (layer 10/0):

.. list-table::
   :header-rows: 1

   * - Net
     - Shape
     - Metal2 box (um)
   * - ``spare_1_low_3``
     - ``Via1_YY`` at (2102.400, 1018.920), access to ``A1``
     - 2102.300 to 2102.500, 1018.775 to 1019.065
   * - ``spare_1_low_3``
     - wire (2102.365 to 2102.400, y 1018.920) and its extension
     - 2102.265 to 2102.500, 1018.820 to 1019.020
   * - ``spare_1_low_4``
     - ``Via1_XY`` at (2102.880, 1018.920), access to ``A2``
     - 2102.780 to 2102.980, 1018.775 to 1019.065
   * - ``spare_1_low_4``
     - wire (2102.880 to 2104.800, y 1018.920) and its extension
     - 2102.780 to 2104.900, 1018.820 to 1019.020

The nearest Metal2 of the two nets is 0.280 um apart (2102.500 to 2102.780).
Both shapes are 0.20 um wide, so the technology LEF's spacing table gives
0.21 um at any parallel run, and the kit's M2.b (space or notch) is 0.21 um as
well. M2.e and M2.f apply only beside a line wider than 0.39 um. The LEF has no
end-of-line rule on Metal2, and the deck has none either. KLayout's space check
at 0.21 um on the final GDS finds nothing in a 5 x 4.5 um window around the
marker. At 0.29 um it finds only edges of these two nets, 0.280 um apart.

Cause
-----

The marker runs from ``spare_1_low_3``'s edge at 2102.500 to 2102.680, which is
no edge of any drawn shape. It is ``spare_1_low_4``'s wire end at 2102.780,
moved 0.10 um west. ``eco/route.py`` copies each held wire into special boxes
taken from the wire's shapes, which already include the wire extension (half
the width, 0.10 um on Metal2). The router reads a special box as a wire
segment along its longer side, a square along y, and extends each end again
by half the box's narrow side. That gives an 0.18 um gap in the router's view
against 0.21 um required. The router had moved its own wire to x = 2102.365,
35 nm off the track, which keeps 0.215 um from 2102.680. The via on ``A1``
stayed at the pin's access point, x = 2102.400, so the marker remained after
the last of 64 iterations.

Four test boxes were laid on a held net beside ``spare_1_low_3``'s long Metal2
run, each 0.25 um from it, and the router's check was run on them
(``drt::check_drc`` in OpenROAD 26Q2). A 0.50 x 0.20 um box, a via-pad-shaped
0.20 x 0.29 um box and a 0.20 x 0.20 um square each gave a marker 0.15 um wide,
with the extra 0.10 um along the long side, and along y for the square. A box
created with its direction set to horizontal gave the same marker.

Checks
------

The router's check was run on a copy of the ECO's final database over the box
(2095, 1012) to (2110, 1026) um, with the OpenROAD Python API. In the held cases
the 333 nets within 20 um of that box, all but ``spare_1_low_3``, were copied
into special boxes as ``eco/route.py`` does, ``RECT`` patches included.

.. list-table::
   :header-rows: 1

   * - Check on the ECO's final top
     - Markers
   * - router's check, every net with its own wire
     - 0
   * - router's check, neighbours held as in the ECO
     - 1, at (2102.500, 1018.820) to (2102.680, 1019.020), the reported box
   * - the same, each held wire box shortened by half its width at both ends
     - 0
   * - KLayout Metal2 space below 0.21 um, window around the marker
     - 0 (nearest pair 0.280 um)
   * - ``spare_1_low_3`` alone routed again among every held net, four
       threads, 64 iterations
     - 1, at (2102.500, 1018.985) to (2102.680, 1019.020)

On the single-net reroute the router put the ``A1`` via at
(2102.400, 1019.130). Its edge again stopped at 0.18 um from the lengthened
``spare_1_low_4`` wire, and again nowhere else.

Outcome
-------

The marker is not a violation of the kit's rules or of the LEF's, so no change
is made and the ECO's database stands as signed off. The lengthening applies
to every held box by half its narrow side (measured on Metal2 only). It only
makes the router keep more space than the rules ask, so it cannot hide a real
spacing fault. The off-track jog it caused is DRC clean. ``eco/route.py`` could
shorten each held box by half its width before the router reads it (the third
check above). That would change the ECO's routing, however, and would need a
new ECO run and sign-off, so it was not done.

Not run: a full rerun of ``eco/route.py`` with shortened held boxes, the kit's
full deck on a new GDS, and any check with the via pads shortened as well (only
wire boxes were shortened in the third check). Nothing in ``build/`` was
written, and the ECO scripts are unchanged.
