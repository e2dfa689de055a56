Stalled top global routing (signoff-11)
=======================================

Run signoff-11 is ``make signoff`` from a clean checkout of commit d42de90,
eight threads. It carried signoff-10's design with the partition's clock
buffers copied where they drove more than eight loads.

The partition passed::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: ... power_mw=16.955 period_ns=8.68 setup_slack_ns=0 hold_slack_ns=0.066999
   recovery/func/slow_1p08V_125C 0.064082 ns (at least 0), rst_core_n to u_write_reset_sync.stage2$_DFF_PN0_/RESET_B

The copies left no clock buffer over the fanout limit, and the partition's
tree read 1.378 to 1.725 ns with a skew of 0.346 ns at the slow corner
(1.376 to 1.607 ns and 0.231 ns in signoff-10), so the copied branches came
out up to 0.1 ns later than the rest.

The top's first global routing ended without overflow. After the repair that
follows it (223 buffers for slew and capacitance, 152 for hold), the
incremental router took the repaired nets again in the full central strip,
dropped the double-spacing rule from clock trunk nets one by one, and was
still running on one thread 53 minutes later::

   [INFO RSZ-0032] Inserted 152 hold buffers.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_15_0_CORE_CLK_regs
   ...   (15 such warnings; none in signoff-10, whose same step took 2 minutes)

The run was stopped there. The repair rounds after detailed routing already
lift the trunks' rule while they route the changed nets again and restore it
for detailed routing, for the same reason (run clock-trunk-1). The global
route stage of the top now does the same around its incremental routing
(``LIFT_TRUNK_RULES``, on at the top only). The trunks keep the wires of the
first global routing, and detailed routing routes them to the rule.
