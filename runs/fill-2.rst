The fill's timing bound (fill-2)
================================

Sign-off's extraction leaves fill out (run fill-1), so an own check, ``make
fill_bound``, bounds what the fill adds: each level's filled database is extracted
twice with sign-off's rules, without fill and with the fill as grounded special
wires, sign-off's own extraction is raised by the rise per layer, and the flat,
clock and Gray checks and the partition alone are timed with the raised extraction
on late paths and sign-off's on early ones (``read_spef -max`` and ``-min``). A
late capture clock against early data then shows in hold, and a late branch
against an early one in skew.

A net's rise as its own figure
------------------------------

The first version took, for each layer, the largest rise of any net of at least
10 um that runs mostly on it, and raised every net by the largest rise of any layer
that it uses. On stand-ins, release 1.3's partition and ECO top with the kit's own
fill setting (run fill-1), the layers' rises were 26 to 36% in the partition and
17 to 51% at the top, and the mean factor 1.34 and 1.41 against a mean measured
rise of 4.5 and 2.5%:

============================  ==================  ==================
Session                       Release 1.3         With the rise
============================  ==================  ==================
flat, func, slow (setup)      +0.054 ns           -2.359 ns
flat, func, fast (hold)       +0.061 ns           +0.012 ns
partition, func, slow         +0.000 ns           -0.474 ns
============================  ==================  ==================

The flat miss is at ``u_pair_combiner.sum_a[6]``, the select stage of the bank
read path, whose nets cross the central strip. Raised each by its own rise, the
same stand-ins passed (flat setup +0.051 ns, hold +0.048 ns). The largest rise of
one net of a few femtofarads was taken for every net of its layer.

Windows
-------

The check now takes a layer's rise as the largest, over windows of 100 um, of the
rise of all the wire on that layer in the window, each net's capacitance with and
without fill spread over its wire by length, and the quiet nets apart from the
others. Each net is raised by its layers' rises, weighted by its wire on each, and
never below its own rise. On this flow's partition with the project's fill, timed
alone with its own constraints:

==========================================  ===========================  ===========
Fill setting                                Rise, other / quiet nets     Func, slow
==========================================  ===========================  ===========
quiet at twice the space                    M2 17.2, M3 18.7, M4 29.8 /  -0.047 ns
                                            10.7, 11.8, 12.1%
Metal1, 4, 5 sparser, ``rst_lane_n`` quiet  16.1, 17.3, 27.2 / 9.6,      -0.022 ns
                                            11.7, 13.3%
``rst_core_n`` quiet                        same / 9.6, 11.7, 10.2%      -0.003 ns
reset synchronizer's pins quiet             same                         -0.002 ns
quiet at three times the space              16.0, 17.3, 26.9 / 5.4,      +0.000 ns
                                            7.7, 6.8%                    (passes)
Metal4 and Metal5 back to pitch 6.5, 7.5    16.8, 18.4, 29.2 / 6.2,      +0.000 ns
                                            7.5, 7.8%                    (passes)
==========================================  ===========================  ===========

Every miss was the recovery into ``u_write_reset_sync.stage2`` from
``rst_core_n``, a 4.0 ns bound that sign-off passes by +0.074 ns. Its first
net, ``net1165``, carries 0.20 pF. The partition's setup of +0.000 ns is the
lockup latch, which borrows. Hold at the fast corner is +0.054 ns against
sign-off's +0.064 ns, and the shift mode passes by over 7 ns.

With the last setting the partition's densities by the script are Metal1 39.0%,
Metal2 35.3%, Metal3 38.2%, Metal4 40.5%, Metal5 42.0%, TopMetal1 27.6%, TopMetal2
29.3% and Activ 36.1%.

The top
-------

The top of run signoff-18 (filled with that run's settings, its flow's own extraction
standing in for sign-off's) rose by at most 28.1% on Metal2, 24.0% on Metal3, 18.3%
on Metal4 and 7.9% on Metal5 in any window. Too few windows hold 500 um of quiet wire
for a quiet rise of their own, so its quiet nets take the others'. Flat timing with
both levels raised then missed setup by 0.830 ns, and by 0.771 ns once nets under
1.5 ns of slack were made quiet as well, at the select stage of the bank read path:

=====================================  ==========  ===========  ==========
Net                                    Wire (um)   Own rise     Raised by
=====================================  ==========  ===========  ==========
``u_pair_combiner.select[1]``          700         1.9%         19.8%
``net6655`` (after a ``buf_4``)        837         1.7%         24.2%
``net6654`` (after a ``buf_1``)        716         2.5%         23.0%
``_1023_``                             569         2.8%         17.2%
=====================================  ==========  ===========  ==========

The path has +0.556 ns without fill; its nets of 0.14 to 0.23 pF are driven by a
flip-flop and single-strength cells, with slews of 1.2 to 1.4 ns. Their own rise is
small, since they run where the routing leaves little room for fill, but the rule
raises them by their layers' worst windows. Raised each by its own rise the path
would pass. The top therefore repairs setup to 0.8 ns rather than 0.05 ns, so that the
flow buffers or sizes such stages; the release run's ``fill_bound`` times the result.
