Partition placed again around its spares (signoff-14)
=====================================================

Run signoff-14 is ``make signoff`` from a clean checkout of commit 6d67a64,
eight threads. It placed the other cells again around the held spare groups
at both levels (run signoff-13).

The partition's repair rounds after routing did not close. The first round
started from a setup miss of 0.330 ns, where signoff-13's partition, with the
spares legalized in place, started from none, and the third round stopped in
the resizer::

   round 0: misses slew 0 capacitance 0 setup -0.330 hold 0.056 branch 9
   round 1: misses slew 0 capacitance 0 setup -0.103 hold 0.058 branch 0
   0* | ... | -0.084 | ... | u_aligner.running$_DFF_PN0_/D
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_16790_/Y' and net '_02055_' at grid (478800, 493200): found route to 1 pins, expected 2

``make signoff`` went on without the partition, so the top's sign-off and the
own checks failed on missing files. The second placement is kept at the top
only (``SPARE_GLOBAL_PLACEMENT``, commit de8ebee), where the central strip
needs it, and the partition keeps signoff-13's placement.
