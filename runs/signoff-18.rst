First full run with fill (signoff-18)
=====================================

``make signoff`` from a clean checkout of commit 586e458 (with the abstract fix of
3f399a9), the first run of the fill stage at both levels and on the ECO's top, with
the density rules in all three sign-off configurations. It took 98 minutes and
ended with exit 2: the partition and the base's top were signed off, the ECO's top
failed ``drc``, and the own check ``fill_abstract`` failed on the top. Its fill
settings are older than the release's (quiet nets at twice the space, denser
Metal1, Metal4 and Metal5 fill), and its top repairs setup to 0.05 ns.

Two earlier attempts of this run stopped in the flow: the partition's abstract was
written before its fill (the abstract now waits for the fill stage), and the top's
power grid stopped with ``PDN-0006`` (``VSS on Metal5 is blocked by obstructions on
TopMetal1, TopMetal2 for u_tile0``) once the partition's abstract obstructed both
TopMetal layers over its Metal5 straps. The partition's TopMetal1 fill now leaves the
straps open, and its TopMetal fill keeps 8 um from its edge, where at 3 um the grid
cut its TopMetal2 stripe just north of the partitions. With both, the top's special
wiring equals the grid built with no TopMetal obstruction (5,660 TopVia1 placements).

Sign-off
--------

=================  =========================  =========  =======  =======  ==========
Configuration      Verdict                    DRC        Density  LVS      Power
=================  =========================  =========  =======  =======  ==========
mbf_tile           PASS, 28 checks            440 s      52 s     172 s    17.413 mW
mbf_cluster        PASS, 30 checks            1,591 s    807 s    621 s    79.813 mW
mbf_cluster_eco    FAIL: drc                  1,672 s    878 s    793 s    79.870 mW
=================  =========================  =========  =======  =======  ==========

The density times are part of the DRC times. Density by the kit's deck:

=========  ===========  ===========
Layer      Partition    Top
=========  ===========  ===========
Activ      36.09%       35.72%
GatPoly    22.62%       21.02%
Metal1     42.27%       42.78%
Metal2     37.36%       40.08%
Metal3     39.94%       42.36%
Metal4     44.53%       44.92%
Metal5     43.75%       43.61%
TopMetal1  27.63%       41.52%
TopMetal2  29.31%       36.61%
=========  ===========  ===========

The routing check, which traces the fill, and LVS passed at all three. The ECO's
``frozen`` check passed with 7 items, ``base_layers`` with 0 changes, although the
ECO took out and put back metal fill near its wires: it compares the cells and their
places, not metal fill, so the ECO's ``[frozen]`` table needs no ``except``. The
ECO's power, 79.870 mW, is that of the paired workload (run eco-pair-workload).

The ECO's DRC found fill narrower than 1 um::

   fail rule/M2Fil.a1: 4 of 'Min. Metal2:filler width = 1.00' at (1754.62, 1010.30) ...
   fail rule/M4Fil.a1: 6 of 'Min. Metal4:filler width = 1.00' at (1802.13, 994.89) ...

A fill piece is held in the database as abutting rectangles, some of them narrower
than 1 um on their own. The ECO took out single rectangles near its new metal and
left such slivers. It now takes out every rectangle of a piece that it touches.

Own checks
----------

``four_state``, ``scan_shift``, ``utilization``, ``latency``, ``clock_report``,
``gray_report``, ``flat_timing`` and ``antenna_strict`` passed on the ECO's top (flat
setup +0.054 ns, hold +0.061 ns; the stricter antenna deck found no marker).
``fill_abstract`` passed on the partition and failed on the top::

   FAIL Metal1: 1768 of 76453 fill shapes outside the abstract's obstructions, within (1.00, 1.00) - (3346.52, 1280.42)
   FAIL TopMetal2: 286 of 21841 fill shapes outside the abstract's obstructions, within (1.00, 1.00) - (3341.00, 1273.00)

The top's abstract obstructed each layer only over the core, 12 um in from the east
and west edges, while its fill comes to 1 um of the die's edge. Its obstructions now
cover the whole die; on this build that abstract passes the check. ``fill_bound`` was
not part of this commit. Run on its top's own extraction, the select stage of the
bank read path missed setup by 0.83 ns with the fill's rise per layer (run fill-2),
so the top now repairs setup to 0.8 ns.
