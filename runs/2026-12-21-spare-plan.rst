Spare cells sized from the restart
==================================

Release 1.2 held 166 spares in two clusters, beside the context store's selects and the register
file, picked before the restart was designed. They could not build the restart: its ECO added 79
cells, resized 7 and removed 6, so it needed new base layers. This run sizes the spares from the
restart as a metal-only change, and places them in the base rebuilt with the setup repair at placement
(``2026-12-21-placement-repair.rst``).

What the change needs
---------------------

The restart's new logic is written over the base's nets in ``eco/restart_spare_logic.sv``, a module
for each region that builds it, and synthesis maps each onto the spare kinds alone
(``tools/synth_spares.tcl``). The ECO adds what the base's netlist needs beside it: a copy of each
gate of the clear tree that serves several ports or lanes, an inverter where a leaf wants the other
polarity, six flops for the ``restart`` register, and buffers on long or heavy nets. ``make
restart-spare-need`` prints the count with no spare taken; the buffers come after the spares are
chosen and are counted from the ECO's log.

Need on the final base of this run, by the region whose spares each cell takes:

.. list-table::
   :header-rows: 1

   * - Region
     - Need
     - Spares there
   * - Register file
     - SDFH 6, NOR2 7, AND3 4, NAND2 1, INV 1, BUF 1
     - SDFH 12, NOR2 16, AND3 8, NAND2 4, INV 10, BUF 8
   * - Calendar
     - INV 25, OR2 9, AND2 6, AND3 6, NOR2 3, BUF 8
     - INV 50, OR2 30, AND2 28, AND3 14, NOR2 6, BUF 20
   * - Distributor
     - INV 15, OR2 9, AND2 5, AND3 3, NAND2 3, BUF 5
     - INV 44, OR2 20, AND2 12, AND3 12, NAND2 8, BUF 12
   * - In all
     - 103 cells and 14 buffers: 6 flops, 50 gates of the new logic (13, 22 and 15 by region), 17
       copies of clear-tree gates and 30 inverters
     - 580 spares

For the count, the release 1.2 placement ECO was taken first, by kind and unit. It made 91 cells: 12
on the register file's spares, the decode of the access registers (nine NAND2, NOR2 and INV) among
them, and 79 added. The added ones were, at the top, six NOR2 for the ports' requests, six AND3 for
the stopped ports, three AO22 and three INV for the odd lanes' owners and two INV for the group idle,
and in the calendar and the distributor one NOR2 for each of the 15 classes, 15 copies of the reset
gate (OR2), two of a lane gate (AND2) and 27 INV for the other polarity. Its timing needed four
access flops and three gates resized, which a metal-only change can't do, and which the early
register made unneeded.

The need moves with the base's netlist: on three bases of the same synthesis the calendar needed 6 to
13 AND2 (a gate that the repair had split off the clear tree, ``remap54043``, was copied on one of
them) and 7 to 15 OR2, so the calendar's counts were raised to twice the largest need seen. The
release 1.2 placement ECO, for comparison, had made 91 cells: 79 added and 12 on spares.

Kinds and places
----------------

Fifteen kinds (``flow/spare_kinds.txt``): SDFHx1 in RVT, as every flop, and in LVT INVx1, INVx2,
BUFx4f, NAND2, NOR2, NAND3, NOR3, AND2, OR2, AND3, AOI22, OAI22, AO22 and XOR2. The plan
(``flow/spare_plan.tcl``) puts a region beside each unit that the change touches, centred on the
registers that its patterns name, in free sites within 12 um either side of the centre on the nearest
rows, and a set of 17 at the centre of each cell of a four by three grid. Every twelve spares share a
tie cell. The specification's Construction section gives the table by kind and place.

From the floorplan step's log (``3_1_place_gp_skip_io``)::

   spares: register_file    89 cells at  119.0    6.6 um, 11.7 um2
   spares: register_port     3 cells at  118.7    3.8 um, 0.8 um2
   spares: calendar        187 cells at  129.2   19.3 um, 16.2 um2
   spares: distributor     152 cells at  209.6   26.8 um, 13.4 um2
   spares: grid00           19 cells at   34.4   30.7 um, 2.2 um2
   ...
   spares: 659 cells

The distributor's region is centred on the lane FIFOs' pointer registers at the first global
placement; in the final layout their centre lies at about 206, 26 um, within 5 um of it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Spare cells
     - 580, with 79 tie cells (659 instances); 46 flops, 2 of them on ``reg_clk``
     - Floorplan log, ``make check-layout``
   * - Area
     - 68.5 um2: 0.30% of cells and macros (22,583 um2), 0.15% of the core
     - Floorplan log, ``make check-layout``
   * - Power at the sustained workload
     - 0.06 mW of 246.25 mW, all of it the spare flops' clock pins
     - ``scripts/power_split.py`` on sign-off's power check, ``build/so_b13``
   * - Scan chains
     - 16 chains of 1,146 to 1,147 flops, 18,339 scan flops with the spares; flush and reset checks
       pass on both revisions
     - ``make scan-check reset-check restart-scan-check restart-reset-check``
   * - Cells added by the layout steps, spares apart
     - 8,193, of them 1,982 hold buffers
     - ``make check-layout`` (limits 9,000 and 3,000)

Used by the restart and left over
---------------------------------

The ECO writes the inventory after it (``spare_inventory.txt`` in its results). Of the 580 spares it
took 117: 20 in the register file's region, 57 in the calendar's and 40 in the distributor's, none
from the grid and none outside the cell's own region. Left: 62, 115 and 100 in the three regions, 2
``reg_clk`` flops and all 204 of the grid, with the six base buffers that the ECO disconnected and
tied. Every kind in every region kept at least as many as the restart took.

Release run
-----------

The release run at 5981ebb (``2026-12-22-release-1.3-signoff.rst``) rebuilt this base from synthesis
with the same final DEF and netlist, byte for byte, and its layout check counted the same 659 spares
and ties, 8,193 cells added and 1,982 hold buffers. Its sign-off passed under the release bars.
