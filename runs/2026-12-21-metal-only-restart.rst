The restart as a metal-only change
==================================

Release 1.2 built the restart revision by a placement ECO: 79 cells added, 7 resized, 6 removed. The
base goes to masks first, and a restart approved later can only go in through the metal and via
masks, so the revision is now built on the base's spares alone (specification, Restart revision,
Construction). Each attempt below ran ``flow/eco.tcl`` on a routed base; the figures are the ECO
session's own on global-route parasitics, where the base itself read +15 to +23 ps, until the last
row, which is sign-off's.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - Attempt
     - What changed
     - Setup, global routes
     - What limited it
   * - 1. One module of new logic, the request decoded in the access cycle
     - ``restart`` made from the access registers in cycle A, as in release 1.2; synthesis maps the new
       logic onto the spare kinds in one module, each gate takes the nearest free spare
     - not run
     - The release 1.2 ECO had missed by 71 ps with this decode and needed four access flops and
       three gates resized; with no resizing allowed, the RTL patch was restructured first
   * - 2. ``restart`` decided one cycle early, one module
     - The register of the Request section on six spare flops; 97 spares, cells added, moved, resized
       and removed all 0
     - -219 ps
     - A lane clear ran from the distributor to a copy of the reset gate that had taken a spare in the
       calendar and back, over three x1 gates and 100 um wires (slews of 230 to 360 ps)
   * - 3. A module for each region
     - The decode, the calendar's clears and the lane clears synthesized apart; every cell takes
       spares of its own region
     - -208 ps
     - The distributor ran out of AND3 and took two in the calendar; the ``restart`` flops' x1 outputs
       and the calendar's state bits ran unbuffered to the distributor
   * - 4. Stopped restarts made in the calendar, repeaters, taps
     - The lane logic reads each port's restart while stopped from the calendar; a spare BUFx4f next to
       the driver takes loads more than 45 um away, and a spare input on a base net reads the nearest
       copy of the signal in the base's buffer trees
     - +12.2 ps, then -49.1 ps with taps
     - Taps also took copies deep in the group idle's own tree, four buffers down, and an INVx1 drove
       19 clear pins
   * - 5. Taps leave the group idle's tree alone, and heavy nets get repeaters
     - As 4, and a spare gate with more than eight loads hands them to a spare buffer
     - +21.3 ps (base +23.0)
     - Nothing: the change cost the base 1.7 ps on these parasitics
   * - Final, on the base with spares sized from attempt 5 and the setup repair at placement
     - Spare counts at twice the need per region and kind (``2026-12-21-spare-plan.rst``)
     - +15.3 ps (base +15.3)
     - See sign-off below

Attempts 2 to 5 ran on a base without the setup repair at placement; the last on the base of this
release. The count of spares per region was raised twice on the way, from attempts 3 and 5.

The final ECO
-------------

From its log (``build/restart/eco.log``)::

   eco: new logic: 13 cells of restart_request_logic, on spares of the register_file region
   eco: new logic: 22 cells of restart_calendar_logic, on spares of the calendar region
   eco: new logic: 15 cells of restart_lane_logic, on spares of the distributor region
   eco: need 103 cells: 97 gates and 6 flops; 6 base cells dropped
   eco: spares taken outside their cell's home region: 0
   eco: repeaters: 14
   eco: patched on global routes: setup 15.3 ps, hold 12.3 ps
   eco: cells added 0, moved 0, resized 0, removed 0, spares used 103

192 leaf pins moved to the clears of 15 classes (six ports' codeword fields, three half-word phases,
six lanes), and every moved pin's cone ends at registers of its own class alone, which the ECO checks
before it goes on. The six buffers of the old clear tree that lost their loads stand where they were,
their inputs tied at the nearest spare tie.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make restart-equivalence``
     - Both proofs equivalent: the patched RTL against its synthesis, and that against the ECO netlist
       with the six spare flops named as the ``restart`` register's bits. Without the names the second
       proof ran out of its 900 s budget twice, undecided
   * - ``make test-restart-equivalence``
     - With two flops' data inputs swapped the step refused the netlist, but its proof ended undecided
       at its budget (exit 2) after 21 minutes, not with the difference: a difference needs a whole
       register access from reset
   * - ``make restart-decode-proof``
     - The register file with the early register against the same file with the access-cycle decode,
       equivalent from reset with every input free after it. ``make test-restart-decode-proof``: a
       register that forgets ``captured`` gives a difference at ``restart[2]``. Dropping ``!reset``
       or ``!acknowledge`` from the register's condition changes nothing, since the synchronizer
       holds ``requested`` low in reset and ``acknowledge`` is never high while ``captured`` is low
   * - ``scripts/check_decode.py``
     - Each of the six data inputs is the conjunction of 12 inputs, a tree of 8 gates, reading the
       four qualifiers; ``make test-check-decode`` fails on each planted fault
   * - ``make restart-bench``
     - All 16 runs pass with the checkers bound, the RTL patch restructured
   * - ``make restart-trace-compare``, ``make restart-unit``
     - 2,221 cycles of lane words equal to the first verified release; the calendar's bounds hold
   * - ``make restart-scan-check restart-reset-check``
     - 16 chains of 1,146 to 1,147 flops, flush passes; reset passes
   * - Sign-off, ``--only frozen,structure,crossings`` on the first metal-only layout (attempt 2)
     - Frozen 6 of 6 with ``base_layers``: cells added, removed, resized and moved 0, 176 nets
       rerouted; structure and crossings pass
   * - Sign-off, ``--only frozen,structure,crossings,equiv,slack,electrical,power`` on the final
       layout (``build/so_r13``)
     - ``SIGNOFF PARTIAL oberalp_tx_restart (not signed off): 7 passed``. Frozen 6 of 6: ports, pins,
       pin order, outline, clock tree and ``base_layers`` 0 changes; cells added, removed, resized and
       moved 0; 203 nets rerouted, of which the ECO touched 196 and the router moved 7 more. Setup
       +34.1 ps at SS, hold +10.9 ps at FF, 246.26 mW; the base at the same commit read +34.3 ps,
       +10.9 ps and 246.25 mW (``build/so_b13``). Equiv 6 of 6 in 160 s

On the final layout the ECO's own reading on global routes (+15.3 ps) is the base's: the restart's
paths are not the worst. In the base the worst path is the calendar's ``sooner`` comparator, which
the change does not touch.

Release run
-----------

The release run at 5981ebb (``2026-12-22-release-1.3-signoff.rst``) rebuilt the base and this ECO
from synthesis, with the same ECO log (103 cells on spares, 14 repeaters, 0 outside their region, 196
nets touched), and the restart revision's whole sign-off ended ``SIGNOFF PASS oberalp_tx_restart: 31
passed`` under the release bars: frozen 6 of 6 with ``base_layers``, cells added, moved, resized and
removed 0, 203 nets rerouted, equiv 6 of 6, faults 3 of 3, setup +34.1 ps at SS, hold +10.9 ps at FF.
