Release 1.3: one whole sign-off of both revisions under the release bars
========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean worktree of commit 5981ebb beside the
project's checkout, so the lock was judged, with ``build/`` linked to an empty folder under
``/var/cache``. The target builds the base from synthesis to GDS, runs the base's whole sign-off and the
project's layout, scan and reset checks, then synthesizes the spare logic and the patched RTL, applies
the metal-only ECO to the base's final database, proves the ECO netlist equal to the patched RTL, and
runs the restart revision's whole sign-off and its layout, scan and reset checks. It started at 01:35
and ended at 03:23, after 6,498 s, with exit 0. Its peak resident memory was 20.5 GB. Nothing
else ran on the machine meanwhile but reading of logs and editing of documents.

The release commit holds ``runs/signoff.csv`` as the ``--only ... --record`` runs wrote it from the
release 1.3 layouts at 687fec5 (commit ae2dea5), less the restart revision's ``eco_cells`` row, a goal
of release 1.2's configuration that release 1.3's no longer computes (5981ebb). No file that a layout
depends on changed between 687fec5 and 5981ebb, and the rebuilt base's final DEF and netlist are
byte for byte those of the 687fec5 build (the GDS differs only in its header's date).

Base revision
-------------

The base's layout took 2 minutes 33 seconds (01:35:05 to 01:37:38). Its sign-off took 1,447 s and
ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  crossings    9 of 9 items passed, 157 s
    PASS  bench        16 of 16 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 269 s
    PASS  macros       11 of 11 items passed, 324 s
    PASS  lvs          7 of 7 items passed, 403 s
    PASS  electrical   13 of 13 items passed, 471 s
    PASS  parasitics   3 of 3 items passed, 471 s
    PASS  slack        48 of 48 items passed, 473 s
    PASS  corners      11 of 11 items passed, 473 s
    PASS  drc          3 of 3 items passed, 926 s
    PASS  gatesim      24 of 24 items passed, 958 s
    PASS  routing      5 of 5 items passed, 1066 s
    PASS  mutants      2 of 2 items passed, 1068 s
    PASS  power        4 of 4 items passed, 1088 s
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  rtl          7 of 7 items passed, 1268 s
    PASS  constrained  19 of 19 items passed, 1446 s
    PASS  clocks       16 of 16 items passed, 1446 s
    PASS  exceptions   3 of 3 items passed, 1446 s
    PASS  sdc          21 of 21 items passed, 1447 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oberalp_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals and the record::

    bench_coded_gbps 318.78 (at least 318.75)
    bench_first_symbol_cycles 14 (at most 14)
    die_area_um2 46200 (at most 46201)
    setup_slack_ns 0.034256 (at least 0.025)
    hold_slack_ns 0.010901 (at least 0.01)
    power_mw 246.25 (at most 248.2)
    record: 0 figures are not in runs/signoff.csv; 0 recorded figures were not measured;
            16 figures within 2% (a slack within 2% of the period)

The project's own checks::

    check_layout: 122331 cells, LVT 59.3%, RVT 32.1%, SLVT 8.6%
    check_layout: core 44361 um2, cells and macros 22583 um2, utilization 50.9%
    check_layout: 121672 placed cells and 659 spares, 113479 synthesized, 8193 added by the layout steps, 1982 of them hold buffers
    check_layout: clk at slow, 728 port registers, insertion 232.8 ps mean, 227.1 to 244.1, spread 17.0 ps
    check_layout: passed
    16 chains of 1146 to 1147 flops, 18339 scan flops in all, 1 lockup latches
    SCAN PASS
    RESET PASS

.. list-table:: Base figures, release 1.2 (7bdc023) and release 1.3 (5981ebb)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup, func at SS, TT, FF; shift at SS
     - +34.5, +216.7, +264.7; +680.4 ps
     - +34.3, +235.5, +283.8; +680.4 ps
   * - Hold at FF, TT, SS
     - +11.0, +19.2, +35.1 ps
     - +10.9, +19.0, +34.8 ps
   * - Worst setup path at SS
     - the calendar, ``reserve`` to ``sooner``
     - the calendar, ``reserve[3][0]`` to ``sooner[3]``
   * - Placed setup at SS, before the clock tree (``make placed-slack``, layout of 687fec5)
     - 535.7 ps short
     - +39.9 ps
   * - Synthesized cells, registers
     - 113,479, 18,309
     - 113,479, 18,309
   * - Placed cells; added by the layout; hold buffers; spares and their ties
     - 121,579; 8,100; 1,410; none
     - 122,331; 8,193; 1,982; 580 and 79
   * - Cell area, final utilization
     - 19,430 um2, 50.6%
     - 19,558 um2, 50.9%
   * - Wire length routed, vias; global-route overflow before detailed routing
     - 1,126,507 um, 1,365,177; 39
     - 1,129,370 um, 1,373,290; 33
   * - ``clk`` mean latency at SS, port skew at SS, clock-pin slew at TT
     - 209.9 ps, 18.4 ps, 25.9 ps
     - 244.5 ps, 40.8 ps (limit 44.4), 39.2 ps
   * - IR drop, VDD and VSS
     - 1.43%, 1.64%
     - 1.43%, 1.64%
   * - DRC, LVS
     - 0, clean (122,810 nets)
     - 0, clean (123,140 nets)
   * - Coverage; mutants, all and control
     - 98.6%, 97.7%; 30 of 30, 18 of 20
     - 98.6%, 97.7%; 30 of 30, 18 of 20

The clock tree is built from LVT buffers since release 1.3 (``runs/2026-12-21-placement-repair.rst``,
The clock tree). Its latency is 35 ps longer than release 1.2's mixed SLVT and LVT tree, and the port
skew of ``clk`` at SS, 40.8 ps, lies 3.6 ps under its limit of 5% of the period: the register at its
late end is ``u_context_store.parity_context[225]``, 285.3 ps against a mean of 244.5 ps. That margin
is listed as open.

Power at the sustained workload, TT corner, as the power check splits it:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2, mW
     - 1.3, mW
   * - Clock network
     - 10.26
     - 9.08
   * - Registers
     - 28.04
     - 28.33
   * - Combinational logic
     - 54.18
     - 54.87
   * - Register files (their timing views plus the 1.5 or 3 mW each that the configuration states)
     - 153.99
     - 153.97
   * - Total
     - 246.46
     - 246.25

Restart revision
----------------

The spare logic's synthesis (one module for each region, on the spare kinds alone) passed the
decode check. The patched RTL's synthesis kept the base's border times for the six kept units and gave
113,599 cells. The ECO (``flow/eco.tcl``) on the base's final database::

    eco: base on global routes: setup 15.3 ps, hold 12.2 ps
    eco: new logic: 13 cells of restart_request_logic, on spares of the register_file region
    eco: new logic: 22 cells of restart_calendar_logic, on spares of the calendar region
    eco: new logic: 15 cells of restart_lane_logic, on spares of the distributor region
    eco: need 103 cells: 97 gates and 6 flops; 6 base cells dropped
    eco: spares taken outside their cell's home region: 0
    eco: spares used 97, the farthest 92.7 um from its place
    eco: repeaters: 14
    eco: base cells disconnected and tied: 6
    eco: patched on global routes: setup 15.3 ps, hold 12.3 ps
    eco: nets rerouted 196
    eco: cells added 0, moved 0, resized 0, removed 0, spares used 117 (repeaters 14)

These are the figures of the 687fec5 build (``runs/2026-12-21-metal-only-restart.rst``). The
equivalence step proved the patched RTL equal to its synthesis, and that netlist equal to the ECO
netlist with the six spare flops paired by name (both proved, in under a minute). The revision's
sign-off took 2,596 s to its last check before the faults, then 2,108 s for the faults, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  crossings    9 of 9 items passed, 194 s
    PASS  frozen       6 of 6 items passed, 300 s
    PASS  parasitics   3 of 3 items passed, 358 s
    PASS  electrical   13 of 13 items passed, 359 s
    PASS  slack        48 of 48 items passed, 363 s
    PASS  corners      11 of 11 items passed, 366 s
    PASS  lvs          7 of 7 items passed, 444 s
    PASS  equiv        6 of 6 items passed, 1101 s
    PASS  macros       11 of 11 items passed, 1876 s
    PASS  coverage     3 of 3 items passed, 1878 s
    PASS  bench        16 of 16 items passed, 1902 s
    PASS  exceptions   3 of 3 items passed, 2091 s
    PASS  clocks       16 of 16 items passed, 2091 s
    PASS  constrained  19 of 19 items passed, 2091 s
    PASS  sdc          21 of 21 items passed, 2091 s
    PASS  power        4 of 4 items passed, 2109 s
    PASS  drc          3 of 3 items passed, 2370 s
    PASS  ir           2 of 2 items passed, 2389 s
    PASS  routing      5 of 5 items passed, 2417 s
    PASS  gatesim      24 of 24 items passed, 2451 s
    PASS  rtl          7 of 7 items passed, 2574 s
    PASS  mutants      2 of 2 items passed, 2596 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 2108 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS oberalp_tx_restart: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check and the goals::

    frozen ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes each
    bench_coded_gbps 318.78 (at least 318.75)
    bench_first_symbol_cycles 14 (at most 14)
    die_area_um2 46200 (at most 46201)
    bench_restart_first_word_cycles 17 (at most 18)
    cells_added 0, cells_moved 0, cells_resized 0, cells_removed 0 (each at most 0)
    nets_rerouted 203 (no bound)

.. list-table:: Restart revision, release 1.2 (7bdc023, placement ECO) and release 1.3 (5981ebb, metal-only)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Cells added, moved, resized, removed by the ECO
     - 79, 0, 7, 6
     - 0, 0, 0, 0 (103 spares and 14 spare buffers rewired, 6 base buffers disconnected and tied)
   * - Frozen
     - ports, pins, pin order, outline, clock tree
     - the same and ``base_layers``
   * - Nets rerouted (sign-off's count)
     - 151
     - 203
   * - Setup, func at SS, TT, FF; shift at SS
     - +34.2, +216.7, +264.5; +680.5 ps
     - +34.1, +236.1, +283.8; +504.4 ps
   * - Hold at FF, TT, SS
     - +11.2, +19.2, +35.0 ps
     - +10.9, +19.0, +34.8 ps
   * - Power at the sustained workload
     - 246.46 mW
     - 246.26 mW
   * - IR drop, VDD and VSS
     - 1.43%, 1.64%
     - 1.43%, 1.64%
   * - LVS
     - clean (122,895 nets)
     - clean (123,245 nets)
   * - equiv: register next states, outputs, register-file inputs
     - 18,306, 428, 2,214, all proved
     - 18,330, 428, 2,214, all proved, in 1,101 s
   * - Coverage; mutants; faults
     - 98.6%, 97.7%; 30 of 30, 18 of 20; 3 of 3
     - 98.6%, 97.7%; 30 of 30, 18 of 20; 3 of 3
   * - Fresh codeword's first lane word after the access
     - 17 cycles
     - 17 cycles

The worst shift-mode setup path of the restart revision, +504.4 ps at SS, runs from the register
port's ``request_write`` to the spare flop that holds the early ``restart`` register
(``spare_register_file_sdfh_5``). In func mode the constraints hold every path from the request
registers to ``clk`` to one core cycle (the fields are held until the request is acknowledged), and
the restart register's decode from those fields is proved against the access-cycle request by
``make restart-decode-proof``. The faults check built each of the
three planted restart faults and a clean copy and ran the testbench on each: ``restart_residue`` and
``restart_parity`` were caught by the registers run, and ``restart_marker`` by the chained restart
runs.

The project's own checks of the ECO layout::

    check_layout: 121672 placed cells and 659 spares, 113479 synthesized, 8193 added by the layout steps, 1982 of them hold buffers
    check_layout: clk at slow, 728 port registers, insertion 232.9 ps mean, 227.1 to 244.1, spread 17.0 ps
    check_layout: passed
    16 chains of 1146 to 1147 flops, 18339 scan flops in all, 1 lockup latches
    SCAN PASS
    RESET PASS

After the run
-------------

From the same worktree and build, with nothing else running:

- ``make handoff`` wrote and read back both revisions' views in 4 minutes (exit 0). The pins and
  outline are release 1.2's; the ``clk`` clock tree path in the views is 195.7 to 279.1 ps at SS and
  121.2 to 177.2 ps at FF in both revisions (release 1.2: 185.5 to 251.1 and 118.1 to 158.9).
- ``make placed-slack``: ``3_5_place_dp at slow: worst setup slack 39.9 ps, total negative slack 0.0
  ps, 0 ends failing``.
- ``make restart-decode-proof``: proved (exit 0).
- ``make restart-trace-compare``: ``2221 cycles of lane words equal to release b5066653dd01``.

What this run leaves open
-------------------------

Nothing at sign-off. The margins and cases that stay open are listed in the README: latency at its
limit, hold at FF of +10.9 ps, the port skew of ``clk`` 3.6 ps under its limit, and the cases that
no run reaches.
