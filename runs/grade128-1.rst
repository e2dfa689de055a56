Release 1.5's layout at 7.8125 ns (grade128-1)
==============================================

The 128 MHz grade runs CORE_CLK and LCLK0 to LCLK3 at 7.8125 ns, 0.8675 ns shorter than the 115.2 MHz
grade's 8.680 ns, with every other budget kept in ns. This run times release 1.5's layout (signoff-22,
commit 942ca15) at the shorter period before anything is changed, to find which paths set the grade
and why.

What was run
------------

The layouts, netlists and extractions are signoff-22's. Only the constraints changed: the SDCs take
the period from the mode's variable ``PERIOD``, and ``signoff/mbf_tile_128.toml`` and
``signoff/mbf_cluster_eco_128.toml`` set it to 7.8125 ns. At this point the partition's core-clock
input budgets were still the 115.2 MHz grade's 3.5 ns.

* ``signoff run signoff/mbf_tile_128.toml --only timing,power`` and the same for the ECO's top, each
  with its own ``--out``.
* Flat timing (``scripts/flat_check.sh flat_timing``) with ``PERIOD=7.8125``.
* ``fill_bound`` with ``PERIOD=7.8125``: both levels extracted with the fill grounded, sign-off's
  extraction raised by the rise, and the flat and partition timing again.
* ``scripts/failing_paths.tcl`` on the flat design at the slow corner, on sign-off's extraction and on
  the one raised for fill, listing every endpoint below 1.0 ns of slack; ``scripts/failing_paths.py``
  sorts them by unit and cause.

Sign-off at 7.8125 ns
---------------------

=====================================  ===================  ===================
Item                                   Partition            ECO's top
=====================================  ===================  ===================
setup, slow                            -0.391 ns, 31 ends   -0.048 ns, 2 ends
setup TNS, slow                        -8.399 ns            -0.088 ns
hold, fast / slow                      +0.064 / +0.282 ns   +0.150 / +0.320 ns
recovery, slow                         +0.074 ns            +2.008 ns
clocks, electrical, sdc, exceptions    pass                 pass
power, typical                         19.346 mW            81.014 mW (see below)
=====================================  ===================  ===================

Every failing endpoint of the partition is an input path from ``align_sched`` to the elastic buffer's
read word, against the 3.5 ns input budget::

   fail setup/func/slow_1p08V_125C: -0.39093 ns (at least 0), align_sched to u_fifo.read_word[12]$_DFFE_PN0P_/D; 31 of 5760 endpoints miss, by 8.399 ns in all

The top misses on the add into the uplink register, timed through the partitions' views::

   fail setup/func/slow_1p08V_125C: -0.048314 ns (at least 0), u_pair_combiner.sum_b[0]$_DFF_P_/Q to u_uplink.ul_data[29]$_DFF_PN0_/D; 2 of 4117 endpoints miss, by 0.08808 ns in all

Hold does not depend on the period and stays as at 115.2 MHz.

Flat timing by unit
-------------------

Flat, on sign-off's extraction, 22 endpoints miss (WNS -0.120, TNS -1.356 ns). With the fill's rise
313 miss (WNS -0.813, TNS -85.697 ns). At 115.2 MHz the same layout had +0.054 and +0.046 ns. Each
unit's worst endpoint among those below 1.0 ns, and its failing ones:

=================================================  ===================  ===================
Unit                                               Sign-off extraction  With the fill's rise
=================================================  ===================  ===================
bank read capture                                  -0.040, 1 end        -0.111, 1 end
select and add stages                              -0.048, 1 end        -0.813, 17 ends
tap-select muxes and interpolators                 +0.086               -0.754, 223 ends
correlators                                        above +1.0           above +1.0
lane inputs and uplink outputs                     +0.579               +0.272
Gray bounds                                        +0.054               +0.046
clock-gate enables                                 +0.236               -0.644, 6 ends
reset recovery                                     +0.720               +0.118
alignment schedule into the elastic buffer's read  -0.120, 20 ends      -0.712, 62 ends
downlink strobe into the line control              +0.227               -0.725, 3 ends
other (downlink packet check)                      +0.681               -0.326, 1 end
=================================================  ===================  ===================

TNS by unit and cause. The cause is read from each path: clock skew where the capture clock arrives
over 0.1 ns before the launch clock, wire where wire delay is over 30% of the data path, fanout where
a stage drives 8 or more pins and takes 0.35 ns or more, and cell delay otherwise. An endpoint that
fails only with the fill's rise counts under that cause.

=================================================  ============  ========  ==========  ======
Unit                                               Cause         WNS ns    TNS ns      Ends
=================================================  ============  ========  ==========  ======
*sign-off's extraction*
alignment schedule into the elastic buffer's read  clock skew    -0.120    -1.268      20
select and add stages                              cell delay    -0.048    -0.048      1
bank read capture                                  clock skew    -0.040    -0.040      1
*with the fill's rise*
select and add stages                              cell delay    -0.813    -0.813      1
tap-select muxes and interpolators                 fill's rise   -0.754    -50.279     223
downlink strobe into the line control              fill's rise   -0.725    -1.450      3
alignment schedule into the elastic buffer's read  clock skew    -0.712    -12.147     20
select and add stages                              fill's rise   -0.644    -4.087      16
clock-gate enables                                 fill's rise   -0.644    -1.882      6
alignment schedule into the elastic buffer's read  fill's rise   -0.514    -14.605     42
other (downlink packet check)                      fill's rise   -0.326    -0.326      1
bank read capture                                  clock skew    -0.111    -0.111      1
=================================================  ============  ========  ==========  ======

No path in the lane inputs, the uplink outputs, the Gray bounds or reset recovery misses, and no
correlator register lies within 1.0 ns. The correlators' clock-gate enables, driven by the registered
partition reset, count under clock-gate enables (-0.308 ns with the fill's rise in ``u_tile2``).

On the failing endpoints the fill's rise costs 0.46 to 0.90 ns inside the partitions (median 0.73)
and 0.07 to 1.16 ns at the top (median 0.85). ``fill_bound`` raises each net by the largest rise of
its layers over 100 um windows: in the partition 16.8% on Metal2, 18.4% on Metal3 and 29.2% on
Metal4, a mean net factor of 1.191; at the top 23.4% and 24.3% on Metal2 and Metal3, a mean of 1.225.

Worst paths
-----------

Bank read capture (clock skew). The bank's clock arrives 0.31 ns after its capture flop's, and the
macro's clock-to-output with the 5% derate is 6.80 ns::

   2.8419    2.8419   clock network delay (propagated)
   6.8027    9.6446 ^ u_pair_combiner.u_bank4.u_sram/A_DOUT[17] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.2085    9.8549 ^ wire6970/X (sg13g2_buf_4)
   2.5274   10.3399   clock network delay (propagated)
  -0.3439    9.8219   library setup time
  -0.0398   slack (VIOLATED)

Of the eight banks, bank 4's clock leads its wrapper's data registers by 0.20 ns but trails the
earliest of its 64 capture flops, whose arrivals spread by 0.3 ns on their gated branch.

Select and add (cell delay). The 17-bit add from ``sum_a`` and ``sum_b`` into the uplink register is
a ripple of 24 cells (6.80 ns of cells), and ``sum_b`` drives 0.41 pF through one buffer::

   0.4863    3.6759 ^ place6606/X (sg13g2_buf_4)               0.4118 pF
   0.6835    4.6455 v _3189_/Y (sg13g2_nand2_2)
   0.7979    7.4530 v _3220_/Y (sg13g2_nand3_1)                with the fill's rise
  -0.8128   slack (VIOLATED)

Tap-select muxes and interpolators (fill's rise). The beat select fans out to the far taps through a
chain of ``sg13g2_buf_1`` cells that each drive eight pins, whose slew the fill's rise doubles::

   1.0842    5.6844 ^ u_tile0/fanout4010/X (sg13g2_buf_1)       fanout 8, slew 1.177
   0.5560    6.8290 ^ u_tile0/place2868/X (sg13g2_buf_1)        fanout 8
   1.0065   10.2583 ^ u_tile0/_13079_/Y (sg13g2_nor3_1)         slew 1.170
  -0.7536   slack (VIOLATED)

Alignment schedule into the elastic buffer's read (clock skew). ``u_align_schedule.beat[0]`` at the
top, clocked at 2.742 ns, drives ten loads and the four partitions through one ``sg13g2_buf_4`` (0.72
pF, 1.15 ns), and the read word in ``u_tile0`` is clocked at 2.306 ns, 0.44 ns earlier::

   1.0861    3.8282 ^ u_align_schedule.beat[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   slew 1.101
   1.1530    4.9813 ^ place6753/X (sg13g2_buf_4)
   1.0997    6.0809 ^ u_tile0/input3160/X (sg13g2_buf_4)
  -0.1196   slack (VIOLATED)

Clock-gate enables (fill's rise). The line role reaches bank 2's input gate through cells of drive 1
and 2 on long wires, and the gate's clock pin is 1.07 ns earlier in the tree than the launching
register::

   1.1955    5.0022 ^ _3446_/Y (sg13g2_inv_1)                     slew 1.092
   1.1568    8.7998 ^ place6031/X (sg13g2_buf_2)                  0.4885 pF
  -0.6438   slack (VIOLATED)

Downlink strobe into the line control (fill's rise). ``u_downlink.strobe`` in the north strip drives
0.29 pF from an ``sg13g2_sdfrbpq_1`` (1.57 ns) into gates of drive 1::

   1.5654    4.6026 ^ u_downlink.strobe$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)          slew 1.810
   1.5703    8.9604 v _2980_/Y (sg13g2_nand2_1)                   slew 1.448
  -0.7252   slack (VIOLATED)

Power at 128 MHz
----------------

The partition's run gives 19.346 mW at 7.8125 ns, against 17.413 mW at 8.680 ns, a ratio of 1.111,
the clock ratio: its leakage is a few microwatts. The top's run gave 81.014 mW with the note::

   note: each mbf_tile counts with the 17.41 mW of its own run

so it counted each partition at its 115.2 MHz figure, from ``build/signoff/mbf_tile``, and not at the
128 MHz one beside the run. Counted at 19.346 mW, the cluster takes 81.014 + 4 x 1.933 = 88.75 mW.
Two trials did not steer it: ``[[macro]] report`` naming the 128 MHz run's ``report.json`` left the
partitions out (11.36 mW, "the power of mbf_tile is only what Liberty and power.macro_mw state"), and
a run whose parent folder held the 128 MHz partition run under the name ``mbf_tile`` still took 17.41
mW. Both 128 MHz partition runs here are partial (``--only``), which the tool may not take.

What this sets
--------------

* The grade is set by the metal fill's rise, which the flow does not see. Sign-off's own extraction
  misses by 0.12 ns; ``fill_bound`` by 0.81 ns, over the tap select, the select and add, the line
  control and the clock-gate enables.
* The partition's input budget: with the top's 3.5 ns the partition has 4.01 ns inside at 7.8125 ns,
  against 4.88 ns at 8.680 ns, and its ``align_sched`` paths need 4.4 ns.
* Skew between the top's registers and the partitions' (0.44 ns) and inside the banks' capture
  branches (0.31 ns).
* The top's power at 128 MHz is computed from the partitions' 128 MHz runs by hand until sign-off
  counts them.
