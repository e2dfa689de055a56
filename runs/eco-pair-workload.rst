Sustained workload paired on the ECO's top (eco-pair-workload)
==============================================================

Release 1.3 pairs a B line only when its strobe is sampled a whole number of
frames after the A strobe, with no schedule start between them (Interface
specification, Lines and the pair combiner). The ECO bench's sustained workload
(``test=workload``) strobed its B line in the cycle after the A line's status
word, which fell in phase 2 of the A strobe. The line was unpaired, with bit 29
set in its status word, so it read no bank and added nothing. Sign-off's power
check takes its activity from that run, and the ECO's 79.080 mW in signoff-17
left out the bank reads and pair adds that the base's 79.816 mW counts::

   line 2: B strobe 16418 cycles after the A strobe of line 1, phase 2, 0 grid starts between, unpaired

The change
----------

The change is in ``eco/tb.patch`` alone. After the A line's status word the
workload's B strobe now waits for the first cycle in phase with the A strobe,
six cycles later in this run, and the workload requires the B line to be paired
to its A line again, as the base's bench does. The ECO bench had only required
the pairing to agree with the phase. The rest of the run is as before: the A
and B lines of 2,048 samples each, the coefficients and code, the
``cycles_per_sample`` figure from the B line's words, and the check of every
uplink word, status word included, against the bench's reference. The base's
bench in ``tb/`` is unchanged.

With the B strobe put back in the cycle after the status word (a scratch copy,
not committed), the check fails::

   line 2: B strobe 16418 cycles after the A strobe of line 1, phase 2, 0 grid starts between, unpaired
   MISS cycle 33304: workload B line, strobed in phase 2 of the A line, was unpaired
   BENCH FAIL

A scratch copy that also printed every status word showed the B line's word as
``fe000003`` (bit 29 set) before the change and ``de000003`` (bit 29 clear)
after it.

Bench
-----

``make eco-src`` and then ``signoff run signoff/mbf_cluster_eco.toml --only
bench`` (142 s). All twelve runs passed, each with 0 misses::

   PASS  bench        19 of 19 items passed, 142 s
   figures: bench_cycles_per_sample=8 bench_max_lane_latency_cycles=5.979
   line 2: B strobe 16424 cycles after the A strobe of line 1, phase 0, 0 grid starts between, paired
   FIGURE cycles_per_sample 8.000
   run workload: 33332 cycles, 3 lines, 16384 data words, 3 status words, 1 schedule starts checked, 0 misses

The ``lock`` and ``design`` checks also passed. The function checks that
repeat the bench were run with ``--only gatesim,coverage,mutants`` (12 min on
four threads), and gave the figures of signoff-17, with the same survivor 93
in line control::

   PASS  coverage     3 of 3 items passed, 458 s
   PASS  gatesim      24 of 24 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 706 s
   lines 100 % (at least 90), 596 of 596 covered
   branches 100 % (at least 90), 217 of 217 covered
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Power
-----

The power check was run with ``--only power`` on release 1.3's ECO layout
(``build/eco/mbf_cluster/final.odb``, copied from the release build). Its first
run gave 10.217 mW, with the note that ``mbf_tile`` counts only with what its
Liberty states, because the build folder held no sign-off run of the partition.
The partition's report from signoff-17 (PASS, 17.413 mW, from the base's bench,
with the same partition GDS, RTL and bench) was then copied into
``build/signoff/mbf_tile``, and the check gave::

   PASS  power        7 of 7 items passed, 152 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each mbf_tile counts with the 17.41 mW of its own run
   figures: power_mw=79.871

The check's own run of the workload on the ECO's final netlist printed the
paired B line in phase 0 and ``BENCH PASS`` with 0 misses.

.. list-table:: sign-off ``power`` figures, mW, typical corner
   :header-rows: 1

   * - Figure
     - ECO's top, signoff-17 (B line unpaired)
     - ECO's top, this run (B line paired)
     - Base's top, signoff-17 (B line paired)
   * - clock
     - 5.493
     - 5.681
     - 5.666
   * - sequential
     - 2.804
     - 2.984
     - 2.984
   * - combinational
     - 1.023
     - 1.314
     - 1.274
   * - macro (four partitions at 17.413 and eight banks)
     - 69.760
     - 69.892
     - 69.892
   * - power_mw
     - 79.080
     - 79.871
     - 79.816
   * - internal / switching / leakage
     - 6.385 / 3.034 / 0.007
     - 6.853 / 3.357 / 0.007
     - 6.852 / 3.303 / 0.007
   * - workload_ns
     - 289,272
     - 289,342
     - 289,272

The pairing adds 0.791 mW. The banks' share of the macro figure goes from 0.106
to 0.238 mW, as on the base's top. The ECO's top now reads 0.055 mW over the
base's, mostly in combinational cells (0.040 mW, of which the spare cells that
the ECO took give 0.011 mW). The sums below are taken from the
check's ``power/instances.tsv`` by instance name. Cells that the flow left
unnamed are counted under other.

.. list-table:: top cells by unit, mW, from ``power/instances.tsv``
   :header-rows: 1

   * - Unit
     - ECO's top, signoff-17
     - ECO's top, this run
     - Base's top, signoff-17
   * - pair combiner (``u_pair_combiner``)
     - 2.098
     - 2.274
     - 2.274
   * - banks
     - 0.106
     - 0.238
     - 0.238
   * - clock tree
     - 5.082
     - 5.266
     - 5.251
   * - spare cells
     - 0.090
     - 0.091
     - 0.080
   * - other
     - 2.051
     - 2.348
     - 2.319

The ``power,ir`` pair was run again into a separate folder. It gave the same
79.871 mW, and the static drop stayed at 0.0797 % (0.957 mV) on VDD, as in
signoff-17. ``make power-breakdown`` on the three runs stopped at the spare
cells (``combinational loop through net spare_3_sdfrbpq_1_1_scan`` on the ECO's
top, ``cannot attribute spare_7_tielo_5`` on the base's), so it gave only the
group table above.

Not run
-------

No flow stage or ``make eco`` was run, and the layout is release 1.3's. Of the
layout checks only ``power`` and ``ir`` were run. The logic, timing, deck,
``frozen``, ``goals`` and ``record`` checks were not run, nor ``make checks``.
``runs/signoff.csv`` still holds 79.0803 mW for the ECO's top, 1.0 % under this
run. The partition's power was not measured again, and neither was the base's
top.
