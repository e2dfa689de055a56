Bank read path on the release top (read-path-2)
===============================================

The bank read path was measured again on the routed top of signoff-4, the clean
``make signoff`` of commit 6cd8401, to bring the figures of read-path-1 to the
release build. ``scripts/read_path.tcl``, the script of ``make read-path``, ran in
OpenROAD with four threads and ``BUILD_DIR`` set to that build, on its final database, its
slow-corner extraction (``final_slow.spef``), the built clock tree, the functional
constraints and 5% OCV. The same script on a second build of the same flow inputs
gave identical reports. The select-cycle slack equals sign-off's worst setup of the
top (+0.52252 ns, ``select[8]`` to ``sum_a[4]``).

=======================================  ================================  ===========  ===========
Path                                     Worst endpoint                    read-path-1  read-path-2
=======================================  ================================  ===========  ===========
capture register to ``sum_a``            ``u_bank0.capture[63]`` to        +1.475       +1.759
                                         ``sum_a[15]``
select register to ``sum_a``             ``select[8]`` to ``sum_a[4]``     +0.068       +0.523
``sum_a`` and ``sum_b`` to uplink        ``sum_b[2]`` to ``ul_data[28]``   +1.372       +1.746
merged select and add, one cycle         through ``sum_a[4]`` to           -3.539       -3.160
                                         ``ul_data[28]``
=======================================  ================================  ===========  ===========

Slacks are in ns, and the worst endpoints are those of read-path-2. From the script::

   worst merged slack -3.160 ns through u_pair_combiner.sum_a[4]$_DFF_P_
   capture_to_select slack 1.759 ns
   select_register_to_select slack 0.523 ns
   select_to_uplink slack 1.746 ns

For ``sum_a[4]`` the uplink endpoint requires 10.576 ns, the arrival at D is
10.270 ns and the delay from Q to ``ul_data[28]`` is 3.466 ns, which leaves
-3.160 ns. Fourteen of the 32 sum registers would miss, all on ``sum_a``. The
select cycle has 0.455 ns more slack than in read-path-1, but a merged cycle would
still miss by more than 3 ns.

Decision: unchanged. The stage stays and ``UPLINK_LATENCY`` stays 26.

Not run: a layout of the merged structure, as in read-path-1.
