Top extraction, wire estimates and repair after routing (cluster-route-2)
==========================================================================

signoff-1 left the top 0.566 ns short of setup, with 125 slew and 21
capacitance pins over their limits, while the flow's own report on the same
database read +0.084 ns and no miss. These runs found why and changed the flow
from commit 4cf6434 on. The layouts are from ``build/lead`` trials on the
partition views of signoff-1.

Extraction
----------

The flow extracted once, at the nominal rules, and read that file at both
corners. Sign-off extracts with the same rules but writes its slow file with
``*C_UNIT 1.12 PF`` and its fast file with ``0.88 PF``, and sets the cut
resistances to 20 ohm for Via1 to Via4 (the technology LEF gives 2). Read into
the flow's own timing session, signoff-1's slow file gave exactly sign-off's
figures (-0.566 ns, 125 slew and 21 capacitance pins, hold +0.138 ns). The flow
now extracts in a session of its own (``flow/scripts/extract.tcl``) with the same
cut resistances, and writes the corner files with the same factors
(``CUT_RESISTANCE``, ``EXTRACT_CAP_SCALE``). The partition's timing views are
written from its corner files too.

Wire estimates
--------------

With the corner files, signoff-1's routed top read -6.756 ns before its repair,
so placement, the tree and global routing had not seen the long nets as they
route. A least-squares fit of each routing layer's capacitance per micron to
the nominal extraction of 9,870 signal nets of signoff-1's top
(``flow/scripts/fit_wire_rc.py``, median error 12.8% a net) gave:

========  ======================  =============
Layer     platform setRC (fF/um)  fitted (fF/um)
========  ======================  =============
Metal2    0.169                   0.167
Metal3    0.183                   0.206
Metal4    0.166                   0.143
Metal5    0.086                   0.232
========  ======================  =============

The top routes a third of its wire on Metal5, over the partitions and along the
strips, where the platform's figure is under half the extracted one. The top
now reads the fitted figures, scaled to each corner
(``flow/mbf_cluster/wire_rc.tcl``, ``WIRE_RC``); the partition keeps the
platform's. On the same netlist and partition views, after detailed routing and
on the corner extraction:

=====================================  ================  ================
Figure                                 signoff-1 flow    fitted estimates
=====================================  ================  ================
setup, slow                            -6.756 ns         -0.424 ns
hold, fast                             +0.103 ns         +0.085 ns
slew / capacitance pins over           104 / 26          27 / 11
=====================================  ================  ================

The remaining -0.424 ns is on ``u_uplink.ul_data[30]``, whose data path carries
three hold delay cells (2.3 ns) that global routing's hold repair added: its
estimate put the ``ul_data`` registers' clock 0.4 ns later than extraction
does.

Repair after routing
--------------------

The repair on the extracted wires ran once, and its result was never judged on
a fresh extraction. The resizer also gave every net that it created or changed
no wire at all (EST-0027), since only the SPEF annotated the session, so its
buffers came out worse once extracted: one round on signoff-1's top took the
slew misses from 104 to 159. Each round is now a session of its own
(``flow/scripts/eco_round.tcl``): placement estimates stand in for the changed
nets and the extraction for the rest, the result is routed, extracted at both
corners and judged, and rounds go on while a limit or a slack is missed
(``ECO_ROUNDS`` = 3). Legalizing with every other cell locked cut the nets to
route again from 2,099 to 159, and incremental global routing from over 20
minutes (stopped) to seconds.

Detailed routing at the top still stands still, with one thread busy in a maze
search of a 'guides tiles' iteration, for 6 to over 30 minutes at a time. The
cause inside the router was not found.
