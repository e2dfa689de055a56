Release 1.4 candidate (signoff-19)
==================================

``make signoff`` from a clean checkout of commit c2ec3c8 and an empty build folder,
with fill at both levels and on the ECO's top and the kit's density rules in all three
sign-off configurations. The partition and the base's top were signed
off with the density rules. The ECO's top failed on one short, so this run is not
release 1.4 and ``make handoff`` was not taken as one.

.. image:: pictures/mbf_cluster_fill_signoff-19.png
   :width: 600
   :alt: Metal3 (blue) and Metal5 (red) of the ECO's top at x 1620 to 1700 um, y 920 to
         970 um: bank 2's top edge on the left, the bank gap in the middle and the
         central strip at the top; fill in the lighter shades

The picture shows the south edge of the central strip above a bank gap. The strip's
Metal3 and Metal5 are so full of wires that almost no fill fits, the bank gap holds
Metal3 and Metal5 fill, and over the bank the top's Metal5 fill stands between the
bank's straps.

Sign-off
--------

=================  ==========================  =========  =================  =======
Configuration      Verdict                     DRC        of it, density     LVS
=================  ==========================  =========  =================  =======
mbf_tile           PASS, 28 checks             380 s      122 s              185 s
mbf_cluster        PASS, 30 checks             1,190 s    513 s              454 s
mbf_cluster_eco    FAIL: routing, lvs          1,270 s    503 s              479 s
=================  ==========================  =========  =================  =======

Release 1.3's run (signoff-17) took 319 s of DRC on the partition and 1,085 s on the
top without the density rules (its reports' own times; this record first gave 7 and 28
minutes, which were not read from them).
The ECO's failure is one short on Metal2::

   fail shorts: 1 shorts: eco_pair_spare_0_o21ai_1_0_y to u_pair_combiner.u_bank6.data_q[28] on Metal2 at 2004.960 1021.860 um
   fail shorts: 1 shorts: u_pair_combiner.u_bank6.data_q[28] [u_pair_combiner.u_bank6.data_q[28]$_DFF_P_/Q (2031.60, 1030.05)] with eco_pair_spare_0_o21ai_1_0_y [spare_3_sdfrbpq_1_1/D (1708.56, 1007.37)]

The ECO's router, in the scratch design where every other net is held, ended with
three markers, two of them this short. It dropped a Metal1 to Metal2 via onto the
output pin of ``spare_0_o21ai_1_0`` at x = 2004.96 um, where the base's Metal2 wire of
``data_q[28]`` runs from y = 1011.78 to 1024.38 um over the pin. The top's new routing
(its partition abstract now carries the fill) put that wire there; in release 1.3 the
pin was free. The ECO's own wire check passed, since it compares only which nets
changed. The mapping takes the nearest free spare with a pin-access cost, which does
not see another net's wire over a pin: it counted a pin with one free Metal2 track as
100 um of distance. With any pin of at most one free track counted as 1000 um
(``eco/map_spares.py``, after the run), the ECO run again on this run's base took 22
spares, changed 47 nets and ended its routing with only the known false marker, and
sign-off's ``frozen``, ``routing`` (shorts with the fill traced) and ``lvs`` passed on it.
Everything else of the ECO's sign-off passed in the run:
``frozen`` (no cell added, moved or resized, ``base_layers`` with 0 changes although
494 fill shapes were taken out near the new metal and 365 put back), density, DRC,
equivalence, bench, gate simulation, timing and power.

Density
-------

By the kit's deck, against 35 to 60% for the metals and Activ 35 to 55%, TopMetal 25
to 70% and GatPoly at least 15%; every window rule passed as well:

=========  ========================  ================  ==========
Layer      Partition (release 1.3)   Top (1.3)         ECO's top
=========  ========================  ================  ==========
Activ      36.09% (34.90)            35.72% (32.85)    35.72%
GatPoly    22.62% (22.62)            21.02% (21.02)    21.02%
Metal1     39.02% (27.75)            39.49% (28.77)    39.49%
Metal2     35.33% (9.28)             38.61% (16.91)    38.61%
Metal3     38.15% (12.97)            41.25% (21.61)    41.27%
Metal4     40.53% (9.57)             42.18% (19.18)    42.17%
Metal5     41.99% (8.53)             42.53% (13.28)    42.54%
TopMetal1  27.63% (0)                41.54% (10.48)    41.54%
TopMetal2  29.31% (0)                36.61% (5.62)     36.61%
=========  ========================  ================  ==========

Fill by layer, from each level's fill report (the top's own fill, without the
partitions'):

=========  ========================  ========================
Layer      Partition, shapes / um2   Top, shapes / um2
=========  ========================  ========================
Activ      779 / 6,886               9,813 / 95,840
Metal1     10,249 / 65,063           18,940 / 199,607
Metal2     36,818 / 150,411          37,386 / 329,055
Metal3     23,864 / 145,353          20,311 / 260,949
Metal4     12,288 / 178,735          22,478 / 271,641
Metal5     9,507 / 193,161           29,133 / 483,298
TopMetal1  2,700 / 159,531           11,130 / 694,081
TopMetal2  2,769 / 169,219           10,765 / 652,201
=========  ========================  ========================

The ECO added metal on Metal1 to Metal5 and took out 198, 21, 273 and 2 fill shapes
near it on Metal2 to Metal5, whole pieces, then put 365 back around its wires.

Timing, clocks and power
------------------------

============================  ======================  ======================
Figure                        Release 1.3             signoff-19
============================  ======================  ======================
partition setup / hold        +0.000 / +0.064 ns      +0.000 / +0.064 ns
top setup / hold              +0.634 / +0.142 (ECO)   +0.819 / +0.151 (base),
                                                      +0.819 / +0.150 (ECO)
flat setup / hold             +0.054 / +0.061 ns      +0.054 / +0.062 ns
CORE_CLK skew, top's own      --                      0.365 ns (base)
power, cluster / partition    79.080 / 17.413 mW      79.821 (base), 79.878 (ECO,
                                                      paired) / 17.413 mW
static IR drop, partition /   0.057 / 0.080%          0.057 / 0.080%
top
============================  ======================  ======================

The partition's layout is release 1.3's, since its flow did not change; only its fill
and abstract are new. The top's setup repair to 0.8 ns left it at +0.819 ns after two
repair rounds on the extracted wires (round 0 read -1.019 ns on the routed top, before
repair).

Own checks and the fill's bound
-------------------------------

On the ECO's top and the partition, ``four_state``, ``scan_shift``, ``utilization``,
``latency`` (5.979 cycles), ``clock_report``, ``gray_report``, ``flat_timing`` and
``antenna_strict`` (no marker over 220) passed, and ``fill_abstract`` passed at both
levels: every fill shape of the partition (96,995 metal shapes) and of the top lies
inside an obstruction of its abstract.

``fill_bound`` failed. The layers' largest window rises were, other nets / quiet nets:

=========  =======================  =======================
Layer      Partition                Top
=========  =======================  =======================
Metal2     16.8% / 2.1%             25.6% / as the others
Metal3     18.4% / 4.5%             26.2% / 0.8%
Metal4     29.2% / as the others    8.0% / as the others
Metal5     --                       10.1% / as the others
=========  =======================  =======================

A quiet layer took the other nets' rise when no window held 500 um of its quiet wire.
With every net raised so on late paths:

=====================================  ==========  ==============================
Session                                Without     With the rise
=====================================  ==========  ==============================
flat, func, slow                       +0.054 ns   -0.041 ns, u_tile0/u_fifo.read_word[15]
flat, func, fast                       +0.502 ns   setup +0.500, hold +0.047 ns
flat, shift, slow / fast               pass        pass
partition alone, func, slow            +0.000 ns   -0.008 ns, recovery into u_write_reset_sync.stage2
partition alone, shift                 pass        pass
CORE_CLK insertion / skew              2.6-3.2 ns  2.578 to 3.160 ns, 0.582 ns (4.6, 0.7)
LCLKn insertion / skew                 --          1.139 to 1.203 ns, 0.063 ns (2.7, 0.5)
Gray, latest bit / spread (slow)       --          3.107 / 0.401 ns (4.0, 1.0)
=====================================  ==========  ==============================

With quiet windows counted from 100 um of quiet wire (run on the same extractions after
the run, with ``fill_rise.py`` changed accordingly), the quiet rises became 6.2, 7.5 and
7.8% on Metal2 to Metal4 in the partition, and the partition alone passed; flat timing
still missed by 0.045 ns at ``u_tile0/u_fifo.read_word[15]``, the FIFO's read of its
storage words. The path starts at the top's ``u_align_schedule.beat[0]``, whose
``align_beat[0]`` (0.43 pF from an ``sdfrbpq_2``) and the buffered net after it
(0.83 pF from a ``buf_4``) cross the die to the partition. With the top's nets into the
partitions' ``align_*``, ``fire_*`` and ``cfg_*`` pins made quiet, the top filled again
on this run's routed top and extracted anew, flat timing passed by +0.005 ns at the
slow corner and hold by +0.036 ns at the fast corner (a trial after the run, on the base's
top; the ECO's was not filled again). The partition's fill stays as it is.

Not run: ``make handoff`` as a release, since the ECO's top is not signed off.
