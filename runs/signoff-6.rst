Closure and release run from a clean checkout of 44a784d (signoff-6)
====================================================================

``make signoff`` and then ``make handoff`` in a fresh clone of 44a784d, at 8
threads a level, with the lock compared. The flow inputs are those of a2a60b9,
whose incremental rerun is signoff-5. 44a784d changes only the hand-off script,
which now fails when a clock or Gray report carries a FAIL line.

``make signoff`` ended with exit status 0 after 98 minutes, and ``make handoff``
with exit status 0 after 5 minutes. Both levels gave ``SIGNOFF PASS`` in the same
invocation, and every own check passed.

==========================  ==============================================================
Step                        Result
==========================  ==============================================================
partition flow              9 minutes, repair round 0 with three registers on branch nets,
                            round 1 clean: setup +0.053 ns, hold +0.051 ns
partition sign-off          ``SIGNOFF PASS``, 28 passed
top flow                    53 minutes, global route -3.778 ns and no overflow, routed
                            -1.996 ns, repair rounds 0 to 3, round 3 clean
top sign-off                ``SIGNOFF PASS``, 30 passed (DRC 20 minutes of it)
own checks                  all seven passed
hand-off                    ``PASS handoff``, 12 files for the partition and 18 for the top
==========================  ==============================================================

From the two sign-off runs::

   SIGNOFF PASS mbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's repair after routing::

   round0: misses slew 22 capacitance 3 setup -1.996 hold 0.104 branch 1
   round1: misses slew 11 capacitance 1 setup -0.711 hold 0.133 branch 0
   round2: misses slew 5 capacitance 3 setup 0.052 hold 0.148 branch 0
   round3: clean slew 0 capacitance 0 setup 0.054 hold 0.149 branch 0

The own checks::

   PASS four_state
   PASS scan_shift
   PASS utilization
   PASS latency: at most 5.979 core cycles from lane pin to delay line, limit 10
   PASS CORE_CLK 11346 pins, latency 2.666 to 3.209 ns, skew 0.544 ns (limits 4.6, 0.7)
   PASS LCLK0      438 pins, latency 1.219 to 1.247 ns, skew 0.028 ns (limits 2.7, 0.5)
   PASS gray_report
   PASS func  slow setup WNS 0.045 TNS 0.000, hold WNS 0.242 TNS 0.000 ns
   PASS shift fast setup WNS 18.633 TNS 0.000, hold WNS 0.009 TNS 0.000 ns

Every figure, repair round and own-check line equals that of signoff-5's rerun of
the same flow inputs, so the flow repeats at 8 threads. The README's targets table
was printed from this build by ``scripts/run_figures.py``.

Findings of the signoff-3 review
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (signoff-3 and its records)
     - After (signoff-6)
   * - bank read path, merged cycle
     - -3.539 ns (read-path-1)
     - -3.790 ns (read-path-3), stage kept
   * - select cycle of the read path
     - +0.068 ns (read-path-1)
     - +0.081 ns (read-path-3)
   * - clock nets with double spacing
     - none at either level
     - 149 trunk nets at the top, 82 in the partition
   * - trunk rule at global route
     - not applied
     - -0.139 ns (clock-trunk-1), no overflow
   * - flat ``CORE_CLK`` skew
     - 0.768 ns (signoff-4)
     - 0.544 ns
   * - top setup / hold, sign-off
     - +0.523 / +0.143 ns (signoff-4)
     - +0.055 / +0.149 ns
   * - longest detailed-routing iteration at the top
     - 34 minutes in one worker (route-stall-1)
     - 4 min 32 s in one thread (4th iteration, 5 markers); repair rounds at most 2 min 38 s
   * - top detailed routing, whole
     - stood still 6 to 45 minutes at a time (signoff-3)
     - 17 minutes

The partition also keeps the tree builder's own rules on 32 nets below its clock
gates. The stall of route-stall-1 was not fixed at its cause (the saturated
central strip). Its longest iteration here ran 4 min 32 s with 4 min 37 s of
processor time, one thread busy while the others waited, so the same symptom was
present in a shorter form, and a longer one may return with other inputs.

Not run in this invocation: crosstalk analysis and the kit's DRC density deck. A
stricter antenna deck, run afterwards on this build's hand-off GDS, fails two gates
behind ``u_tile3`` inputs (antenna-1).

.. image:: pictures/mbf_cluster_route.png
   :width: 640

.. image:: pictures/mbf_tile_route.png
   :width: 320
