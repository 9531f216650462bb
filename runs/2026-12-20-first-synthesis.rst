First synthesis and the symbols per slot
========================================

The first synthesis of the whole RTL at the slow corner (LVT logic, RVT flops, registers kept) gave
102,291 cells, 18,600 registers and 18,529 um2, about twice the plan's 50,000 cells and 9,300 um2. The
estimated worst slack was -858 ps, on a frame-stage path, before any restructuring.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
   * - rs_encoder
     - 26,677
   * - frame_stage
     - 22,060
   * - staging_buffer
     - 16,821
   * - distributor
     - 10,784
   * - transcoder
     - 10,599
   * - ingress
     - 3,999
   * - top-level glue
     - 3,990
   * - context_store
     - 3,153
   * - slot_calendar
     - 2,628
   * - scrambler
     - 1,364
   * - register_file
     - 367
   * - register_port
     - 143

The encoder alone was synthesized at both sizes. At 32 symbols it took about 27,760 cells and met the
loop with 30 ps to spare; at 34 it took about 30,740 and met with 13 ps. So 34 symbols would move the
block further from the planned size, and it also does not fit the ring: a slot at 34 symbols takes 5.3
ring blocks on average, more than one five-bank read returns. Symbols per slot is set to 32.

The plan's estimate left out the frame stage's holdover (eight blocks a port), the frame queues with
their FCS, the lane FIFOs and the 17-way gearbox, which together make up most of the difference. The
cell count stays above the 100,000 noted in the specification's limits, within the 1.5 times that the
size check allows, and is listed as open.
