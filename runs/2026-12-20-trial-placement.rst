Trial placement at the slow corner
==================================

The first placement ran on the RTL of the first integration, with scan flops swapped in after the
floorplan, chains stitched by location and ideal clocks. The outline came to 262.8 by 175.2 um at 48%
starting utilization of cells and macros, 50.2% after placement.

Full adders
-----------

Synthesis mapped parts of the parity fold to FAx1 cells used as 3-input XORs. On placement those long,
slow cells dominated the loop: its worst path missed by 150 ps, and the total negative slack was
-156 ns. With FAx1 barred from synthesis, the same RTL placed with the loop at -54 ps and a total of
-91 ns. The bar stays in the synthesis script.

.. list-table:: Parity loop, placed, slow corner
   :header-rows: 1

   * - Run
     - Loop slack
     - TNS
   * - FAx1 allowed
     - -150 ps
     - -156 ns
   * - FAx1 barred
     - -54 ps
     - -91 ns

Result
------

On the RTL snapshot after the frame-stage rewrite, the placed design missed by 6.5 ps at a single
endpoint (``u_frame_stage.last_cut``), and the loop met with 18.3 ps to spare. Its worst path runs
from ``remainder[242]`` to ``remainder[937]`` through eleven stages, with 155 ps of it in the SDFHx1
clock to output. Repair put 3,590 SLVT cells into the encoder (12% of its cells), against the plan's
intent of keeping the fold in LVT; placement can't confine the threshold by region, and this is open.
