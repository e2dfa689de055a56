Hand-off views from a clean checkout (handoff-1)
================================================

``make handoff`` alone, in a fresh clone of f938118 with an empty build folder, at
8 threads a level. Its flow inputs are those of signoff-6 (44a784d). The target
built both levels from synthesis to GDS, wrote the top's LEF and Liberty, and
gathered the views::

   build/handoff/mbf_tile: 12 files
   build/handoff/mbf_cluster: 18 files
   PASS handoff

It took 66 min 41 s and ended with exit status 0. The top's repair rounds were
those of signoff-6 (round 3 clean, setup +0.054 ns, hold +0.149 ns).

The manifests were compared with those of signoff-6's hand-off. Every file has the
same size. The netlists, LEFs, Liberty files, constraints and reports have the
same SHA-256 sums. The SPEF files differ only in their ``*DATE`` line, and each GDS
in 1,284 bytes or fewer. The GDS was not compared shape by shape.

No sign-off ran in this checkout, since ``make handoff`` does not depend on it.
