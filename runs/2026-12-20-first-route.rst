First routes
============

Both runs started from the same database after the clock tree (the run of the same date in
``2026-12-20-clock-tree.rst``) and used the flow's global route, its repair on the global routes, and
the detailed router on 8 threads.

First run: pin edge of the outer staging column
-----------------------------------------------

Global routing ended with 376 tracks of overflow on as many gcell edges against the adjusted
capacity, none beyond the physical tracks. Of the first pass's 419, 336 lay on M6, over the four
columns of context banks (x 160 to 180 um, y 40 to 120 um). The register files block M1 to M4, so
every route that crosses the context banks from west to east runs there on M6.

Detailed routing took 38 s and stopped after six rounds with 686 violations, as the count no longer
fell::

    Violations left: 262 Metal Spacing on M4, 210 Lef58SpacingEndOfLine on M4, 106 Corner Spacing on M4,
    102 Lef58EolKeepOut on M4, 6 Cut Spacing on V4.
      20 at ( 54.64 66.29 ) - ( 54.66 67.61 ): pins or wires hemmed in by obstructions or supply wires

Every marker lay between x = 54.639 and 54.661 um, on the east pin edge of staging banks 3 and 4, and
paired a signal net with VDD or VSS. The signal pins of the 128x64 register file sit at the macro's
edge, 24 nm beyond the ends of its own M4 supply stripes. In that column an M5 track falls on the
pins (x = 54.684 um), so the router reached them with V4 vias, and the vias' M4 enclosure came within
the spacing of the stripe ends. The inner column's pins (x = 36.303 to 36.327 um) lie between two M5
tracks and were reached on M4 alone, without a marker. The context banks, where the overflow was, had
none.

Fix
---

``flow/route.tcl`` now runs before global routing. It blocks M5 from 0.1 um inside to 24 nm outside
each register file's pin edge, so that every pin is reached on M4, and it lowers the global router's
reserve on M6 from a quarter to a tenth of the tracks, since the detailed router had closed the
context-bank region with the higher load.

Second run
----------

Global routing left 4 gcell edges one track over the adjusted capacity, all with free tracks. The
detailed router reached no violation in seven rounds (24 s), and the final step extracted the layout
and wrote the GDS.

.. list-table:: Routing
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Router violations
     - Wire
     - Vias
   * - First
     - 376
     - 686
     - 1,132,853 um
     - 1,452,786
   * - Second
     - 4
     - 0
     - 1,126,780 um
     - 1,364,311

.. list-table:: Timing of the second run
   :header-rows: 1

   * - Point
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Global route, estimated
     - -39.9 ps
     - not recorded
     - not recorded
   * - Routed, extracted
     - -2.5 ps
     - -2.5 ps
     - +8.7 ps

The setup miss is the ``rst_n`` to ``egress_ready`` path of the clock-tree run, a matter of the
constraints. The worst clk path, the parity loop into ``u_rs_encoder.remainder``, meets by 29.1 ps at
the slow corner, and the worst hold path by 8.7 ps. The layout holds 124,012 cells (LVT 54.9%, RVT
31.8%, SLVT 13.4%) and fills 51.3% of the core.
