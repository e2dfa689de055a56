The repaired alignment laid out (signoff-25)
============================================

Run signoff-25 lays out the RTL with the alignment repair (Interface specification, Elastic
buffer and alignment; plan, Alignment and latency) and signs off what it reached. It was not
one ``make signoff`` from an empty build folder: the flow ran from commit 0ad68e7 in a fresh
checkout, its partition again from its tree stage at c6dd379 (run clock-gates-1), and its
stages were kept by their content hashes as the later commits changed only the ECO's scripts,
the bench and the documents. The partition's and the base top's sign-off and the own checks on
the base's top ran at 5b71203, whose RTL, constraints and flow scripts are those of the bench
commits that followed. The flow ran on eight threads and the ECO's router on its fixed twelve.
The session ended while the ECO's router was in its second round, so the ECO's top, which is
the one handed over, has no layout, sign-off or own checks from this run, and no release is
made from it.

The sign-off runs gave::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile_128: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

A first sign-off of the base's top ran beside the partition's, which empties its folder as it
starts, and failed ``ir``, ``drc``, ``lvs``, ``levels`` and ``goals`` on the missing partition
report; run again after the partition's, it passed. ``make signoff`` orders them so.

The own checks on the base's top (``make checks WITH_ECO=0``) gave::

   PASS four_state, scan_shift, utilization, latency (at most 6.979 cycles), clock_report,
        gray_report, antenna_strict
   PASS CORE_CLK 11451 pins, latency 2.470 to 2.944 ns, skew 0.473 ns (limits 4.6, 0.7)
   PASS flat_timing, 115.2 MHz: func slow setup +0.084 ns, func fast hold +0.059 ns
   FAIL func  slow setup WNS -0.093 TNS -0.412, hold WNS 0.246 TNS 0.000 ns, 128 MHz (7.8125 ns)
   FAIL flat_timing, 128 MHz (7.8125 ns)
   PASS fill_abstract, supply_entries
   FAIL func  slow setup WNS -0.052 TNS -0.208, hold WNS 0.214 TNS 0.000 ns, 115.2 MHz (8.680 ns)
   FAIL fill_bound timing, 115.2 MHz (8.680 ns)
   FAIL func  slow setup WNS -0.790 TNS -162.162, hold WNS 0.214 TNS 0.000 ns, 128 MHz (7.8125 ns)

With the fill's rise, the worst endpoint at 115.2 MHz is ``u_fifo.read_word[0]`` in every
partition, on the storage read's 4.0 ns bound, which now runs through the word mux and the
double discard's select, so it misses by 0.052 ns at either grade. At 128 MHz the worst is
the bank 1 input gate's enable at the top, -0.790 ns. The last two checks gave::

   PASS current_density: runs judged 3, layer figures 58, the highest at 60.9% of its limit
   PASS bank_power, 115.2 MHz (8.680 ns): the cluster takes 78.959 mW with the banks' own
        estimate, within the goal of 83.0 mW

so with the banks counted in full the base's top meets the 115.2 MHz power goal, which release
1.7's ECO top missed by 0.542 mW. ``bank_power`` at 128 MHz needs the ECO's top's 128 MHz
sign-off and did not run.

The layout
----------

The partition went from 12,731 to 12,631 synthesized cells, and its placement moved. Its clock
tree then needed the gated-branch step of run clock-gates-1. Its power on the sustained
workload fell from 17.829 to 16.702 mW at 115.2 MHz and from 19.808 to 18.556 mW at 128 MHz.
The base's top took 76.920 mW at 115.2 MHz, against the ECO's top's 81.503 mW in release 1.7,
of which 4.5 mW is the four partitions' fall. The power breakdown was not run, so the share of
the partitions' clock trees in that fall is not measured.

The ECO first stopped on a scan hop of a spare with no wire long enough to tap, then on six
spacing markers that its short-only reader passed by, then after three rounds in which a
marker moved from one held net of the pair combiner to the next. Each was fixed in
``eco/route.py`` and ``eco/pin_shorts.py``; the last run freed 53 held nets around the markers
for its second round, whose detailed routing had not ended.

The miss at 128 MHz
-------------------

``scripts/failing_paths.tcl`` and ``scripts/failing_paths.py`` on the base's top at 7.8125 ns:

=====================================  ========  ========  =====  ====================
Unit                                   WNS ns    TNS ns    Ends   Launch to capture
=====================================  ========  ========  =====  ====================
reset recovery into ``u_tile1``        -0.093    -0.412    8      -0.392 ns
=====================================  ========  ========  =====  ====================

The path leaves ``partition_reset[1].u_register`` through the reset bypass's
``sg13g2_o21ai_1``, which drives 0.093 pF at a 1.40 ns slew (1.11 ns), as in release 1.7. The
partition's registers now arrive earlier than there, since its gated branches no longer wait
on delay buffers, so the capture clock is 0.39 ns before the launch.

Before and after
----------------

=====================================  ==============================  ===============================
Figure                                 release 1.7 (signoff-24)        signoff-25
=====================================  ==============================  ===============================
partition setup / hold, sign-off       0.000 / +0.065 ns               +0.084 / +0.062 ns
partition port skew, func              0.216 ns                        0.119 ns
partition power, 115.2 / 128 MHz       17.829 / 19.808 mW              16.702 / 18.556 mW
top power, 115.2 MHz                   81.503 mW (ECO's top)           76.920 mW (base's top)
top setup / hold, 115.2 MHz, sign-off  +1.149 / +0.109 ns (ECO's top)  +0.907 / +0.131 ns (base's top)
CORE_CLK skew, flat                    0.582 ns (ECO's top)            0.473 ns (base's top)
flat setup, 115.2 / 128 MHz            +0.085 / +0.085 ns              +0.084 / -0.093 ns
IR drop, partition / top, 115.2 MHz    0.066 / 0.353% (ECO's top)      0.061 / 0.332% (base's top)
lane pin to delay line, drift run      5.979 cycles                    6.979 cycles
=====================================  ==============================  ===============================

The latency rose by a cycle since a lane that starts the schedule alone now has its beat-0
word visible three cycles before the first join, where the old start put the latest lane two
cycles before it.

Not run
-------

The ECO's top: its routing, sign-off at both grades, and the own checks on it. On the base's
top, ``bank_power`` at 128 MHz and the failing-path breakdown of the fill's bound.
``make handoff``. The power breakdown and the density windows.
