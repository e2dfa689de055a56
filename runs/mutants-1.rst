Mutants on the RTL as Yosys reads it (mutants-1)
================================================

``signoff run signoff/mbf_cluster.toml --only mutants`` at 765d90e stopped before
drawing a mutant::

   ERROR mutants      0 of 1 items passed, 66 s
           error run: with no mutant on, run test=workload of mbf_cluster_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL, after: MISS cycle 16919:
           line 2 sample 0 channel 1: sum -1088, expected -534

Every run failed, always on the beam-1 channels, while the same bench passed on the
source. Keeping modules out of the mutant netlist one at a time located the cause:
with ``mbf_tile_config`` kept, every run passed. Its shadow writes used an indexed
part-select whose base was the beam bit (``shadow_c0[7*beam +: 7]``), which the
read_slang front end read differently from Verilator. The writes now use a fixed
part-select per beam (402c703), and the run gave::

   PASS  bench        15 of 15 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 296 s

Six mutants survived and are open for better tests: lost resets of
``u_interpolator.base``, ``u_write_reset_sync.stage2`` and ``u_config.frame_c0``,
the scan enable of a capture clock gate stuck at 1, an inverted ``last_done`` in line
control and the buffer's ``load`` stuck at 1 in the logic of ``rd_gray``.
