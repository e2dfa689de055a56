Spare cells and a stalled top global routing (signoff-13)
=========================================================

Run signoff-13 is ``make signoff`` from a clean checkout of commit 25cb8ce,
eight threads. It was release 1.2's design with spare cells at both levels:
eight groups of 27 cells and seven tie cells each, created after global
placement at the places that the plan gives, and legalized by detailed
placement among the other cells.

The partition passed with its spares::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.1565e+05 ... power_mw=17.413 ... setup_slack_ns=0 hold_slack_ns=0.06379

Its power rose from 16.955 to 17.413 mW (the spare flip-flops' clock pins and
the spares' leakage), under the goal of 18.5 mW, and utilization after
placement from 50.1% to 50.7%.

The top's first global routing did not converge. Its extra iterations passed
650 in 49 minutes, dropping the double-spacing rule from 30 clock nets on the
way, where release 1.2's same step took 29 iterations and 66 seconds::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_CORE_CLK_regs
   [INFO GRT-0102] Start extra iteration 38/100   (658 such lines when stopped)

The run was stopped there. Global routing of the tree-built top with three
congestion iterations, on four threads, gave the overflow that each placement
starts from:

.. list-table::
   :header-rows: 1

   * - Top after the tree
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total overflow
   * - release 1.2 (signoff-12)
     - 864
     - 156
     - 115
     - 108
     - 1,243
   * - spares legalized among the cells (signoff-13)
     - 978
     - 305
     - 340
     - 118
     - 1,741
   * - spares held, second global placement
     - 651
     - 143
     - 303
     - 90
     - 1,187

The added overflow stood in the bank gaps and in the central strip next to
the spare groups. A group of 34 cells pressed by the legalizer among cells
that global placement had packed without it makes a dense block, and its
neighbours are pushed into the rows beside the gaps. The spares are now held
in place (status FIRM) while a second global placement places the other cells
around them, and only then legalized (commit 6d67a64). The last row of the
table is that placement, from the same synthesized netlist and the partition
views of this run.

Not run: the top's routing, sign-off and the own checks.
