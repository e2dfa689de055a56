A core reset next to a setup packet (mutants-5)
===============================================

The fault ``tests/cases/mutants/setup_request_never_reset.patch`` leaves the
downlink's ``setup_request`` out of the core reset (``rtl/mbf_downlink.v``, the
reset branch of the request registers). The register then keeps its value while the
core is in reset. A firing-setup packet with its check byte in cycle k holds the
request in cycle k + 2; a core reset asserted in that cycle leaves it set, and the
first edge after the release loads the packet's role. The first line after the
release is then a B line, where the role must return to A (Interface
specification, Resets).

The bench case
--------------

The ``core_reset`` run ends with three resets, one in each of cycles k + 1,
k + 2 and k + 3 of a B setup packet with its check byte in cycle k. Each is
followed by a write of ``line_len`` = 30 and a strobe with no setup packet, whose
line must be an A line. The ECO's bench, made with
``eco/tb.patch``, has the same case. The RTL is unchanged.

``tests/bench_catch.sh setup_request_never_reset core_reset`` at e5af2ae, on a clean
checkout, builds the bench on the RTL and on a copy with
``tests/cases/mutants/setup_request_never_reset.patch`` (the one line removed), and
runs ``core_reset`` on each (13 min 43 s)::

     original core_reset: BENCH PASS as it must, run core_reset: 30925 cycles, 87 lines, 2904 data words, 82 status words, 75 schedule starts checked, 0 misses
     mutant core_reset: BENCH FAIL as it must, run core_reset: 22731 cycles, 21 lines, 1880 data words, 15 status words, 8 schedule starts checked, 21 misses
       first: MISS cycle 22712: data word 01104000 in an A line
   bench_catch setup_request_never_reset core_reset: pass

The same script was seen to fail on a bad input, on the tree of e5af2ae before it
was committed: the ``downlink`` run asserts no core reset, so the fault passes it::

     mutant downlink: BENCH PASS where BENCH FAIL was due, run downlink: 4861 cycles, 50 lines, 224 data words, 50 status words, 1 schedule starts checked, 0 misses
   bench_catch setup_request_never_reset downlink: FAIL

Sign-off's function checks
--------------------------

At e5af2ae on clean checkouts, ``.ci/run`` with an empty HOME passed in 30 min
(``tests/bench_catch.sh`` ran beside it for its first 14 min). Its ECO's top, and
``signoff run signoff/mbf_cluster.toml --only lock,design,bench,mutants,coverage``
on the base's top, give:

.. list-table::
   :header-rows: 1

   * - Configuration
     - bench
     - coverage, lines / branches
     - mutants, all / control
     - RTL simulation
   * - ``mbf_cluster``
     - PASS, 19 of 19
     - 100% / 100%
     - 90% / 90%
     - 15.7 s
   * - ``mbf_cluster_eco`` (in CI)
     - PASS, 19 of 19
     - 100% / 100%
     - 90% / 90%
     - 12.2 s

The survivors are signoff-33's, 0, 9, 27, 94 and 95 at both tops: the fault above is
not in sign-off's draw, and the new case catches none of them.

Only the faults above were run: ``tests/survivor_runs.sh`` as a whole was not run
again, and the bench's other runs were run on the fault only through sign-off's
bench on the faulty copy, before the commit, where ``core_reset`` alone failed
(18 of 19 items passed).
