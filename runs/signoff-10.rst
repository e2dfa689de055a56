Second full run of the power changes (signoff-10)
=================================================

Run signoff-10 is ``make signoff`` from a clean checkout of commit 9195c50,
eight threads. It carried the partition's trial C3 tree (power-3: 200 um
repeaters and a driver for each stage of the lane side's reset synchronizer)
and the top with release 1.1's clock tree (review finding R30). It was not
taken as a release.

The top passed every check but ``levels``, which fails while the partition's
own run fails. The partition failed one check::

   FAIL  electrical   13 of 19 items passed, 43 s
         fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_correlator.filter[0].sample_clk/X 32 (at most 8), clkbuf_0_u_correlator.filter[1].sample_clk/X 32 (at most 8)

Power-3's trials ran only the ``power``, ``slack`` and ``clocks`` checks, so
this was first seen here. With repeaters every 200 um the tree builder built
the compact gated branches of the correlator (192, 192 and 80 registers) with
no level between their root buffer and their 32, 32 and 16 leaf buffers. The
partition's tree step now copies such a root buffer until each copy drives at
most eight loads, grouped by position and all on the same input net, so the
branch keeps its number of levels. On this run's tree the copies left no
clock buffer over eight. Run signoff-11 carries the change.

Everything else passed, and the top's own clock tree brought the flat figures
back to release 1.1's or better:

.. code-block:: text

   mbf_tile     power_mw=16.915  recovery into the lane side +0.093 ns
   mbf_cluster  power_mw=77.306  setup +0.813 ns  hold +0.150 ns
   PASS CORE_CLK 11346 pins, latency 2.486 to 2.920 ns, skew 0.435 ns (limits 4.6, 0.7)
   PASS u_tile1 rd_gray  latest bit 3.094 ns, spread 0.324 ns (limits 4.0, 1.0)
   PASS func  slow setup WNS 0.057 TNS 0.000, hold WNS 0.284 TNS 0.000 ns
   PASS shift fast setup WNS 18.796 TNS 0.000, hold WNS 0.070 TNS 0.000 ns
   0 marker polygons, 0 over the allowed ratio of 220        (stricter deck, both levels)

.. list-table:: signoff-8 (release 1.1), signoff-9 and signoff-10
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-9
     - signoff-10
   * - power_mw, cluster
     - 110.773
     - 76.989
     - 77.306
   * - power_mw, partition
     - 25.102
     - 17.131
     - 16.915
   * - flat CORE_CLK insertion (ns)
     - 2.666 to 3.209
     - 3.265 to 3.919
     - 2.486 to 2.920
   * - flat CORE_CLK skew (ns)
     - 0.544
     - 0.654
     - 0.435
   * - latest Gray bit (ns)
     - 3.402
     - 4.021
     - 3.094
   * - flat setup / hold (ns)
     - +0.045 / +0.009
     - +0.050 / +0.054
     - +0.057 / +0.070
   * - stricter antenna deck, gates over 200
     - bank 0 A_DIN at 218.2
     - not run to the end
     - none
   * - partition fanout over 8
     - none
     - none
     - 3 clock buffers
