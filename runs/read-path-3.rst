Bank read path on the release build (read-path-3)
=================================================

The bank read path was measured on the routed top of signoff-6, the clean
``make signoff`` of commit 44a784d. ``scripts/read_path.tcl``, the script of
``make read-path``, ran in OpenROAD with four threads and ``BUILD_DIR`` set to that
build, on its final database, its slow-corner extraction, the built clock tree, the
functional constraints and 5% OCV, with the method of read-path-2.

=======================================  ================================  ===========  ===========  ===========
Path                                     Worst endpoint                    read-path-1  read-path-2  read-path-3
=======================================  ================================  ===========  ===========  ===========
capture register to ``sum_a``            ``u_bank2.capture[55]`` to        +1.475       +1.759       +1.231
                                         ``sum_a[7]``
select register to ``sum_a``             ``select[8]`` to ``sum_a[11]``    +0.068       +0.523       +0.081
``sum_a`` and ``sum_b`` to uplink        ``sum_b[0]`` to ``ul_data[28]``   +1.372       +1.746       +1.624
merged select and add, one cycle         through ``sum_a[3]`` to           -3.539       -3.160       -3.790
                                         ``ul_data[28]``
=======================================  ================================  ===========  ===========  ===========

Slacks are in ns, and the worst endpoints are those of read-path-3. From the script::

   worst merged slack -3.790 ns through u_pair_combiner.sum_a[3]$_DFF_P_
   capture_to_select slack 1.231 ns
   select_register_to_select slack 0.081 ns
   select_to_uplink slack 1.624 ns

For ``sum_a[3]`` the uplink endpoint requires 10.861 ns, the arrival at D is
9.598 ns and the delay from Q to ``ul_data[28]`` is 5.053 ns, which leaves
-3.790 ns. Fifteen of the 32 sum registers would miss, all on ``sum_a``. The
top was placed again on the partition views of 44ac7fb and its repair rounds
differ from signoff-4's, so the figures move by a few hundred picoseconds
between the builds. In none of the three builds would a merged cycle come within
3 ns of meeting setup.

Decision: unchanged. The stage stays and ``UPLINK_LATENCY`` stays 26.

Not run: a layout of the merged structure, as in read-path-1 and read-path-2.
