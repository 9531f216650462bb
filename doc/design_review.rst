Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
row is a fault that they showed with a concrete case. A second reading of the plan added rows S1 to S4.
The test names are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 100GbE port granted at cycles 100 and 104 read its residue on the same edge as the earlier slot's
       write-back and got the old word, so up to 209 bits were sent twice
     - serious
     - Each field's read, update and write cycles are tabled in the specification; both banks take the
       bypass at distances 2 and 3 and the context read from 4
     - ``distances``, with a cover point in the RTL for each distance 1 to 6 per field
   * - R2
     - Back-to-back 80-byte frames on a 50GbE port overflowed the ring because the FCS spill entry was not
       paid for by a credit
     - serious
     - Credits count beats and each reserves five blocks; the FCS is kept in the frame queue, not in the
       ring, so no beat needs more
     - ``credits``, with assertions that the ring never overflows and that credits plus occupancy stay
       within the ring
   * - R3
     - One 40-byte ring entry per slot could not carry short frames at line rate
     - serious
     - Frames are packed at 8-byte block granularity over five banks addressed apart, five blocks a read
     - ``workload`` checks each port's egress rate against its line rate
   * - R4
     - Credits had no defined start at enable, mode change or core reset
     - serious
     - Enabling a port returns its credits once; the order of disable and enable is fixed in the interface
       document; the map changes only while the group is idle
     - ``credits``, ``core_reset``
   * - R5
     - The latency target missed at marker codewords, slot 16 and a just-missed slot, and a shared pacer
       let all lanes run dry in one cycle
     - serious
     - The specification reads "without contention" as in time for the port's next slot that can take a
       new block, and reports the worst offer cycle beside it; pacers are staggered by 96 cycles
     - ``latency``, ``stagger``
   * - R6
     - There was no scrambler
     - serious
     - A per-port x^58 + x^39 + 1 scrambler after the transcoder, with a known-answer case
     - Every run descrambles in the receiving model; the known answer is checked at time 0
   * - R7
     - The 600 ps loop budget was out of reach with the planned cells
     - serious
     - The loop is planned at about 770 ps with LVT XOR2x1, a duplicated state register and balanced trees
     - Placed slow-corner timing run, recorded in runs/
   * - R8
     - The egress bus load was understated
     - minor
     - With the FCS out of the ring there is no spill cycle; the worst load is 89% (81-byte frames)
     - ``workload`` includes 77-, 80- and 81-byte frames on every port
   * - S1
     - A frame started in slot 3 runs one block short in slot 4, since one read adds only five blocks;
       a late beat does the same
     - serious
     - The start block is placed so that no later slot can run short; the interface document bounds the
       beat spacing within a frame; a frame that runs dry ends with an error block
     - ``latency`` (frames at every slot index), ``errors`` (a late beat)
   * - S2
     - Ports enabled at different times can line up their slot deadlines and starve a lane
     - serious
     - Pacers run from reset, and a lane starts only at a word count that is a multiple of five
     - ``stagger``
   * - S3
     - Zeroing the sender's count before the disable leaves stale credits, and the ring overflows
     - serious
     - The sender disables, waits for the credit idle bit, then zeroes its count and enables
     - ``credits``
   * - S4
     - A port disabled and enabled again had two readings (fresh or resumed codeword), and a cut frame
       could be joined to the next one
     - serious
     - The base revision resumes the stored codeword; a disable clears holdover and CRC remainder; a cut
       frame ends with an error block
     - ``resume``
