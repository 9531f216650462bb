Second whole sign-off run
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean worktree of commit e126b75 (RTL c9e58b0, tag
``rtl-freeze``) with an empty ``build/``. It synthesized the RTL, took the layout to GDS, ran
``signoff run signoff/oberalp_tx.toml --record`` and then the layout, scan and reset checks. The whole
target took 57 minutes and ended with exit 0. The layout is the same as that of
``2026-12-20-grid-and-clock-fixes.rst``, since the flow repeats exactly with its pinned thread counts::

    SIGNOFF PASS oberalp_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The report's check lines, with the seconds from the start of the run::

    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  bench        15 of 15 items passed, 281 s
    PASS  crossings    9 of 9 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 338 s
    PASS  equiv        6 of 6 items passed, 445 s
    PASS  macros       11 of 11 items passed, 598 s
    PASS  electrical   13 of 13 items passed, 681 s
    PASS  parasitics   3 of 3 items passed, 688 s
    PASS  slack        48 of 48 items passed, 695 s
    PASS  corners      11 of 11 items passed, 698 s
    PASS  lvs          7 of 7 items passed, 703 s
    PASS  gatesim      22 of 22 items passed, 1109 s
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  power        4 of 4 items passed, 1475 s
    PASS  mutants      2 of 2 items passed, 1496 s
    PASS  ir           2 of 2 items passed, 1734 s
    PASS  routing      5 of 5 items passed, 1753 s
    PASS  rtl          7 of 7 items passed, 1899 s
    PASS  exceptions   3 of 3 items passed, 3105 s
    PASS  constrained  19 of 19 items passed, 3108 s
    PASS  clocks       16 of 16 items passed, 3108 s
    PASS  sdc          21 of 21 items passed, 3109 s
    PASS  goals        2 of 2 items passed, 0 s

The lock check had nothing to compare in the worktree, which lies outside the project's usual place.
``signoff run --only lock`` passed in the project's own checkout. The record check wrote 16 figures to
``runs/signoff.csv``, which later runs are held to.

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Result
   * - Setup, func, SS / TT / FF
     - +28.2 / +217.9 / +261.4 ps, TNS 0
   * - Setup, shift, SS / TT / FF
     - +690.1 / +759.1 / +793.6 ps
   * - Hold, SS / TT / FF (both modes)
     - +34.0 / +17.9 / +11.6 ps
   * - Clocks
     - ``clk`` latency 313.9 ps at SS, skew 22.2 ps, port skew 12.4 ps, clock-pin slew 25.8 ps at TT
   * - Static IR drop
     - VDD 1.43% (10.0 mV, at ``parity_bank[5]``), VSS 1.64% (11.5 mV, at ``parity_bank[1]``)
   * - Power, TT, workload run
     - 248.2 mW, of which 154.0 mW in the register files and 10.7 mW in the clock tree
   * - Routing, DRC, LVS
     - no router violation, 0 DRC violations of 258 rules, no open or short of 127,260 nets
   * - Size and placement
     - 108,872 cells after synthesis, 126,029 placed, die 263.25 x 175.5 um, 51.5% of the core
   * - Coverage
     - 98.6% of lines (1,109 of 1,125) and 97.7% of branches (465 of 476)
   * - Mutants
     - 30 of 30 caught, 17 of 20 in control logic
   * - Testbench goals
     - ``coded_gbps`` 318.78, ``first_symbol_cycles`` 14
   * - Layout check
     - SLVT 4.3% of cells; port-register spread 8.9 ps at SS, 11.2 ps at FF
   * - Scan and reset checks
     - SCAN PASS through 16 chains of 1,144 or 1,145 flops; RESET PASS

Every check that had something to judge passed. The margins are thin in two places: setup at SS is
+28.2 ps, on a path inside the ingress (``u_ingress.held[12]`` to ``held[5]``), and hold at FF is
+11.6 ps. The register files have typical views only,
so every figure that rests on them is an estimate under a 10% derate. The restart revision has not been
through this run.
