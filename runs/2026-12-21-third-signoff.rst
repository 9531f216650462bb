Third whole sign-off run, under the corrected limits
====================================================

The specification's limits were corrected at RTL freeze: the planned size is 110,000 cells, and the
outline joined them as a goal, a die area of at most 46,201 um2. ``make signoff SIGNOFF_FLAGS=--record``
ran in a clean worktree of commit 8f7715b (RTL c9e58b0, tag ``rtl-freeze``) beside the project's
checkout, with an empty ``build/``, so that the lock check compared the project's copy of the limits
with the locked one. It synthesized the RTL, took the layout to GDS, ran the whole sign-off and then the
layout, scan and reset checks, in 80 minutes (other jobs shared the machine), and ended with exit 0::

    SIGNOFF PASS oberalp_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is the same as that of the second run, byte for byte in its DEF, since the flow repeats
exactly with its pinned thread counts, so every figure of that run recurs. The report's check lines, with
the seconds from the start of the run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  crossings    9 of 9 items passed, 479 s
    PASS  equiv        6 of 6 items passed, 629 s
    PASS  bench        15 of 15 items passed, 639 s
    PASS  coverage     3 of 3 items passed, 741 s
    PASS  lvs          7 of 7 items passed, 1350 s
    PASS  macros       11 of 11 items passed, 1565 s
    PASS  electrical   13 of 13 items passed, 1902 s
    PASS  parasitics   3 of 3 items passed, 1919 s
    PASS  slack        48 of 48 items passed, 1926 s
    PASS  corners      11 of 11 items passed, 1927 s
    PASS  gatesim      22 of 22 items passed, 2261 s
    PASS  drc          3 of 3 items passed, 2527 s
    PASS  mutants      2 of 2 items passed, 2819 s
    PASS  rtl          7 of 7 items passed, 3002 s
    PASS  power        4 of 4 items passed, 3029 s
    PASS  routing      5 of 5 items passed, 3142 s
    PASS  ir           2 of 2 items passed, 3316 s
    PASS  exceptions   3 of 3 items passed, 4496 s
    PASS  clocks       16 of 16 items passed, 4497 s
    PASS  constrained  19 of 19 items passed, 4497 s
    PASS  sdc          21 of 21 items passed, 4497 s
    PASS  goals        3 of 3 items passed, 0 s

The lock check passed on both locked files, and the goals check judged the die area, 46,200.4 um2
(263.25 by 175.5 um) against 46,201. The size check counted 108,872 cells after synthesis against the
planned 110,000. The record check wrote the same 16 figures to ``runs/signoff.csv``.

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
     - VDD 1.43%, VSS 1.64% (11.5 mV)
   * - Power, TT, workload run
     - 248.2 mW, of which 154.0 mW in the register files and 10.7 mW in the clock tree
   * - Routing, DRC, LVS
     - no router violation, 0 DRC violations, LVS passed
   * - Size and outline
     - 108,872 cells after synthesis, 126,029 placed, die 46,200.4 um2, 51.5% of the core
   * - Coverage
     - 98.6% of lines and 97.7% of branches
   * - Mutants
     - 30 of 30 caught, 17 of 20 in control logic (the testbench of 8f7715b)
   * - Testbench goals
     - ``coded_gbps`` 318.78, ``first_symbol_cycles`` 14
   * - Layout check
     - SLVT 4.3% of cells; port-register spread 8.9 ps at SS, 11.2 ps at FF
   * - Scan and reset checks
     - SCAN PASS through 16 chains; RESET PASS

The testbench of this run is that of 8f7715b. The port-2 enable sweep that catches mutant 104 came
after it, and the function checks with it are in ``2026-12-21-mutant-tests.rst``. The margins stay
thin at setup (+28.2 ps at SS, inside the ingress) and hold (+11.6 ps at FF). The register files have
typical views only, so every figure that rests on them is an estimate under a 10% derate.
