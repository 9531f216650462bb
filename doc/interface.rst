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

The beats of one port form whole frames: a beat with ``egress_sop``, then beats without either flag, then
a beat with ``egress_eop`` (a frame of one beat cannot occur, since frames are 60 to 1518 bytes). Every
beat but the last holds 40 bytes. The last holds 40 minus ``egress_empty`` bytes. ``egress_error`` is read
with ``egress_eop`` only. The beats of a frame are presented back to back while the sender holds credits
for the port: beat k (the first is beat 0) must be accepted no later than k cycles after the first, not
counting cycles in which the sender has no credit for the port. Frames of different ports may be interleaved in
any order. A frame that runs short of data because a beat came later is ended with an error block, and
the rest of it is discarded.

A beat for a port that is disabled, or unused in the port map, is accepted and dropped, and counted in
``DROPPED_BEATS``.

Credits
-------

The sender must hold a credit for each beat that it sends to a port. Credits are returned one per cycle
at most, by ``egress_credit_valid`` with the port in ``egress_credit_port``. Enabling a port returns its
whole allowance once: 21 credits for a 50GbE port and 42 for a 100GbE port. After that a credit is
returned whenever the port's free ring space, counted in five-block units, exceeds the credits that the
sender holds. No credit is returned for a disabled port.
A beat that arrives for a port whose sender holds no credit, by the block's count, is dropped and
counted in ``DROPPED_BEATS``. The rest of its frame is discarded, and if the frame has started on the
line it is ended with an error block.

To disable and enable a port again, the sender stops sending to it, the port is disabled, the sender
waits until ``STATUS.credit_idle`` shows the port with no credit return pending, zeroes its own count, and
the port is enabled. The sender's counts are reset with ``rst_n``.

Lanes
-----

A lane that runs sends one word at each tick of its pacer, 425 ticks in every 576 cycles, so in every
window of 576 consecutive cycles it is valid in exactly 425 cycles. Lane n's ticks are lane 0's delayed
by 96n cycles, except that the odd lane of a 100GbE pair ticks with the even lane. ``lane_data`` of a
lane is zero in every cycle in which its ``lane_valid`` is low. A lane starts with the first word of
codeword 0 of its port and then sends its bit stream without a break until its port is disabled and its
granted slots are sent.

Register port
-------------

The register port runs a four-phase handshake on ``reg_clk``. The requester sets ``reg_write``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds all four until ``reg_ack`` rises. It then
lowers ``reg_req``, and the block lowers ``reg_ack``. The next request may start once ``reg_ack`` is low.
The access is made in the core domain, so ``reg_ack`` rises within 16 ``reg_clk`` cycles of ``reg_req``
while the core runs, and not before the core is out of reset. ``reg_rdata`` holds the word read while
``reg_ack`` is high after a read, and is zero at every other time.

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
     - Bit k set: lane pair k runs one 100GbE port; clear: two 50GbE ports
   * - 0x08
     - ``PORT_ENABLE``
     - read, write
     - 0
     - Bit n enables port n; the bit of an unused port has no effect
   * - 0x0C
     - ``MARKER_SPACING``
     - read, write
     - 4096
     - Bits 15 to 0: codewords from one marker group to the next; 0 acts as 1
   * - 0x10
     - ``PORT_COMMAND``
     - write
     -
     - Bits 5 to 0: per-port restart request of the restart revision; no effect in the base revision, reads 0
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
     - Bits 15 to 0: frames sent with an error block, saturating

Other addresses read as zero and ignore writes. A port is running from the moment its lanes are
armed to start until they stop. ``DROPPED_BEATS`` counts each beat refused for a disabled or unused
port or for want of a credit, and not the discarded rest of a frame cut that way. Its credit idle
bit is set when it is disabled and no credit return for it is pending. The group is idle when every port
is disabled and every lane has stopped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``PORT_MAP`` written while the group is not idle
     - The write is ignored and ``STATUS`` bit 17 is set
   * - ``PORT_ENABLE`` written during traffic
     - Takes effect for each port at its next grant; a disable drops the beats accepted from the
       cycle after the write lands
   * - A beat accepted in the cycle a disable of its port lands
     - Dropped and counted
   * - A credit returned in the cycle a beat of the same port is accepted
     - Both count; the order is free
   * - ``MARKER_SPACING`` written during traffic
     - Each port's next marker group comes the new number of codewords after its last one, or at the
       old spacing if that decision was already taken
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
