Grid, register-file clocks, reset bypass and residue spread
============================================================

The first whole sign-off run (``2026-12-20-first-signoff.rst``) left five open items. This record
covers the changes that followed, the layout of commit 6e61d61 (RTL c9e58b0, tag ``rtl-freeze``) built
by ``make final``, and the partial sign-off runs on it.

Static IR drop
--------------

The drop map of the first run was flat at 0.2 to 0.6% over the logic and rose to 6.8% over the
fourteen context register files in the middle of the block. The lowest nodes were the register files
themselves (``residue_bank[5]`` at 652 mV), with the cells next to them at 677 mV. Sign-off adds the
specification's 1.5 mW to each 32x46 macro's own Liberty power of about 6.2 mW, so each draws some
11 mA. Its M4 supply pins met a single core M5 strap pair at 5.4 um, so that current went through a
dozen V4 cuts and along the pins, and the group of fourteen then loaded M6 and M7 between M8 straps
21.6 um apart.

Candidate grids were tried with the flow's drop analysis on the first run's database, with that run's
instance power and the same layer resistances and feed from the M8 pins. It gave 6.83% on the old
grid, the sign-off figure, before any change.

.. list-table:: VDD drop, flow's analysis, first run's power
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - As built (M7 at 10.8 um, M8 at 21.6 um)
     - 6.83%
     - 5.52% (sign-off)
   * - M7 at 5.4 um, M8 at 10.8 um
     - 4.94%
     -
   * - M5 at 1.2 um over each register file
     - 4.34%
     - 4.52%
   * - Both
     - 1.43%
     - 1.64%

Both changes went into ``flow/pdn.tcl``. On the new layout the same analysis reads 1.43% and 1.63%,
worst at the parity banks.

Clock slew and port-register skew
---------------------------------

The 446 pins over the 60 ps slew limit at TT and the 130 late port registers were the flops on the
nineteen leaves that the register files had joined. Each register file adds two 25 fF clock pins to
its leaf, as much as some eighty flops. Each register file now has a BUFx6f of its own, driven from
the net above the nearest leaf buffer, so it sits at the leaves' depth and the leaves keep their load.
The clocks check on the new layout passes every item. The arrivals of the 18,254 ``clk`` registers at
SS lie between 305.3 and 325.9 ps about a mean of 313.9 ps, against 305.7 to 367.8 before. The
project's layout check reads a spread of 8.9 ps at the 728 port registers at SS.

Reset crossing and residue register files
-----------------------------------------

The reset synchronizers' test bypass is now an AO21 cell placed in the RTL, ``second | (test_mode &
reset_n)``, so synthesis can't merge the raw pin into the reset logic. The residue's 209 bits are
spread over all seven residue register files (bit i in file i mod 7). ``make trace-compare`` found
2,221 cycles of lane words equal to the first verified release, and every testbench run passes.

Partial sign-off runs
---------------------

.. list-table:: ``signoff run --only`` on the layout of 6e61d61
   :header-rows: 1

   * - Checks
     - Result
   * - crossings, structure
     - pass, but for the stale pending row of the reset crossing
   * - rtl
     - pass (7 of 8 items), but for the stale pending row of the register files
   * - electrical
     - pass
   * - clocks
     - pass (16 of 18 items), but for the stale pending rows of slew and skew
   * - slack
     - 45 of 48 items; shift mode's ``rst_n`` to ``egress_ready`` missed at every corner

The slack miss is in the constraints. In shift mode a reset pin reaches ``egress_ready`` through the
reset logic, and the path fell under both the 4 ns bound on reset paths and the output's 4 ns delay,
which left it nothing::

    fail output_setup/shift/SS: -0.22366 ns (at least 0), rst_n to egress_ready; 1 of 444 endpoints miss

The tester strobes outputs a shift period after it moves a reset, so ``shift.sdc`` now gives reset
paths to outputs 8 ns. Functional timing was met everywhere, with hold at least +11.6 ps. The routed
design has no router violation. Global routing left 19 edges one track over their adjusted capacity,
all with free tracks, as in earlier runs.
