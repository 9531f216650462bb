Oberalp-MAC transmit group: specification
==========================================

``oberalp_tx`` takes the egress traffic of one six-lane port group and sends it as RS(544,514) coded
symbols on six 53.125 Gb/s lanes. The lanes are paired (0 and 1, 2 and 3, 4 and 5), and each pair runs
either two 50GbE ports or one 100GbE port. A port is numbered after its first lane, so a 100GbE port on
lanes 2 and 3 is port 2, and port 3 is then unused. One encoder serves every port, one slot per core
cycle, and each port's encoder and transcoder state is parked in context SRAM between its slots.

The block is one flat level in ASAP7 at 1.125 GHz. What is seen at its ports and registers is given in
the interface document; this document gives the function, the pipeline and the sizes behind it.

Rates
-----

A lane carries 53.125 Gb/s. At the core clock of 1.125 GHz that is 47.22 bits per cycle, or exactly 425
words of 64 bits in every 576 cycles. The encoder takes 32 symbols of 10 bits per slot and one slot per
cycle, so it can deliver 360 Gb/s against the 318.75 Gb/s that six lanes need (88.5% of the slots).

One codeword is 544 symbols, 17 slots of 32. Its 514 data symbols are 5140 bits, exactly twenty 257-bit
transcoded blocks, eighty 66-bit blocks or 640 bytes of the media-independent stream. A 50GbE port
needs a slot every 6.78 cycles on average and a 100GbE port one every 3.39 cycles.

.. list-table:: Rates per port
   :header-rows: 1

   * - Port
     - Lanes
     - 66-bit blocks per second
     - Codewords per second
     - Cycles per slot
   * - 50GbE
     - 1
     - 781.25 M
     - 9.766 M
     - 6.78
   * - 100GbE
     - 2
     - 1562.5 M
     - 19.53 M
     - 3.39

Symbols per slot is the one sizing parameter (``SYMBOLS``, 32 or 34). At 34 a codeword is 16 slots, the
last carrying four data symbols, and a slot takes 5.3 ring blocks on average, more than the five that
one read of the five banks returns, so long frames could not keep up. The first synthesis counted about
105,000 cells at 32 symbols, and 34 would add about 3,000 in the encoder alone, so 32 is both the value
nearer the planned size and the only one the ring supports. The planned size of about 50,000 cells was
an estimate made before any synthesis. The specification's limits corrected it to 110,000 cells after the
first synthesis of the frozen RTL gave 108,872, and the size check allows 1.5 times the planned size.

Transmit path of one port
-------------------------

Each port's stream passes the steps below in order. They follow the RS-FEC transmit path of IEEE 802.3
(clause 91 for the transcoder, scrambler placement and encoder), simplified where noted.

Frame to 66-bit blocks
~~~~~~~~~~~~~~~~~~~~~~

A frame arrives from the egress bus without preamble or FCS, 60 to 1518 bytes long. The block appends
the FCS (CRC-32 of IEEE 802.3 clause 3, sent least significant byte first) and codes the frame as
64b/66b blocks:

- a start block: sync header ``10``, block type 0x78, then the preamble bytes 0x55 (six) and 0xD5;
- data blocks: sync header ``01`` and eight bytes of frame or FCS;
- a terminate block T\ :sub:`k`: block type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF for k = 0
  to 7 data bytes, then the k last bytes, the rest zero;
- then the gap: one idle block (block type 0x1E, the rest zero) when the terminate block has four or
  more idle positions (k at most 3), two idle blocks otherwise. The gap is therefore at least 12 idle
  characters, and it is exactly this long whenever the next frame is waiting, except after a frame that
  ran dry (Frame stage).

Between frames, and whenever nothing is waiting, the port sends idle blocks. A frame marked with
``egress_error``, and a frame cut by a disable, a credit overrun or by running dry, ends with an error
block (block type 0x1E, eight 7-bit error codes 0x1E) in place of its terminate block, and two idle
blocks follow it. Payload bit i of a block is bit
(i mod 8) of byte (i div 8), byte 0 first; the block type is byte 0.

Transcoding
~~~~~~~~~~~

Four consecutive 66-bit blocks form one 257-bit transcoded block. If all four are data blocks, bit 0 is 1
and bits 1 to 256 are the four payloads in order. Otherwise bit 0 is 0, bit 1+j is 1 when block j is a
data block, and then the four payloads follow in order, with bits 7 to 4 of the first control block's
type removed. Bits 3 to 0 of that type are kept and sent first, and they identify the type (0xE for an
idle block, 0x8 for a start block). Every later control block keeps its whole type.

Scrambler
~~~~~~~~~

Each transcoded block of frame data is scrambled with the self-synchronizing scrambler x^58 + x^39 + 1 of
IEEE 802.3 clause 49, all 257 bits in order, as clause 91 places it after the transcoder. Output bit
y(n) = x(n) xor y(n-39) xor y(n-58). Each port has its own 58 bits of state, which reset to all ones and
run on across codewords. Marker blocks are neither scrambled nor advance the state.

Known-answer case: from the reset state, 128 zero input bits give the output words 0x03FFFF8000000000
and 0xFFEFFFFFFFFFC000 (bit 0 first in each word).

Alignment markers
~~~~~~~~~~~~~~~~~

A marker group takes the place of the first transcoded blocks of a marker codeword: one block (257 bits,
four markers and one pad bit) for a 50GbE port, five blocks (1285 bits, twenty markers and five pad bits)
for a 100GbE port. Marker j is the 64-bit word M0, M1, M2, 0x00, not M0, not M1, not M2, 0xFF (byte 0
first), with M0 to M2 from the table below. A 50GbE port sends markers 0 to 3 and a 100GbE port markers 0
to 19, in order. The pad bits follow the last marker and are zero. The group is the same on every port of
the same speed.

.. list-table:: Marker codes
   :header-rows: 1

   * - Marker
     - M0 M1 M2
     - Marker
     - M0 M1 M2
   * - 0
     - C1 68 21
     - 10
     - FD 6C 99
   * - 1
     - 9D 71 8E
     - 11
     - B9 91 55
   * - 2
     - 59 4B E8
     - 12
     - 5C B9 B2
   * - 3
     - 4D 95 7B
     - 13
     - 1A F8 BD
   * - 4
     - F5 07 09
     - 14
     - 83 C7 CA
   * - 5
     - DD 14 C2
     - 15
     - 35 36 CD
   * - 6
     - 9A 4A 26
     - 16
     - C4 31 4C
   * - 7
     - 7B 45 66
     - 17
     - AD D6 B7
   * - 8
     - A0 24 76
     - 18
     - 5F 66 2A
   * - 9
     - 68 C9 FB
     - 19
     - C0 F0 E5

Each port counts its codewords. Codeword 0 after the port starts is a marker codeword, and then every
codeword that comes ``MARKER_SPACING`` codewords after the last marker codeword (4096 after reset, down
to one for test). The marker flag of a codeword is decided at slot 0 of the codeword before it.

Codeword and encoding
~~~~~~~~~~~~~~~~~~~~~

The 5140 data bits of a codeword are the next twenty transcoded blocks (marker or scrambled frame data).
Data bit b goes to bit (b mod 10) of message symbol floor(b/10); symbol 0 is sent first and is the
highest power of the message polynomial. The encoder is RS(544,514) over GF(2^10) with primitive
polynomial x^10 + x^3 + 1 and generator g(x) = (x - 1)(x - a)...(x - a^29), a = 2. The parity is the
remainder of m(x) x^30 mod g(x), sent highest power first as symbols 514 to 543.

The recursive parallel form of the reference on RS encoding for 400 Gb/s Ethernet PCS (section 1) is used:
each slot folds its 32 symbols into the 300-bit remainder, R' = (R x^32 + D(x) x^30) mod g(x), which is the
linear map of (R x^2 + D(x)) to its remainder. The last slot folds two symbols and sends them, then the
thirty parity symbols. The known-answer case of that reference (section 3.1) holds: the message 514,
513, ..., 1 gives the parity symbols 15, 807, ..., 661, 827.

Lanes
~~~~~

A 50GbE port sends its codeword symbols in order on its lane. A 100GbE port sends symbol j of each
codeword on lane 2k + (j mod 2), so each lane of the pair carries 272 symbols, 2720 bits, a codeword.
Each lane's symbols, least significant bit first, form its bit stream, and lane word bit 0 is the first
bit sent. When a port starts after reset, after the group was idle or after a restart while it was
stopped (Restart revision), the first word of its lane begins codeword 0 at bit 0. A port enabled again
without these resumes its lane's bit stream where it stopped. Its first word then begins the next slot
of the stored codeword, or, on a 100GbE lane that kept half a word, holds that half word in bits 0 to 31
and the next slot's first 32 bits above it.

Slots and blocks
----------------

Slot s of a codeword carries symbols 32s to 32s+31. Because a codeword holds a whole number of
transcoded blocks, the transcoder's residue at the start of each slot depends on the slot index alone:

.. list-table:: Residue and new blocks per slot (32 symbols)
   :header-rows: 1

   * - Slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - Residue (bits)
     - 0
     - 194
     - 131
     - 68
     - 5
     - 199
     - 136
     - 73
     - 10
     - 204
     - 141
     - 78
     - 15
     - 209
     - 146
     - 83
     - 20
   * - New transcoded blocks
     - 2
     - 1
     - 1
     - 1
     - 2
     - 1
     - 1
     - 1
     - 2
     - 1
     - 1
     - 1
     - 2
     - 1
     - 1
     - 1
     - 0

A slot takes the new transcoded blocks in order, so slot s takes eight 66-bit blocks where it takes two
transcoded blocks and four where it takes one. In a marker codeword the marker blocks come first, and
the frame stage makes four blocks fewer for each of them: a 50GbE port's slot 0 takes four, and a 100GbE
port's slots 0 to 3 take none and slot 4 takes eight.

Slot pipeline
-------------

The slot calendar grants one slot per cycle at most. The steps are counted from the grant at G, which
is the cycle after the calendar decides it:

.. list-table:: Slot pipeline
   :header-rows: 1

   * - Cycle
     - Step
   * - G-1
     - The calendar decides the grant (``win``) and reads the port's slot index, codeword count and
       marker flag, which advance at the edge that ends the cycle
   * - G
     - Grant registered; the frame schedule for the slot is decided and the ring read issued
   * - G+1
     - Ring blocks registered, or the accepted beat taken straight from ingress
   * - G+2
     - Frame stage makes the slot's 0, 4 or 8 blocks; residue-bank read issued
   * - G+3
     - Transcoder forms and scrambles the new blocks, or takes the marker blocks; parity-bank read issued
   * - G+4
     - Gearbox: residue and new blocks give the slot's 320 data bits and the next residue
   * - G+5
     - Encoder loop: state select and fold; data symbols registered
   * - G+6
     - Distributor writes the lane FIFOs
   * - G+7
     - Earliest pacer tick that reads the slot's first word from the lane FIFO
   * - G+8
     - Earliest cycle with that word on ``lane_data``

Compared with the plan, the scrambler takes a stage of its own, because clause 91 scrambles after
transcoding and a 514-bit self-synchronizing scrambler does not fit in the frame stage's cycle. The
context table moves by one cycle with it, and the distances are unchanged.

A lane FIFO is written in G+6 and can be read from G+7. The word read at a tick is registered into
``lane_data`` at the end of the tick's cycle, with ``lane_valid``, so every lane word is on the pins in
the cycle after the tick that reads it.

Contexts
~~~~~~~~

Each field's read, update and write-back cycles decide which distance between two slots of one port is
served by the loop's own feedback, by the bypass from the write-back pipeline and by the context read.
The distance d is counted in cycles.

.. list-table:: Context fields
   :header-rows: 1

   * - Field
     - Kept in
     - Read
     - Updated
     - Written
     - Feedback
     - Bypass
     - Context
   * - Parity state, 300 bits
     - Parity bank
     - G+3
     - G+5
     - G+6
     - 1
     - 2, 3
     - 4 and more
   * - Residue, up to 209 bits
     - Residue bank
     - G+2
     - G+4
     - G+5
     - 1
     - 2, 3
     - 4 and more
   * - Frame schedule, holdover, scrambler state
     - Flops per port
     - At use
     - At use
     - At use
     - 1
     - None
     - None
   * - Slot index, codeword count, marker flag
     - Calendar flops per port
     - G-1
     - G-1
     - G-1
     - 1
     - None
     - None

A read issued at cycle X presents its address in X and registers the SRAM's output at the end of X+1. A
read and a write of one entry on the same edge return the old word, which is why distance 3 takes the
bypass. Zero is the source at codeword start. A port that starts, after reset or after the whole group
was idle, starts at slot 0, so contexts need no valid bits. The marker count is kept in the calendar's
flops, not in the residue bank as the plan had it, because the calendar needs the marker flag at the
grant to tell the frame stage how many blocks to make. The residue therefore uses 209 of the residue
bank's 322 bits. Bit i of the residue lies in macro i mod 7, so that each of the seven macros holds 29
or 30 used bits and none is left without a function.

The parity loop
~~~~~~~~~~~~~~~

Each slot, the 300-bit state is chosen from four sources and then folds in 32 symbols, in one cycle:
its own feedback (the previous cycle served the same port), the bypass (distance 2 or 3), the
registered context read, or zero at codeword start. The select lines are decoded a cycle ahead and
registered one-hot, with zero as the case of no line high, so the loop's data path is a 3-input AND-OR,
the fold and the register. The bypass register is loaded a cycle ahead from the loop register or from
its delayed copy, whichever the distance calls for. The state register is duplicated four times, and
each copy with its own select lines feeds a quarter of the fold's outputs.

Ingress and the staging buffer
------------------------------

Ingress accepts at most one beat per cycle. A beat of a frame for an enabled port is written into the
port's ring in the cycle after it is accepted. Each lane pair owns 42 rows of the five 64-bit banks,
that is 210 blocks of eight bytes, used as two rings of 105 blocks for two 50GbE ports or one ring of
210 blocks for a 100GbE port. Block b of a ring lies in bank (b mod 5), so five consecutive blocks lie
in five banks and one read returns five blocks.

A frame starts at a fresh block, and every beat but the last holds exactly five blocks. The ring holds
frame bytes only. The FCS is computed over the frame by a CRC-32 that folds a whole beat per cycle,
finished over the two cycles after the last beat, and kept with the frame's length and error flag in a
frame queue beside the banks (sixteen frames for a 50GbE port, thirty-two for a 100GbE port). Keeping the
FCS out of the ring lets it take the extra cycles without a second write cycle, so ``egress_ready``
never falls during traffic, and a beat never needs more than five blocks of ring.

Credits count beats. Each credit reserves five blocks, so a 50GbE port has 21 credits and a 100GbE port
42. The block returns a credit whenever a port's free ring space covers one more outstanding credit,
at most one credit per cycle for the whole group, ports taken in turn.

Frame stage
-----------

The frame schedule of each port is decided at the grant: how many idle blocks, whether a start block,
how many data blocks, and whether a terminate or error block, for the number of blocks that the slot
takes. Only counts are decided there, so the ring read for the slot fetches exactly the blocks needed,
and the frame stage assembles the contents two cycles later from the holdover (up to eight blocks read
earlier and not yet sent) and the new ring blocks.

Within a frame the sender keeps to the beat rule of the interface (Egress bus). The beats come back to
back, one a cycle, until the frame first waits for a credit, and after that each beat follows the credit
it spends by at most 64 cycles, while the sender serves other ports. The bus needs that freedom. A 50GbE
ring holds 105 blocks (21 credits, 840 bytes), so a 1518-byte frame of 38 beats waits for 17 more
credits, and these come back at the line's rate, one in about 7.2 cycles. Six 50GbE ports need a
1518-byte frame each every 277 cycles, 228 beats of the bus's 277 (about 82%), and only a sender that
interleaves ports while frames wait can give that. A frame that kept the bus while it waited would hold
it for about 140 cycles.

The start block is placed at the first position in its slot after which no later slot can run short,
given five ring blocks a read and beats that arrive back to back. With one beat a cycle the beats stay
ahead of the reads whatever the grant pattern, so the position depends on the slot index and the blocks
at hand alone. With only the first beat at hand it is 2 in slots 0, 4, 8 and 12, 1 in slots 3, 7 and 11,
and 0 elsewhere, at both speeds. A frame can therefore start on its first beat once its port is ready,
which the latency target needs.

A frame that is still arriving starts only when its port is ready, that is when the port's ring blocks
and the sender's credits by the block's count, five blocks each, hold at least four fifths of the
allowance (84 of 105 blocks at 50GbE, 168 of 210 at 100GbE), and, for a frame that has already waited
for a credit, when the ring itself holds at least 56 blocks at 50GbE or 100 at 100GbE. A whole frame,
whose last beat has been accepted, starts without these conditions. Below four fifths the allowance is
still coming back, one credit per cycle for the whole group with the ports in turn. After an enable of
five ports in one write a 100GbE port sees one credit in five cycles, while its two lanes take about 7.4
blocks in five cycles (five blocks a slot, a slot every 3.39 cycles), so a frame started on those first
credits would run short.

Once the port is ready, the sender of a frame that has not waited holds the credits that fill the ring
back to back, so such a frame waits for a credit only with a nearly full ring. In the 64 cycles that a
later beat may follow its credit, a 50GbE lane takes about 45 blocks (0.694 a cycle at 1.125 GHz) and a
100GbE port about 89 (1.389 a cycle). Slots come in whole blocks, and the calendar's window lets a grant
come up to about two words early, so in 64 cycles a 50GbE port is granted at most ten slots (52 blocks)
and a 100GbE port at most twenty (96 blocks), about half of its ring, which the nearly full ring
covers.

A frame that waited before its port became ready, for example while an enable returned the allowances
in turn, is different. Its sender may spend each credit it holds 64 cycles after the block counted it,
so those credits fill the ring too late, and the ring's own blocks must cover the reads until the beats
are in. Readiness is sampled two cycles before the ring write of a beat accepted 64 cycles after the
latest credit it counts, and in those 66 cycles a 50GbE port is granted at most eleven slots and a
100GbE port at most 21. Eleven consecutive slots of a codeword hold at most 56 blocks and 21 hold at
most 100 (slots 0, 4, 8 and 12 take eight blocks, slot 16 none), which gives the two ring bounds. The
frame therefore cannot run short while the sender keeps to the rule.

A frame that still runs short of data, because the sender broke the rule, is ended with an error block
in place of the missing block, and the rest of its beats are discarded as they arrive. The next frame
then starts no earlier than the port's second slot after the one that holds the error block, and later
while blocks of the dry frame are still dropped from the ring.

The last data of a frame is the last ring block, with the FCS bytes appended from the frame queue:
the frame's final bytes fill a data block if there are eight or more, and the rest go into the
terminate block.

Slot calendar
-------------

Each lane has a pacer that ticks 425 times in every 576 cycles. Its phase grows by 425 a cycle, and it
ticks when the phase plus 425 reaches 576, where the phase wraps. In the first cycle out of reset lane
n's phase is 96n, so the six lanes' ticks are staggered by 96 cycles and no two lanes run dry in the same
cycle. The pacers run from reset whether or not their lanes send. The odd lane of a 100GbE pair ticks
with the even lane's pacer.

A lane sends one word at each tick once its port has started. Each lane counts its pacer's ticks from
reset as lane 0 counts them 96n cycles later, so that the count keeps the stagger. Lane 0's first tick,
in the second cycle out of reset, has count 0. A port starts at the first tick whose count is a multiple
of five after its first slot's data is in its lane FIFO, so that every slot of a 50GbE lane (five words)
and every second slot of a 100GbE lane (two and a half words a slot) begins at a word count that is a
multiple of five, however the ports were enabled.

The calendar tracks for each running port how many words its lanes hold or have in flight, and each
cycle grants the port that will run out first among those within their grant window. The window is
set so that a slot arrives about one word before the lane needs it. A lane that ever finds its FIFO
short at a tick sets a sticky underrun flag; this is never expected.

Enables, disables and the port map
----------------------------------

Enabling a port returns its credits once, and the port starts a fresh codeword at slot 0 if the whole
group was idle, or resumes its stored codeword at its next slot otherwise. Disabling a port stops its
grants, empties its ring and frame queue, clears its holdover and CRC remainder, and drops its beats from
then on (they are counted). Slots already granted drain to the lanes, which then stop with ``lane_valid``
low. A 100GbE lane that stops with half a word left keeps it in its FIFO until the port resumes, and
drops it if the group goes idle. A frame that the disable cut is ended with an error block before the
port's next frame, when the port is enabled again before the group goes idle. Credits already owed are
not returned after the disable, and the status register shows when the port has no credit return pending.

``port_enable`` is loaded at the edge that ends the access cycle of the ``PORT_ENABLE`` write. A port
in state IDLE with its enable set is armed at the next start tick of its lane (a tick at word count 0),
and counts as running from the cycle after it. Start ticks are six or seven cycles apart, so a stopped
port is running by the eighth cycle after the access cycle. A port that is enabled again while it still
drains first stops and is then armed at a start tick. The calendar decides no grant for a port that is
not armed, and a newly armed port is granted its first slot a few cycles later, once its reserve has
fallen into the window.

The base revision clears a port's context only when the whole group is idle (every port disabled and
every lane stopped). Then every slot index and codeword count returns to zero and every scrambler to its
reset state. The port map of a lane pair changes only while the group is idle; a write to it at any
other time is ignored and flagged.

Resets and clocks
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.8888 ns (1.125 GHz)
     - Everything but the register-port handshake
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - Register-port handshake, asynchronous to ``clk``

Both resets are asserted asynchronously and released through a synchronizer in their own domain. Core
logic takes a synchronous reset from the synchronized ``rst_n``, so every flop but the synchronizers
has a scan twin. With ``scan_mode`` high the reset pins pass the synchronizers, so that the tester
controls the resets. That bypass is one AND-OR cell placed in the RTL (the synchronizer's output OR
``scan_mode`` AND the pin), which equals the pin in test mode because the pin clears the synchronizer
at once. As a cell of its own it keeps synthesis from merging the raw pin into the reset logic behind
it.

One clock tree serves ``clk`` from its south entry, and ``reg_clk`` has its own. The register files'
clock pins load a leaf as much as some eighty flops, so each register file has a clock buffer of its
own, driven from the net above the nearest leaf buffer.

- ``rst_n`` alone returns the core and the registers to their defaults (every port disabled), empties the
  rings and zeroes every context. ``egress_ready``, ``egress_credit_valid`` and ``lane_valid`` stay low
  while the core is in reset, and a register request is not acknowledged until the core is out of
  reset.
- ``reg_rst_n`` alone returns the handshake logic to idle. Traffic and registers are untouched. A request
  still open is abandoned; its write may or may not have taken effect.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. There
are sixteen scan chains, stitched by location after the first global placement and again by clock
leaf once the clock tree stands, so that few hops join flops of two leaves. Clock gates carry a test
enable tied to ``scan_en``.

Latency
-------

Latency is counted from the edge that accepts a frame's first beat to the edge that presents the lane
word holding the first payload bit of its start block, on a port whose ring is empty. That bit is bit 0
of the block type, which the transcoder keeps and sends. Slots that carry marker bits are not counted as
slot indexes of the codeword for ``first_symbol_cycles``, since a marker group is contention by this
reading. We read "without contention" as the frame being in time for its port's next slot that can take a
new block, that is a slot not taken by another frame, a marker group or the codeword's parity. The
testbench offers the frame at each cycle of one slot period, takes the least latency, and reports the
largest such value over frames at every slot index of the codeword (``first_symbol_cycles``, held to 14).
It also reports the largest latency over all offer cycles (``first_symbol_worst_cycles``), which includes
frames that just miss a slot, wait through slot 16 or meet a marker group. That figure is bounded by one
slot period, the wait through the slot without new blocks and, in a marker codeword, the marker group's
slots.

.. list-table:: Latency budget at the worst slot index (slot 13, residue 209 bits)
   :header-rows: 1

   * - Item
     - Cycles
   * - Beat accepted to grant, taken straight from ingress
     - 1
   * - Grant to lane FIFO write
     - 6
   * - FIFO margin, about one word
     - 1.4
   * - Residue ahead of the start block, 209 bits, 3.3 words
     - 4.4
   * - Total
     - 12.8

The testbench measures 14 cycles at the worst slot index, slot 1 of a 50GbE port, where the budget's
rough terms meet the start position and the calendar's grant window; the limit holds with no margin.

Floorplan
---------

Data flows from west to east. The standard-cell area is estimated at 9,300 um2 and the macros take
2,835 um2, so 48% utilization of cells and macros gives a core of about 25,300 um2, some 195 by 130 um at
a width of 1.5 times the height. The outline is fixed from the first synthesis at full size, with scan
flops: 263.25 by 175.5 um, which the floorplan takes as given.

From west to east: the ingress behind the egress pins, the staging banks with their pins facing the
frame stage, the frame stage and transcoder, the residue bank, the encoder with the parity bank beside
its state register, and the distributor and lane registers at the east pins. A column of seven 32x46
macros is 117.6 um high, so each context bank stands as two columns of four and three, and the staging
banks as columns of three and two. The macros of a column stand 2 um apart. Only M6 runs east to west
over the register files, so each context column parts after its lower half with a 4 um gap that is
kept free of cells and carries routes across the banks on M2 and M4. A context column of four is then
75.2 um high. The register port, the calendar's control and the clock entry sit along the south edge.
Macros keep R0 or MY so that their M4 pins stay on track. The encoder region is held below the average
density.

The grid runs M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 5.4 um and M8 straps at
10.8 um that carry the block's supply pins. Over each macro, M5 straps at 1.2 um cross its M4 supply pins
several times. Static drop must stay within 3% on each rail with 1.5 mW in each 32x46 macro and 3 mW in
each 128x64 macro, on top of the macros' own Liberty power. With that, each of the fourteen context
macros draws about 7.7 mW, and they stand close together in the middle of the block, so the drop
gathers in the few vias under each macro and in the upper straps above the group. Signals use M1 to M7.

Compact outline
~~~~~~~~~~~~~~~

A cost-reduced part gives each group a smaller slot, so the same netlist is also laid out in a compact
outline. The die is 237.33 by 158.22 um (37,550 um2, 19% less than the full size), still 1.5 times as
wide as high, and its core of 233.23 by 153.90 um starts 60% full of cells, macros and spares (about
21,480 um2 in release 1.6, against 48.4% in the full size). Everything else follows the full-size floorplan, scaled to the
core. The outline's settings are the only difference between the two layouts.

The macros keep their order and their shares of the core's width. The staging banks start at a tenth
of it (23.3 um), as columns of three and two 128x64 macros. The context banks start at half (116.6 um),
and there the compact core differs. In the full size's four columns of context macros, only M6 runs
east to west over the register files, and in this core the routes from the transcoder to the encoder
overfilled it along the parity bank's pin edge (55 gcell edges over capacity at global routing). Each
context bank therefore stands as one column of seven, the residue bank's pins facing the transcoder
and the parity bank's the encoder, back to back 2 um apart, so the banks take 14.2 um of the core's
width instead of 46.3. Each column parts after its lower four macros at the crossing, and is then
131.6 um high, centred with 11.2 um above and below. The staging column of three is 104.8 um.

The pins keep their edges. The 338 egress pins take about 98 um of the 158.2 um west edge, the 390 lane
pins about 68 um of the east edge, and the 113 pins of the south edge keep the clock and reset entries
within 6 um of its middle. The grid is the full size's, which now carries the same power over 18% less
area (6.5 mW per 1,000 um2 instead of 5.3). Global placement aims at a density of 0.70 instead of
0.62, and the parity loop's cells are padded by three sites instead of two, which spreads the fold over
more rows. The spare regions keep their kinds, counts and 12 um windows round the registers that the restart
touches, and the grid of spares keeps its four columns and three rows.

The register files' clock pins stay on the clock net when the tree is built, so the tree builder
gives each a leaf buffer of its own and balances it with the registers. In the full size they are
hung on the tree afterwards. Left on the clock net there, they made the egress inputs' registers
late against the port registers' mean, and the hold repair added 2,659 buffers where it adds 1,516
with them hung afterwards. In both outlines the goal for the clock's spread at the port registers is
34.4 ps, 10 ps inside the limit.

Sizes and margins
-----------------

.. list-table:: Derived sizes
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - Slot rate needed
     - 88.5%
     - 318.75 / 360 Gb/s
   * - Ring per 50GbE port
     - 105 blocks, 21 credits
     - 42 rows of five banks per pair, five blocks a credit
   * - Frame queue
     - 16 or 32 frames
     - A full ring and holdover, 113 blocks, hold fourteen 60-byte frames besides the one being sent
   * - Egress bus load, worst
     - 89%
     - Six 50GbE ports of 81-byte frames, three beats per 14 blocks
   * - Residue, largest
     - 209 bits
     - Slot 13
   * - Parity loop at SS
     - about 770 ps of 862
     - Clock to Q, select, eight or nine XOR2 levels, setup, 5% derate
   * - Full-size core
     - 259.15 by 171.18 um, 48.4% at the start
     - About 21,480 um2 of cells, macros and spares in release 1.6, in a die of 263.25 by 175.5 um
   * - Compact core
     - 233.23 by 153.90 um, 570 rows, 60% at the start
     - The same area in a die of 237.33 by 158.22 um (37,550 um2, at most 37,800)
   * - Context column in the compact core
     - 131.6 um of 153.90
     - Seven 16.8 um macros, five 2 um gaps and the 4 um crossing
   * - Clock spread at the port registers
     - 44.4 ps, goal 34.4 ps
     - 5% of the period about the mean, and 10 ps of margin

Restart revision
----------------

The restart revision lets software start one port's codeword stream afresh without idling the group. A
``PORT_COMMAND`` write with bit p set clears port p's codeword position in the calendar, as an idle
group does, so the port's next grant is slot 0 of a marker codeword. The existing codeword-start select
then zeroes that slot's parity and residue. What is seen at the pins, the receiver's side and the
software procedure are in the interface document (Port restart). This section gives the cycles, the
logic and how the revision is built.

Request
~~~~~~~

The request is high in the access cycle of a ``PORT_COMMAND`` write, for each data bit set:

``restart[p] = write && access_address == ADDRESS_PORT_COMMAND && access_data[p]``

The access address holds bits 7 to 2 of ``reg_addr``, so a write to any byte address from 0x10 to 0x13 is
a ``PORT_COMMAND`` write. ``write`` is high in the access cycle alone, so ``restart`` is a one-cycle
pulse even though the access registers keep their values until the next request. We call that cycle A.

The register file holds ``restart`` in a register of its own, decided one cycle early. In the cycle
that loads the access registers it takes the same request fields under the same condition:

``restart[p] <= !reset && requested && !captured && !acknowledge && request_write && request_address == ADDRESS_PORT_COMMAND && request_data[p]``

Cycle A always follows that cycle, with those fields in the access registers, and only that cycle
leads to an access: an access needs ``captured`` high and ``acknowledge`` low, and ``captured`` rises
only where the access registers are loaded out of reset. The register is therefore high exactly when
the expression above is. Cycle A then starts from a flop, which is what lets the change close its
timing with no cell resized (Construction). The register reads the request fields as the access
registers do, under the synchronized request, and the fields are held from before the request rises
until the acknowledge.
The configuration registers' clock gate and its enable are unchanged. A ``PORT_COMMAND`` write opens the
gate as every write does, but no configuration register takes a value from it. The unread
``restart_request`` and ``restart_strobe`` registers of the base RTL are removed, and synthesis had
already removed them from the base netlist.

.. list-table:: From the register request to the restart
   :header-rows: 1

   * - Edge or cycle
     - Clock
     - Event
   * - First ``reg_clk`` edge with ``reg_req`` high and the last acknowledge seen low
     - ``reg_clk``
     - ``request`` rises, with the write, address and data held beside it
   * - E0, the first ``clk`` edge that sees ``request`` high
     - ``clk``
     - The first flop of the request synchronizer takes it (at E0 + 1 after metastability)
   * - E1
     - ``clk``
     - ``requested`` rises
   * - E2
     - ``clk``
     - ``captured`` rises, ``access_write``, ``access_address`` and ``access_data`` are loaded, and the
       ``restart`` register takes the decode of the request fields
   * - A, from E2 to E3
     - ``clk``
     - ``access`` and ``write`` are high, and so is ``restart[p]`` for every bit p set
   * - E3, the edge that ends A
     - ``clk``
     - The port's fields are cleared as in the next table, and ``acknowledge`` rises
   * - Third ``reg_clk`` edge after E3
     - ``reg_clk``
     - ``reg_ack`` rises (the fourth edge after metastability)

The held request fields are not reset. ``reg_rst_n`` clears the register port's ``request``, ``reg_ack``,
``reg_rdata`` and its acknowledge synchronizer, and the core reset clears the request synchronizer,
``captured`` and ``acknowledge``. The write flag, address and data beside ``request`` change only when a
new request is taken, and the access registers only at E2. A reset during an open request therefore
never changes the address or data that an access uses, so an abandoned write can't turn into a write of
other data or to another register.

.. list-table:: State cleared at E3 for port p
   :header-rows: 1

   * - State
     - Cleared when
     - Value after
   * - ``slot[p]``, ``position[p]`` (codeword count), ``following[p]``
     - ``reset || group_idle || restart[p]``
     - 0
   * - ``marker[p]``
     - ``reset || group_idle || restart[p]``
     - 1
   * - ``half[p]`` (100GbE half-word phase)
     - ``reset || group_idle || (restart[p] && !counting[p])``
     - 0
   * - ``write_unit``, ``read_half`` and ``level`` of each lane owned by p
     - ``reset || group_idle || (restart[p] && !port_running[p])``
     - Unit 0, half 0, empty

A lane is owned by the even port of its pair when the pair runs 100GbE, and by its own port otherwise.
``port_running`` equals ``counting`` (state ARMED or SENDING). Nothing else in the calendar changes.
State, reserve, pacers, window, order, ``stopping`` and ``granted`` go on as without the restart, and so
do the frame stage, ingress, staging buffer, transcoder, scrambler, context store, encoder, credits,
counters and ``STATUS``.

A running port keeps its half-word phase and FIFO state because the FIFO still holds words of slots
already granted, and the phase must match them for the reserve arithmetic. A stopped port's FIFO holds
at most the half word of a 100GbE lane, which belongs to the abandoned codeword.

The reserve needs no change for a stopped port. It is loaded afresh when the port is armed
(``ARM_RESERVE`` less the pacer phase) and counts whole words only, so a kept half word was never part of
it. With ``half[p]`` cleared together with the FIFO, the next 100GbE slot is counted as two whole words
and its last half word goes with the slot after it, which matches the emptied FIFO. A stopped 100GbE
port that is restarted and enabled again therefore runs without underrun under full load.

Whether a port counts as running is decided by ``counting[p]`` in cycle A. A port that is enabled but
not yet armed is in state IDLE, so its lanes are emptied, and this never drops a granted slot. Only an
armed port is granted slots, an armed port returns to IDLE without sending only while it has no slot
granted, and a sending port returns to IDLE only in the cycle whose tick reads its last whole word.

Grants around the restart
~~~~~~~~~~~~~~~~~~~~~~~~~

A grant decided in cycle A or earlier (``win[p]`` high in its cycle G-1) carries the old slot index,
marker flag and block count into the pipeline, takes the context selects of the old codeword and is sent
in full. A grant in A still moves the reserve and toggles ``half[p]`` as usual, and the clear wins over
its update of the codeword fields at E3. The first grant of p decided in A + 1 or later is slot 0 of
codeword 0 with the marker flag set. Every slot therefore belongs wholly to the old codeword or wholly to
the fresh one.

.. list-table:: The fresh codeword's slot 0, decided in cycle c = G-1 (c at least A + 1)
   :header-rows: 1

   * - Cycle
     - Step
   * - G-1
     - ``win[p]`` with ``slot[p]`` 0 and ``marker[p]`` 1. The fields advance at the end of the cycle
   * - G
     - Grant registered with slot 0 and the marker flag. The slot takes four 66-bit blocks at 50GbE
       and none at 100GbE
   * - G+2
     - Slot index 0 gives the context store its codeword-start flag
   * - G+3
     - Transcoder takes the marker blocks and scrambles a 50GbE slot's frame block. No residue select is
       registered
   * - G+4
     - Gearbox, with no residue held at slot 0. No parity select is registered
   * - G+5
     - Encoder folds slot 0 into a zero state
   * - G+6 to G+8
     - Lane FIFO write, earliest tick and earliest cycle on ``lane_data``, as for every slot (Slot
       pipeline)

The lane words keep their order, so the fresh codeword's first bit follows the last bit of the last slot
decided in or before A. On a port whose lanes are sending, the word that holds it is on ``lane_data``
between A + 10 and A + 18 at 50GbE, and between A + 10 and A + 16 at 100GbE. The lower bound is G+8
with G at least A + 2. For the upper bound, take the reserve, which counts a port's whole words in its
FIFO and in flight and falls by 425 a cycle. It is in 1 to 425 in exactly the cycle whose tick reads
the last of those words. A grant needs a reserve within the window, so after E3 the reserve is at most
3900 - 425 + 2880 = 6355 at 50GbE (3900 - 425 + 1728 = 5203 at 100GbE). The last old word is then read
by A + 15 (A + 13 at 100GbE). The fresh slot is in time, as every slot is, and ticks are at most two
cycles apart, so the next word is read by A + 17 (A + 15) and is on ``lane_data`` a cycle later.

Fresh codeword
~~~~~~~~~~~~~~

The fresh codeword is a marker codeword at codeword count 0. At its slot 0 the calendar decides the next
marker flag as for any codeword, so the next marker codeword is codeword ``MARKER_SPACING`` of the new
count. Its slots take the blocks of a marker codeword (Slots and blocks). Slot 0 holds no residue and
folds from zero parity, because the codeword-start select registers no select line. The last old slot
still writes its parity and residue back, and no slot reads them.

The scrambler keeps its state. The fresh codeword's first frame block is scrambled from the state left
by the last old block, whose tail may lie in the residue that is never sent. That residue is
the one of the slot after the last old slot (Slots and blocks), 5 to 209 bits, and there is none when
the last old slot is slot 16.

The frame stage does not see the restart, and a frame that met the start rule does not run short after
it. In the first n slots of a fresh 50GbE codeword (n up to 16) the demand is 4n + 4 floor((n - 1) / 4)
blocks, at least one less than the 5n that n reads give, and slot 16 takes none. A 100GbE marker
codeword takes nothing in its first four slots. The reads therefore stay ahead of the demand that the
start rule allowed for, and the codewords after the fresh one keep a margin of at least six blocks.

Lanes and unused ports
~~~~~~~~~~~~~~~~~~~~~~

A running port's fresh codeword starts at the FIFO's current half-word, which is bit 32 of a lane word
exactly when ``half[p]`` is set. A port not running in A has the lanes it owns emptied, so its first word
after the next enable starts at bit 0.

The odd port of a 100GbE pair has calendar fields that are never used, since it never wins a grant. A
restart clears them without effect, and its lanes are not touched, because the owner of both lanes is
the even port. The port map changes only while the group is idle, and the group idle clears every field
again.

Without a restart every added term is 0, so every flop takes the base's value in every cycle. The lane
traces of the sustained workload then equal those of release 1.5, the reference of the lane-trace
comparison.

Construction
~~~~~~~~~~~~

The revision is a metal-only change of the routed base: every cell that it uses stands in the base
already, and only wires and vias change, on M1 to M7. The base carries spare cells for it, and the ECO
(``flow/eco.tcl``) puts the new logic on them.

**Spares in the base.** The floorplan makes the spares after the first global placement
(``flow/spares.tcl``, by the plan of ``flow/spare_plan.tcl``). There are fifteen kinds
(``flow/spare_kinds.txt``): the scan flop SDFHx1 in RVT, as every flop, and in LVT the inverters INVx1
and INVx2, the buffer BUFx4f, NAND2, NOR2, NAND3, NOR3, AND2, OR2, AND3, AOI22, OAI22, AO22 and XOR2.
A region of them stands beside each unit that the change touches, centred on that unit's registers,
within 12 um either side of the centre and on the nearest free rows. A sparse set of 17 spares with two tie
cells stands at the centre of each cell of a four by three grid over the core, for changes not yet
known. Two more flops on ``reg_clk`` stand beside the register port, for a later change there.

.. list-table:: Spare cells by kind and place
   :header-rows: 1

   * - Kind
     - Register file
     - Calendar
     - Distributor
     - Grid (12 sets)
     - Total
   * - SDFHx1 (scan flop)
     - 12, and 2 on ``reg_clk``
     - 4
     - 4
     - 24
     - 46
   * - INVx1, INVx2
     - 8, 2
     - 48, 2
     - 40, 4
     - 48, 0
     - 144, 8
   * - BUFx4f
     - 8
     - 16
     - 12
     - 24
     - 60
   * - NAND2, NOR2
     - 4, 16
     - 4, 6
     - 8, 12
     - 24, 24
     - 40, 58
   * - NAND3, NOR3
     - 4, 4
     - 2, 2
     - 2, 2
     - 0, 0
     - 8, 8
   * - AND2, OR2, AND3
     - 4, 4, 8
     - 12, 30, 14
     - 12, 20, 12
     - 12, 12, 0
     - 40, 66, 34
   * - AOI22, OAI22, AO22
     - 2, 2, 2
     - 2, 4, 4
     - 2, 4, 4
     - 12, 12, 0
     - 18, 22, 10
   * - XOR2
     - 2
     - 2
     - 2
     - 12
     - 18
   * - All
     - 84
     - 152
     - 140
     - 204
     - 580

Each region holds at least twice what the restart needs there (``make restart-spare-need`` counts it on
the routed base). The register file's region is centred on the register file's and register port's
registers, the calendar's on the calendar's, and the distributor's on the lane FIFOs' pointer
registers. Spare gates have their inputs tied low, a tie cell for every twelve spares, and their
outputs open; they are held from repair and resizing. Spare flops take the core clock, which the tree
builder brings from a nearby leaf, and the scan enable; their data input is tied, and the scan stitch
puts them into the chains like every flop, so the chains stay balanced and the shift check sees them.

**The new logic on spares.** The change is the ``restart`` register and the clears of the table above.
``eco/restart_spare_logic.sv`` writes the new logic in terms of the base's nets, in one module for
each region that builds it: the register file's decode of the request fields into the register's
data, the calendar's codeword and half-word clears with each port's restart while stopped, and the
distributor's lane clears. Their inputs are the request fields, the synchronized request,
``captured``, ``acknowledge``, the core reset, ``group_idle``, ``pair_mode``, the calendar's state
bits and the ``restart`` register, all read at QN. Synthesis maps each module onto the spare kinds
alone (``tools/synth_spares.tcl``): 13, 22 and 15 gates. The ECO then

* takes six spare flops of the register file's region on the free-running core clock, nearest the
  region's centre, for ``restart``, and joins their data inputs to the decode; their outputs stay in
  the scan chains as well;
* traces the base's clear tree of ``group_idle`` to its leaf pins, sorts each leaf by the registers that
  its cone reaches, and moves it to the clear of its port or lane (192 pins on the release 1.3 base).
  A gate of the tree whose cone reaches several ports or lanes is copied once for each (the gate that
  joins the clear with the core reset, and two gates of lanes 2 and 3), and an inverter gives a clear
  at the other polarity where a leaf needs it. These cells belong to the region of their port or lane;
* places each new cell at the centre of the pins that it joins, then gives it the nearest free spare of
  its function in its own region, nearest first, so that no path leaves a region and comes back;
* moves each spare input that reads a base net to the copy of that signal, at the same polarity,
  whose driver stands nearest (the base's buffer trees carry ``pair_mode`` and the reset across the
  core), leaving the tree of ``group_idle`` alone;
* gives a spare BUFx4f, next to the driver, to each net that the change gave loads more than 45 um
  from its driver, and to each spare gate with more than eight loads: those loads move to the
  buffer's output;
* disconnects the base cells that the move leaves without loads (buffers of the old clear tree),
  leaves them in place, and ties their inputs at the nearest spare tie, so that they become spares.

``make restart-spare-need`` counts what the change needs on a routed base, by region and kind, with no
spare taken, and the ECO writes the spares left after it by group and kind
(``spare_inventory.txt`` in its results).

**Timing with no cell resized.** The placement ECO of release 1.2 made ``restart`` from the access
registers in cycle A, and the decode and the routes to the calendar and the distributor missed setup by
71 ps until four access flops and three gates were resized. Decided one cycle early, ``restart`` leaves a
flop at the start of A: a clear path runs from the ``restart`` flop through the region's few gates into
the clear cone that ``group_idle`` already drives, and the decode runs in the cycle before, from the
request fields (a crossing held to one core period like the access registers') and from
``requested``, ``captured`` and ``acknowledge``. The long wires between the register file, the
calendar and the distributor are driven by spare buffers or by the base's own trees, never by an x1
spare gate.

**Routing.** The ECO starts from the base's final database with its fill. It starts incremental global
routing, rewires the spares, destroys the wires of every net whose pins changed, ends the incremental
global route and routes those nets in detail on the base's wires. No cell is added, moved, removed or
resized, the fill stays, and no cell needs a site, so no placement step runs. The sign-off
configuration of the revision freezes the base layers (the same cells in the same places, fill too),
ports, pin shapes and order, the outline and the clock tree, and holds the cells added, moved, resized
and removed to 0.

.. list-table:: Changes to the netlist
   :header-rows: 1

   * - Place
     - Change
   * - Register file
     - Six spare flops hold ``restart[5:0]``, loaded from the decode of the request fields. It is routed
       to the calendar and the distributor
   * - Calendar, codeword fields
     - The clear net of ``reset || group_idle``, shared by all six ports' ``slot``, ``position``,
       ``marker`` and ``following`` is split into six, each ORed with its port's ``restart``
   * - Calendar, half-word phase
     - The clear of ``half[p]`` is split from the same net into three, for ports 0, 2 and 4 (synthesis
       keeps no half-word phase for the odd ports, which never run 100GbE), each ORed with ``restart[p]``
       AND NOT ``counting[p]``
   * - Distributor
     - The clear net of ``write_unit``, ``read_half`` and ``level`` is split into six, one per lane, each
       ORed with ``restart`` AND NOT ``port_running`` of the lane's owner. An odd lane picks its owner's
       terms by ``pair_mode``. The calendar's state bits are routed to the distributor
   * - Register file, removed
     - Nothing, since ``restart_request`` and ``restart_strobe`` had no cells

The equivalence step proves the ECO netlist equal to the resynthesized patched RTL, with the six
spare flops given the names of the ``restart`` register's bits in the proof's copy of the netlist
(the ECO writes the pairs). The register itself is proved against the access-cycle form of the
request, from reset and with every input free after it (``make restart-decode-proof``), and
``scripts/check_decode.py`` checks that its decode is a tree of AND-type gates in which the
synchronized request, ``captured``, ``acknowledge`` and the core reset each hold the data input at 0,
so that no change of the request fields while they are not taken reaches it.

Design decisions
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Decision
     - Reason
   * - The restart clears the calendar's codeword fields and leaves the select logic alone
     - The codeword-start select keys off the slot index that the calendar hands out. A change in the
       select logic alone would zero parity and residue but keep the old slot index, residue length,
       block count and marker flag, so the next slot would start neither the old codeword nor a fresh one
   * - One decision, in the calendar at cycle A
     - The fields travel down the pipeline with the grant. A second decision at a later stage, such as the
       context store at G+2, would meet slots granted before A and send one slot with the old slot index
       and a zeroed context. With one decision every slot is wholly old or wholly fresh
   * - A one-cycle request, true in the access cycle alone
     - The base's ``restart_request`` register sits behind the configuration clock gate, which opens only
       on a write. A request held there stays as a level until the next configuration write, and would
       clear the port's fields in every cycle until then. The access cycle's ``write`` is high for
       exactly one cycle
   * - The lanes of a stopped port are emptied, those of a running port are kept
     - A 100GbE port that stops after an odd number of slots keeps 32 bits of the old codeword in each
       lane FIFO, which would go out ahead of the fresh codeword. A running port's FIFOs hold words of
       slots already granted, which must still be sent
   * - A ``restart`` register on spare flops, decided one cycle early
     - Made from the access registers in cycle A, the request needed four flops and three gates
       resized to close its timing, which a metal-only change can't do. Decided in the cycle before,
       from the fields that the access registers take, it is high in the same cycles, and the clears
       start from a flop. The proofs pair it with the patched RTL's register by its function, since the
       spare flops keep their names
