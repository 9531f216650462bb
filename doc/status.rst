Oberalp-MAC transmit group: status and results
==============================================

``oberalp_tx`` ships in two revisions with the same pins, outline, power grid and clock trees. The
base revision's RTL was frozen at commit c9e58b0, repaired at f3f971c for release 1.5 and at 45be062
for release 1.6, and it clears a port's context only when the whole group is idle. The restart revision adds a per-port
restart through a ``PORT_COMMAND`` write (interface document, Port restart). It is a patch of the RTL
and testbench in ``eco/`` and a metal-only change of the base's routed layout (``flow/eco.tcl``). Its
new logic stands on spare cells that the base carries, and no cell is added, moved, resized or
removed, so the restart revision has the same cells in the same places as the base.

A compact outline takes the same RTL, in both revisions, into a smaller die for a cost-reduced part.
Its die is 1.5 times as wide as high like the full size's, but starts from 59.9% utilization instead
of 48.4%. The same flow lays it out with the compact outline's settings (``flow/outline/``), and its
restart revision is the same metal-only ECO on the compact base.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Revision
     - Outline
     - Status
   * - ``oberalp_tx``
     - base
     - full size, 263.25 by 175.5 um, from 48.42% starting utilization
     - signed off, release 1.6
   * - ``oberalp_tx_restart``
     - restart
     - full size
     - signed off, release 1.6
   * - ``oberalp_tx_compact``
     - base
     - compact, 237.33 by 158.22 um (37,550 um2, at most 37,800), from 59.85% starting utilization
     - signed off, release 1.6
   * - ``oberalp_tx_compact_restart``
     - restart
     - compact
     - signed off, release 1.6

Release status
--------------

Release 1.6 is commit cf89c20. It mends the start of a frame that has waited for a credit. Such a
frame's sender may spend each credit it holds up to 64 cycles after the block counted it, so a frame
that waited while an enable returned the allowances in turn could be started with a few beats in its
ring and run dry, although its sender kept the egress rule. A frame still arriving that has waited now
starts only when its ring holds 56 blocks at 50GbE or 100 at 100GbE (specification, Frame stage). The
term sits in the module ``waited_ready`` at the top level (45be062), since in ingress it made the
synthesis of that unit grow by about 1,700 cells. The testbench's ``credits`` run has a test that fails
on the RTL before the mend, and the restart revision's bench patch now fails a run whose checks fail
(verification document). The lane traces of the sustained workload equal release 1.5's in both
revisions.

All four configurations were laid out from synthesis on cf89c20, the compact outline one row lower
than before so that it starts within its range. The full-size and compact bases are each judged by
one whole sign-off run with ``--record``, one run at a time, on the testbench of cf89c20
(``runs/2026-12-24-release-1.6-signoff.rst``). The restart revisions were made by their ECOs on these
bases (0 cells added, moved, resized or removed, the restart logic on spares), and each is judged
by its own whole run in the same way::

    SIGNOFF PASS oberalp_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oberalp_tx_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oberalp_tx_restart: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS oberalp_tx_compact_restart: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's floorplan, layout, scan and reset checks pass on all four, and so do the restart
revisions' equivalence steps. ``make handoff-base`` and ``make handoff-restart`` wrote and read back
the views of all four on this build, and ``make test-check-views`` failed on every planted fault.

Each run renewed its configuration's rows of ``runs/signoff.csv`` (``--record``), so sign-off's
``record`` bar was not applied. ``RELEASES.rst`` lists every release and freeze with its commit and
verdicts. Releases up to 1.4.1 carry the first verified release's transcoder and still build from their
commits.

Targets and results
-------------------

Every figure of the bases comes from the release 1.6 sign-off run of its configuration, or from the
project's check that its row names, on the build of cf89c20, and so do the restart revisions'.

There is one level, so flat timing across a hierarchy does not apply. The register files have typical
timing views only, so every figure that rests on them (setup, hold, power and IR drop) is an estimate
under a 10% derate.

Base revision
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Coded throughput, six lanes (``coded_gbps``)
     - at least 318.75 Gb/s
     - 318.78 Gb/s
     - sign-off
   * - Egress accept to first lane symbol (``first_symbol_cycles``)
     - at most 14 cycles
     - 14 cycles
     - sign-off
   * - Setup at SS 0.63 V 100 C with 5% OCV and 27 ps uncertainty, ``clk`` 0.8888 ns, ``reg_clk`` 4 ns,
       shift 10 ns
     - no negative slack, goal +25 ps at SS
     - all 48 slack items met. Func +36.4 ps at SS, +232.8 at TT, +280.0 at FF. Shift
       +670.8 at SS. Estimate
     - sign-off
   * - Placed setup at SS, before the clock tree
     - goal no worse than -44 ps (5% of the period)
     - +36.7 ps, no failing end. Estimate
     - ``make placed-slack``
   * - Hold, 8 ps uncertainty
     - no negative slack, goal +10 ps at FF
     - +14.3 ps at FF, +22.8 at TT, +41.3 at SS. Estimate
     - sign-off
   * - Power at the sustained workload, TT
     - goal no higher than 248.2 mW
     - 245.20 mW, of which clock network 9.82, registers 28.18, combinational logic 53.29,
       register files 153.92. Estimate
     - sign-off
   * - Die area, width 1.5 times the height
     - at most 46,201 um2
     - 46,200.4 um2, die 263.25 by 175.5 um (core 259.15 by 171.18 um), 51.0% final utilization
     - sign-off
   * - Starting utilization
     - 47 to 50% of cells, macros and spares
     - 48.42%
     - floorplan check
   * - Global routing
     - goal no gcell edge over the reserved capacity
     - none
     - flow
   * - Cells
     - 110,000 planned, and the size check allows 1.5 times
     - 113,419 after synthesis, 121,812 placed with 580 spares and 79 of their ties
     - sign-off, layout check
   * - Cells that the layout steps add, spares aside, and hold buffers among them
     - goals at most 9,000 and 3,000
     - 8,393 and 2,014
     - layout check
   * - Spare cells
     - at least twice the restart's need of each kind beside each unit it touches
     - 580 of 15 kinds with 79 ties. The restart needs 97 cells (91 gates and 6 flops) and took 13
       spare buffers as repeaters, and every kind in every region holds at least twice the need
     - ``make restart-spare-need`` and the ECO log
   * - Clock tree, port registers
     - within 44.4 ps of the mean, goal at most 34.4 ps; clock-pin slew 60 ps at TT
     - port skew 27.1 ps at SS (27.2 ps by the layout check), slew 29.7 ps, ``clk``
       latency 244.1 ps at SS
     - sign-off, layout check
   * - Scan chains
     - balanced within one flop, shift check
     - 16 chains of 1,147 flops, 18,352 scan flops. Shift and reset checks pass
     - floorplan, scan and reset checks
   * - SLVT share of cells, signals on M1 to M7
     - at most 35%, M7 at most
     - 2.1%, met
     - layout and routing checks
   * - Static IR drop per rail
     - at most 3%
     - 1.48% (10.3 mV) and 1.56% (10.9 mV). Estimate
     - sign-off
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (123,280 nets)
     - sign-off
   * - Coverage, lines and branches
     - 90%
     - 98.6% and 97.7%
     - sign-off
   * - Mutants caught, all and control
     - 85% and 70%
     - 30 of 30 and 19 of 20
     - sign-off

Restart revision
~~~~~~~~~~~~~~~~

``oberalp_tx_restart`` was made in release 1.6 by its ECO on the base above and signed off by its own
whole run (``SIGNOFF PASS oberalp_tx_restart: 30 passed``), on the testbench of cf89c20 with the
restart revision's bench patch. Rows without a figure of their own are those of the base, whose cells
and places the ECO keeps.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Cells added, moved, resized and removed by the ECO; ports, pins, outline, clock tree and the
       base's layers
     - 0 each; no change
     - 0 each, no change. 110 spares rewired (13 of them as repeaters), 7 base cells disconnected and
       tied; 197 nets rerouted by sign-off's count, 188 by the ECO's
     - sign-off (``frozen``, goals), ECO log
   * - Setup at SS, TT and FF, and shift setup at SS
     - no negative slack
     - all 48 slack items met. Func +36.6 ps at SS, +232.9 at TT, +279.6 at FF. Shift +564.0 at SS.
       Estimate
     - sign-off
   * - Hold
     - no negative slack
     - +14.1 ps at FF, +22.7 at TT, +41.3 at SS. Estimate
     - sign-off
   * - Power at the sustained workload, TT
     - none for this revision (the base's goal is 248.2 mW)
     - 245.20 mW. Estimate
     - sign-off
   * - First lane word after a restart (``restart_first_word_cycles``)
     - goal at most 18 cycles
     - 17 cycles
     - sign-off
   * - Planted faults of the restart (marker, parity, residue)
     - each caught
     - 3 of 3
     - sign-off
   * - Port skew of ``clk`` at SS, static IR drop per rail
     - at most 44.4 ps; at most 3%
     - 27.1 ps; 1.48% and 1.56%. Estimate
     - sign-off
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (123,377 nets)
     - sign-off
   * - Coverage, lines and branches, and mutants caught, all and control
     - 90%, 85% and 70%
     - 98.6% and 97.7%, 30 of 30 and 19 of 20
     - sign-off
   * - Equivalence with the patched RTL
     - proved
     - proved by the equivalence step
     - ``make restart-equivalence``
   * - Restart register against the access-cycle request
     - proved
     - proved
     - ``make restart-decode-proof``
   * - Testbench runs with their checkers
     - every run passes
     - 16 of 16
     - ``make restart-bench``, sign-off
   * - Lane traces with no restart written, against release 1.5's RTL (f3f971c)
     - identical
     - 2,180 cycles equal
     - ``make restart-trace-compare``
   * - Scan chains, layout, shift and reset checks
     - pass
     - pass, 16 chains of 1,147 flops
     - layout, scan and reset checks

The worst setup path at SS is the base's, from ``u_slot_calendar.reserve[2][2]`` to
``u_slot_calendar.sooner[8]``.

Compact outline
~~~~~~~~~~~~~~~

The limits are the full size's but for the die area.

``oberalp_tx_compact`` was signed off by its own whole run of release 1.6 (``SIGNOFF PASS
oberalp_tx_compact: 28 passed``), on the testbench of cf89c20.

.. list-table:: ``oberalp_tx_compact``
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup at SS, TT and FF, and shift setup at SS
     - no negative slack, goal +25 ps at SS
     - +38.7 ps, +207.2 and +267.6, shift +682.3. Estimate
     - sign-off
   * - Hold at FF, TT and SS
     - no negative slack, goal +10 ps at FF
     - +11.7 ps, +18.7 and +34.7. Estimate
     - sign-off
   * - Power at the sustained workload, TT
     - goal no higher than 248.2 mW
     - 245.26 mW, of which clock network 9.39, registers 27.94, combinational logic 54.05,
       register files 153.89. Estimate
     - sign-off
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 1.43% (10.0 mV) and 1.62% (11.4 mV). Estimate
     - sign-off
   * - Placed setup at SS, before the clock tree
     - goal no worse than -44 ps
     - +43.9 ps, no failing end. Estimate
     - ``make placed-slack OUTLINE=compact``
   * - Die area, width 1.5 times the height
     - at most 37,800 um2
     - 37,550.4 um2, die 237.33 by 158.22 um (core 233.23 by 153.90 um), 586 rows
     - floorplan check
   * - Starting and final utilization
     - 60% (59.5 to 60.5%) at the start, at most 68% final (layout check)
     - 59.85% and 62.6%
     - floorplan and layout checks
   * - Global routing
     - goal no gcell edge over the reserved capacity
     - two edges one track over, which detailed routing closed with no violation
     - flow
   * - Cells
     - 110,000 planned
     - 113,419 after synthesis, 121,664 placed with 584 spares and 79 of their ties
     - layout check
   * - Cells that the layout steps add, spares aside, and hold buffers among them
     - goals at most 9,000 and 3,000
     - 8,245 and 1,789
     - layout check
   * - Spare cells
     - at least twice the restart's need of each kind in each region
     - 584 of 15 kinds with 79 ties. The restart needs 111 cells (105 gates and 6 flops) and took 11
       spare buffers as repeaters. The distributor's region holds 20 OR2 spares against a need of 15,
       so that kind misses the goal there. Every other kind in every region holds at least twice the
       need
     - ``make restart-spare-need OUTLINE=compact`` and the ECO log
   * - Clock tree, port registers
     - at most 44.4 ps, goal 34.4 ps
     - port skew 7.1 ps at SS by sign-off (7.1 ps by the layout check), slew 32.9 ps, ``clk``
       latency 219.2 ps at SS
     - sign-off, layout check
   * - Scan chains
     - balanced within one flop, shift check
     - 16 chains of 1,147 flops, 18,352 scan flops. Shift and reset checks pass
     - floorplan, scan and reset checks
   * - SLVT share
     - at most 35%
     - 6.5%
     - layout check
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (123,132 nets)
     - sign-off
   * - Coverage, lines and branches, and mutants caught, all and control
     - 90%, 85% and 70%
     - 98.6% and 97.7%, 30 of 30 and 19 of 20
     - sign-off

The worst setup path at SS runs from ``u_slot_calendar.reserve[3][0]`` to
``u_slot_calendar.sooner[3]``, and the worst hold at FF from ``scan_in[7]`` into the scrambler's scan
input.

.. list-table:: ``oberalp_tx_compact_restart``
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Whole sign-off run
     - SIGNOFF PASS
     - ``SIGNOFF PASS oberalp_tx_compact_restart: 30 passed``
     - sign-off
   * - Cells added, moved, resized and removed by the ECO; ports, pins, outline, clock tree and the
       base's layers
     - 0 each; no change
     - 0 each, no change. 122 spares rewired (11 of them as repeaters), 4 base cells disconnected and
       tied; 214 nets rerouted by sign-off's count, 201 by the ECO's
     - sign-off (``frozen``, goals), ECO log
   * - Setup at SS, TT and FF, and shift setup at SS
     - no negative slack
     - Func +39.1 ps at SS, +207.5 at TT, +267.7 at FF. Shift +549.1 at SS. Estimate
     - sign-off
   * - Hold
     - no negative slack
     - +11.6 ps at FF, +18.6 at TT, +34.6 at SS. Estimate
     - sign-off
   * - Power at the sustained workload, TT; static IR drop per rail
     - none for this revision; at most 3%
     - 245.27 mW; 1.43% and 1.62%. Estimate
     - sign-off
   * - First lane word after a restart; planted faults of the restart
     - goal at most 18 cycles; each caught
     - 17 cycles; 3 of 3
     - sign-off
   * - Port skew of ``clk`` at SS
     - at most 44.4 ps
     - 6.7 ps
     - sign-off
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (123,244 nets)
     - sign-off
   * - Coverage, lines and branches, and mutants caught, all and control
     - 90%, 85% and 70%
     - 98.6% and 97.7%, 30 of 30 and 19 of 20
     - sign-off
   * - Equivalence with the patched RTL
     - proved
     - proved by the equivalence step
     - ``make restart-equivalence OUTLINE=compact``
   * - Scan chains, layout, shift and reset checks
     - pass
     - pass
     - layout, scan and reset checks

Closed
------

The following are closed:

- the specification, interface document and design-review table, with the restart revision's reviews
  (E1 to E18, and M1 to M16 for the metal-only plan), each row naming its test or the reason none can
  exist
- the reference model, to IEEE 802.3 clause 91's transcoder
- the whole RTL at full size with all 19 register files, frozen at c9e58b0 and repaired at f3f971c and
  45be062
- the self-checking testbench with its twelve base runs and the restart revision's four, with a test
  of each transmit-path repair and of the waited-frame start, and the lane-trace comparison of both revisions against release 1.5's
  RTL
- the units' benches
- constraints for both modes
- the flow from synthesis to GDS for both outlines, with scan chains stitched by clock leaf, clock
  tree, power grid and routing, with a setup repair at placement whose placed figure forecasts the
  final one, and the repair after detailed routing at the flow's margins
- spare cells in the base sized from the restart, and the restart as a metal-only ECO on them, with
  its proofs, the restart register's proof against the access-cycle request and the check of its
  decode
- the project's floorplan, layout, scan-shift and reset checks on every layout, each seen to fail on
  planted faults
- the integration notes, and the hand-off views of all four configurations of release 1.6, written
  and read back
- release 1.6: all four configurations laid out again from synthesis and each signed off by a whole
  run, with the project's checks passing on all four

After the freeze an RTL change needs a reason from a report, a review or a failing test.

Open
----

- The compact outline's global routes end with two gcell edges one track over the capacity reserved
  for detailed routing, where the goal is none. Detailed routing closed them with no violation.
- In the compact base the restart takes 15 of the distributor region's 20 OR2 spares, more than half,
  against the spare plan's goal of twice the need.
- The sign-off runs of release 1.6 ran with ``--record``, which renews ``runs/signoff.csv``, so the
  ``record`` bar of ``--release`` was not applied to them. No run was made under the release bars.
- Synthesis of the ingress unit grows by about 1,700 cells with any change to its readiness register,
  which is why the waited-frame term sits at the top level. The cause in synthesis was not found.
- The latency figure meets its limit with no margin. Hold at FF has 1.7 ps (compact) and 4.3 ps (full
  size) over the goal of +10 ps.
- One mutant survives (94). Its claim rests on checkers that run in ``make bench`` and CI but not in
  sign-off's own runs, which refuse a bench that binds into the design. The same holds for the sticky
  ``STATUS`` bits and for the restart revision's checkers of the cycles that the register port can't
  reach.
- The egress rule's 64-cycle bound is met only with one port sending and the others quiet, and lags of
  3 to 62 cycles are not tried. Dry frames at the end of slot 15 are tried on four ports at marker
  spacings 2 and 3, not at spacing 1 nor on ports 3 and 5 (verification document, Gaps). The line-rate
  test fails with the sender of the old rule, not with the RTL before its repairs, because the block's
  side of the new rule needed no RTL change beyond start readiness.
- The specification says that the least gap is kept whenever the next frame is waiting. A frame still
  arriving on a port that is not yet ready, and a long frame that the start rule places later, can
  start after it. Neither is counted by a test.
- Some cases are reached by no run (verification document, Gaps). These are a restart between two
  grants one cycle apart and in a port's arming cycle (the register port can't place one there), a
  restart in a 100GbE port's stop cycle, a restart in the cycle whose tick reads a draining 100GbE
  port's last word, and a restart of a draining 100GbE port after an odd number of slots followed by
  an enable.
- The calendar's bounds after a change of ``port_enable`` rest on its unit bench, which samples
  orders of events and proves none.
- Given the restart revision's netlist with two restart flops swapped, the equivalence step refuses
  it only because its proof ends undecided. The search does not find the difference.
- The final setup moves by several ps with small changes of the flow's input.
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
