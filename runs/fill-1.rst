Fill trials on release 1.3 (fill-1)
===================================

Scratch trials of the fill on the layouts of run signoff-17, without running the
flow again: the partition's routed database and GDS, and the base's top read
again with a partition abstract that carries the fill obstructions. They chose
the fill script and its settings. The figures of the flow's own fill are those
of the next sign-off run.

The kit's fill setting
----------------------

OpenROAD's ``density_fill`` with the platform's ``fill.json`` (2 x 5 um shapes,
1.2 um apart, 1 um from other metal) took 3 s on the partition and left it far
short, since the gaps between its wires are narrower than a shape and its spaces:

=========  ===============  ======================================
Layer      kit's setting    0.6 um spaces, shapes down to 1 x 3 um
=========  ===============  ======================================
Metal1     27.75%           40.34%
Metal2     12.33%           22.77%
Metal3     16.54%           28.26%
Metal4     33.79%           51.12%
Metal5     45.71%           66.55% (over the 60% maximum)
TopMetal1  46.30%           46.30%
TopMetal2  46.49%           46.49%
=========  ===============  ======================================

Its shapes are a fixed set of sizes on a grid, it knows no keep-out and it fills
TopMetal over the whole partition, where the top's stripes run. The flow therefore
computes fill with its own script, ``scripts/fill.py``, on the routed layout.

The project's script
--------------------

The free area of each layer, less its space to other metal, is cut across the
layer's direction into pieces at most 5 um long, then pieces wider than 5 um are
cut along it. A first version kept the largest rectangle of each piece, which
left Metal2 at about 28%. Keeping every rectangle of a piece, abutting, gave
Metal2 35.5%, but sign-off's DRC on that layout failed the kit's fill rules where
rectangles met at a neck or a corner:

==============  =======  ================================================
Rule            Markers  Meaning
==============  =======  ================================================
M1Fil.b         690      Metal1 fill less than 0.42 um apart
M2Fil.a1        166      Metal2 fill narrower than 1 um
M2Fil.b         984      Metal2 fill less than 0.42 um apart
M3Fil.a1        106      Metal3 fill narrower than 1 um
M3Fil.b         276      Metal3 fill less than 0.42 um apart
M4Fil.a1        4        Metal4 fill narrower than 1 um
M4Fil.b         9        Metal4 fill less than 0.42 um apart
M5Fil.b         1        Metal5 fill less than 0.42 um apart
==============  =======  ================================================

Opening each piece by the least width (1 um) and leaving out whole pieces that
the fill space, width and notch checks still flag made every piece at least 1 um
wide everywhere. Its rectangles overlap or abut in the database and merge into the
piece in the GDS. On that layout sign-off's ``drc`` (with density), ``lvs`` and
``routing`` passed on the partition, with Metal2 at 45%.

With the spaces raised where the density allowed (Metal1 0.8 um, Metal2 and
Metal3 0.6 um, Metal5 pieces at 7.5 um) the script's own estimate on the partition
was Metal1 42%, Metal2 37%, Metal3 40%, Metal4 45%, Metal5 44%, TopMetal1 35%,
TopMetal2 29% and Activ 35.8%. The script took 27 s on the partition and 4.5 min
on the top. On an earlier setting the top's density deck passed every rule (Activ
35.30%, Metal2 39.11%, TopMetal2 36.47%).

What extraction sees
--------------------

Sign-off's extraction (OpenRCX on the database, with the rules file and cut
resistances of sign-off's own script) gave the same SPEF for the partition with and
without 49,988 fill shapes, apart from its date line. Turned into grounded special
wires, the fill was extracted. The rise of each net's capacitance, over nets of at
least 1 fF:

=====================================  ======  ======  ==========  =====
Fill                                   Mean    Median  99th pct.   Most
=====================================  ======  ======  ==========  =====
kit's setting                          4.5%    3.5%    18.8%       35%
own script, 0.42 um spaces             14.8%   12.6%   50.7%       88%
own script, spaces of the plan         --      8.8%    38.5%       68%
same, quiet nets only                  --      6.8%    --          17.4%
=====================================  ======  ======  ==========  =====

The largest rises are on nets of 1 to 3 fF. Grounded fill is an upper bound on
floating fill. Not run here: the top's extraction with fill, and any timing with the
raised capacitance, which the own check of the release run does.
