Bank read path on the signed-off top (read-path-1)
=================================================

The bank read path has three register stages. Read data is captured at the bank's
DOUT pins, one of the 32 captured channels is selected into ``sum_a`` beside firing
B's partial in ``sum_b``, and the 17-bit add is registered in the uplink register.
The requirements describe two stages, with the select and the add in one cycle. The
extra stage was set by cluster-cts-1, on a tree whose register skew was about 1.3 ns
and with the platform's Metal5 estimate, under half of the extracted value. This run
judges the decision again on the signed-off top.

``scripts/read_path.tcl`` (``make read-path``) was run on the routed database of
signoff-3 (flow inputs of 87914b9, the layout that sign-off read at 8fcf2c1), with
the flow's slow-corner extraction (``final_slow.spef``, scaled as sign-off scales
it), the built clock tree, the functional constraints and 5% OCV. Its setup slacks
equal sign-off's report for the same endpoints to the picosecond.

=======================================  ===============================  ==========
Path                                     Worst endpoint                   Slack (ns)
=======================================  ===============================  ==========
capture register to ``sum_a``            ``u_bank2.capture[11]`` to       +1.475
                                         ``sum_a[11]``
select register to ``sum_a``             ``select[2]`` to ``sum_a[10]``   +0.068
``sum_a`` and ``sum_b`` to uplink        ``sum_b[1]`` to ``ul_data[29]``  +1.372
merged select and add, one cycle         through ``sum_a[1]`` to          -3.539
                                         ``ul_data[29]``
=======================================  ===============================  ==========

The merged figure is derived for each of the 32 sum registers as if the register
were a wire. It is the uplink endpoint's required time, less the worst arrival at
the register's D pin, less the delay from its Q pin to that endpoint on the worst
path from it. For ``sum_a[1]``: the required time is 10.998 ns, the arrival at D is
9.744 ns and the delay from Q to ``ul_data[29]`` is 4.794 ns, which leaves
-3.539 ns. The clock-to-output and setup of the removed register are not counted,
and neither is its clock skew. The worst 16 registers are all on ``sum_a``, between
-3.539 and +0.087 ns.

The select cycle alone is already the top's critical path. The select register and
the capture registers span both bank rows over about 3.26 mm, and their paths take
6.4 to 7.6 ns from the clock pin to ``sum_a``. The add takes 1.9 to 5.1 ns from
``sum_a`` to the uplink register. Counting only the capture registers, the merged
path through ``sum_a[11]`` (capture arrival 9.364 ns, add 2.898 ns, required
10.998 ns) would still be 1.26 ns late. Repair on a merged netlist would shorten
these paths, but the gap is many times the 0.23 ns that the top's repair after
routing gained in signoff-3 (-0.163 to +0.068 ns).

Decision: the stage stays and ``UPLINK_LATENCY`` stays 26, since the merged path
would miss setup by 3.5 ns against the 0.1 ns margin that restoring the two-stage
structure would need. The plan's pair combiner section, the review table (R17) and
the integration notes give the figures.

Not run: a layout of the merged structure. The figure is derived from the
signed-off layout, whose placement and repair served the three-stage path.
