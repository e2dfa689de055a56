Sizing of DELAY_DEPTH
=====================

``DELAY_DEPTH`` is set to the depth whose placed partition comes nearest 16,000
cells. Each depth was synthesized by the project's ORFS configuration and placed
by the project's stages at commit d03a02f. Logic cells exclude buffers and ties.

=======  ===========  ============
Depth    Logic cells  Placed cells
=======  ===========  ============
6        12,489       14,335
7        15,819       18,350
8        15,884       18,256
10       19,314       not placed
12       20,255       not placed
=======  ===========  ============

Depth 7 costs as much as depth 8 because the tap select is built for a power-of-two
tap count. Depth 6 lies 1,665 cells below 16,000 and depth 8 lies 2,256 above, so
depth 6 is nearest. The RTL and its bench still use the default of 8; the change to
6 is open, together with the spec's clamp (8 x DELAY_DEPTH - 9) in the bench's
reference and the golden case, and is listed in ``signoff/pending``.

The first synthesis of the partition, with a one-hot AND-OR tap select, placed
28,700 cells at depth 8; selecting the element by the binary beat (8a76622) took
6,400 cells out with no loss of timing.

The top synthesizes to about 3,500 cells, against the plan's 10,000 to 12,000. The
pair combiner needs far fewer cells than planned (its banks' capture flops and a
32-input select), so the specification's planned top size is corrected, not padded.
