Rebuffering after RSZ-0074, tried and not taken (signoff-26)
============================================================

Run signoff-26 was a ``make signoff`` from a clean checkout and an empty build folder, on eight
threads, started at commit 5d44f5f to lay out the repaired RTL again with one change to the
repair rounds. It was stopped in the top's repair rounds, and the change was taken back.

The change
----------

In run signoff-25 the partition's rounds 3 and 4 lost buffering to RSZ-0074, a net whose
incremental global route the resizer could not read back, and repaired by sizing and pin
swaps alone::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_16955_/Y' and net '_02277_' at grid (658800, 198000): found route to 1 pins, expected 2
   round 3: setup repair with buffering stopped (RSZ-0074), repaired again without buffering

The storage read then kept its ``sg13g2_o21ai_1`` word mux driving 0.052 pF, and the fill's
bound missed there by 0.052 ns (signoff-25). The trial kept each net named by RSZ-0074 as
``dont_touch`` and ran the buffering repair again. The caught message holds only the code, so
the net is read from the repair's output (commit 5484c09), and the kept nets are freed before
the repair without buffering, whose pin swaps otherwise stop on them with ODB-0372 (commit
cbbafa0, after the first attempt of this run stopped there).

Result
------

The partition's round 2 met eight such nets in turn and then finished with buffering, but it
inserted no buffer. Round 3 stopped on ODB-0372 inside the buffering repair and fell back, and
the rounds ended after round 3 without progress.

=====================================================  ===============  ===============
Figure (partition)                                     signoff-25       signoff-26
=====================================================  ===============  ===============
worst setup after the rounds, raised capacitance       -0.099 ns        -0.144 ns
storage read ``read_word[0]``, flow's extraction       +0.209 ns        +0.161 ns
=====================================================  ===============  ===============

Both partitions passed sign-off (``SIGNOFF PASS mbf_tile`` and ``mbf_tile_128``, 28 checks each).
The top's first repair round after routing changed 235 nets, against 126 in signoff-25, and its
detailed routing was left with 100 markers (85 shorts and 15 spacing, on Metal2 around
x = 2,422 um, y = 984 to 990 um, in the uplink's and pair combiner's wiring), where it entered
its single-threaded tile passes. The run was stopped there, 42 minutes into that round.

The change gave the storage read nothing and cost 0.048 ns on it, so commit d6cf283 takes it
back, and the repaired layout stays signoff-25's. The ECO's choice of spares and its marker
rule (runs eco-2 and signoff-27) came in meanwhile and are kept.

Not run
-------

The top's later rounds, the ECO, sign-off of the tops and the own checks.
