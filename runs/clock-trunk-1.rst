Clock trunks with double spacing (clock-trunk-1)
================================================

The nets above each clock's leaves (loads only buffers, inverters, the lane clock
mux or partition clock pins) take a non-default rule with double spacing on every
routing layer, set after the tree (``clock_trunk_rule``). That is 143 CORE_CLK nets
and 2 nets for each lane clock at the top, and 80 CORE_CLK and 16 LCLK nets in the
partition. Before, the top's tree lost its rule and the partition's had none.

Each level was run from the signoff-3 placement (87914b9) through the tree and
global route, and then through detailed route and the repair rounds, with the
change at 9c35bf0. The top read the signoff-3 partition views.

==========================  ===========  ===========  ==========  ==========
Level and run               Overflow     WNS after    WNS after   WNS after
                                         GR repair    routing     repair
==========================  ===========  ===========  ==========  ==========
mbf_tile, signoff-3         0            -0.285       +0.054      +0.054
mbf_tile, trunk rule        0            -0.304       +0.054      +0.054
mbf_cluster, signoff-3      0            -0.453       -0.163      +0.068
mbf_cluster, trunk rule     0            -0.592       -0.058      +0.053
==========================  ===========  ===========  ==========  ==========

Hold after the repair rounds: partition +0.052 ns (was +0.056), top +0.137 ns
(was +0.125). No GRT-0183 in any global or incremental route.

At global route the top lost 0.139 ns. The trunks lie mostly on Metal3 (19.6 mm
of guides) and Metal2 (8.3 mm), and 279 of their Metal2 gcells are in the bank
gaps, which carry every vertical net between the partitions and the central
strip. A first global route of both tree databases gave 117 mm more signal guides
with the rule, and 64 nets over 0.5 mm longer (``beam_data[69]`` 994 to 3,881 um).
The loss did not survive detailed routing, which ended 0.105 ns better, and the
repair ended 0.015 ns below signoff-3.

Three variants were judged at global route and dropped. Trunks on Metal4 and
Metal5 only: -2.505 ns. Trunk buffers moved out of the bank gaps into the central
strip: -1.009 ns. Both: -2.272 ns and a hold miss of -0.076 ns.

Not run: sign-off of either level with the rule. The figures are the flow's own.
