First full run of the power changes (signoff-9)
===============================================

Run signoff-9 is ``make signoff`` from a clean checkout of commit 2dd3275, eight
threads, started 07:21 and finished with the own checks. It carried the clock
gates, the partition's trial B tree (power-3) and the smaller tree buffers at
both levels, and it was the first run that closed antennas in the flow with
the partition's annotated abstract. It was not taken as a release.

Power met its goals at both levels::

   PASS  power        7 of 7 items passed, 217 s
   mbf_tile     power_mw=17.131  (goal at most 18.5)
   mbf_cluster  power_mw=76.989  (goal at most 83.0; 110.773 in release 1.1)

Three checks failed:

.. code-block:: text

   mbf_tile     fail recovery/func/slow_1p08V_125C: -0.077871 ns (at least 0), rst_core_n to u_write_reset_sync.stage1$_DFF_PN0_/RESET_B
   mbf_cluster  fail slew/func/typ_1p20V_25C: 151.7 ps (at most 150), u_downlink.cfg_valid[3]$_DFF_PN0_/CLK; 2 of 1642 pins over
   FAIL u_tile3 rd_gray  latest bit 4.021 ns, spread 0.416 ns (limits 4.0, 1.0)

The partition's recovery miss is power-3's trial B (review finding R29),
which trial C3 mended. The two top misses come from the top's tree. With
``sg13g2_buf_8`` in its trunk the top's registers came out at a mean clock
arrival of 3.680 ns against 2.973 ns in release 1.1, and the flat
``CORE_CLK`` insertion at 3.265 to 3.919 ns (skew 0.654 ns, against 2.666 to
3.209 ns and 0.544 ns). The read pointers are launched in the partitions
behind that latency, so ``u_tile3``'s read pointer reached its first
synchronizer 4.021 ns after the source. The top's ``sg13g2_buf_4`` leaves drive
longer wires than the partition's and reached 151.7 ps of clock slew at the
typical corner. The top therefore keeps release 1.1's tree (review finding
R30).

Everything else passed: both levels' DRC, LVS, antenna, IR drop, routing,
bench, coverage and mutants, and the own checks ``four_state``,
``scan_shift``, ``utilization`` (partition 50.1%, top 50.4%), ``latency``
(5.979 cycles), ``clock_report`` and ``flat_timing``. Flat timing read setup
+0.050 ns and hold +0.054 ns, against +0.045 ns and +0.009 ns in release 1.1.
The last own check, ``antenna_strict``, was stopped before it finished, to
free the machine for the next run.

With the partition's antenna data, the top's global routing found 61
violations before repair (78 in release 1.1) and repaired all of them with 22
diodes, and its first repair round added 18 more. No antenna ECO was needed.

.. list-table:: signoff-8 (release 1.1) against signoff-9
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-9
   * - power_mw, cluster
     - 110.773
     - 76.989
   * - power_mw, partition
     - 25.102
     - 17.131
   * - flat CORE_CLK insertion (ns)
     - 2.666 to 3.209
     - 3.265 to 3.919
   * - flat CORE_CLK skew (ns)
     - 0.544
     - 0.654
   * - latest Gray bit (ns)
     - 3.402
     - 4.021
   * - flat setup / hold (ns)
     - +0.045 / +0.009
     - +0.050 / +0.054
   * - partition recovery into the lane side (ns)
     - +0.052
     - -0.078
