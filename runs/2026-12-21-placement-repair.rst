Setup repair at placement
=========================

Until now the flow repaired no setup before the clock tree. Timing-driven placement keeps none of its
trial buffers, and the repair after placement fixes only slew, capacitance and fanout, so the placed
design was 535.7 ps short of the clock at SS on placement parasitics with ideal clocks (563.8 ps once
the tree stood), and the repair after the tree did all the setup work. The placed figure told
nothing about the final one. The flow now repairs setup right after the stock repair of the placement
(``flow/place_repair.tcl``, the ``POST_RESIZE_TCL`` hook), and the clock tree is built of LVT buffers
(``flow/cts.tcl``).

Every run below starts from the same synthesized netlist and ran the flow to the final GDS with 4
threads. Sign-off's figures come from ``signoff run signoff/oberalp_tx.toml --only`` with slack,
electrical and power (the power check is not part of slack and electrical, so it was named as well).

Commands
--------

::

   make final FLOW_CORES=4
   make placed-slack          # placed WNS and TNS at SS, ideal clocks, func constraints
   make check-layout          # cells added and hold buffers, with their limits
   make cell-kinds            # the same cells by kind and stage

``make placed-slack`` runs ``scripts/placed_slack.tcl`` on ``3_5_place_dp.odb`` with
``constraints/func.sdc`` (``PLACED_STAGE`` and ``PLACED_SDC`` change them) and writes the worst paths
to ``placed_slack_3_5_place_dp.rpt`` in ``LAYOUT_REPORT_DIR``. It fails when a file is missing, when
the SDC has no clock, and when the slack can't be read. It was seen to fail on each of these:

::

   placed_slack: FAIL .../3_6_place_repair_timing.odb is missing or empty
   placed_slack: FAIL .../no_clock.sdc defines no clock
   placed_slack: FAIL no setup slack at slow (worst 1.0000000190432691e+42, total 0.0)

The last came from an SDC with a virtual clock alone, so no register was timed.

Runs
----

Placed WNS and TNS are from ``make placed-slack``. Setup at SS, hold at FF and power at the sustained
workload are sign-off's. The first row is a rebuild of the release 1.2 flow, which gave the release's
cell counts exactly, so its sign-off figures are the release run's.

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 9 8 9 9 9

   * - Run
     - Folder
     - Placed WNS, TNS
     - Setup
     - Hold
     - Power
     - Cells added
     - Hold buffers
   * - Release 1.2 flow
     - ``build/flow_base``
     - -535.7 ps, -1,039 ns
     - +34.5 ps
     - +11.0 ps
     - 246.5 mW
     - 8,100
     - 1,410
   * - Setup repair at placement
     - ``build/flow_r1``, ``so_r1``, ``so_r1_power``
     - +37.6 ps, 0
     - +29.1 ps
     - +11.8 ps
     - 246.8 mW
     - 8,377
     - 2,122
   * - Same, ``SETUP_SLACK_MARGIN`` 20
     - ``build/flow_r2``
     - +48.0 ps, 0
     - not run
     - not run
     - not run
     - 9,460
     - 2,145
   * - Setup repair at placement, LVT clock tree (kept)
     - ``build/flow``, ``so_r3``
     - +37.6 ps, 0
     - +34.5 ps
     - +11.5 ps
     - 245.7 mW
     - 7,703
     - 1,939

The goals are a placed WNS of -44 ps or better (5% of the period), +25 ps of setup, +10 ps of hold,
248.2 mW, 9,000 added cells and 3,000 hold buffers. The kept run meets all of them. Its power splits
into 9.2 mW for the clock network (10.3 in release 1.2), 28.1 for registers, 54.4 for logic and 154.0
for the register files. ``make equivalence`` proves its placed netlist, which the repair at placement
changed by sizing and buffers alone.

What the repair at placement does
---------------------------------

The repair fixes all 10,150 failing ends of ``clk``, mostly by sizing (57,262 cells resized, 1,881
buffers in and 790 out), and in the kept run it rebuilds no logic. It also takes slack from 11,310
ends that met, by sizing down, and every one of them keeps at least 60 ps. The worst placed paths are
now the calendar's ``sooner`` comparator, the frame stage's payload and the encoder's ``remainder``
loop. The comparator also binds the final layout, where sign-off reads ``sooner[17]`` at +34.5 ps::

   u_slot_calendar.sooner[1]$_DFF_P_/D              827.0  789.4   37.6 (MET)
   u_frame_stage.frame_payload[435]$_DFF_P_/D       820.5  776.9   43.6 (MET)
   u_rs_encoder.remainder[1044]$_DFF_P_/D           819.0  768.9   50.1 (MET)

The repair keeps no margin of its own, because the repairs after the tree and on the global routes
size the whole design again toward ``SETUP_SLACK_MARGIN``.

The repairs after placement
---------------------------

In release 1.2 the repair after the tree started 564 ps short with 11,990 failing ends. Its first pass
resized 35,000 cells, then it buffered and rebuilt 1,161 cones of logic, and it ended at +33.9 ps on
placement parasitics, well past its aim of about +20 ps (the 10 ps margin and an allowance for wires).
How far it overshoots depends on the turns that it takes, which is why small input changes moved the
final figure. With the repair at placement it starts much nearer the clock (-1.1 ps in the first run,
+0.1 ps in the kept one, down to -63 ps in the trials below) and stops near its aim (+26.0 ps and
+27.7 ps).

The final setup is set by the repair on the global routes rather than by either repair before it. The
global-route parasitics take 25 to 55 ps from every run's slack, and that repair brings it back to +21
to +23 ps, its margin and an allowance. Detailed routing and sign-off's extraction then add 8 to
12 ps. Raising ``SETUP_SLACK_MARGIN`` to 20 ps for this reason lifted the flow's own routed figure to
+49.9 ps, but the repair on the global routes rebuilt 2,181 cells of logic and the layout added 9,460
cells, over the limit, so the margin stays at 10 ps.

The clock tree
--------------

The tree builder picks the flavour of its buffers itself. On the release 1.2 placement it took SLVT
and LVT, and on the repaired placement RVT, with the same options. The RVT tree's latency was
318.5 to 324.2 ps at SS against 217.1 to 225.2 ps, and the derates on that latency took setup slack
after the tree and added hold buffers (2,122 against 1,410, and 2,486 in one of the trials below,
which then went over the cell limit). The same placement gave 235.9 to 244.1 ps with LVT buffers and
366.5 to 371.9 ps for the release 1.2 placement with RVT buffers, so the flavour alone accounts for
it. ``flow/cts.tcl`` now gives the builder LVT buffers only. The kept run's tree has 470 buffers
(944 in release 1.2) and a latency of 239.4 to 251.6 ps, and 236 of its 863 hold ends join flops on
two leaves (11 in release 1.2).

Trials with another placement density
-------------------------------------

A small change of ``PLACE_DENSITY`` (0.61 and 0.63, on the command line) stood in for a small change
of the input. Setup and hold here are the flow's own figures after detailed routing, which read 6.7
to 8.4 ps less setup than sign-off in the runs above. Each trial has its own folder under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 12 10 9 10 9

   * - Flow
     - Density
     - Placed WNS
     - After the tree, before repair
     - Routed setup
     - Routed hold
     - Cells added
     - Hold buffers
   * - Release 1.2
     - 0.62
     - -535.7 ps
     - -563.8 ps
     - +27.8 ps
     - +10.9 ps
     - 8,100
     - 1,410
   * - Release 1.2
     - 0.61
     - -484.9 ps
     - -532.3 ps
     - +25.8 ps
     - +12.8 ps
     - not kept
     - not kept
   * - Release 1.2
     - 0.63
     - -353.6 ps
     - -405.5 ps
     - +26.6 ps
     - +11.8 ps
     - 8,467
     - 1,614
   * - Repair at placement
     - 0.62
     - +37.6 ps
     - -1.1 ps
     - +21.8 ps
     - +11.6 ps
     - 8,377
     - 2,122
   * - Repair at placement
     - 0.61
     - +43.3 ps
     - -58.0 ps
     - +27.8 ps
     - +11.7 ps
     - not kept
     - not kept
   * - Repair at placement
     - 0.63
     - +38.6 ps
     - -27.0 ps
     - +31.3 ps
     - +12.5 ps
     - 9,269
     - 2,486
   * - Repair at placement, LVT tree
     - 0.62
     - +37.6 ps
     - +0.1 ps
     - +26.1 ps
     - +11.4 ps
     - 7,703
     - 1,939
   * - Repair at placement, LVT tree
     - 0.61
     - +43.3 ps
     - -38.5 ps
     - +24.4 ps
     - +12.4 ps
     - 7,959
     - 1,561
   * - Repair at placement, LVT tree
     - 0.63
     - +38.6 ps
     - -63.2 ps
     - +31.7 ps
     - +10.5 ps
     - 7,780
     - 1,594

The placed figure now lies 7 to 19 ps above the flow's routed setup, where it was 380 to 560 ps below
it. The final figure is not steadier for it: with the LVT tree it spread over 7.3 ps in these three
runs, against 2.0 ps for the release 1.2 flow, and the 0.63 trial rebuilt 3,593 cells of logic (849 at
placement and 2,744 on the global routes) where the other two rebuilt none. All three runs of the
kept flow stayed inside every limit. Sign-off read the 0.63 trial, whose hold was the least on the
flow's figures, at +39.6 ps of setup, +12.2 ps of hold and 245.2 mW (``build/so_r3p63``).


Release run
-----------

The release run at 5981ebb (``2026-12-22-release-1.3-signoff.rst``) rebuilt the base from synthesis,
byte for byte the layout of 687fec5. Before and after, at SS:

.. list-table::
   :header-rows: 1

   * - Release
     - Placed setup, before the tree (``make placed-slack``)
     - Final setup, sign-off
   * - 1.2 (7bdc023)
     - -535.7 ps (-564 once the tree stands)
     - +34.5 ps
   * - 1.3 (5981ebb)
     - +39.9 ps
     - +34.3 ps

The placed figure now forecasts the final one within 6 ps. Hold at FF +10.9 ps, 246.25 mW, 8,193
cells added and 1,982 hold buffers: every goal of release 1.2 holds, and the sign-off passed under the
release bars.

Open
----

- The trials at density 0.61 of the release 1.2 flow and of the first flow lost their cell counts to a
  later rebuild in the same folder. Their timing figures had been read before.
- Thread count does not perturb the flow: the first run repeated exactly with 3 threads, so it could
  not serve as a trial.
- Three trials are too few to say how far the final setup spreads. It is set mostly by the repair on
  the global routes and by what routing does after it.
