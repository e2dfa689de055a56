Top clock tree and global route (cluster-cts-1)
===============================================

``mbf_cluster`` through its clock tree and global route on the routed partition's
views, at the RTL of commit 54845f9 (DELAY_DEPTH 8). The run was stopped in global
route, which did not converge.

After the tree, at the slow corner: the partitions' CORE_CLK pins arrive at 1.33 to
1.66 ns, the bank clock pins at 1.79 to 2.28 ns and the top's own registers at 2.81
to 4.14 ns. The skew of the top's registers, about 1.3 ns, is over the 0.7 ns
budget; it comes from the deep gated branches of the bank wrappers. The bank clock
pins lead the wrappers' registers by 1 to 2 ns instead of the planned 0.3 ns. A
tree with a 0.3 ns advance needed 1,331 hold buffers, which the central strip could
not legalise (DPL-0036). Setup::

   WNS -0.469 ns, TNS -0.61 ns, all on u_uplink.ul_data[26..30]

This is the capture-to-uplink path of review finding R9 (bank select, 17-bit add,
uplink register), now past the 0.43 ns allowed before routing. It needs a pipeline
stage between the select and the add, which moves ``UPLINK_LATENCY`` by one cycle.

Global route with the adjustments of a flat design (0.65, 0.5, 0.15) asked for 101%
of the tracks after three iterations (160,110 overflow). With 0.15, 0.15, 0.1 and
0.1 it reached 65% usage and 77,573 overflow, and was still iterating after 100
rounds. Most overflow lies where capacity is zero: the partition abstract blocks
Metal1 to Metal5 over each partition, and the banks block Metal1 to Metal4. A trial
with the abstract written without bloat (Metal5 blocked only at the supply straps)
raised capacity from 490k to 870k tracks and usage fell to 38%, but 55,525 overflow
remained after three iterations. The next run reads the congestion map around the
bank gaps and the south channel before any change to the floorplan.

The project's own checks on this database (``make checks``, 8f50952 and later):

=============  ======  ===================================================================
Check          Result  Figure
=============  ======  ===================================================================
four_state     pass    604 cycles, no control output unknown (RTL and synthesized netlist)
scan_shift     pass    partition 2 chains of 1,623; top 8 chains of 1,822 or 1,823
utilization    pass    mbf_tile 51.2%, mbf_cluster 50.5% after placement
gray_report    pass    worst bit 3.438 ns (u_tile3 read pointer, slow), spread 0.367 ns
clock_report   fail    CORE_CLK 1.787 to 4.128 ns, skew 2.341 ns (LCLKn pass: 0.86 to 0.91 ns)
flat_timing    fail    func setup -1.075 ns, hold -2.965 ns; no hold repair at the top yet
latency        fail    needs a full mbf_cluster sign-off run; the bench's drift run gives 5.979
=============  ======  ===================================================================
