Slew target, ECO tap load and partition feeds at the top (slews-2)
==================================================================

The fifth attempt at the 128 MHz grade started from the measurement of run slews-1. Each trial
took release 1.6's partition and synthesized top (run signoff-23's build) and ran the top's flow
from its floorplan to global routing, with ``make -f flow/stages.mk LEVEL=mbf_cluster``. The
partition was not rebuilt. Trials A to D and F ran on eight threads, B, D, E and G on six.

.. list-table:: trials at the top, floorplan to global routing
   :header-rows: 1

   * - Trial
     - Change against release 1.6
     - Placement utilization
     - Buffers added by placement's repair
     - Global routing
   * - 1.6
     - none (signoff-23)
     - 51.7%
     - 396
     - 22 rounds of overflow removal
   * - A
     - slew target 0.75 ns (repair to 0.6), global placement included, ECO tap load 0.15 pF
     - 57.5%
     - 601
     - stopped after 150 rounds
   * - B
     - as A, global placement without the target
     - 57.2%
     - 599
     - stopped after 126 rounds
   * - C
     - slew target 1.0 ns (repair to 0.8), ECO tap load
     - 55.6%
     - 528
     - stopped after 193 rounds, two clock nets lost their rule
   * - D
     - as C, with the 24 partition feeds
     - 55.4%
     - 490
     - stopped after 86 rounds
   * - E
     - ECO tap load and partition feeds, no slew target
     - 51.9%
     - 370
     - 19 rounds; setup +0.249 ns and hold +0.146 ns after the repair
   * - F
     - as E, with a slew target of 1.25 ns (repair to 1.0)
     - 54.1%
     - 419
     - stopped after 75 rounds
   * - G
     - as E, with a 3.1 ns setup uncertainty on ``u_line_control.line_unpaired``
     - 52.0%
     - not counted
     - select stage -1.849 ns before the repair, -1.326 ns and hold misses after; stopped

A slew target makes the repair put repeaters on the top's long nets, which run through the central
strip between the partitions and the banks. At 0.8 ns the top's cell count after placement rose
from 7,898 to 8,661, mostly ``sg13g2_buf_4`` and ``sg13g2_buf_8`` and 121 registers sized up to
``sg13g2_sdfrbpq_2``, and global routing could not remove its overflow: it had dropped the
double-spacing rule of two clock nets and was still iterating when it was stopped, where release
1.6 settles after 22 rounds. Even the 1.0 ns target added 419 buffers and ran past 75 rounds.
Trial E keeps the routing of release 1.6 (19 rounds).

In trial G the uncertainty on the ECO's changed register changed the placement repair's sizing, and
after the tree global routing read the select stage into ``sum_a[4]`` at -1.849 ns. The repair
that followed left -1.326 ns with hold misses of up to 2.5 ns on the bank wrappers' scan inputs
and moved cells by up to 242 um in legalization (16% more wire), so the trial was stopped and the
cause not traced further.

Trial E is what the flow takes (Design plan, Speed grades).

The ECO on trial E
------------------

Trial E was carried through routing (one clean repair round, setup +0.282 ns and hold +0.142 ns
on the flow's extraction), fill and the ECO, and the ECO's top was timed by sign-off's timing
groups at 115.2 MHz. The ECO's mapping of release 1.6 took the nearest free spare of each type.
On this base the spares by line control had covered pins, so it took ``spare_2_o21ai_1_0`` at
x = 1546.8 um, 350 um from the changed register, and sign-off's electrical check failed::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_2_o21ai_1_0/A2 2.868 ns (at most 2.507),
        spare_1_nor3_1_0/Y 2.863 ns (at most 2.507)

Setup was +0.266 ns at 115.2 MHz, and flat timing at 128 MHz missed by 0.602 ns at
``u_line_control.line_unpaired``. The router also left one short on Metal2 between the base's
``net6435`` and the stub to ``line_active``, away from any spare, which the ECO's rounds did not
take up.

Two changes to the ECO followed. Its mapping now improves the first choice by connectivity
(Design plan, Strobe-phase change), and a held net shorted to the ECO's wiring away from the
spares is routed again in the next round. On the same base the patch's estimated wire fell from
5,302 to 4,051 um, the router left no short, and sign-off's timing groups passed at 115.2 MHz
with setup +1.149 ns and hold +0.109 ns, electrical included.

The first release run of this change, from commit dc0a17f, was stopped at its ECO when trial E
showed the failure; its partition sign-off had passed (17.829 mW) and its top's routing had
given the same short. Release 1.7 was run again from the commit with the ECO's changes.
