First closure at 7.8125 ns (grade128-2)
=======================================

Both levels were built at 7.8125 ns with the changes that run grade128-1 called for (Design
plan, Speed grades): synthesis mapped to the period, the partition's core input budgets
following the period, setup repaired 0.5 ns beyond the period in the partition, the repair
rounds after routing on the slow corner's wire capacitance raised by 1.25 for the fill
(``REPAIR_CAP_RISE``), and each bank's capture flops clocked at least 0.1 ns after the bank
(``CAPTURE_TRAIL``). Two builds ran: a working build of commit 1382b40 (``make gds``, then
``make eco``), and a release candidate, ``make signoff`` from a clean checkout of commit
54e0626, which adds the partition's core reset budget of 1.3 ns. The candidate was stopped in
the top's repair rounds, since it could not end within the session.

Partition
---------

In the working build the partition's repair rounds stalled at -0.097 ns on the raised
capacitance, on the core reset's bound into the write side's reset synchronizer, and the
fourth round stopped in the resizer::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2320/X' and net 'net2319' at grid (234000, 147600): found route to 1 pins, expected 4

The rounds now repair again without buffering when that happens. On sign-off's extraction
the partition passed timing at both grades, and with the fill's rise (the partition's part of
``fill_bound``) everything passed at both grades but that bound::

   8.680  FAIL func  slow setup WNS -0.068 TNS -0.085, hold WNS 0.204 TNS 0.000 ns
   8.680       worst setup: u_write_reset_sync.stage2$_DFF_PN0_/RESET_B, slack -0.068 ns
   7.8125 FAIL func  slow setup WNS -0.068 TNS -0.085, hold WNS 0.204 TNS 0.000 ns
   7.8125 PASS func  fast setup WNS 0.514 TNS 0.000, hold WNS 0.053 TNS 0.000 ns

The bound counts the partition's mean clock arrival (1.565 ns) and the top's 1.5 ns before
the partition's own 0.666 ns of path and 0.266 ns of recovery, so it has no room for the
fill. The tap-select, interpolator, alignment and correlator paths that missed with the fill's
rise in grade128-1 all pass. The candidate keeps 1.3 ns for the top instead (Design plan,
Speed grades), and its partition gave ``SIGNOFF PASS`` at both grades:

=================================  ===================  ===================  ===================
Figure                             Release 1.5          Candidate, 115.2     Candidate, 128
=================================  ===================  ===================  ===================
verdict                            PASS (28)            PASS (28)            PASS (28)
setup, func, slow                  0.000 ns (latch)     0.000 ns (latch)     +0.085 ns
hold, func, fast                   +0.064 ns            +0.065 ns            +0.065 ns
power, typical                     17.413 mW            17.829 mW            19.808 mW
IR drop                            0.062%               0.066%               0.074%
placed cells                       15,331               15,410               15,410
cell area                          315,653 um2          318,396 um2          318,396 um2
=================================  ===================  ===================  ===================

The partition's setup slack of 0.000 ns at 115.2 MHz is the scan lockup latch, which
borrows, as in earlier releases.

Top
---

After the tree the top's repair left 513 endpoints inside its 0.8 ns margin, 512 of them
bank capture flops (worst +0.144 ns), which sizing cannot help, since the bank's
clock-to-output takes 6.80 ns of the 7.51 ns. Placement and global routing met 7.8125 ns
(+0.132 ns), and routing +0.155 ns on the flow's extraction. The capture trail gave bank 4
128 delay buffers and bank 6 60 in the working build, and bank 6 110 in the candidate.

The repair rounds after routing judge slew and capacitance on the raised capacitance too,
and found misses that sign-off's extraction does not have (0.064 pF on the banks' read data
pins, among others). The rounds then put buffers at the banks' read data pins, on the read
path, and rerouted 328 and 169 nets::

   round 0: misses slew 2 capacitance 13 setup -0.196 hold 0.046 branch 4
   round 1: misses slew 6 capacitance 7 setup -0.082 hold 0.084 branch 0
   round 2: buffer at the driver of u_pair_combiner.u_bank3.sram_dout[45]

Round 1 took 23 minutes against release 1.5's five, and round 2's detailed routing had not
settled after an hour (28 violations at its eighth guide iteration, all in one spot near x =
1,600 um, y = 1,000 um). In the candidate, whose top differs from the working build's
through the partition's views, global routing left one path from ``select[8]`` to ``sum_a``
at -1.035 ns, a ``sg13g2_nand2_1`` driving 0.227 pF, and its first round read -1.642 ns with
61 slew misses on the raised capacitance.

The working build's second round was stopped, and its top was taken on from round 1's database
(``make gds``, ``make eco``) to measure it at both grades with the fill. The figures below are
therefore those of a top after one round, which no clean build would give.

Top after one round
-------------------

Sign-off's timing groups (``--only``) of the base's and the ECO's top, and the own checks
``flat_timing`` and ``fill_bound`` on the ECO's top, all with the working build's partition
(its core reset budget still 1.5 ns):

=================================  ===================  ===================
Figure                             115.2 MHz            128 MHz
=================================  ===================  ===================
ECO's top setup, func, slow        +1.051 ns            +0.183 ns
ECO's top hold                     +0.116 ns            +0.116 ns
base's top setup / hold            not run              +0.181 / +0.114 ns
flat setup / hold                  +0.084 / +0.051 ns   +0.084 / +0.051 ns
flat with the fill's rise          +0.078 / +0.042 ns   +0.078 / +0.042 ns
partition with the fill's rise     -0.068 ns (reset)    -0.068 ns (reset)
CORE_CLK skew, flat / with fill    0.704 / 0.728 ns     same
=================================  ===================  ===================

The flat worst setup path is the same at both grades, so it holds no period. Every unit that
missed in grade128-1 now passes flat with the fill's rise at 128 MHz, the bank read capture
included. The top's own power at 128 MHz is 11.426 mW, and sign-off counted no partition in it,
since the working build's partition runs were partial (``--only``)::

   note: the power of mbf_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

With the candidate's partition (19.808 mW) the cluster comes to about 90.7 mW at 128 MHz, and
81.6 mW at 115.2 MHz scaled by the clock, against goals of 92.2 and 83.0 mW.

Two own checks miss. The partition's reset bound is the one the candidate's 1.3 ns budget
answers. CORE_CLK skew is 0.704 ns on sign-off's extraction, 4 ps over the 0.7 ns target, and
0.728 ns with the fill's rise::

   FAIL CORE_CLK 11426 pins, latency 2.627 to 3.330 ns, skew 0.704 ns (limits 4.6, 0.7)
        earliest u_tile0/u_config.active_c0[1]$_DFF_PN0_/CLK, latest u_pair_combiner.u_bank4.data_q[36]$_DFF_P_/CLK

Banks 4 and 6, whose capture flops took the most delay buffers, are clocked about 0.35 ns
later than the others in all their registers, not only the capture flops (slow corner, flat):

=======  ========  ===============  ===========  =============
Bank     A_CLK     capture (mean)   data_q       delay buffers
=======  ========  ===============  ===========  =============
0        2.691 ns  2.771 ns         2.895 ns     0
4        3.068 ns  3.271 ns         3.313 ns     128
6        3.073 ns  3.277 ns         3.288 ns     60
7        2.865 ns  3.024 ns         3.072 ns     0
=======  ========  ===============  ===========  =============

Release 1.5 had bank 4's data registers at 3.044 ns and a skew of 0.547 ns.

Next
----

A trial on commit b6f6d30, with its fix ea9eade, runs the top's repair rounds on the flow's own extraction
(``REPAIR_CAP_RISE`` 1.0 at the top, since there the raised capacitance chased the bank
capture paths and the read data pins), puts the capture trail's delay buffers at the leaf
buffers of the capture branch (eight flops each) instead of at every flop, and ends the repair
rounds when a round makes no progress. Its partition closed in one round (-0.061 ns on the
raised capacitance, then clean at +0.075 ns).
