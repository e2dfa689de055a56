Mutant survivors after the release builds (mutants-2)
=====================================================

``signoff run --only bench,coverage,mutants`` on both levels, after signoff-1 and
again after signoff-2, with the ``test_mode`` bench run added (7141752) and widened
(a11f368). In that run the lane clocks stop, ``CORE_CLK`` writes every buffer, and
a core reset with lanes stopped 17 words past a multiple of 32 must leave those
tiles without a level warning.

=====================  ===========  ===========  =============
Level                  signoff-1    signoff-2    after a11f368
=====================  ===========  ===========  =============
mbf_tile, all          90.0%        96.7%        96.7%
mbf_tile, control      90.0%        90.0%        90.0%
mbf_cluster, all       not run      90.0%        90.0%
mbf_cluster, control   not run      85.0%        90.0%
=====================  ===========  ===========  =============

Caught now: the lane clock mux select stuck at 0, and ``u_fifo.load`` stuck at 1
in the logic of ``rd_gray``, in the partition and in ``u_tile2`` at the top.

Left, with what was found:

- Partition: ``u_config.load_pending``, ``u_subaperture.frame_done`` and
  ``sums_valid`` never reset. Each clears on the first core edge inside any reset
  of the specified length, since the top holds the inputs that clear it during
  reset. Copies of the three mutants were 0 after the first edge in every reset
  of the ``core_reset``, ``late_lane``, ``lane_reset`` and ``test_mode`` runs.
- Top 94, ``last_done`` inverted after an accepted line: the mutation lands on
  the register's whole next-state input, so it toggles on every cycle without a
  sample, and it is read only on frame cycles, which come 8 cycles apart. A copy
  of the bench that looked inside the design saw 96 to 5,136 frames a run and
  none an odd number of cycles after the one before. It is taken as equivalent;
  the tool's proof did not settle it.
- Top 93, ``u_line_control.frame`` never reset: read only outside the idle state,
  which reset enters; likely equivalent, not shown by a run.
- Top 15, ``u_tile2.u_write_reset_sync.stage2`` never reset: observable with a
  lane reset pulsed while that lane's clock is stopped, with the clock resumed
  after the read side leaves reset. The bench has no such case yet.
- Top 18 (a capture clock gate's scan enable held at 1) and 27
  (``u_tile2.u_config.frame_c0`` never reset) were not examined.

The bench holds twelve runs, the sign-off maximum, so new cases go into existing
runs.
