Oberalp-MAC transmit group: status and results
==============================================

``oberalp_tx`` ships in two revisions with the same pins, outline, power grid and clock trees. The
base revision's RTL was frozen at commit c9e58b0 and repaired at f3f971c for release 1.5, and it
clears a port's context only when the whole group is idle. The restart revision adds a per-port
restart through a ``PORT_COMMAND`` write (interface document, Port restart). It is a patch of the RTL
and testbench in ``eco/`` and a metal-only change of the base's routed layout (``flow/eco.tcl``). Its
new logic stands on spare cells that the base carries, and no cell is added, moved, resized or
removed, so the restart revision has the same cells in the same places as the base.

A compact outline takes the same RTL, in both revisions, into a smaller die for a cost-reduced part.
Its die is 1.5 times as wide as high like the full size's, but starts from 60.1% utilization instead
of 48.8%. The same flow lays it out with the compact outline's settings (``flow/outline/``), and its
restart revision is the same metal-only ECO on the compact base.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Revision
     - Outline
     - Status
   * - ``oberalp_tx``
     - base
     - full size, 263.25 by 175.5 um, from 48.83% starting utilization
     - signed off, release 1.5
   * - ``oberalp_tx_restart``
     - restart
     - full size
     - signed off, release 1.5.1
   * - ``oberalp_tx_compact``
     - base
     - compact, 237.762 by 158.49 um (37,683 um2, at most 37,800), from 60.13% starting utilization
     - signed off, release 1.5.1
   * - ``oberalp_tx_compact_restart``
     - restart
     - compact
     - signed off, release 1.5.1

Release status
--------------

Release 1.5 is commit d25e6a2. Its RTL is the frozen RTL with the transmit-path repairs of
ca676f6 (the transcoder keeps bits 3 to 0 of the first control block's type, as IEEE 802.3 clause 91
has it), a2ca5ec (two idle blocks after a frame that ran dry, in every slot) and f3f971c (a frame still
arriving starts only once the port's credits are out), with the egress rule of the interface document
(Egress bus) that lets a sender serve other ports while a frame waits for a credit. The testbench has
a test of each, which fails on the RTL before its repair (verification document). The repair after
detailed routing takes the flow's margins (cc0383f), and the full size's floorplan has 2 um macro gaps
and the context crossing of the compact outline (8f2f9eb, 31edc45).

All four configurations were laid out from synthesis on the layout inputs of 31edc45, which no later
commit changes, and the project's floorplan, layout, scan and reset checks passed on all four layouts.
``make handoff`` wrote and read back the views of all four from the same build. Release 1.5 signed
off the full-size base (``SIGNOFF PASS oberalp_tx: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, ``runs/2026-12-23-release-1.5-signoff.rst``). Its other runs were
killed for want of memory or stopped.

Release 1.5.1 keeps that RTL and those layout inputs, adds the testbench cases of e45f40e to b8bacca,
and judges the other configurations by one whole run each, one at a time, from a new build that
gave release 1.5's cell and ECO counts (``runs/2026-12-23-release-1.5.1-signoff.rst``)::

    SIGNOFF PASS oberalp_tx_restart: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS oberalp_tx_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oberalp_tx_compact_restart: 30 passed; not applicable: antenna, rebuilt, levels, record

The full-size restart's run judged the testbench of 63ca758 and the compact runs that of f0700fc.
So all four configurations are signed off, each by one whole run.

Each run renewed its configuration's rows of ``runs/signoff.csv`` (``--record``), so sign-off's
``record`` bar, which compares the figures with that file, was not applied. The full-size restart's
setup slack at SS moved from release 1.4.1's +34.1 ps to +15.5 ps, more than that bar's 2%.

``RELEASES.rst`` lists every release and freeze with its commit and verdicts. Releases up to 1.4.1 carry
the first verified release's transcoder and still build from their commits.

Targets and results
-------------------

Every figure below comes from the release 1.5 or 1.5.1 sign-off run of its configuration, or from the
project's check that its row names, on a build of 31edc45.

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
     - all 48 slack items met. Func +39.6 ps at SS, +196.3 at TT, +250.0 at FF. Shift
       +681.5 at SS. Estimate
     - sign-off
   * - Placed setup at SS, before the clock tree
     - goal no worse than -44 ps (5% of the period)
     - +46.9 ps, no failing end. Estimate
     - ``make placed-slack``
   * - Hold, 8 ps uncertainty
     - no negative slack, goal +10 ps at FF
     - +12.6 ps at FF, +19.2 at TT, +35.8 at SS. Estimate
     - sign-off
   * - Power at the sustained workload, TT
     - goal no higher than 248.2 mW
     - 245.30 mW, of which clock network 9.01, registers 28.30, combinational logic 54.12,
       register files 153.86. Estimate
     - sign-off
   * - Die area, width 1.5 times the height
     - at most 46,201 um2
     - 46,200.4 um2, die 263.25 by 175.5 um (core 259.15 by 171.18 um), 51.0% final utilization
     - sign-off
   * - Starting utilization
     - 47 to 50% of cells, macros and spares
     - 48.83%
     - floorplan check
   * - Global routing
     - goal no gcell edge over the reserved capacity
     - none
     - flow
   * - Cells
     - 110,000 planned, and the size check allows 1.5 times
     - 113,656 after synthesis, 122,128 placed with 580 spares and 79 of their ties
     - sign-off, layout check
   * - Cells that the layout steps add, spares aside, and hold buffers among them
     - goals at most 9,000 and 3,000
     - 7,813 and 1,516
     - layout check
   * - Spare cells
     - at least twice the restart's need of each kind beside each unit it touches
     - 580 of 15 kinds with 79 ties. The restart needs 97 cells (91 gates and 6 flops) and 15 spare buffers as repeaters (8 beside the calendar, 4 beside the distributor, 3 on the grid), and every kind in every region holds at least twice that
     - ``make restart-spare-need`` and the ECO log
   * - Clock tree, port registers
     - within 44.4 ps of the mean, goal at most 34.4 ps; clock-pin slew 60 ps at TT
     - port skew 16.0 ps at SS (17.2 ps by the layout check), slew 33.3 ps, ``clk``
       latency 247.6 ps at SS
     - sign-off, layout check
   * - Scan chains
     - balanced within one flop, shift check
     - 16 chains of 1,146 to 1,147 flops, 18,346 scan flops. Shift and reset checks pass
     - floorplan, scan and reset checks
   * - SLVT share of cells, signals on M1 to M7
     - at most 35%, M7 at most
     - 5.0%, met
     - layout and routing checks
   * - Static IR drop per rail
     - at most 3%
     - 1.48% and 1.56%. Estimate
     - sign-off
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (122,937 nets)
     - sign-off
   * - Coverage, lines and branches
     - 90%
     - 98.6% and 97.7%
     - sign-off
   * - Mutants caught, all and control
     - 85% and 70%
     - 29 of 30 and 19 of 20
     - sign-off

Restart revision
~~~~~~~~~~~~~~~~

``oberalp_tx_restart`` was signed off by its own whole run of release 1.5.1
(``SIGNOFF PASS oberalp_tx_restart: 30 passed``), on the testbench of 63ca758. Rows without a figure
of their own are those of the base, whose cells and places the ECO keeps.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Cells added, moved, resized and removed by the ECO
     - 0 each
     - 0 each. 112 spares rewired (15 of them as repeaters), 6 base cells disconnected and tied, 199
       nets rerouted by the ECO's count (223 by sign-off's)
     - ECO log, sign-off
   * - Frozen base layers, ports, pins, pin order, outline and clock tree
     - unchanged
     - unchanged (0 changes in each)
     - sign-off
   * - Setup at SS, TT and FF, and shift setup at SS
     - no negative slack
     - +15.5 ps, +195.8 and +250.2, shift +534.4. Estimate
     - sign-off
   * - Hold at FF, TT and SS
     - no negative slack
     - +12.7 ps, +19.3 and +35.8. Estimate
     - sign-off
   * - Power at the sustained workload, TT
     - as the base
     - 245.30 mW. Estimate
     - sign-off
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 1.48% and 1.56%. Estimate
     - sign-off
   * - Slew, capacitance and fanout
     - within the limits
     - passed, worst slew 258 ps of 320 on a spare AND gate's input
     - sign-off
   * - Equivalence with the patched RTL
     - proved
     - 18,335 registers, 428 outputs and 2,214 register-file inputs proved equal to the synthesized
       netlist, and proved by the equivalence step
     - sign-off, ``make restart-equivalence``
   * - Restart's first word after the command (``bench_restart_first_word_cycles``)
     - at most 18 cycles
     - 17 cycles
     - sign-off
   * - Planted faults in the restart logic
     - each caught
     - 3 of 3 caught
     - sign-off
   * - Lane traces with no restart written, against release 1.5's RTL (f3f971c)
     - identical
     - 2,180 cycles equal
     - ``make restart-trace-compare``
   * - Clock tree, port registers
     - at most 44.4 ps, goal 34.4 ps
     - 16.2 ps at SS by sign-off, 17.4 ps by the layout check
     - sign-off, layout check
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (123,037 nets)
     - sign-off
   * - Coverage, lines and branches, and mutants caught, all and control
     - 90%, 85% and 70%
     - 98.6% and 97.7%, 30 of 30 and 19 of 20
     - sign-off

The worst setup path at SS runs from a spare flop that holds restart state
(``spare_register_file_sdfh_8``) to ``u_distributor.lane_fifo[5].read_half[9]``, through the ECO's
repeaters. At +15.5 ps it meets the limit but not the base's goal of +25 ps, which the restart
revision's configuration does not carry. Release 1.4.1's restart had +34.1 ps.

Compact outline
~~~~~~~~~~~~~~~

The limits are the full size's but for the die area.

``oberalp_tx_compact`` was signed off by its own whole run of release 1.5.1 (``SIGNOFF PASS
oberalp_tx_compact: 28 passed``), on the testbench of f0700fc.

.. list-table:: ``oberalp_tx_compact``
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup at SS, TT and FF, and shift setup at SS
     - no negative slack, goal +25 ps at SS
     - +42.3 ps, +199.7 and +245.4, shift +672.5. Estimate
     - sign-off
   * - Hold at FF, TT and SS
     - no negative slack, goal +10 ps at FF
     - +12.4 ps, +19.0 and +36.0. Estimate
     - sign-off
   * - Power at the sustained workload, TT
     - goal no higher than 248.2 mW
     - 245.77 mW, of which clock network 10.06, registers 28.26, combinational logic 53.49,
       register files 153.96. Estimate
     - sign-off
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 1.44% (10.1 mV) and 1.63% (11.4 mV). Estimate
     - sign-off
   * - Placed setup at SS, before the clock tree
     - goal no worse than -44 ps
     - +55.1 ps, no failing end. Estimate
     - ``make placed-slack OUTLINE=compact``
   * - Die area, width 1.5 times the height
     - at most 37,800 um2
     - 37,682.9 um2, die 237.762 by 158.49 um (core 233.66 by 154.17 um)
     - floorplan check
   * - Starting and final utilization
     - 60% (59.5 to 60.5%) at the start, at most 68% final (layout check)
     - 60.13% and 62.8%
     - floorplan and layout checks
   * - Global routing
     - goal no gcell edge over the reserved capacity
     - one edge one track over, with free tracks, which detailed routing closed
     - flow
   * - Cells
     - 110,000 planned
     - 113,656 after synthesis, 122,452 placed with 584 spares and 79 of their ties
     - layout check
   * - Cells that the layout steps add, spares aside, and hold buffers among them
     - goals at most 9,000 and 3,000
     - 8,133 and 1,835
     - layout check
   * - Spare cells
     - at least twice the restart's need of each kind in each region
     - 584 of 15 kinds with 79 ties. The restart needs 95 cells (89 gates and 6 flops) and 13 spare
       buffers as repeaters (8 beside the calendar, 4 beside the distributor, 1 on the grid), and
       every kind in every region holds at least twice that
     - ``make restart-spare-need OUTLINE=compact`` and the ECO log
   * - Clock tree, port registers
     - at most 44.4 ps, goal 34.4 ps
     - port skew 11.6 ps at SS by sign-off (11.2 ps by the layout check), slew 29.6 ps, ``clk``
       latency 212.3 ps at SS
     - sign-off, layout check
   * - Scan chains
     - balanced within one flop, shift check
     - 16 chains of 1,146 to 1,147 flops, 18,346 scan flops. Shift and reset checks pass
     - floorplan, scan and reset checks
   * - SLVT share
     - at most 35%
     - 3.7%
     - layout check
   * - DRC, LVS
     - clean
     - 0 violations, LVS passed (123,257 nets)
     - sign-off
   * - Coverage, lines and branches, and mutants caught, all and control
     - 90%, 85% and 70%
     - 98.6% and 97.7%, 30 of 30 and 19 of 20
     - sign-off

The worst setup path at SS runs from ``u_slot_calendar.reserve[2][2]`` to
``u_slot_calendar.sooner[15]``, and the worst hold at FF from the residue bypass into the
transcoder's scan input.

.. list-table:: ``oberalp_tx_compact_restart``
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Whole sign-off run of release 1.5.1
     - SIGNOFF PASS
     - ``SIGNOFF PASS oberalp_tx_compact_restart: 30 passed``
     - sign-off
   * - Cells added, moved, resized and removed by the ECO
     - 0 each
     - 0 each. 108 spares rewired (13 of them as repeaters), 5 base cells disconnected and tied, 184
       nets rerouted by the ECO's count
     - ECO log, sign-off
   * - Setup at SS, TT and FF, and shift setup at SS
     - no negative slack
     - +42.2 ps, +190.8 and +238.8, shift +565.5. Estimate
     - sign-off
   * - Hold at FF, TT and SS
     - no negative slack
     - +12.4 ps, +19.1 and +36.1. Estimate
     - sign-off
   * - Power at the sustained workload, TT, and static IR drop, VDD and VSS
     - as the base, and at most 3%
     - 245.77 mW, 1.44% and 1.63%. Estimate
     - sign-off
   * - Equivalence with the patched RTL
     - proved
     - proved by sign-off's equiv check and by the equivalence step
     - sign-off, ``make restart-equivalence OUTLINE=compact``
   * - Planted faults in the restart logic
     - each caught
     - 3 of 3 caught
     - sign-off
   * - Clock tree, port registers
     - at most 44.4 ps
     - 11.6 ps at SS
     - sign-off
   * - DRC, LVS; mutants, all and control
     - clean; 85% and 70%
     - 0 violations, LVS passed (123,354 nets); 30 of 30 and 19 of 20
     - sign-off

Closed
------

The following are closed:

- the specification, interface document and design-review table, with the restart revision's reviews
  (E1 to E18, and M1 to M16 for the metal-only plan), each row naming its test or the reason none can
  exist
- the reference model, to IEEE 802.3 clause 91's transcoder
- the whole RTL at full size with all 19 register files, frozen at c9e58b0 and repaired at f3f971c
- the self-checking testbench with its twelve base runs and the restart revision's four, with a test
  of each transmit-path repair, and the lane-trace comparison of both revisions against release 1.5's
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
- the hand-off views of all four configurations and the integration notes
- releases 1.5 and 1.5.1: all four configurations laid out again and each signed off by a whole run,
  the full-size base in release 1.5 and the other three in release 1.5.1, with the full size's port
  skew at 16.0 ps of 44.4

After the freeze an RTL change needs a reason from a report, a review or a failing test.

Open
----

- The compact outline's global routes end with one gcell edge one track over the capacity reserved
  for detailed routing, where the goal is none. The router reports free tracks there, and detailed
  routing closed it with no violation. A wider staging channel only moved the edge.
- The sign-off runs of releases 1.5 and 1.5.1 ran with ``--record``, which renews
  ``runs/signoff.csv``, so the ``record`` bar of ``--release`` was not applied to them. No run was
  made under the release bars.
- The four configurations were judged on three testbenches: the full-size base on that of eff4ca5
  (29 of 30 mutants caught, before the test of 9f6bc4f that catches mutant 28), the full-size restart
  on that of 63ca758, and the compact configurations on that of f0700fc, with the cases of e45f40e to
  b8bacca. No whole run of the full-size base judged the later testbenches. Its function checks passed
  at 9f6bc4f by a run with ``--only`` (30 of 30 and 19 of 20).
- The full-size restart revision's setup at SS is +15.5 ps, on a path from a spare flop of the restart
  logic through the ECO's repeaters. It meets the limit, and misses the base's goal of +25 ps, which
  the restart configuration does not carry. No other choice of spares was tried.
- The latency figure meets its limit with no margin. Hold at FF has some 2 ps over the goal of
  +10 ps in each configuration.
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
