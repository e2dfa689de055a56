The ECO's top on the repaired layout (eco-2)
============================================

Run eco-2 completes the ECO of run signoff-25, on the same build: the base's routed top of
the repaired alignment RTL, with the strobe-phase patch laid onto its spares. The ECO ran
from commit e42b4d9, whose only change to signoff-25's ECO is the rule that frees held nets
around a marker, and its router ran on its fixed twelve threads. The ECO's top was then
signed off at both grades. No own check ran on it.

Routing
-------

In signoff-25 the ECO freed every held net within 3 um of its six first-round markers, on
any layer. That was 53 nets, and the second round's detailed routing then spent 40 minutes
in each of its tile passes on 96 markers without clearing them. Run eco-2 frees only the
held nets in a marker and those with a wire on the marker's layer within 1 um of it.

=====  =========================================================================  ==========
Round  Markers left                                                               Held nets
                                                                                  freed
=====  =========================================================================  ==========
1      6: the tie nets ``spare_0_low_2`` and ``spare_0_low_3`` at                  3
       ``spare_0_xnor2_1_1``, and ``eco_pair_spare_0_o21ai_1_0_y`` against
       ``u_pair_combiner.next_index[6]`` and ``net7431``
2      1: ``next_index[6]``, routed again, against ``index_2[6]``                  1
3      1: ``index_2[6]``, routed again, against ``line_unpaired``                  2
4      0                                                                          0
=====  =========================================================================  ==========

The rounds took about 34, 20, 10 and 16 minutes. The ECO's check then gave::

   PASS: only the 51 changed nets differ, and none of the 751 clock nets

A second round run alone from the first round's state, in a scratch folder, left the same
marker as the ECO's own second round. A trial that left out the spare whose new output met a
held net, in place of freeing that net, took ``spare_0_o21ai_1_1`` instead and met the same
two held nets at the same place, since the marker lies at the load of that output, not at
the spare. It was not taken.

Sign-off
--------

::

   SIGNOFF FAIL mbf_cluster_eco (not signed off): 30 passed; failed: electrical, record; not applicable: rebuilt, faults
   SIGNOFF FAIL mbf_cluster_eco_128 (not signed off): 29 passed; failed: slack, electrical, record; not applicable: rebuilt, faults

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_align_schedule.sched_seen$_DFF_PN0_/Q 348.9 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_align_schedule.sched_seen$_DFF_PN0_/Q 313.5 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.02065 ns (at least 0), u_line_control.line_role$_DFFE_PN0P_/Q to u_pair_combiner.u_bank1.u_input_gate.u_cell/GATE

The ``record`` failures are those of a run made without ``--record``. On the repaired RTL's
layout ``u_align_schedule`` is placed at x = 2,851 um, east of every spare group (the
easternmost is group 1 at x = 2,086 um). The patch's two readers of ``sched_seen`` were
taken in groups 0 and 3 (x = 1,984 and 1,705 um) for the patch's own nets, so the register's
output carries about 1.15 mm of new wire. At 128 MHz the worst path leaves ``line_role``,
which the ECO also taps, at 347 fF and a 1.10 ns slew, and reaches bank 1's input gate
0.021 ns late.

======================================  ======================  ======================
Figure                                  115.2 MHz               128 MHz
======================================  ======================  ======================
setup, slow corner                      +0.847 ns               -0.021 ns
hold                                    +0.133 ns               +0.133 ns
power on the sustained workload         76.964 mW               85.506 mW
static IR drop                          0.332%                  0.369%
DRC                                     clean                   clean
======================================  ======================  ======================

Fix
---

``eco/map_spares.py`` now counts a tapped net's wire four times in its choice of spares by
connectivity, since that wire loads a base register that a metal-only change cannot drive
harder. On this base the two readers of ``sched_seen`` then move to groups 0 and 1, and its
new wire falls to about 874 um; eight and sixteen times gave the same choice. The line_role
path is the base's, and its repair reads 0.15 pF of planned tap load on that register
(Design plan, Speed grades).

Not run
-------

The own checks, ``make handoff`` and the ECO's routing with the weighted choice on this base.
