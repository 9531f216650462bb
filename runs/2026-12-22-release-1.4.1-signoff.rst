Release 1.4.1: one whole sign-off of all four configurations, and their hand-off views from the same build
==========================================================================================================

Release 1.4.1 is commit c321cc3. It differs from release 1.4 (a85d8b3) in the hand-off checks and the
documents only: the figures script of ``make handoff`` now fails when the fast timing view's latest
clock insertion is not below the slow view's earliest, which is what a view written with both
corners loaded would show, and ``make handoff`` ends with the view checks' planted faults, among them a
fast view copied from the slow one. No file that a layout depends on changed.

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean worktree of c321cc3, with ``build/`` linked to
an empty folder under ``/var/cache``, on a machine with no earlier build. It built and judged the
full-size base and restart revisions, then the compact base and restart revisions, each from synthesis
to GDS, with the project's layout, scan and reset checks after each sign-off. It started at 17:04 and
took 4 hours 33 minutes 33 seconds, with exit 0 and a peak resident memory of 21.9 GB. Beside its
last sign-off only a hand-started ``make handoff-base`` of the finished full-size base ran (3 minutes,
under 3 GB), with the reading of logs and editing of documents. After it, on the same build:
``make handoff``, ``make placed-slack``, ``make check-floorplan`` and ``make restart-spare-need`` of the
compact outline, and ``.ci/run`` on a clean clone.

Verdicts::

    SIGNOFF PASS oberalp_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oberalp_tx_restart: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS oberalp_tx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oberalp_tx_compact_restart: 31 passed; not applicable: antenna, rebuilt, levels

Every layout, scan and reset check of the four passed (``check_layout: passed``, ``SCAN PASS``,
``RESET PASS``). The sign-off command was version 1.6d.

Figures as sign-off gave them in this run. They equal those of release 1.4's run at a85d8b3, figure for
figure:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS (ps)
     - Hold FF (ps)
     - Shift setup SS (ps)
     - Power (mW)
     - IR drop, worse rail
     - Port skew ``clk`` (ps)
     - Die (um2)
   * - ``oberalp_tx``
     - +34.3
     - +10.9
     - +680.4
     - 246.25
     - 1.64%
     - 40.8
     - 46,200
   * - ``oberalp_tx_restart``
     - +34.1
     - +10.9
     - +504.4
     - 246.26
     - 1.64%
     - 40.8
     - 46,200
   * - ``oberalp_tx_compact``
     - +34.0
     - +12.3
     - +672.2
     - 243.92
     - 1.72%
     - 10.1
     - 37,683
   * - ``oberalp_tx_compact_restart``
     - +21.7
     - +12.3
     - +568.5
     - 243.93
     - 1.72%
     - 10.1
     - 37,683

The compact base
----------------

- Outline: die 237.762 by 158.49 um (37,682.9 um2, goal at most 37,800), core 233.658 by 154.17 um
  (36,023 um2). The floorplan step sized the core at 60.1% and logged 59.9% with the scan flops in
  place; the final utilization is 62.4%.
- Global routing: the first routes overflowed 9,892 tracks, and the router's passes brought that to
  626, 110, 49, 8 and 2; the flow's overflow pass then ended with ``route: no gcell edge over capacity
  after global routing``, before detailed routing started.
- Placed setup at SS before the tree (``make placed-slack OUTLINE=compact`` on this build): +42.0 ps,
  no failing end, against the goal of no worse than -44 ps; final +34.0 ps. The compact sign-off record
  at a8ceeb9 quotes +47.8 ps, a figure that this build of the same layouts does not reproduce; the
  difference was not traced.
- Floorplan check on this build (``make check-floorplan OUTLINE=compact``): starting utilization
  60.11% of cells, macros and spares (bounds 59.5 to 60.5%), 19 macros, 16 chains of 1,146 to 1,147
  flops; passed.
- Layout check: 122,067 cells (LVT 63.7%, RVT 32.5%, SLVT 3.8%), 7,925 added by the layout steps (goal
  at most 9,000), 2,048 of them hold buffers (goal at most 3,000), 663 spares and ties.
- Port skew of ``clk`` over all 18,282 registers, by the layout check: 8.6 ps at SS and 8.7 ps at FF
  (goal at most 34.4 ps, 10 ps inside the sign-off limit of 44.4 ps); sign-off's port skew 10.1 ps. The
  full-size base keeps release 1.3's tree: 40.1 ps at SS by the layout check, 40.8 ps in sign-off.
- Static IR drop: 1.72% on VDD (12.1 mV worst) and 1.63% on VSS (11.4 mV), against 3% per rail.
- Spares against need (``make restart-spare-need OUTLINE=compact`` on this build, and the ECO's log):
  the restart needs 103 cells, 97 gates and 6 flops, and 17 spare buffers as repeaters (8 in the
  calendar's region, 7 beside the distributor, 2 on the grid). Each kind in each region holds at least
  twice that: register file SDFH 12 for 6, NOR2 16 for 7, AND3 8 for 4, NAND2 4 for 1, INV 10 for 1;
  calendar INV 50 for 25, OR2 30 for 9, AND2 28 for 6, AND3 14 for 6, NOR2 6 for 3, BUF 20 for 8;
  distributor INV 44 for 15, OR2 20 for 9, AND2 12 for 5, AND3 12 for 3, NAND2 8 for 3, BUF 16 for 7;
  grid BUF 24 for 2. 584 spares of 15 kinds and 79 ties in all.
- The restart as a metal-only ECO on this base: cells added, moved, resized and removed 0 each, 120
  spares used (17 as repeaters), none outside its region, 5 base cells disconnected and tied, 202 nets
  rerouted; sign-off's frozen check found ``base_layers``, ports, pins, pin order, outline and clock
  tree unchanged, equiv proved, and the first fresh lane word comes 17 cycles after the restart's
  access (limit 18).
- Scan: 16 chains of 1,146 to 1,147 flops, 18,339 scan flops and one lockup latch.

The full-size layouts against release 1.3
-----------------------------------------

Sign-off's inputs list the SHA-256 of each layout file that it read. The full-size final DEF and GDS
of this run begin as follows, and equal the checksums that release 1.4's run recorded for its build
of 5981ebb, release 1.3's commit (``2026-12-22-release-1.4-signoff.rst``). That build's GDS checksums
were taken with its dates set to zero; the flow now writes the GDS with zero dates, so each GDS here
equals release 1.3's in every byte but the dates::

    file                               5981ebb build    this run         verdict
    flow/final/oberalp_tx.def          aff8792db0d5efc2 aff8792db0d5efc2 equal
    flow/final/oberalp_tx.gds          ce5eb6b7ea0e7504 ce5eb6b7ea0e7504 equal
    restart/final/oberalp_tx.def       c86e9c734c77ca4a c86e9c734c77ca4a equal
    restart/final/oberalp_tx.gds       c7845f9b4acad30f c7845f9b4acad30f equal

5981ebb was not built again on this machine; the comparison is with the checksums of that earlier
build.

Hand-off views
--------------

``make handoff`` ran on the same build right after the sign-off, from 21:38, and took 10 minutes 31
seconds with exit 0 and a peak of 2.9 GB. It wrote the GDS, DEF, LEF, both timing views, netlist, SPEF
and an SDC for each mode of all four configurations to ``build/handoff/base``, ``restart``,
``compact`` and ``compact_restart``, each timing view in a session of its own with one corner loaded,
and read every view back (``check_views: ... passed`` for both SDC files, both timing views and the
abstract of each, and the GDS check). Its last step, the planted faults of the view checks, reported
``check_views failed on every planted fault``, the new fast view with the slow view's delays among them.

Clock insertion that the timing views give at the smallest input slew, in ps (min / max)::

    configuration         slow clk        slow reg_clk   fast clk        fast reg_clk
    base                  195.7 / 279.1   38.6 / 44.5    121.2 / 177.2   24.2 / 28.1
    restart               195.7 / 279.1   38.7 / 44.6    121.2 / 177.2   24.2 / 28.1
    compact               196.2 / 226.3   41.5 / 48.8    117.9 / 138.9   26.5 / 30.8
    compact_restart       196.2 / 226.4   41.6 / 48.8    117.9 / 139.0   26.5 / 30.8

In each, the fast view's latest insertion lies below the slow view's earliest, so neither fast view
carries the slow delays. The compact views give the same figures as those written on the layouts of
a8ceeb9.

A hand-started ``make handoff-base`` of the full-size base ran from 21:35 to 21:38, beside the last
sign-off, and gave the same figures. Two more started by hand at 21:38 ran into the folders of the
whole ``make handoff``, which had begun at the same time; they were stopped, and the whole run above,
whose steps ran after theirs in each folder, is the one recorded.

CI
--

``.ci/run`` on a clean clone of c321cc3 with an empty HOME, after the release run: ``9 passed, 0
failed, 954 s`` (15 minutes 54 seconds), the compact outline's placement, floorplan and scan check and
early sign-off included.
