Release 1.2: one whole sign-off of both revisions
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean worktree of commit 7bdc023 beside the
project's checkout, so the lock was judged, with ``build/`` linked to an empty folder. The target builds
the base from synthesis to GDS, runs the base's whole sign-off and the project's layout, scan and reset
checks, then synthesizes the patched RTL, applies the ECO to the base's final database, proves the ECO
netlist equal to the patched RTL, and runs the restart revision's whole sign-off and its layout, scan
and reset checks. It started at 16:07 and ended at 19:05, after 10,658 s, with exit 0.
The run's ``runs/signoff.csv`` was committed with this record.

Base revision
-------------

The base's layout took about 4 minutes. Its sign-off took 2,882 s and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  crossings    9 of 9 items passed, 398 s
    PASS  equiv        6 of 6 items passed, 526 s
    PASS  bench        16 of 16 items passed, 544 s
    PASS  coverage     3 of 3 items passed, 601 s
    PASS  lvs          7 of 7 items passed, 846 s
    PASS  electrical   13 of 13 items passed, 1382 s
    PASS  parasitics   3 of 3 items passed, 1391 s
    PASS  slack        48 of 48 items passed, 1400 s
    PASS  corners      11 of 11 items passed, 1401 s
    PASS  macros       11 of 11 items passed, 1552 s
    PASS  power        4 of 4 items passed, 1775 s
    PASS  gatesim      24 of 24 items passed, 1792 s
    PASS  drc          3 of 3 items passed, 1854 s
    PASS  ir           2 of 2 items passed, 2035 s
    PASS  routing      5 of 5 items passed, 2101 s
    PASS  rtl          7 of 7 items passed, 2103 s
    PASS  mutants      2 of 2 items passed, 2126 s
    PASS  exceptions   3 of 3 items passed, 2880 s
    PASS  constrained  19 of 19 items passed, 2882 s
    PASS  clocks       16 of 16 items passed, 2882 s
    PASS  sdc          21 of 21 items passed, 2882 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS oberalp_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals::

    bench_coded_gbps | 318.78 (at least 318.75)
    bench_first_symbol_cycles | 14 (at most 14)
    die_area_um2 | 46200 (at most 46201)
    setup_slack_ns | 0.034461 (at least 0.025)
    hold_slack_ns | 0.011022 (at least 0.01)
    power_mw | 246.46 (at most 248.2)

The project's own checks::

    check_layout: 121579 cells, LVT 61.7%, RVT 31.2%, SLVT 7.2%
    check_layout: core 44361 um2, cells and macros 22454 um2, utilization 50.6%
    check_layout: 121579 placed cells, 113479 synthesized, 8100 added by the layout steps, 1410 of them hold buffers
    check_layout: clk at slow, 728 port registers, insertion 209.4 ps mean, 202.6 to 218.2, spread 15.7 ps
    check_layout: passed
    SCAN PASS
    RESET PASS

.. list-table:: Base figures, release 1.1 (0a3390b) and release 1.2 (7bdc023)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup, func at SS, TT, FF; shift at SS
     - +28.2, +217.9, +261.4; +690.1 ps
     - +34.5, +216.7, +264.7; +680.4 ps
   * - Hold at FF, TT, SS
     - +11.6, +17.9, +34.0 ps
     - +11.0, +19.2, +35.1 ps
   * - Worst setup path at SS
     - the parity loop
     - the calendar, ``reserve`` to ``sooner``
   * - Synthesized cells, registers
     - 108,872, 18,301
     - 113,479, 18,309
   * - Placed cells; added by the layout; hold buffers
     - 126,029; 17,157; 6,355
     - 121,579; 8,100; 1,410
   * - Cell area, final utilization
     - 19,833 um2, 51.5%
     - 19,430 um2, 50.6%
   * - Wire length routed, vias
     - 1,162,214 um, 1,398,043
     - 1,126,507 um, 1,365,177
   * - ``clk`` mean latency at SS, port skew, clock-pin slew at TT
     - 313.9 ps, 12.4 ps, 25.8 ps
     - 209.9 ps, 18.4 ps, 25.9 ps
   * - IR drop, VDD and VSS
     - 1.43%, 1.64%
     - 1.43%, 1.64%
   * - DRC, LVS
     - 0, clean
     - 0, clean (122,810 nets)
   * - Coverage; mutants, all and control
     - 98.6%, 97.7%; 30 of 30, 18 of 20
     - 98.6%, 97.7%; 30 of 30, 18 of 20

Power at the sustained workload, TT corner, as the power check splits it (``report.json``), with the
share of the layout's buffers from its per-instance table (``scripts/power_split.py``):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1, mW
     - 1.2, mW
   * - Clock network
     - 10.71
     - 10.26
   * - Registers
     - 28.65
     - 28.04
   * - Combinational logic
     - 54.85
     - 54.18
   * - of which hold buffers
     - 1.39
     - 0.54
   * - of which repair buffers
     - 10.52
     - 7.57
   * - Register files (their timing views plus the 1.5 or 3 mW each that the configuration states)
     - 153.96
     - 153.99
   * - Total
     - 248.16
     - 246.46

Restart revision
----------------

The patched RTL's synthesis kept the base's border times for the six kept units and gave
113,546 cells. The ECO (``flow/eco.tcl``) on the base's final database::

    eco: base on global routes: setup 22.4 ps, hold 12.2 ps
    eco: patched on global routes: setup -71.0 ps, hold 12.2 ps
    eco: repaired on global routes: setup 22.4 ps, hold 12.2 ps
    eco: routed, round 1: setup 22.4 ps, hold 12.2 ps
    eco: cells added 79, moved 0, resized 7, removed 6, spares used 12
    eco: nets rerouted 136

The equivalence step proved the patched RTL equal to its synthesis and that netlist equal to the ECO
netlist (both proved, 2 minutes). The revision's sign-off then ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  structure    7 of 7 items passed, 115 s
    PASS  grid         7 of 7 items passed, 145 s
    PASS  design       14 of 14 items passed, 213 s
    PASS  crossings    9 of 9 items passed, 362 s
    PASS  frozen       5 of 5 items passed, 569 s
    PASS  equiv        6 of 6 items passed, 578 s
    PASS  lvs          7 of 7 items passed, 852 s
    PASS  electrical   13 of 13 items passed, 982 s
    PASS  parasitics   3 of 3 items passed, 993 s
    PASS  slack        48 of 48 items passed, 1000 s
    PASS  corners      11 of 11 items passed, 1000 s
    PASS  bench        16 of 16 items passed, 2192 s
    PASS  coverage     3 of 3 items passed, 2192 s
    PASS  macros       11 of 11 items passed, 2756 s
    PASS  exceptions   3 of 3 items passed, 3390 s
    PASS  constrained  19 of 19 items passed, 3391 s
    PASS  clocks       16 of 16 items passed, 3391 s
    PASS  sdc          21 of 21 items passed, 3392 s
    PASS  drc          3 of 3 items passed, 3494 s
    PASS  power        4 of 4 items passed, 3568 s
    PASS  gatesim      24 of 24 items passed, 3785 s
    PASS  ir           2 of 2 items passed, 3973 s
    PASS  mutants      2 of 2 items passed, 3994 s
    PASS  routing      5 of 5 items passed, 4028 s
    PASS  rtl          7 of 7 items passed, 4151 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 3062 s
    SIGNOFF PASS oberalp_tx_restart: 30 passed; not applicable: antenna, rebuilt, levels, record

The equiv check proved 18,306 of 18,306 register next states, 428 outputs and 2,214 register-file
inputs against the restart revision's synthesized netlist, 578 s into the run, where release 1.1's run
of it had left 4,650 undecided after 8,831 s. Its goals: ``eco_cells`` 79 (at most 300) and
``restart_first_word_cycles`` 17 (at most 18); the frozen check found no change in ports, pins, pin
order, outline or clock tree. Figures: setup +34.2 ps at SS, hold +11.2 ps at FF, 246.5 mW, IR drop
1.43% and 1.64%, 121,652 placed cells, LVS on 122,895 nets. The faults check built the three planted
faults and a clean copy, each running the whole testbench (about 25 minutes a build, most of it the
chained restart runs), and each fault was caught.

The project's own checks of the ECO layout::

    check_layout: 121652 placed cells, 113479 synthesized, 8173 added by the layout steps, 1410 of them hold buffers
    check_layout: passed
    SCAN PASS
    RESET PASS

The ECO layout counts its added cells against the base's synthesis, so the 79 cells of the ECO come on
top of the base's 8,100, minus the 6 that it removed.

After the run
-------------

From the same build, at 7bdc023: ``make restart-cones`` found every end point of the six kept units
the same in both revisions (43,756 of 43,756), and ``make test-restart-cones`` failed on its planted
fault as it should; ``make handoff`` wrote and read back both revisions' views; ``make picture`` drew
``doc/images/layout.png``. ``make cell-kinds`` gave the counts of ``2026-12-21-area-recovery.rst``.
Later, on the same RTL and testbench, ``make trace-compare`` and ``make restart-trace-compare`` each
found 2,221 cycles of lane words equal to the first verified release, and ``.ci/run`` passed in a clean
clone of 534dfe4 with an empty HOME: 7 passed, 0 failed, 856 s.

Not run: the sign-off command's ``--release`` bars at this commit. The run took 2 hours 58 minutes,
within the five hours allowed for it, so no ``patience`` or other change was needed to
make it fit.

