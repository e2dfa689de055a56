Density of release 1.3 without fill (density-1)
===============================================

The kit's density deck (``density.drc`` of its KLayout rule decks) was run on
release 1.3's layouts from the build of run signoff-17: the partition's
``build/flow/mbf_tile/final.gds`` and the ECO's top, ``build/eco/mbf_cluster/final.gds``,
which is the hand-off GDS. Neither holds fill. The deck took 31 s on the partition
and 368 s on the top, on four threads. ``scripts/density_report.py`` then gave each
layer's global figure, its least and most covered window and the shares of the
partitions, the banks and the top's own area, deriving the layers as the deck does.

The deck flagged eight global rules at each level, ``AFil.g``, ``M1.j`` to ``M5.j``,
``TM1.c`` and ``TM2.c``, and at the top 76 windows as well: 24 on Metal2, 10 on
Metal3, 18 on Metal4 and 24 on Metal5 under the 25% window minimum.

Partition
---------

The partition (799.68 x 721.98 um) is smaller than a window, so its one window is
the whole layout.

=========  ========  ==========
Layer      Global    Limits
=========  ========  ==========
Activ      34.90%    35 to 55%
GatPoly    22.62%    at least 15%
Metal1     27.75%    35 to 60%
Metal2     9.28%     35 to 60%
Metal3     12.97%    35 to 60%
Metal4     9.57%     35 to 60%
Metal5     8.53%     35 to 60%
TopMetal1  0         25 to 70%
TopMetal2  0         25 to 70%
=========  ========  ==========

Of the Activ, 13.46% of the area lies inside filler cells and 21.44% inside the
other cells. Of the GatPoly, 13.77% and 8.85%. The filler cells give most of the
GatPoly and almost two fifths of the Activ.

Top
---

Over 24 windows of 800 x 800 um at a 400 um step, with windows along the top and
right edges. The last three columns are the shares of the partitions
(2.31 mm2), the banks (1.20 mm2) and the top's own area (0.78 mm2).

=========  ======  ===============  ==============  ==========  ======  =========
Layer      Global  Least window     Most window     Partitions  Banks   Top's own
=========  ======  ===============  ==============  ==========  ======  =========
Activ      32.85%  32.62%           34.12%          34.90%      35.08%  23.32%
GatPoly    21.02%  20.30%           21.98%          22.62%      20.27%  17.41%
Metal1     28.77%  26.40%           31.27%          27.75%      38.41%  16.90%
Metal2     16.91%  10.02%           22.38%          9.28%       38.05%  6.88%
Metal3     21.61%  13.70%           28.21%          12.97%      41.35%  16.74%
Metal4     19.18%  10.76%           25.82%          9.57%       47.86%  3.40%
Metal5     13.28%  8.65%            18.44%          8.54%       21.49%  14.69%
TopMetal1  10.48%  10.02%           11.00%          10.00%      10.20%  12.33%
TopMetal2  5.62%   5.66%            5.85%           5.79%       5.74%   4.96%
=========  ======  ===============  ==============  ==========  ======  =========

The least covered windows are those over the partitions alone, at the bottom of
the die. The banks hold Metal1 to Metal4 of their own at 38 to 48%, and their
Activ at 35%, but only the top's bank straps and wires on Metal5 and above.
Inside the top's own cells the filler cells hold 2.08% of the die in Activ and
the other cells 2.15%.

What this sets
--------------

Every metal layer needs about 25 points of fill at both levels, and TopMetal1 and
TopMetal2 need fill from nothing in the partition. Activ is 0.10 points short in
the partition and 2.15 points at the top, and Activ fill can go only where no cell
stands. GatPoly needs none. The plan's fill section follows from these figures.
The window figures were not taken from the deck, which lists only failing
windows, but from ``scripts/density_report.py``; its global figures equal the
deck's.
