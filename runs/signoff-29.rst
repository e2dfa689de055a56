Layout with the fanout guard and the partition feeds, stopped at the top's clock tree (signoff-29)
===================================================================================================

Run signoff-29 is ``make signoff`` from an empty build folder at commit b2296fd, on eight threads,
with the two changes that run signoff-28 called for: the partition's clock gates skip a branch
buffer only while its input net stays within fanout 8, and the partition feeds are inserted by
the pin's plain name and kept.

The partition's repair rounds after routing read, on the extraction raised for the fill, setup
+0.027 ns after routing (round 0, with four branch registers to mend), then -0.090, -0.022 and
-0.060 ns, and stopped for want of progress. The round that mends the branch registers also
repairs setup with buffers whose estimates after routing were optimistic, so each round left the
storage read's paths worse than the routed database. Those paths were the ones of signoff-28:
from a slot's lap bit through the slot mux and the double discard's beat-0 test into a select
tree that reaches every bit and the pointer's Gray logic.

At the top, ``partition feed buffers: 24`` and the spares stage's database holds 24
``partition_feed_*`` instances, each a ``sg13g2_buf_4`` on a two-pin branch net. The feeds'
placement and timing beyond that stage were not looked at.

The run was stopped at the top's clock tree, and run signoff-30 started from an empty build
folder with the elastic buffer's storage read restructured (a102b66): the beat-0 test on every
slot ahead of the slot mux, and the skip choosing last among the values of the read pointer, its
Gray copy and the lap bit. A partition built from that RTL in a scratch build on four threads had
+0.42 ns at the worst storage read on the raised extraction after routing, against the 4.0 ns
bound.
