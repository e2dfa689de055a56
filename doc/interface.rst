Interface specification
=======================

The cluster ``mbf_cluster`` takes the samples of 64 array elements from four
ADC tiles, forms two receive beams per tile, compresses each beam with a
length-8 Golay complementary pair, and sends the sum of a firing A line and a
firing B line up the cable as eight channels. This document fixes what is seen
at the ports of ``mbf_cluster`` and at the boundary of the partition
``mbf_tile``, cycle by cycle where a bench needs it. The reference model in
``model/`` computes the uplink stream from these rules.

All times are in cycles of ``CORE_CLK`` (period 8.680 ns) unless a lane clock
is named. A frame is eight core cycles, one sample period.

The RTL that implements this specification is frozen at commit f927469. A later
change to the RTL, or to a rule here that the RTL follows, needs a reason from a
report, a review finding or a failing test, named in its commit. Release 1.3
changes the pairing rule by a metal-only change on the routed top, whose RTL
change is a patch to the frozen RTL (Design plan, Strobe-phase change).

Ports of mbf_cluster
--------------------

=====================  =====  =========  ===============================================
Port                   Dir    Clock      Function
=====================  =====  =========  ===============================================
``CORE_CLK``           in     n/a        core clock, 115.2 MHz
``rst_core_n``         in     async      core reset, active low
``LCLKn``              in     n/a        lane clock returned by tile n (n = 0 to 3)
``laneN_data[23:0]``   in     LCLKn      two element samples per word
``laneN_valid``        in     LCLKn      word is written into the elastic buffer
``laneN_frame``        in     LCLKn      word is beat 0 of a frame
``rst_laneN_n``        in     async      lane n reset, active low
``dl_data[7:0]``       in     CORE_CLK   downlink byte
``dl_valid``           in     CORE_CLK   downlink byte is valid
``dl_strobe``          in     CORE_CLK   firing strobe, one-cycle pulse
``ul_data[31:0]``      out    CORE_CLK   uplink word
``ul_valid``           out    CORE_CLK   uplink word is valid
``test_mode``          in     static     1 in scan test, 0 in functional mode
``scan_en``            in     TEST_CLK   scan shift enable
``scan_in[7:0]``       in     TEST_CLK   scan chain inputs
``scan_out[7:0]``      out    TEST_CLK   scan chain outputs
=====================  =====  =========  ===============================================

In functional mode ``test_mode`` and ``scan_en`` are held at 0. ``scan_out``
is 0 in the RTL, where no chain exists yet.

Lane words
----------

A lane delivers one 24-bit word per ``LCLKn`` rising edge while
``laneN_valid`` is 1. A frame is eight consecutive words, beats 0 to 7, and
``laneN_frame`` is 1 on beat 0 only. Beat b carries element 2b in bits 11:0
and element 2b+1 in bits 23:12, both 12-bit two's complement. Elements are
numbered 4 x row + column within the tile (row and column 0 to 3).

Each valid word is written into the tile's elastic buffer on the edge that
samples it. A word with ``laneN_valid`` = 0 is not written and the write
pointer does not advance. The lane's frames are expected to be contiguous and
to carry the same sample numbers as the other lanes, because all tiles sample
at the same instant.

Elastic buffer and alignment
----------------------------

Each tile has a 16-word buffer written in its ``LCLK`` domain and read in the
core domain. A stored word holds the 24 data bits, the frame bit and a lap
bit, which is bit 4 of the 5-bit write pointer that wrote it. The read side
compares the lap bit with bit 4 of its read pointer, so a word that was not
yet written (underflow) or already overwritten by the next lap (overflow)
is detected when it is read. The write side's reset sets every stored lap bit
to 1, so a slot not written since the reset fails the first lap's test.

The core side sees the write pointer through a Gray-coded two-flop
synchronizer. A word is *visible* when the synchronized write pointer is ahead
of the read pointer by 1 to 16 words, in their 5-bit difference, so a read
pointer that has run ahead of a stopped lane sees nothing until the lane has
written past it. A tile *reads* the word at its read pointer by taking it into
its read register at the end of a cycle. The word in the read register is the
tile's *head*, so a word that becomes visible in cycle V and is read at once
is the head in V + 1.

Line control runs a beat counter ``align_beat`` (0 to 7) common to all
tiles. A tile is either *waiting* or *running*.

Waiting tile
  It discards its head and reads the next word in every cycle in which a word
  is visible, and discards two words in a cycle when two are visible, so that
  a backlog left by a slip or a dropout drains. A double discard never takes a
  beat-0 word with a matching lap bit; that word becomes the head. The tile
  keeps a head that is beat 0 with a matching lap bit during the hold window,
  the five cycles before a join cycle, so a beat-0 word that becomes visible
  in one of the six cycles before a join cycle is the head in the join cycle.
  A join cycle is a cycle in which the schedule runs and ``align_beat`` = 0. A
  waiting tile whose head in a join cycle J is beat 0 with a matching lap bit
  takes it there and is running from then on. One whose head in J + 1 is a
  fresh beat-0 head (below), so that the word became visible in J, takes it
  there and is running *one beat behind* from then on.

Running tile
  It reads one word in every cycle, without regard to the synchronized write
  pointer. Its head in a join cycle, or in the cycle after one when it runs one
  beat behind, must be beat 0 and every other head must not be. Every head must
  have a matching lap bit, and its word must have been visible when the tile
  read it or in the cycle after, in which it is the head. A tile running on the
  join cycles therefore keeps running while its lane walks from J - 1 into J
  within the lane spread. A word that fails a test is read and discarded, zeros enter the delay lines in
  its place, and the tile is waiting again from the next word on, with its
  dropout status set. A tile running one beat behind writes each word into the
  delay lines a cycle after the others, and reads the same sample index.

When a lane stops, because its clock stops or its valid is 0, its running tile
reads on into slots that the lane has not written. If the lane writes its next
word into the slot after its last one and that word is visible by the cycle in
which the tile's head holds it, the tile takes the following words in place of
the lost ones, early by the length of the gap, until a beat-0 test fails, which
takes at most eight words. Otherwise the tile drops out at that slot, on its
lap bit or because the word was not visible by then, and its read pointer has
then passed that slot, so the lane's first word after the stop is never read.
A word that the lane writes in the cycle in which the tile reads it becomes
visible two cycles later at the earliest, so the tile drops out whatever the
word read holds. Either way
the tile rejoins with the first beat-0 word after the failing or unread word.

While a tile waits, or while its lane or the core is in reset, zeros enter
its delay lines in place of its elements, and the cluster keeps emitting on
schedule.

The lanes must keep their beat-0 words within the *lane spread* of three
cycles: from a schedule start until the schedule stops, the beat-0 words of
any two lanes, at any two times, become visible within three core cycles of
each other. This holds when the times at which their write pointers reach the
first synchronizer stage lie within three cycles of each other, which covers
one cycle between the lanes at the start and a walk of up to one period per
lane in either direction (Integration notes, LCLK).

A beat-0 head with a matching lap bit is *fresh* in the cycle after the one
in which it became visible, when the tile read it at once. The schedule starts
when no tile is running, no line is active (a line no longer counts in the
cycle of its status word) and a waiting tile shows a fresh beat-0 head. The
cycle in which that word became visible is t = 0. A head that a tile held, or
read behind a backlog, does not start the schedule. The start is decided in
t = 2, and no start is taken again until the schedule stops. If a waiting tile
shows a fresh beat-0 head that became visible in t = 1, 2 or 3, the first
join cycle is t = 12, and otherwise t = 11. The first join, or a later one,
takes every tile whose lane is within the lane spread. From its first join
cycle on, the schedule runs until no tile has been running for two cycles and
no line was active in the cycle before, but it never stops in a join cycle or
in the cycle after one. It then starts again as above, with t = 0 no earlier
than the cycle in which it stopped. A line whose tiles all drop out therefore keeps its frames to the
end, with zeros. Where a schedule starts, ``align_beat`` is loaded with 1 for
t = 3 and again with 2 or 3 for t = 6, so that no beat 0 falls in t = 3 to 5
and the frame that spans the loads can repeat or skip beats. That frame and every
earlier one are not defined by the arithmetic below, and no line can take
that frame as a sample, since a strobe early enough to do so holds the start
off.

A double discard moves the read pointer by two in one cycle, so the write
side's synchronized copy of it can be off by one for a cycle. The write side
uses that copy only for the level warning (Design plan, Alignment and
latency).

A tile that leaves its own reset, or that dropped out, joins alone in a later
join cycle J of the running schedule, with the first beat-0 word that is its
head in the hold window or in J itself, or one beat behind in J + 1 with a
fresh beat-0 head. It then reads the same sample index as the running tiles.
That beat-0 word must become visible in one of the cycles J - 6 to J: in
J - 6 to J - 1, at the end of the last of which the running tiles read their
own beat-0 word, for a tile running on the join cycles, and in J for one
running one beat behind. A beat-0 word that becomes visible in J + 1 or later
is discarded in the cycle after, so a late tile never carries a frame to the
next join cycle. It stays waiting, with its status showing it, as does a tile
whose beat-0 word becomes visible before J - 6. The first join placed the
lanes that started the schedule so that every lane within the lane spread
rejoins. A lane at the bound of the spread can fall on either side of it,
depending on how its synchronizer resolves.

Latency and occupancy
~~~~~~~~~~~~~~~~~~~~~

The latency of a lane word is counted from the ``LCLKn`` edge at the pin that
writes it to the core edge that writes it into the delay lines. It is at most
9 cycles plus the time from that pin edge to the write pointer's arrival at
the first synchronizer stage (4.0 ns at most), so under 10 cycles, for every
word of every running lane within the lane spread. The buffer holds at most 6
words that the read side can see in any running or waiting state, so it never
overflows while its lane writes contiguous frames.

The channel-0 uplink word of sample s of a B line is valid exactly
``UPLINK_LATENCY`` cycles after the cycle in which beat 0 of frame s is
written into the delay lines, where ``UPLINK_LATENCY`` is given in the table
of fixed latencies below. A bench finds the delay-line entry of every word
from this figure.

Beamforming
-----------

For tile t, element e and frame n, let x[e, n] be the element's 12-bit
sample, or 0 if the tile was not running when the frame was read. Each tile
forms two beams k = 0 and 1. Each beam has four coefficients, held in active
registers during a line:

=======  =====  ================================================
Field    Bits   Meaning
=======  =====  ================================================
``C0``   7      base delay, unsigned, in eighths of a sample
``SX``   6      steering across columns, signed, eighths per half pitch
``SY``   6      steering across rows, signed, eighths per half pitch
``FC``   6      focus, signed, quarter eighths per square half pitch
=======  =====  ================================================

With col = e mod 4, row = e div 4, u = 2 col - 3, v = 2 row - 3 and
r2 = u\ :sup:`2` + v\ :sup:`2`, the delay in eighths of a sample is::

   d = C0 + SX*u + SY*v + floor(FC*r2 / 4)

clamped to 0 .. 8*DELAY_DEPTH - 9 (0 to 39 at DELAY_DEPTH = 6). With tap =
floor(d / 8) and f = d mod 8, the interpolated element sample is::

   y[e, k, n] = x[e, n - tap]*(8 - f) + x[e, n - tap - 1]*f

The subaperture sum of beam k is::

   bs[k, n] = floor((sum over e of y[e, k, n] + 8) / 16)

a 16-bit signed value that never overflows. The Golay correlator is a matched
filter with code a = (+1, +1, +1, -1, +1, +1, -1, +1) on A lines and
b = (+1, +1, +1, -1, -1, -1, +1, -1) on B lines, indexed 0 to 7, where the
code, like shift, is the one active for frame n::

   c[k, n] = sum over j = 0..7 of code[7 - j] * bs[k, n - j]
   p[k, n] = sat16(floor((c[k, n] + h) / 2^shift)),  h = 2^(shift-1), or 0 for shift 0

where shift is the active ``corr_shift`` (0 to 3) and sat16 saturates to
-32768 .. 32767. The delay lines and correlators run in every frame,
whether or not a line is active, so the samples of a line depend on the
frames before its first sample. Within a frame the code and coefficients are
those that were active when the frame entered the delay lines.

The channel number is c = 2t + k.

Lines and the pair combiner
---------------------------

A firing strobe starts a line of ``line_len`` + 1 samples, numbered 0 up. An A
line stores p for every channel and sample in the banks. A B line reads them
back and emits, for every sample s and channel c::

   sum[c, s] = p_B[c, s] + p_A[c, s]

a 17-bit signed value, or p_B[c, s] alone when the B line is unpaired. A B
line is paired when all three of these hold:

1. the line before it was an A line of the same length that ran to its end
   after the last core reset;
2. its strobe was sampled a whole number of frames after the A line's strobe,
   S_B - S_A = 8k for edges S_A and S_B that sampled the two strobes;
3. no schedule start set the frame grid again at an edge R with S_A < R
   before the B line's sample 0 (see Frame grid and strobe phase).

Any other B line is unpaired. It emits p_B alone and sets bit 29 of its status
word. Release 1.3 pairs by all three conditions. Releases 1.0 to 1.2 check the
first condition only, and pair a B strobe in any phase.

A strobe (``dl_strobe`` = 1 for one cycle) is accepted when no line is active.
Its role, A or B, is the one that the last firing-setup packet set (A after
reset). On acceptance ``line_len`` and ``corr_shift`` are latched, the tile
coefficients are copied from their shadow registers to the active ones, and
the code is chosen. The tiles apply them from the first frame whose beat 0 is
written into the delay lines ``STROBE_LEAD`` cycles or more after the cycle in
which ``dl_strobe`` was 1, and that frame is sample 0. A line is active from the cycle after
its strobe until the cycle in which its status word is on the uplink. A strobe
during an active line is ignored and counted as a strobe error.

Frame grid and strobe phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat-0 delay-line writes of a cluster fall on a grid of ``CORE_CLK``
edges E_n = G + 8n, n being the frame. The grid is set when the schedule
starts, by the lane that starts it: if that lane's clock writes the beat-0
word that makes t = 0 in the cycle that begins at edge Q, the grid edges are
Q + 7 + 8k when the first join is at t = 12 and Q + 6 + 8k when it is at
t = 11, each one later when the write is too close to edge Q + 1 for the
synchronizer to be sure. After a core reset, until the first schedule start,
the grid edges are the edges that begin cycles 3 + 8n, cycles numbered as in
Resets. For the strobes, a schedule start sets its grid
at edge R, the edge that begins its cycle t = 6 (cycles numbered as in Elastic
buffer and alignment): a strobe sampled at R or later is timed on the new grid.
A strobe sampled at t = 0 or t = 1 is accepted before the start is decided and
holds it off, since no schedule starts while a line is active. One sampled at
t = 2, 3, 4 or 5 is accepted after the start is decided, and its line takes
the frame of the first join as sample 0, whose beat 0 enters the delay lines
7 to 11 cycles after the strobe. The grid then holds until the next schedule
start, also while the schedule is stopped, and lane drift changes only the
latency. The uplink shows it: each status word, and the channel-0 word of each
sample of a B line, is on the uplink ``UPLINK_LATENCY`` cycles after a grid
edge.

A strobe sampled on edge S makes frame n sample 0 when
E_n - ``STROBE_LEAD`` - 7 <= S <= E_n - ``STROBE_LEAD``, and sample s is frame
n + s. Sample s of an A line and of its B line lie equally far from their
strobes only when the two strobes are a multiple of 8 cycles apart and the
grid was not set again between them, which shows as status words a multiple
of 8 cycles apart. The controller must strobe the firings of a pair so.

Release 1.3 checks this when it accepts a B strobe, by conditions 2 and 3 of
the pairing rule (Lines and the pair combiner). The cases below follow from
them:

- Where the strobes fall against the beat-0 writes does not matter. Two
  strobes in the same phase, a strobe in the cycle of a beat-0 write among
  them, choose sample 0 equally far from themselves.
- A lane stop that leaves another tile running, or a lane reset of some of the
  tiles, leaves the grid in place, and the pair is kept. Lane drift moves no
  grid edge either.
- When every tile stops between the strobes, the schedule stops. If it starts
  again, its start sets a new grid at edge R, and the B line is unpaired, even
  when the new grid falls on the old one. This holds for a B strobe sampled at
  R or later, and for one sampled at t = 2 to 5 of the start. Such a B line
  takes its samples on the new grid, and its status word shows bit 29. If the
  B strobe comes while the schedule is stopped, no later than t = 1 of a
  start, it holds the start off, the grid is unchanged, the B line is paired,
  and its samples carry zeros from the stopped tiles. No schedule can start
  while the B line is active.
- An A strobe sampled at t = 2 to 5 of a schedule start also takes its
  samples on the new grid, and the next B line is unpaired, since the grid is
  set at R, after the A strobe. An A strobe sampled at R or later stands on
  the new grid like any other, and one sampled no later than t = 1 holds the
  start off.
- A core reset between the strobes clears condition 1, so the B line is
  unpaired. A lane reset changes the pairing only through a schedule start.
- A strobe ignored during an active line, or in cycles 1 to 4 after a core
  reset, is no strobe for the rule.

Releases 1.0 to 1.2 pair the lines without checking the phase, and a B strobe
in another phase adds A samples up to 7/8 of a sample away from the B samples,
so the Golay sidelobes do not cancel. Clusters that take one strobe choose the same frame of their
tiles, which sample at one instant, only when the strobe lies within that
frame's eight strobe cycles in every cluster. Their grids differ with the
lane phases at their schedule starts, and the controller places the strobe
from the grids that their uplinks show.

Bank layout
~~~~~~~~~~~

Eight single-port banks of 512 words x 64 bits hold firing A's partials. Sample
s of channel c is in bank 4h + s[10:9], with h = c div 4, at address s[8:0],
bits 16(c mod 4) + 15 down to 16(c mod 4). An A line writes two words per
sample, one in each half, and a B line reads two. The banks have no reset and
their contents are unknown until an A line writes them. An A line and the B
line after it never access a bank in the same cycle, because a strobe is only
accepted after the previous line's status word.

Uplink
------

``ul_valid`` is 1 for one cycle per word. ``ul_data`` is 0 whenever
``ul_valid`` is 0.

Data word (B lines only):

======  ======================================
Bits    Field
======  ======================================
31      0 (data word)
30:14   sum[c, s], 17-bit two's complement
13:11   channel c
10:0    sample index s
======  ======================================

The eight words of a sample leave in eight consecutive cycles in channel order
0 to 7, and the samples of a B line follow one another without a gap, so a B
line of N samples takes exactly 8N cycles from its first data word to one past
its last.

Status word, one after every line, A or B, in the cycle in which the
channel-0 word of sample ``line_len`` + 1 would be on the uplink, which for a
B line is the cycle after its last data word:

======  ============================================================
Bits    Field
======  ============================================================
31      1 (status word)
30      role of the line: 0 A, 1 B
29      1 if the line was an unpaired B line
28:25   tile n running (bit 25 + n) in the cycle of the status word
24:21   tile n was not running in some cycle of the window below
20:17   tile n dropped out (lap or frame error) during the line
16:13   tile n write-side level warning seen during the line
12:9    packet errors since the last status word, saturating at 15
8:5     strobe errors since the last status word, saturating at 15
4:0     line number, the count of accepted strobes modulo 32, 1 for the first
======  ============================================================

Let W be the cycle in which the status word is on the uplink. Bits 28:25
give the tiles' state two cycles before W. They count a tile as running from
the cycle after its join cycle. The sticky fields 24:13 cover
the tiles' states from the cycle of the accepted strobe to two cycles before
W. A strobe error counts in this word when its strobe was on ``dl_strobe`` in
cycle W - 2 or earlier, and a packet error when the packet's check byte, or
its 32nd empty cycle, was on the ports in cycle W - 3 or earlier. Later
errors count in the next status word.

Downlink
--------

Bytes arrive on ``dl_data`` with ``dl_valid`` = 1; other cycles carry nothing.
A packet is::

   0xA5, command, length, payload[0 .. length-1], check

where check is the XOR of command, length and every payload byte. Bytes
other than 0xA5 between packets are discarded without an error.

=========  ======  ==============================================================
Command    Length  Action
=========  ======  ==============================================================
0x01       3       register write: address, data[15:8], data[7:0]
0x02       1       firing setup: payload bit 0 is the role of the next strobes
                   (0 A, 1 B); bits 7:1 are ignored
=========  ======  ==============================================================

A packet takes effect in the cycle after its check byte. It counts as a
packet error, and has no effect, when its check byte is wrong, its command is
unknown, its length is not the command's, or its register address is not in
the map. Apart from a cut-off, the decoder reads exactly length + 4 bytes
per packet, whatever the length says.

A packet is cut off when 32 consecutive cycles pass without a byte after one
of its bytes and before its check byte. It is dropped with a packet error, and
the decoder waits for 0xA5 again. A gap of 31 cycles is allowed.

``dl_strobe`` is independent of packet framing. A strobe during a packet is
handled at once, with the role from the last completed firing-setup packet.
A firing-setup packet whose check byte is on the ports in cycle c sets the
role for strobes from cycle c + 2 on, and a strobe in cycle c + 1 still takes
the old role. Register writes follow the same rule.

Registers
~~~~~~~~~

==============  ===========  =======  ===========================================
Address         Name         Reset    Function
==============  ===========  =======  ===========================================
0x00            line_len     2047     bits 10:0, samples per line minus 1
0x01            corr_shift   3        bits 1:0, correlator output shift
0x10 + 8t + 4k  C0 of t, k   0        bits 6:0
0x11 + 8t + 4k  SX of t, k   0        bits 5:0
0x12 + 8t + 4k  SY of t, k   0        bits 5:0
0x13 + 8t + 4k  FC of t, k   0        bits 5:0
==============  ===========  =======  ===========================================

Data bits above a field are ignored. All registers are shadow registers: a
write lands at once, and the value is used from the next accepted strobe on.
A write that takes effect in the same cycle as a strobe's copy is used from
the strobe after, since the copy takes the shadow value before the write.
Writes during a line therefore never change that line.

Resets
------

Every reset is active low and asynchronous at its port. ``rst_core_n`` clears
its registers asynchronously and is released synchronously to each clock that
it clears. ``rst_laneN_n`` is synchronized into ``CORE_CLK`` at both edges, so
it changes a core register only at a clock edge while the rest of the core
runs. No register value or port behaviour depends on the state before the
reset.

``rst_core_n`` clears the whole core domain: the decoder, line control,
combiner, uplink, every tile's core side and delay lines, and, through a
reset synchronizer, the write side of every elastic buffer. The uplink is
idle while it is asserted. Count the cycles after the release from 1, cycle 1
being the one that starts at the first rising ``CORE_CLK`` edge that samples
``rst_core_n`` high. Bytes and strobes in cycles 1 to 4 are ignored and not
counted as errors, and those from cycle 5 on count. Registers return to their
reset values, and so do the active copies of the tile fields and corr_shift,
with code a. The role returns to A, and the next B line is unpaired.

``rst_laneN_n`` passes through a two-flop synchronizer on ``CORE_CLK`` in tile
n, and the synchronized lane reset clears both sides of the tile's elastic
buffer. Number the ``CORE_CLK`` edges from the first that samples
``rst_laneN_n`` low as edge 1. The synchronized lane reset falls at edge 2.
From then on it clears the write side asynchronously, through the lane side's
reset synchronizer, and it clears the read side and the frame aligner
synchronously at edge 3, so that the read side ignores the storage and the
write pointer while the write side is cleared. Until edge 3 the tile's head
counts for a schedule start, so a beat-0 word that became visible before edge
2 and was read at once can start it. A word that becomes visible after edge 2
is cleared before it is read. Zeros enter tile n's delay lines from edge 3 on, and lane words sampled after edge 2 are not written.
Tile n stops running and its elements are zeros until it joins again as
described above. The other tiles, the schedule and any active line are not
disturbed. On release, the synchronized lane reset rises at the second
``CORE_CLK`` edge that samples ``rst_laneN_n`` high. The first lane word
written after it is the one sampled on the third ``LCLKn`` edge after that
core edge, or on the fourth when an ``LCLKn`` edge falls too close to the core
edge for the lane side's reset synchronizer to be sure, and the lane's first whole frame from that word on joins, within
the join window described above. After a release of ``rst_core_n`` the lanes
start writing within four ``LCLKn`` edges of the fourth ``CORE_CLK`` edge.

Minimum lengths, which give each synchronizer and pipeline in the path time
to clear:

================  ============================================================
Reset             Minimum low time
================  ============================================================
``rst_core_n``    4 cycles of ``CORE_CLK`` and 4 cycles of every ``LCLKn``
``rst_laneN_n``   4 cycles of ``CORE_CLK``
================  ============================================================

At 4 cycles of ``CORE_CLK`` the synchronized lane reset is low for at least 3
cycles, long enough for the read side's write-pointer synchronizer to pass
the cleared pointer before the read side is released.

All clocks run during a core reset. A lane clock may be stopped while the reset of
its own lane is asserted and the core reset is not. The synchronized lane reset
clears the write side without an ``LCLKn`` edge, so the read side, once released,
sees no word of that lane until the lane writes again. The first word written is
still the one sampled on the third ``LCLKn`` edge after the synchronized release,
however late the clock returns. Resets may overlap in any order.

Test mode
---------

With ``test_mode`` = 1 every lane clock is replaced by ``CORE_CLK`` inside the
partition, the reset synchronizers pass their reset port straight through,
the lane side takes ``rst_laneN_n`` in place of the synchronized lane reset,
and every term by which one domain resets another is held inactive, so every
asynchronous reset pin follows a reset port. With ``scan_en`` = 1 the scan
chains shift on ``CORE_CLK`` (``TEST_CLK``, 25 MHz). Chain 2n and 2n+1 pass
through tile n, and the top's own registers lead each chain. After a core
reset in test mode, bytes and strobes count from cycle 3.

Partition boundary
------------------

``mbf_tile`` is placed four times. Its ports, south edge first:

======================  =====  ==============================================
Port                    Dir    Function
======================  =====  ==============================================
``LCLK``                in     lane clock
``lane_data[23:0]``     in     lane word
``lane_valid``          in     lane word valid
``lane_frame``          in     beat 0 marker
``rst_lane_n``          in     lane reset
``CORE_CLK``            in     core clock
``rst_core_n``          in     core reset, registered in the top
``cfg_valid``           in     shadow register write
``cfg_addr[3:0]``       in     0 to 7: {beam, field}; 8: corr_shift
``cfg_data[6:0]``       in     write data
``align_beat[2:0]``     in     schedule beat
``align_sched``         in     schedule running
``fire_load``           in     copy shadow to active, choose the code
``fire_code``           in     0 code a, 1 code b, with ``fire_load``
``align_head0``         out    waiting, with a visible beat-0 head
``align_running``       out    running
``beam_valid``          out    one cycle per frame
``beam_first``          out    this frame is sample 0 of a line
``beam_data0[15:0]``    out    p of beam 0
``beam_data1[15:0]``    out    p of beam 1
``stat_running``        out    running
``stat_dropped``        out    one-cycle pulse on a lap or frame error
``stat_level_high``     out    write-side level warning, synchronized
``test_mode``           in     test mode
``scan_en``             in     scan enable
``scan_in[1:0]``        in     scan chains
``scan_out[1:0]``       out    scan chains
======================  =====  ==============================================

The write-side level warning is 1 while the write side, using its synchronized
copy of the read pointer, counts 12 to 16 words in the buffer. A count above 16 is taken as a read
pointer ahead of the write pointer and gives no warning. It is seen after a
core reset in test mode, which clears the read side but not the write side.

Fixed latencies
~~~~~~~~~~~~~~~

=====================  =======  ==================================================
Figure                 Cycles   From, to
=====================  =======  ==================================================
``UPLINK_LATENCY``     26       beat 0 of frame s written into the delay lines, to
                                the channel-0 data word of sample s on the uplink
``STROBE_LEAD``        3        the cycle of ``dl_strobe``, to the earliest beat-0
                                delay-line write that can be sample 0
=====================  =======  ==================================================

A cycle here is counted between the ``CORE_CLK`` edges at which the two events
are registered: a delay-line write on edge E and an uplink word first valid
after edge E + ``UPLINK_LATENCY``, or a strobe sampled on edge S and the
earliest beat-0 delay-line write on edge S + ``STROBE_LEAD``.
