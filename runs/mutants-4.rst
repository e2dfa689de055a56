ECO survivor 93 answered (mutants-4)
====================================

The mutant check of the ECO's configuration (``signoff/mbf_cluster_eco.toml``)
left one survivor in the patched line control::

   note: survivor 93 (control): .../eco/src/rtl/mbf_line_control.v:120: the value after 'end else if (accept) begin' inverted, in the logic of u_line_control.last_done

``make eco-survivor`` now answers it with ``tests/eco_survivor.sh``. The script
takes the patched ``mbf_line_control.v`` from ``make eco-src``, makes each
mutant from it by script, and proves it against the unchanged copy with Yosys
(``read_slang``, ``async2sync``, ``sat -tempinduct``) on the miter
``tests/eco_survivor_miter.sv``. The miter's asserts are an invariant: every
register equal but ``last_done``, a stated relation for ``last_done``, and
all 13 outputs (30 bits) equal. The base case starts in reset, and the
induction must close within 8 steps, so an undecided proof fails. The script then runs
``tests/lockstep.sh`` from the patched copies, with the ECO's bench and its
twelve runs.

The sign-off's mutant
---------------------

The check was run again at ba51eeb with ``signoff run
signoff/mbf_cluster_eco.toml --only mutants -j 4`` (432 s). It passes with the
same survivor::

   PASS  mutants      2 of 2 items passed, 432 s
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The note reads as ``last_done <= 1'b1`` on an accepted strobe, but the
check's mutated netlist (``mutants/mutated.v``) inverts the register's whole
next-state input, as for the base's survivor 94 in mutants-2 and mutants-3::

   assign _2556_ = _2168_ ^ _2620_[93];
   assign _2168_ = _2849_ ? 1'h0 : _2165_;
   assign _2165_ = _3114_ ? _3139_ : _1270_;

``_1270_`` is ``last_done``, ``_2849_`` is ``accept``, ``_3114_`` is
``sample`` and ``_3139_`` is ``next_index == line_len``. The mutant therefore
toggles ``last_done`` on every cycle with neither an accept nor a sample. It is
the lockstep patch ``last_done_inverted`` of the base, which applies to the
patched module with an offset of 25 lines and no fuzz. Both readings were
proven.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Made by
     - Invariant on ``last_done``
     - Result
   * - ``last_done_set_on_accept`` (the note's reading)
     - sed on line 123, one line changed
     - equal unless the phase is ``WAIT_FIRST``
     - equivalent from reset, induction length 1
   * - ``last_done_inverted`` (the netlist's mutant 93)
     - ``tests/cases/mutants/last_done_inverted.patch``
     - in ``SAMPLES``, differs exactly when an odd number of cycles have
       passed since the last frame mark
     - equivalent from reset with even frame spacing, induction length 1;
       different without it
   * - ``last_done_inverted_on_sample`` (control)
     - sed on line 127, one line changed
     - as for ``last_done_inverted``
     - different from reset, with and without even frame spacing

Setting ``last_done`` on an accept is equivalent for every input sequence. The
register is read only in phase ``SAMPLES``, and the first sample, which leaves
``WAIT_FIRST``, loads it in both copies::

   eco_survivor last_done_set_on_accept: equivalent from reset

The netlist's mutant is not equivalent at the module's ports. With frame marks
on consecutive cycles, the reference closes a line after its only sample at
cycle 4 (``frame_status``) where the mutant takes another sample
(``frame_data``)::

  last_done_inverted, difference:
    ** Trying induction with length 4 **
    SAT temporal induction proof finished - model found for base case: FAIL!

It is equivalent when the frame marks of a line in ``SAMPLES`` come an even
number of cycles apart. The miter states this as an assumption
(``EVEN_FRAMES``), and the invariant then closes in one step::

  last_done_inverted, equivalence with EVEN_FRAMES:
    ** Trying induction with length 1 **
    Base case for induction length 1 proven.
    Induction step proven: SUCCESS!
  eco_survivor last_done_inverted: equivalent from reset with EVEN_FRAMES

In the cluster the marks follow ``beat == 7`` in every partition with one
latency, and the beat free-runs. It is loaded again only by a schedule start,
which is decided while no line is active. A line accepted in the two cycles
between that decision and the load is still in ``WAIT_FIRST`` at the load,
because its first mark needs its configuration loaded at a beat 0 and the
partition's pipeline behind it, so its samples fall on the new grid, 8 cycles
apart. This argument was read from the RTL and is not proven. Sign-off's
proof cuts instances out, so it sees the line control's inputs as free and
cannot settle the mutant. Mutant 93 stays a survivor in the sign-off count.

Bad inputs
----------

The inversion on sample cycles alone must fail, and does so on every run of
the script, also under the frame assumption (induction length 5). Named as a
survivor, it makes the script exit 1::

   $ LOCKSTEP=0 tests/eco_survivor.sh last_done_inverted_on_sample
     last_done_inverted_on_sample, equivalence with EVEN_FRAMES:
       SAT temporal induction proof finished - model found for base case: FAIL!
       ERROR: Called with -verify and proof did fail!
   eco_survivor last_done_inverted_on_sample: NOT PROVEN equivalent
   eco survivor: 3 passed, 1 failed

A patched module in which the sed finds no line (``1'd0`` in place of
``1'b0``) fails with ``the edit for last_done_set_on_accept changed 0 lines in
0 places, not one``. An induction bounded below its length ends in ``Reached
maximum number of time steps -> proof failed`` and a Yosys error. Dropping the
``WAIT_FIRST`` exception from the invariant makes the base case fail at cycle
3, one cycle after the accept, so the mutation is live in the register.

Lockstep
--------

.. list-table::
   :header-rows: 1

   * - Lockstep run (seed 1)
     - 12 bench runs, 191,459 cycles
     - ``strobe_start``, 1,920 strobes, 393,597 cycles
   * - ``last_done_set_on_accept``
     - 0 differ, BENCH PASS in each
     - 0 differ
   * - ``last_done_inverted``
     - 0 differ, BENCH PASS in each
     - 0 differ
   * - ``last_done_inverted_on_sample`` (control)
     - 71,726 differ, each run different
     - 13,120 differ

The runs take every source from ``build/eco/src``, so the bench is the ECO's
own, with the new pairing rule. The bench verdict is the reference copy's.
The whole script took 19 min 33 s on four threads, almost all of it in the
three lockstep runs::

   lockstep last_done_inverted: 13 passed, 0 failed
   lockstep last_done_set_on_accept: 13 passed, 0 failed
   lockstep last_done_inverted_on_sample: different as it must
   eco survivor: 8 passed, 0 failed

``tests/lockstep.sh`` gained ``PATCH`` and ``DESIGN`` so that it can run a
patch by path with the bench runs of ``build/eco/design.json``. Without them
it runs as before: the base's ``last_done_inverted`` gave 13 passed, 0 failed
after the change.

Not run
-------

Only the mutant check of the ECO's configuration was run, not its other
checks, and the survivor's count is unchanged. The even frame spacing in the
cluster is argued, not proven. Lockstep ran with seed 1 only, and of the
base's lockstep runs only ``last_done_inverted`` was repeated after the change
to ``tests/lockstep.sh``. Nothing here is in CI.
