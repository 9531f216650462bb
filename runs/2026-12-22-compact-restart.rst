Compact outline: spares and the metal-only restart
==================================================

The compact restart revision is the same patched RTL as the full size's, built by the same ECO
(``flow/eco.tcl``) on the compact base's final database. The compact base carries the full size's
spare plan, checked here against what the restart needs on this base.

Spares against need
-------------------

``make restart-spare-need OUTLINE=compact`` counts what the change needs as a metal-only change with no
spare taken. The buffers that the ECO puts on long or heavy nets are counted from its log.

.. list-table::
   :header-rows: 1

   * - Region
     - Need on the compact base
     - Spares there
   * - Register file
     - SDFH 6, NOR2 7, AND3 4, NAND2 1, INV 1
     - SDFH 12 (and 2 on ``reg_clk``), NOR2 16, AND3 8, NAND2 4, INV 10, BUF 8
   * - Calendar
     - INV 25, OR2 9, AND2 6, AND3 6, NOR2 3, BUF 8
     - INV 50, OR2 30, AND2 28, AND3 14, NOR2 6, BUF 20
   * - Distributor
     - INV 15, OR2 9, AND2 5, AND3 3, NAND2 3, BUF 7
     - INV 44, OR2 20, AND2 12, AND3 12, NAND2 8, BUF 16
   * - Grid (12 sets of 17)
     - BUF 2
     - BUF 24, and 180 others

The gates and flops are those of the full size, 103 cells in all. The distributor's region needed
seven buffers on the first compact base, more than half of its 12, so the compact outline gives it 16
(``OUTLINE_SPARE_COUNTS``) and every kind in every region now holds at least twice what the restart
takes there. The plan holds 584 spares of 15 kinds and 79 ties (663 cells), 69.3 um2. The 46 spare
flops hang on the clock tree from the start and sit in the scan chains, which hold 1,146 to 1,147
flops each.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact
     - Full size (release 1.3)
   * - Spares used, of them repeaters
     - 120, 17
     - 117, 14
   * - Spares taken outside their region
     - 0
     - 0
   * - Base cells disconnected and tied
     - 5
     - 6
   * - Nets rerouted
     - 202
     - 203
   * - Cells added, moved, resized, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Setup on the routed ECO, router's figure
     - +0.4 ps (base +20.9)
     - +15.3 ps (base +15.3)

On the compact base the change costs 20.5 ps of setup by the router's figure, where on the full size
it cost none. The worst path runs from ``u_register_file.pair_mode[0]`` through a copy of it that an
INVx1 drives over a long wire (120 ps), a grid spare used as a repeater 31 um away, and the lane logic
on the distributor's spares, to ``u_distributor.lane_fifo[1].read_half[2]``. Sign-off read +21.7 ps on this
path, against +34.0 ps on the compact base (``2026-12-22-compact-signoff.rst``). The ECO picks the nearest copy of each signal, not the strongest,
and this was not changed, since the same script must rebuild the full size's restart revision.

Equivalence of the compact ECO's netlist with the patched RTL was proved by the equivalence step
(``make restart-equivalence OUTLINE=compact``), in under two minutes.
