Clean run of 44ac7fb, stopped in the top's repair (signoff-5)
=============================================================

``make signoff`` in a clean clone of 44ac7fb, at 8 threads a level, with the lock
compared. It carries the leaf buffers for registers on branch nets into the
partition, against the flat ``CORE_CLK`` skew miss of signoff-4.

The partition's repair after routing buffered its three registers and ended clean,
and its sign-off passed::

   round 0: misses slew 0 capacitance 0 setup 0.054 hold 0.052 branch 3
   round 1: clean slew 0 capacitance 0 setup 0.053 hold 0.051 branch 0
   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The top was placed again on the changed partition views and came out of routing
further from closure than in signoff-4 (global route -3.778 ns, routed -1.996 ns
against -0.224 ns). Its first repair round, with 34 hold delay cells on failing
paths turned into buffers, stopped inside setup repair::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco_round.tcl, 215 GRT-0703

So the top had no final database, and its sign-off and the own checks that read it
failed. Setup repair in the rounds now removes no buffers (a2a60b9), since a removed
buffer leaves a merged net with no routed segment at the old pin, as
``remove_buffers`` did in 964612b.

``make signoff`` was then run again in the same checkout at a2a60b9, which reruns
the repair after routing of both levels and everything after it. That is not a clean
run. The partition's repair and sign-off gave the same results as above, and the top's
repair ended clean in its third round::

   round0: misses slew 22 capacitance 3 setup -1.996 hold 0.104 branch 1
   round1: misses slew 11 capacitance 1 setup -0.711 hold 0.133 branch 0
   round2: misses slew 5 capacitance 3 setup 0.052 hold 0.148 branch 0
   round3: clean slew 0 capacitance 0 setup 0.054 hold 0.149 branch 0

The rerun ended with exit status 0 after 62 minutes::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS CORE_CLK 11346 pins, latency 2.666 to 3.209 ns, skew 0.544 ns (limits 4.6, 0.7)
   PASS func  slow setup WNS 0.045 TNS 0.000, hold WNS 0.242 TNS 0.000 ns
   PASS shift fast setup WNS 18.633 TNS 0.000, hold WNS 0.009 TNS 0.000 ns

Every own check passed, and the flat skew is 0.544 ns. The top's setup slack is
+0.054 ns and its hold slack +0.149 ns. Because the top's repair was rerun in a
checkout whose first run had stopped, this is not the one clean run that closure
asks for. A clean ``make signoff`` of a2a60b9 is still to be made.

That run is signoff-6, a clean run of 44a784d, whose flow inputs equal those of a2a60b9.
