Latency and the start rule
==========================

The latency run of the testbench measured ``first_symbol_cycles`` at 16 on the first integration,
against the specification's 14 (``first_symbol_worst_cycles`` 31). The frame stage's start rule then
assumed a sender that may deliver beat k of a frame up to 7k cycles after the first (half that at
100GbE), barely faster than the line. Under that rule a frame on an empty ring could start on its first
beat only in slots 0, 4 and 8 (last position), 12 (position 6), 13 and 14 (position 2) and 15
(position 1) at 50GbE, and in no slot at 100GbE. Elsewhere it waited for a later slot, and at the worst
slot index that cost about 2.7 cycles.

The rule was too loose for the target: with five ring blocks a grant, a slow sender can't keep a frame
that starts on one beat from running dry. The specification now asks the sender to present a frame's
beats back to back while it holds credits, and to interleave ports only between frames. With one beat
a cycle the beats stay ahead of the ring reads whatever the grant pattern, and the start position
follows from the slot index and the blocks at hand alone.

.. list-table:: Start position with only the first beat at hand, both speeds
   :header-rows: 1

   * - Slots
     - Position
   * - 0, 4, 8, 12
     - 2
   * - 3, 7, 11
     - 1
   * - 1, 2, 5, 6, 9, 10, 13, 14, 15
     - 0
   * - 16
     - no new block

.. list-table:: Latency run
   :header-rows: 1

   * - RTL
     - first_symbol_cycles
     - first_symbol_worst_cycles
   * - 3ad9bde, beat k within 7k cycles
     - 16
     - 31
   * - c21697c, beats back to back
     - 14
     - 29

The figure now meets the limit with no margin. At 50GbE the worst slot index is slot 1 at 14 cycles;
at 100GbE the worst is 11. A frame longer than a 50GbE port's 21 credits (840 bytes) waits for credits
in mid-frame; the ring is then full, so it can't run dry.
