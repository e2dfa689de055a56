Sign-off from a clean checkout of 6cd8401 (signoff-4)
=====================================================

``make signoff`` in a clean clone of 6cd8401, at 8 threads a level, with the lock compared.
It took 76 minutes and ended with exit status 2. Both levels gave ``SIGNOFF PASS``,
and the project's own checks all passed except ``clock_report``.

==========================  =====================================================
Step                        Result
==========================  =====================================================
partition flow              repair round 0 clean: setup +0.054 ns, hold +0.052 ns
partition sign-off          ``SIGNOFF PASS``, 28 passed
top flow                    32 minutes, repair rounds 0 to 4, round 4 clean
top sign-off                ``SIGNOFF PASS``, 30 passed
own checks                  ``clock_report`` failed, the other six passed
==========================  =====================================================

From the two sign-off runs::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's repair after routing, with the changes of 964612b, 99b28cf and fced4da::

   round 0: misses slew 52 capacitance 4 setup -0.224 hold 0.077 branch 2
   round 1: misses slew 7 capacitance 3 setup -0.582 hold 0.115 branch 0
   round 2: misses slew 2 capacitance 0 setup 0.512 hold 0.143 branch 0
   round 3: misses slew 1 capacitance 0 setup 0.523 hold 0.143 branch 0
   round 4: clean slew 0 capacitance 0 setup 0.523 hold 0.143 branch 0

The miss::

   FAIL CORE_CLK 11346 pins, latency 2.432 to 3.200 ns, skew 0.768 ns (limits 4.6, 0.7)
        earliest u_tile3/u_correlator.filter[0].correlation[9]$_DFF_PN0_/CLK, latest u_pair_combiner.u_bank4.address_q[4]$_DFF_P_/CLK

The three earliest pins of the flat tree are the partition's registers that its
tree hangs on branch nets beside leaf buffers (``u_correlator.filter[0].correlation[9]``,
``u_tap_select.near[21]``, ``u_fifo.read_word[11]``). In the partition alone they
arrive at 1.267 to 1.275 ns and the next register at 1.385 ns, so they alone take
0.117 ns of the skew. The same rule that the top's repair rounds apply now covers the
partition (44ac7fb), and the next clean run is signoff-5.

An incremental build of the same flow inputs, run before this one, gave
the same repair rounds, slack and figures.
