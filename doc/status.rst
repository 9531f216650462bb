Oberalp-MAC transmit group: status and results
==============================================

``oberalp_tx`` ships in two revisions with the same pins, outline, power grid and clock trees. The
base revision's RTL is frozen at commit c9e58b0, and it clears a port's context only when the whole
group is idle. The restart revision adds a per-port restart through a ``PORT_COMMAND`` write
(interface document, Port restart). It is a patch of the RTL and testbench in ``eco/`` and, from
release 1.3, a metal-only change of the base's routed layout (``flow/eco.tcl``). Its new logic stands
on spare cells that the base carries, and no cell is added, moved, resized or removed, so the restart
revision has the same cells in the same places as the base.

A compact outline takes the same RTL, in both revisions, into a smaller die for a cost-reduced part.
Its die is 1.5 times as wide as high like the full size's, but starts from 60% utilization instead
of 48%. The same flow lays it out with the compact outline's settings (``flow/outline/``), and its
restart revision is the same metal-only ECO on the compact base.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Revision
     - Outline
     - Status
   * - ``oberalp_tx``
     - base
     - full size, 263.25 by 175.5 um, from 48% starting utilization
     - signed off, release 1.3; the same layout in releases 1.4 and 1.4.1
   * - ``oberalp_tx_restart``
     - restart
     - full size
     - signed off, release 1.3; the same layout in releases 1.4 and 1.4.1
   * - ``oberalp_tx_compact``
     - base
     - compact, 237.762 by 158.49 um (37,683 um2, at most 37,800), from 60.1% starting utilization
     - signed off, releases 1.4 and 1.4.1
   * - ``oberalp_tx_compact_restart``
     - restart
     - compact
     - signed off, releases 1.4 and 1.4.1

Release status
--------------

Release 1.4.1 is commit c321cc3. All four configurations are signed off under the sign-off command's
``--release`` bars by one run of ``make signoff SIGNOFF_FLAGS=--release`` from a clean worktree of that
commit, which rebuilt every layout from synthesis and ended with ``SIGNOFF PASS`` for ``oberalp_tx``
(29 passed), ``oberalp_tx_restart`` (31), ``oberalp_tx_compact`` (29) and
``oberalp_tx_compact_restart`` (31). The project's layout, scan and reset checks passed on all four
layouts, and ``make handoff`` then wrote and read back the views of all four from the same build
(``runs/2026-12-22-release-1.4.1-signoff.rst``). Release 1.4.1 differs from release 1.4 (a85d8b3) only
in the hand-off checks and the documents; both release runs gave the same layouts and figures.

The full-size layouts of releases 1.4 and 1.4.1 are release 1.3's: each final DEF and GDS of both
full-size revisions has the checksum of a build of 5981ebb, byte for byte.

Release 1.3 is commit 5981ebb. Both its revisions are signed off under the release bars by one run
of ``make signoff SIGNOFF_FLAGS=--release`` from a clean worktree of that commit
(``runs/2026-12-22-release-1.3-signoff.rst``).

In release 1.3 the base carries spare cells sized from the restart (``runs/2026-12-21-spare-plan.rst``),
and a setup repair at placement makes the placed design forecast the final setup
(``runs/2026-12-21-placement-repair.rst``). The restart revision is a metal-only change of the base,
with no cell added, moved, resized or removed and the base's layers frozen
(``runs/2026-12-21-metal-only-restart.rst``).

For the restart revision, the same release run built the base to GDS, synthesized the spare logic and
the patched RTL with the base's border times, and applied the metal-only ECO to the base's final
database. It then proved the ECO netlist equal to the patched RTL (the equivalence step) and ran the
revision's whole sign-off, which ended with ``SIGNOFF PASS oberalp_tx_restart: 31 passed``. The
project's layout, scan and reset checks on the ECO layout passed.

``RELEASES.rst`` lists every release and freeze with its commit and verdicts. Releases 1.1 and 1.2
still build from their commits. Release 1.2 (7bdc023) is signed off by its ``--record`` run and fails
the ``record`` bar under ``--release`` (``runs/2026-12-21-release-1.2-release-bars.rst``).

The full-size layouts built with the flow set by outline equal release 1.3's byte for byte, the GDS
with its dates set to zero as the flow now writes it (``runs/2026-12-22-full-size-unchanged.rst``).

The compact outline's two revisions were first built from synthesis at commit a8ceeb9 and each judged
by one whole sign-off run with ``--record`` (``runs/2026-12-22-compact-signoff.rst``), with the same
layouts and figures as both release runs.

Targets and results
-------------------

Every full-size figure below comes from the release run at 5981ebb unless its row says otherwise
(``runs/2026-12-22-release-1.3-signoff.rst``, which also compares them with release 1.2). The release
runs at a85d8b3 and c321cc3 rebuilt the same layouts and gave the same sign-off figures. Figures in
parentheses marked 1.2 are release 1.2's.

There is one level, so flat timing across a hierarchy does not apply. The register files have typical
timing views only, so every figure that rests on them is an estimate under a 10% derate.

Base revision
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Coded throughput, six lanes (``coded_gbps``)
     - at least 318.75 Gb/s
     - 318.78 Gb/s
     - release run, 5981ebb
   * - Egress accept to first lane symbol (``first_symbol_cycles``)
     - at most 14 cycles
     - 14 cycles
     - release run, 5981ebb
   * - Setup at SS 0.63 V 100 C with 5% OCV and 27 ps uncertainty, ``clk`` 0.8888 ns, ``reg_clk`` 4 ns,
       shift 10 ns
     - no negative slack, goal +25 ps at SS
     - all 48 slack items met. Func +34.3 ps at SS (1.2: +34.5), +235.5 at TT, +283.8 at FF. Shift
       +680.4 at SS
     - release run, 5981ebb
   * - Placed setup at SS, before the clock tree
     - goal no worse than -44 ps (5% of the period)
     - +39.9 ps (1.2: 535.7 ps short)
     - ``make placed-slack``, 5981ebb
   * - Hold, 8 ps uncertainty
     - no negative slack, goal +10 ps at FF
     - +10.9 ps at FF (1.2: +11.0), +19.0 at TT, +34.8 at SS
     - release run, 5981ebb
   * - Power at the sustained workload, TT
     - goal no higher than 248.2 mW
     - 246.25 mW, of which clock network 9.08, registers 28.33, combinational logic 54.87, register
       files 153.97 (1.2: 246.46)
     - release run, 5981ebb
   * - Die area, width 1.5 times the height
     - at most 46,201 um2
     - 46,200.4 um2, die 263.25 by 175.5 um (core 259.15 by 171.18 um), 50.9% final utilization
     - release run, 5981ebb
   * - Cells
     - 110,000 planned, and the size check allows 1.5 times
     - 113,479 after synthesis, 122,331 placed with 580 spares and 79 of their ties
     - release run, 5981ebb
   * - Cells that the layout steps add, spares aside, and hold buffers among them
     - goals at most 9,000 and 3,000
     - 8,193 and 1,982 (1.2: 8,100 and 1,410)
     - layout check, 5981ebb
   * - Spare cells
     - at least twice the restart's need of each kind beside each unit it touches
     - 580 of 15 kinds with 79 ties, 68.5 um2, 0.06 mW. 46 spare flops in the scan chains
     - ``runs/2026-12-21-spare-plan.rst``, 687fec5
   * - Clock tree, port registers
     - within 44.4 ps of the mean, clock-pin slew 60 ps at TT
     - port skew 40.8 ps at SS (1.2: 18.4), slew 39.2 ps, ``clk`` latency 244.5 ps at SS
     - release run, 5981ebb
   * - Scan chains
     - balanced within one flop, shift check
     - 16 chains of 1,146 to 1,147 flops, 18,339 scan flops. Shift and reset checks pass
     - layout, scan and reset checks, 5981ebb
   * - SLVT share of cells
     - at most 35%
     - 8.6%
     - layout check, 5981ebb
   * - Signals on M1 to M7
     - M7 at most
     - met
     - routing check, 5981ebb
   * - Static IR drop per rail
     - at most 3%
     - 1.43% on VDD, 1.64% on VSS, at 246.25 mW
     - release run, 5981ebb
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (123,140 nets)
     - release run, 5981ebb
   * - Coverage, lines and branches
     - 90%
     - 98.6% and 97.7%
     - release run, 5981ebb
   * - Mutants caught, all and control
     - 85% and 70%
     - 30 of 30 and 18 of 20
     - release run, 5981ebb

Restart revision
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Cells added, moved, resized and removed by the ECO
     - 0 each
     - 0 each. 103 spares and 14 spare buffers rewired, 6 base buffers disconnected and tied, 203 nets
       rerouted
     - release run, 5981ebb
   * - Frozen base layers, ports, pins, pin order, outline and clock tree
     - unchanged
     - unchanged (0 changes in each)
     - release run, 5981ebb
   * - Fresh codeword's first lane word after the restart's access (``restart_first_word_cycles``)
     - at most 18 cycles
     - 17 cycles
     - release run, 5981ebb
   * - Lane traces with no restart written, against the first verified release
     - identical
     - 2,221 cycles equal
     - ``make restart-trace-compare``, 5981ebb
   * - Coded throughput and latency
     - 318.75 Gb/s, 14 cycles
     - 318.78 Gb/s, 14 cycles
     - release run, 5981ebb
   * - Setup, same corners and uncertainty as the base
     - no negative slack
     - all 48 slack items met. Func +34.1 ps at SS, +236.1 at TT, +283.8 at FF. Shift +504.4 at SS
     - release run, 5981ebb
   * - Hold
     - no negative slack
     - +10.9 ps at FF, +19.0 at TT, +34.8 at SS
     - release run, 5981ebb
   * - Static IR drop per rail
     - at most 3%
     - 1.43% on VDD, 1.64% on VSS, at 246.26 mW
     - release run, 5981ebb
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (123,245 nets)
     - release run, 5981ebb
   * - Equivalence of the ECO netlist with its synthesized netlist, and of that with the patched RTL
     - proved
     - Sign-off's equiv check proved 18,330 of 18,330 register next states, 428 outputs and 2,214
       register-file inputs. The equivalence step found both proofs equivalent, with spare flops
       paired by name
     - release run, 5981ebb
   * - The early ``restart`` register against the access-cycle request
     - proved from reset
     - proved, and the proof catches its planted fault
     - ``make restart-decode-proof``, 5981ebb, with the planted fault in ``.ci/run``
   * - Coverage of lines and branches, mutants caught (all and control) and planted faults
     - 90%, 85% and 70%, each planted fault caught
     - 98.6% and 97.7%, 30 of 30 and 18 of 20, 3 of 3 faults caught
     - release run, 5981ebb

Compact outline
~~~~~~~~~~~~~~~

Every figure below comes from the release run at c321cc3 (``runs/2026-12-22-release-1.4.1-signoff.rst``)
unless its row says otherwise. The release run at a85d8b3 and the whole sign-off runs at a8ceeb9
(``runs/2026-12-22-compact-signoff.rst``) gave the same sign-off figures. The limits are the full
size's but for the die area.

.. list-table:: ``oberalp_tx_compact``
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Coded throughput, first lane symbol
     - at least 318.75 Gb/s, at most 14 cycles
     - 318.78 Gb/s, 14 cycles
     - release run, c321cc3
   * - Setup at SS, same corners and uncertainty as the full size
     - no negative slack, goal +25 ps at SS
     - all 48 slack items met. Func +34.0 ps at SS, +195.9 at TT, +250.4 at FF. Shift +672.2 at SS
     - release run, c321cc3
   * - Placed setup at SS, before the clock tree
     - goal no worse than -44 ps
     - +42.0 ps, no failing end
     - ``make placed-slack OUTLINE=compact`` on the release build, c321cc3
   * - Hold
     - no negative slack, goal +10 ps at FF
     - +12.3 ps at FF, +18.9 at TT, +35.7 at SS
     - release run, c321cc3
   * - Power at the sustained workload, TT
     - goal no higher than 248.2 mW
     - 243.92 mW, of which clock network 8.93, registers 28.14, combinational logic 52.94, register
       files 153.91
     - release run, c321cc3
   * - Die area, width 1.5 times the height
     - at most 37,800 um2
     - 37,682.9 um2, die 237.762 by 158.49 um (core 233.66 by 154.17 um)
     - release run, c321cc3
   * - Starting and final utilization
     - 60% (59.5 to 60.5%) at the start, at most 68% final (layout check)
     - 60.11% and 62.4%
     - floorplan and layout checks on the release build, c321cc3
   * - Global routing
     - no gcell edge over capacity before detailed routing
     - none at the end of global routing, before detailed routing
     - flow, c321cc3
   * - Cells
     - 110,000 planned
     - 113,479 after synthesis, 122,067 placed with 584 spares and 79 of their ties
     - release run, c321cc3
   * - Cells that the layout steps add, spares aside, and hold buffers among them
     - goals at most 9,000 and 3,000
     - 7,925 and 2,048
     - layout check, c321cc3
   * - Spare cells
     - at least twice the restart's need of each kind in each region
     - 584 of 15 kinds with 79 ties; every kind in every region holds at least twice the need (16
       buffers beside the distributor, against a need of 7)
     - ``make restart-spare-need OUTLINE=compact`` and the ECO log on the release build, c321cc3
       (``runs/2026-12-22-compact-restart.rst``)
   * - Clock tree, port registers
     - within 44.4 ps of the mean, goal at most 34.4 ps; clock-pin slew 60 ps at TT
     - port skew 7.9 ps at SS, 10.1 ps at FF; slew 34.4 ps; ``clk`` latency 240.1 ps at SS
     - release run and layout check, c321cc3
   * - Scan chains
     - balanced within one flop, shift check
     - 16 chains of 1,146 to 1,147 flops, 18,339 scan flops. Shift and reset checks pass
     - layout, scan and reset checks, c321cc3
   * - SLVT share, signals on M1 to M7
     - at most 35%, M7 at most
     - 3.8%, met
     - layout and routing checks, c321cc3
   * - Static IR drop per rail
     - at most 3%
     - 1.72% on VDD, 1.63% on VSS
     - release run, c321cc3
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (122,872 nets)
     - release run, c321cc3
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 98.6% and 97.7%; 30 of 30 and 18 of 20
     - release run, c321cc3

.. list-table:: ``oberalp_tx_compact_restart``
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Cells added, moved, resized and removed by the ECO
     - 0 each
     - 0 each. 120 spares rewired (17 of them as repeaters), 5 base cells disconnected and tied, 212
       nets rerouted
     - release run and ECO log, c321cc3
   * - Frozen base layers, ports, pins, pin order, outline and clock tree
     - unchanged
     - unchanged (0 changes in each)
     - release run, c321cc3
   * - Equivalence with the patched RTL
     - proved
     - proved, 18,331 register next states (and by the equivalence step)
     - release run, c321cc3
   * - Fresh codeword's first lane word after the restart's access
     - at most 18 cycles
     - 17 cycles
     - release run, c321cc3
   * - Lane traces with no restart written, against the first verified release
     - identical
     - 2,221 cycles equal
     - ``make restart-trace-compare``, a8ceeb9
   * - Setup and hold
     - no negative slack
     - all 48 slack items met. Func +21.7 ps at SS. Shift +568.5 at SS. Hold +12.3 ps at FF
     - release run, c321cc3
   * - Power, static IR drop
     - 248.2 mW goal of the base; at most 3%
     - 243.93 mW; 1.72% on VDD, 1.63% on VSS
     - release run, c321cc3
   * - DRC, LVS, faults
     - clean, each planted fault caught
     - 0 violations, LVS passed (122,981 nets), 3 of 3 faults caught
     - release run, c321cc3

Closed
------

The following are closed:

- the specification, interface document and design-review table, with the restart revision's reviews
  (E1 to E18, and M1 to M16 for the metal-only plan), each row naming its test or the reason none can
  exist
- the reference model
- the whole RTL at full size with all 19 register files, frozen at c9e58b0
- the self-checking testbench with its twelve base runs and the restart revision's four, the first
  verified release, and the lane-trace comparison of both revisions against it
- the units' benches
- constraints for both modes
- the flow from synthesis to GDS with scan chains stitched by clock leaf, clock tree, power grid and
  routing, with a setup repair at placement whose placed figure forecasts the final one
- spare cells in the base sized from the restart
- the restart as a metal-only ECO on them, with its proofs, the restart register's proof against the
  access-cycle request and the check of its decode
- the project's layout, scan-shift and reset checks on both layouts, each seen to fail on planted
  faults
- the hand-off views and integration notes
- release 1.3, signed off under the release bars by one whole run at its commit
- releases 1.4 (a85d8b3) and 1.4.1 (c321cc3), each with all four configurations signed off under the
  release bars by one whole run from a clean worktree, and the full-size final DEF and GDS equal to
  release 1.3's byte for byte
- the hand-off views of all four configurations, written and read back from the build of release
  1.4.1, with a check that the fast timing view carries the fast corner's delays
- one flow for two outlines, with each outline's settings in ``flow/outline/``, the full-size layouts
  unchanged byte for byte
- the compact outline's floorplan with its two reviews (rows C1 to C11 and D1 to D11), and both
  compact revisions signed off by whole runs, with global routes that end with no overflow and a
  clock tree whose port skew is 10.1 ps at the worst corner

After the freeze an RTL change needs a reason from a report, a review or a failing test.

Open
----

- The compact base's placed setup at SS reads +42.0 ps on release 1.4.1's build, where the compact
  sign-off record at a8ceeb9 quotes +47.8 ps for the same layout flow. The difference was not traced;
  both meet the goal of -44 ps at worst by far.
- Release 1.4.1's full-size layouts were compared with the checksums that release 1.4's run recorded
  for its build of 5981ebb. 5981ebb was not built again for release 1.4.1.
- The compact restart revision keeps +21.7 ps of setup at SS, 12.3 ps less than its base, on a path
  through a weak copy of ``pair_mode`` and a grid spare that the ECO takes as a repeater.
- The full size's global routes end with 17 gcell edges one track over the reserved capacity, which
  detailed routing closes. The full size keeps release 1.3's layout, so the compact outline's stop on
  overflow is not set for it.
- Release 1.2 fails the ``record`` bar at its commit, whose ``runs/signoff.csv`` held release 1.1's
  figures. It stays signed off by its ``--record`` run.
- A whole sign-off process takes up to 22 GB, and runs beside it must stay small. Three release 1.2
  runs were killed for want of memory.
- The latency figure meets its limit with no margin, and hold at FF (+10.9 ps) has little, in both
  revisions.
- The full size's port skew of ``clk`` at SS is 40.8 ps against its limit of 44.4 ps (release 1.2:
  18.4 ps). Its late end is ``u_context_store.parity_context``. The cause is the register files'
  clock buffers hung on trunk nets after the tree was built (``runs/2026-12-22-clock-port-skew.rst``).
  The compact outline's tree has the fix, and the full size keeps release 1.3's tree.
- Two mutants survive (94 and 110). Their claims rest on checkers that run in ``make bench`` and CI
  but not in sign-off's own runs, which refuse a bench that binds into the design. The same holds for
  the sticky ``STATUS`` bits and for the restart revision's checkers of the cycles that the register
  port can't reach.
- Some cases are reached by no run (verification document, Gaps). These are a restart between two
  grants one cycle apart and in a port's arming cycle (the register port can't place one there), a
  restart in a 100GbE port's stop cycle, a restart in the cycle whose tick reads a draining 100GbE
  port's last word, and a restart of a draining 100GbE port after an odd number of slots followed by
  an enable.
- The calendar's bounds after a change of ``port_enable`` rest on its unit bench, which samples
  orders of events and proves none.
- Given the restart revision's netlist with two restart flops swapped, the equivalence step refuses
  it only because its proof ends undecided. The search does not find the difference.
- The final setup still moves by several ps with small changes of the flow's input. Three placement
  density trials spread over 7.3 ps (``runs/2026-12-21-placement-repair.rst``).
- The scan and reset checks run without timing, and the project has no test patterns, so the restart
  flops' capture in test mode is not exercised.

Building
--------

The project needs the installed tools that ``tools/README.rst`` lists (synthesis, place and route,
simulation and equivalence, with their versions and which runs each step). It also needs
OpenROAD-flow-scripts with the ASAP7 platform in ``$FLOW_HOME``, OpenROAD, OpenSTA and KLayout's
Python module for the hand-off checks, ImageMagick for the picture, Verilator, and the ``signoff``
command. The ``signoff`` command is the project's sign-off, and only its SIGNOFF PASS signs the
design off. Every result goes into ``build/``, and a clean checkout starts with none.

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs
   * - ``.ci/run``
     - The test command. It runs the units' own benches (the calendar's on both revisions), the
       restart register's proof against the access-cycle request and the check of its decode on
       spare cells, each with its planted faults, and the testbench runs with their checkers. It then
       runs the testbench with its mutants and coverage under the sign-off command, the layout through
       placement with its checks, equivalence against the RTL and the early sign-off run, and the
       compact outline's layout through placement with its floorplan and scan check and its early
       sign-off run. Last come
       the restart revision's lock and design checks and its testbench runs with their bound checkers.
       Sign-off's bench check of that revision, which chains its four restart runs into one
       simulation, runs only in the whole sign-off.
   * - ``make signoff``
     - Builds both revisions of both outlines to GDS, each restart revision by its ECO on its base's
       final database, and runs the whole sign-off of each and then the project's own checks of each
       layout (layout, scan shift and reset)
   * - ``make signoff-base``, ``make signoff-restart``
     - The same for one revision of the outline that ``OUTLINE`` names (``full`` by default, or
       ``compact``)
   * - ``make handoff``
     - Writes each revision's GDS, DEF, LEF, Liberty at both corners, netlist, SPEF and stand-alone
       SDC for each mode to ``build/handoff/base``, ``restart``, ``compact`` and ``compact_restart``,
       and reads each view back. The integration document tells a chip team how to use them
   * - ``make compare-layouts REFERENCE=DIR``
     - Compares the full-size final layouts with the build of an earlier commit, each DEF byte for
       byte and each GDS with zero dates
   * - ``make help``
     - Lists the other targets, among them ``make bench``, ``make trace-compare``,
       ``make restart-trace-compare``, ``make restart-cones``, ``make restart-spare-need``,
       ``make cell-kinds``, ``make placed-slack``, ``make placed-loop`` and ``make final``
