Oberalp-MAC transmit group: interface
=====================================

This document gives what is seen at the ports and registers of ``oberalp_tx``, fully enough to verify
the block from. Line format, pipeline and sizes are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - Register-port clock, 250 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - Register-port reset, active low
   * - ``egress_valid``
     - in
     - 1
     - clk
     - west
     - A beat is offered
   * - ``egress_ready``
     - out
     - 1
     - clk
     - west
     - The block accepts a beat in this cycle
   * - ``egress_data``
     - in
     - 320
     - clk
     - west
     - Beat, byte i in bits 8i+7 to 8i, byte 0 first on the line
   * - ``egress_port``
     - in
     - 3
     - clk
     - west
     - Port of the beat, 0 to 5
   * - ``egress_sop``
     - in
     - 1
     - clk
     - west
     - First beat of a frame
   * - ``egress_eop``
     - in
     - 1
     - clk
     - west
     - Last beat of a frame
   * - ``egress_empty``
     - in
     - 6
     - clk
     - west
     - Unused bytes at the end of a last beat, 0 to 39
   * - ``egress_error``
     - in
     - 1
     - clk
     - west
     - With ``egress_eop``: send the frame with an error block
   * - ``egress_credit_valid``
     - out
     - 1
     - clk
     - west
     - One credit returned
   * - ``egress_credit_port``
     - out
     - 3
     - clk
     - west
     - Port of the returned credit
   * - ``lane_valid``
     - out
     - 6
     - clk
     - east
     - Lane n sends a word in this cycle
   * - ``lane_data``
     - out
     - 384
     - clk
     - east
     - Lane n's word in bits 64n+63 to 64n, bit 0 first on the line
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - south
     - Register request, four-phase
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - south
     - Byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - south
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - south
     - Register acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - south
     - Read data
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - Scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - Test mode, 0 in function
   * - ``scan_in``
     - in
     - 16
     - clk
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - south
     - Scan chain outputs

Egress bus
----------

A beat is accepted on a rising ``clk`` edge where ``egress_valid`` and ``egress_ready`` are both high. A
sender that raises ``egress_valid`` holds the beat unchanged until it is accepted. ``egress_ready`` is
low while the core is in reset and high otherwise, so a sender that keeps to its credits never waits.
When ``rst_n`` falls, ``egress_ready`` falls at once, and at the next ``clk`` edge
``egress_credit_valid`` and ``lane_valid`` fall and ``lane_data`` goes to zero.

The beats of one port form whole frames: a beat with ``egress_sop``, then beats without either flag, then
a beat with ``egress_eop`` (a frame of one beat cannot occur, since frames are 60 to 1518 bytes). Every
beat but the last holds 40 bytes. The last holds 40 minus ``egress_empty`` bytes. ``egress_empty`` and
``egress_error`` are read with ``egress_eop`` only.

The sender presents the beats of a frame back to back until the frame first waits for a credit: beat k
(the first is beat 0) must be accepted no later than k cycles after the first. A frame waits while the
sender holds no credit for its port and has beats of the frame still to send. During that time the
sender may send beats of other ports, first beats of other frames included. Once a frame has waited,
each of its later beats must be accepted no later than 64 cycles after the edge at which the block
counted the credit that the beat spends, credits being spent oldest first. A frame whose sender breaks
this rule may run short of data. It is then ended with an error block, and the rest of it is discarded.

A beat for a port that is disabled, or unused in the port map, is accepted and dropped, and counted in
``DROPPED_BEATS``.

Credits
-------

The sender must hold a credit for each beat that it sends to a port. Credits are returned one per cycle
at most, by ``egress_credit_valid`` with the port in ``egress_credit_port``. Enabling a port returns its
whole allowance once: 21 credits for a 50GbE port and 42 for a 100GbE port. After that a credit is
returned whenever the port's free ring space, counted in five-block units, exceeds the credits that the
sender holds. No credit is returned for a disabled port. The block counts a credit from the edge that
raises ``egress_credit_valid``, so a beat accepted at that edge can use it.

A beat that arrives for a port whose sender holds no credit, by the block's count, is dropped and counted
in ``DROPPED_BEATS``. The rest of its frame is discarded, and if the frame has started on the line it is
ended with an error block. Each discarded beat uses a credit.

To disable and enable a port again, the sender stops sending to it, the port is disabled, the sender
waits until ``STATUS.credit_idle`` shows the port with no credit return pending, zeroes its own count, and
the port is enabled. The sender's counts are reset with ``rst_n``.

Lanes
-----

A lane that runs sends one word at each tick of its pacer, 425 ticks in every 576 cycles, so in every
window of 576 consecutive cycles it is valid in exactly 425 cycles. Lane n's ticks are lane 0's delayed
by 96n cycles, except that the odd lane of a 100GbE pair ticks with the even lane. ``lane_data`` of a
lane is zero in every cycle in which its ``lane_valid`` is low. A lane sends its bit stream without a
break from the start of its port until its port is disabled and its granted slots are sent. After reset,
after the group was idle, or after a restart of the stopped port (Port restart), the lane's first word
begins codeword 0 at bit 0. A port enabled again without these resumes its bit stream, so the first word
begins the next slot of the stored codeword. On a 100GbE lane that kept half a word, that half word is
bits 0 to 31 of the first word and the next slot starts at bit 32.

Register port
-------------

The register port runs a four-phase handshake on ``reg_clk``. The requester sets ``reg_write``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds all four until ``reg_ack`` rises. It then
lowers ``reg_req``, and the block lowers ``reg_ack``. The next request may start once ``reg_ack`` is low.
The access is made in the core domain, so ``reg_ack`` rises within 16 ``reg_clk`` cycles of ``reg_req``
while the core runs, and not before the core is out of reset. ``reg_rdata`` holds the word read while
``reg_ack`` is high after a read, and is zero at every other time. When ``reg_rst_n`` falls, ``reg_ack``
falls and ``reg_rdata`` goes to zero at the next ``reg_clk`` edge.

A requester reset with ``reg_rst_n`` must drop ``reg_req`` while ``reg_rst_n`` is low. A request still
high when ``reg_rst_n`` ends is passed on as a new request, so its write is made again.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x4F545831
     - Block identifier
   * - 0x04
     - ``PORT_MAP``
     - read, write
     - 0
     - Bits 2 to 0: bit k set, lane pair k runs one 100GbE port; clear, two 50GbE ports
   * - 0x08
     - ``PORT_ENABLE``
     - read, write
     - 0
     - Bits 5 to 0: bit n enables port n; the bit of an unused port has no effect
   * - 0x0C
     - ``MARKER_SPACING``
     - read, write
     - 4096
     - Bits 15 to 0: codewords from one marker group to the next; 0 acts as 1
   * - 0x10
     - ``PORT_COMMAND``
     - write
     -
     - Bits 5 to 0: bit n restarts port n (restart revision, see Port restart). No effect in the base revision. Reads 0
   * - 0x14
     - ``STATUS``
     - read, write 1 to clear
     - 0x00013F00
     - Bits 5 to 0: port running; bits 13 to 8: credit idle; bit 16: group idle; bit 17: port map write refused (sticky); bit 18: lane underrun (sticky)
   * - 0x18
     - ``DROPPED_BEATS``
     - read, write clears
     - 0
     - Bits 15 to 0: beats dropped for disabled or unused ports, saturating
   * - 0x1C
     - ``ERRORED_FRAMES``
     - read, write clears
     - 0
     - Bits 15 to 0: frames ended with an error block, counted when the block is made, saturating

Other addresses, and bits that the table does not name, read 0 and ignore writes. A port is running from
the moment its lanes are armed to start until they stop. ``DROPPED_BEATS`` counts each beat refused for a
disabled or unused port or for want of a credit, and not the discarded rest of a frame cut that way. Its
credit idle bit is set when it is disabled and no credit return for it is pending. The group is idle when
every port is disabled and every lane has stopped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``PORT_MAP`` written while the group is not idle
     - The write is ignored and ``STATUS`` bit 17 is set
   * - ``PORT_ENABLE`` written during traffic
     - Takes effect for each port at its next grant. A disable drops the beats accepted from the
       cycle after the write's access cycle
   * - A beat accepted in the access cycle of a disable of its port
     - Taken and not counted in ``DROPPED_BEATS``, since ``port_enable`` is loaded at the edge that ends
       the access cycle. The disable then empties it from the ring with its frame, except for the blocks
       that a slot decided in the access cycle takes straight from ingress. A beat in the next cycle is
       dropped and counted
   * - A credit returned in the cycle a beat of the same port is accepted
     - Both count; the order is free
   * - ``MARKER_SPACING`` written during traffic
     - Each port's next marker group comes the new number of codewords after its last marker codeword,
       or at the old spacing if that decision was already taken. If that number has already passed, the
       next codeword whose marker flag is not yet decided carries the group
   * - ``STATUS`` sticky bit cleared in the cycle its event recurs
     - The bit stays set
   * - A counter cleared in the cycle it counts
     - The clear wins and the event is not counted
   * - A ring block written and read in one cycle
     - Cannot occur: a block is read only after its write has landed, or taken straight from ingress
   * - A context entry read and written back on one edge
     - The read returns the old word and the bypass supplies the new one, so codewords are right at
       every distance
   * - ``reg_rst_n`` during an open request
     - The request is abandoned; a write may or may not have taken effect
   * - ``rst_n`` during an open request
     - ``reg_ack`` stays low until the core is out of reset, then the request completes against the
       reset registers

Port restart
------------

The restart revision adds one command. A write to ``PORT_COMMAND`` with bit n set restarts port n. The
port's next slot then begins a fresh codeword, which is codeword 0 of a new codeword count and so a
marker codeword. Bits 31 to 6 are ignored, a write with bits 5 to 0 clear has no effect, and the register
reads 0. The restart acts in the core cycle that makes the write's access, and it changes no register,
credit, counter or ``STATUS`` bit. The cycles from the write to the lanes are given in the specification
(Restart revision).

With no restart written, every output of the restart revision is identical, cycle for cycle, to that of
the base revision of release 1.6 under the same inputs. Over the sustained workload both equal release
1.5's.

What a restart does depends on whether the port is running (``STATUS`` bit n) in the access cycle. A
port that is enabled and armed counts as running, and one that is enabled but not yet armed counts as
stopped. A port that is not yet armed has no slot granted and none in flight, so emptying its lanes
loses nothing that was granted. Slots are granted only to an armed port, and a port that has been
granted a slot returns to the stopped state only once its last whole word is sent.

Running port
~~~~~~~~~~~~

Slots granted before the restart are sent unchanged, and the codeword in progress ends after them
without its parity. We call it the cut codeword. The fresh codeword follows it on the same lanes at the
next slot boundary, with no gap and no change in the lane's ticks or ``lane_valid``. A slot is 320 bits
of a 50GbE lane and 160 bits of each lane of a 100GbE pair, so the fresh codeword starts as follows.

- On a 50GbE lane it starts at bit 0 of a word whose tick count is a multiple of five, as every slot
  does.
- On a 100GbE pair it starts in the same word on both lanes, with symbol 0 on the even lane. It starts at
  bit 0 when the port has sent an even number of slots since its lane FIFOs were last emptied (by reset,
  the group going idle, or a restart while stopped), and at bit 32 otherwise. Every second codeword of a
  100GbE port starts at bit 32 in the base as well.

When the restart comes between two codewords, that is when the port's next slot would have been slot 0,
no codeword is cut. The fresh codeword follows a whole codeword, and the marker count starts again from
it. Unless the next codeword was due to be a marker codeword anyway, a marker group is inserted where
that codeword would have carried frame data (257 bits at 50GbE, 1285 bits at 100GbE). The codeword
then takes 4 or 20 fewer 66-bit blocks from the frame side, and every later block goes out that much
later. No block is lost and every scrambled bit is sent. When the next codeword was due to be a marker
codeword anyway, the lanes do not change at all.

The next marker codeword after the fresh one is codeword ``MARKER_SPACING`` of the new count. The
scrambler keeps its state across the restart.

To receive the frames that follow, the receiver must treat the cut codeword as uncorrectable, find the
marker group that opens the fresh codeword at a slot boundary after it, and take that group as the start
of codeword 0 of a new codeword and marker count. In general, a marker group found at a slot boundary
before the expected end of the current codeword ends that codeword as cut, and a marker group at the
start of a codeword that was not due to carry one restarts the count there. When two restarts of a
running port follow each other, the fresh codeword of the first is itself cut, the receiver sees two
marker groups, and the last one opens codeword 0. A receiver that locks only after two marker groups at
the spacing regains lock at the next marker codeword and loses the frames in between.

The descrambler of the receiver synchronizes itself, but its first 58 bits after the fresh marker group
can come out wrong. The transmit scrambler also scrambled the bits that the cut codeword never sent
(the transcoder's residue after the last slot sent), and the receiver does not have them. These 58 bits
lie in the first transcoded data block of the fresh codeword (block 1 at 50GbE, block 5 at 100GbE), which
holds four 66-bit blocks. When no codeword is cut, every scrambled bit is sent and descrambling is not
affected.

.. list-table:: Frames of a running port at the receiver
   :header-rows: 1

   * - Frame
     - Outcome
   * - Every frame, when the restart comes between two codewords and no codeword is cut
     - Delivered, provided the receiver takes the inserted marker group as the start of codeword 0
   * - Wholly in codewords before the cut codeword
     - Delivered
   * - With any 66-bit block in the cut codeword, whether sent or left in the residue
     - Lost
   * - With any 66-bit block in a fresh codeword that a second restart cut
     - Lost, as for the first cut codeword
   * - The frame in flight at the cut, whose later blocks follow the fresh marker group without a start
       block
     - Lost, because the receiver drops blocks that have no start block
   * - With any 66-bit block in the first transcoded data block of the fresh codeword
     - May be lost, and the testbench must accept either outcome
   * - Starting after that block of the last fresh codeword
     - Delivered

The restart does not reach the frame side. The frame in flight is sent to its terminate block, so
``ERRORED_FRAMES`` does not count it, and the port's credits return as its ring drains. The slots of a
marker codeword take fewer blocks, so the port's credits can come back in other cycles than without the
restart. Credits of all ports are returned in turn, so other ports' credit returns can move as well.
Grants and ``lane_valid`` of the other ports do not change, and their lane words do not change while
their beats arrive in the same cycles.

Stopped port
~~~~~~~~~~~~

A restart of a stopped port clears its codeword position and empties its lane FIFOs, including the half
word that a 100GbE lane keeps after an odd number of slots. When the port is enabled again it starts as
after a group idle, with codeword 0 (a marker codeword) at bit 0 of its first lane word and at a word
count that is a multiple of five. Two things differ from a start after a group idle. The scrambler
continues from its state, with the same effect at the receiver as on a running port, and a frame that
the disable cut is still ended with an error block before the port's next frame. The base revision
instead resumes the stored codeword at its next slot, after the half word it kept.

The codeword that was in progress when the port stopped is abandoned. Frames with any block in it are
lost, including frames that were complete before the disable.

To restart a stopped port, software proceeds in this order:

1. Stop sending beats to port n and clear bit n of ``PORT_ENABLE``.
2. Read ``STATUS`` until bit n (port running) is 0.
3. Write ``PORT_COMMAND`` with bit n set.
4. Wait for ``STATUS`` bit n + 8 (credit idle), zero the sender's count of the port's credits, and set
   bit n of ``PORT_ENABLE``, as given in Credits.

A port that is disabled but still running is draining. A restart then clears its codeword position, and
its slots already granted are still sent. Its lane FIFOs and half-word phase are kept, so a 100GbE port
that stops after an odd number of slots first sends the 32 bits it kept when it is enabled again, and its
fresh codeword starts at bit 32 of that word. A restart written while the port drains must therefore be
written again after ``STATUS`` bit n has fallen.

A restart of a port that has not run since the group was last idle, or of the odd port of a 100GbE pair,
has no visible effect. The lanes of a 100GbE pair belong to its even port, and a restart of the odd port
never touches them.

Requests that meet a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``PORT_COMMAND`` and a write to ``PORT_ENABLE``, ``PORT_MAP`` or any other register in one cycle
     - Cannot occur, because the register port makes one access at a time. The writes act in their
       order
   * - A write to byte address 0x11, 0x12 or 0x13
     - A ``PORT_COMMAND`` write, because bits 1 and 0 of ``reg_addr`` are ignored
   * - Bits of several ports set in one write
     - Every such port restarts in the same cycle, each as if alone
   * - The group goes idle in the access cycle
     - Both clear the same fields, and the outcome is that of the group going idle
   * - The port stops or is armed in the access cycle
     - The running bit of the access cycle decides. A port that stops at the end of it is treated as
       draining, and one armed at the end of it as stopped
   * - A restart written after an enable of the stopped port
     - The port is armed within eight core cycles of the enable's access, and the next access comes
       later, so the restart finds the port running. Its lane FIFOs are kept, and a 100GbE port that
       stopped after an odd number of slots sends its 32 kept bits first. The fresh codeword then starts
       as for any running port, at bit 0 or bit 32 by the number of slots sent since the FIFOs were last
       emptied. Software avoids this by restarting before the enable
   * - Two restart writes of one port
     - Each acts at its own access, as a single restart of the port as it is then. The register port
       passes on at most one request in seven ``reg_clk`` cycles, so two accesses are at least 30 core
       cycles apart, unless a ``reg_rst_n`` pulse abandons the first after its access. The next access
       can then come 13 core cycles after it. If the port stopped in between, the second is a restart of a stopped port and
       empties its lanes. If the port was granted slots in between, the second cuts the fresh codeword
       and starts another, or, when those slots ended a codeword, inserts a marker group. With neither,
       the second has no further effect
   * - Two restart writes before the first acts
     - Cannot occur, because each acts in its own access cycle
   * - An access while the core is in reset
     - Cannot occur. The core reset holds the request synchronizer, ``captured`` and ``acknowledge``
       clear. The register port's handshake and its acknowledge synchronizer take only ``reg_rst_n``, so
       an open request stays open
   * - ``rst_n`` during an open ``PORT_COMMAND`` request, or a request made in the first cycle after the
       core reset ends
     - The access is made after the reset, in the fourth core cycle after it ends at the earliest. Every
       port is then stopped and the group idle, so the restart has no visible effect. A request whose
       access cycle met the reset is made again after it
   * - ``reg_rst_n`` during an open ``PORT_COMMAND`` request
     - When the requester drops ``reg_req`` while ``reg_rst_n`` is low, as Register port asks, the
       restart is made once or not at all, and nothing shows which. When ``reg_req`` stays high, the
       request is passed on again after ``reg_rst_n`` ends and the restart is made once or twice. Either
       way the difference shows only on a running port. The held write flag, address and data are not
       reset, so an abandoned request never turns into a write of other data or to another register
   * - A request made in the first ``reg_clk`` cycle after ``reg_rst_n`` ends
     - It is passed on once the core has dropped the acknowledge of any abandoned request, and its restart
       acts at its own access as usual
   * - ``PORT_COMMAND`` read
     - Reads 0
