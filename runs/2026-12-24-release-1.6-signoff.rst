Release 1.6: start readiness of a frame that has waited
========================================================

Release 1.5 let a sender serve other ports while a frame waits for a credit, and started a frame that
is still arriving once its port's ring and the sender's credits held four fifths of the allowance. A
frame that had waited before its port became ready, for example while an enable of five ports returned
the allowances in turn, could then be started with a few beats in its ring. Its sender may spend each
credit it holds up to 64 cycles after the block counted it, so the frame ran dry and was lost although
the sender kept the egress rule. The new ``credits`` case (a 505-byte frame B behind a 540-byte frame A
on 100GbE port 2 after ``PORT_ENABLE`` 0x37, B's later beats 64 cycles after their credits) showed it
on the RTL of e810bce::

   CHECK FAILED at cycle 232: port 2 frame 1692 (505 bytes,    good) received as 120 bytes with an error block

Release 1.6 adds a second readiness condition for a frame that has waited while ingress holds it open:
the ring itself must hold 56 blocks at 50GbE or 100 at 100GbE, the most that a port can be granted in
the 66 cycles from the readiness sample to the ring write of a beat spending the latest held credit
(specification, Frame stage). Frames that have not waited start as before.

How the mend reached its form
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - What it showed
   * - c47dc53, e38cef5
     - The term in ingress's readiness register, 104 and then 100 blocks at 100GbE
     - The new ``credits`` case passed. ``errors`` failed, because a frame with beat 3 held 300 cycles
       now waits until whole instead of running dry, which the interface allows
   * - ed279f2
     - The late flag counted only while a frame is open
     - The ingress-side unit bench had found frames started a grant late after a frame that had
       waited, since ingress keeps the flag until the next frame opens
   * - da5c6db, 45be062
     - The term moved to a module of its own, ``waited_ready``, which synthesis flattens into the top
       level
     - Synthesis of the ingress unit no longer grows (below)

The testbench's ``errors`` run now also holds a beat after the frame's start and requires the error
block there, and its dry-frame trials hold the last beat of a longer frame. The restart revision's
bench patch printed ``BENCH PASS`` after a failed run that was not chained. It now counts every run,
and ``errors`` was the only run that had failed unseen (verification document).

Synthesis of the ingress unit
-----------------------------

With the term in ingress's readiness register, synthesis gave the ingress unit 7,972 to 9,680 cells,
almost all the growth in XOR2 and AO32 cells of its CRC fold, though the term adds six comparators and a
few gates. Five forms of the term (the ring count in the readiness register or in a register of its
own, the late flag or its registered copy, the bound as credits and ring together, and an unrelated
term of the same size) each gave 115,100 to 115,600 cells for the block, against 113,675 without any
term. The layouts of ed279f2 then missed two of the project's own checks. The full size's layout
steps added 9,296 cells against the layout check's 9,000, and the compact outline started at 60.54%
against its range of 59.5 to 60.5%. With the term at the top level, synthesis gives 113,438 cells and
leaves the kept units as they were.

.. list-table::
   :header-rows: 1

   * - Figure
     - e810bce
     - ed279f2
     - 45be062
   * - Cells from synthesis
     - 113,675
     - 115,223
     - 113,438
   * - Cell area from synthesis (um2)
     - 19,539
     - 19,748
     - 19,527
   * - Full size: added by the layout steps, hold buffers
     - 7,813, 1,516 (release 1.5)
     - 9,296, 2,501
     - see below
   * - Compact outline: start at placement, 587 rows
     - 60.13% (release 1.5)
     - 60.54%
     - 59.4% at the floorplan

The netlist of 45be062 fills only 59.4% of the compact core with 587 rows, so the compact die is now
one row lower, 237.33 by 158.22 um (586 rows, 37,550 um2 against the limit of 37,800), where it starts
at 59.7% (cf89c20).

The runs of ed279f2 were signed off before the cause was found, and they stand as a record only::

   SIGNOFF PASS oberalp_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oberalp_tx_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their setup at SS read +31.3 ps (full) and +32.4 ps (compact), hold at FF +15.2 and +12.3 ps, and
power 247.30 and 246.22 mW. The full-size restart's run was stopped in its equivalence step when the
term moved. A first run of the full-size base, beside an ``--only slack`` run, had been killed for
want of memory after 10 checks.

The full-size ECO of ed279f2 first stopped at a clock inverter (``CKINVDCx20``) that the base's repair
had placed in the group-idle tree, whose per-class copies asked for a kind that no spare has. Since
7f4fe66 such a copy takes a spare inverter.

The layouts
-----------

``make synth``, then ``make final`` and ``make restart-final`` of each outline, ran on da5c6db, whose
netlist 45be062 gives unchanged, the full size on seven threads and the compact outline on six, side by
side. Each layout took about four minutes from synthesis and each ECO about three.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full size
     - Compact
   * - Cells from synthesis (layout check)
     - 113,419
     - 113,419
   * - Starting utilization (floorplan check)
     - 48.42%
     - 59.85%
   * - Placed setup at SS before the tree (``make placed-slack``)
     - +36.7 ps
     - +43.9 ps
   * - Global routing, edges over the reserved capacity
     - 0
     - 2, one track each
   * - ECO: spares used (repeaters), base cells tied, nets rerouted
     - 110 (13), 7, 188
     - 122 (11), 4, 201
   * - ECO: cells the restart needs
     - 97 (91 gates, 6 flops)
     - 111 (105 gates, 6 flops)

Both ECOs added, moved, resized and removed no cell, and ``make restart-equivalence`` proved each
restart netlist equal to the patched RTL. In the compact base the distributor's region holds 20 OR2
spares, and the restart took 15 of them, so that kind no longer holds twice the need there. The
restart's testbench runs (16 of 16), the restart register's proof and both lane-trace comparisons
passed at cf89c20 or its RTL.

Full-size base
--------------

``make signoff-base SIGNOFF_FLAGS=--record`` took 40 minutes, alone on the machine::

   SIGNOFF PASS oberalp_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (31edc45)
     - Release 1.6 (cf89c20)
   * - Setup at SS (ps)
     - +39.6
     - +36.4 (TT +232.8, FF +280.0, shift at SS +670.8)
   * - Hold at FF (ps)
     - +12.6
     - +14.3 (TT +22.8, SS +41.3)
   * - Power at TT (mW)
     - 245.30
     - 245.20 (clock network 9.82, registers 28.18, logic 53.29, register files 153.92)
   * - Static IR drop, VDD and VSS
     - 1.48% and 1.56%
     - 1.48% (10.3 mV) and 1.56% (10.9 mV)
   * - Port skew of ``clk`` at SS (ps)
     - 16.0
     - 27.1
   * - Cells placed, added by the layout steps, hold buffers
     - 122,128; 7,813; 1,516
     - 121,812; 8,393; 2,014
   * - Wire length (um)
     -
     - 1,108,435

The worst setup path is in the calendar::

    setup/func/SS  0.036382 ns (at least 0), u_slot_calendar.reserve[2][2]$_SDFFE_PP0P_/QN to u_slot_calendar.sooner[8]$_DFF_P_/D

LVS traced 123,280 nets with no open or short, DRC found 0 violations, the mutants draw caught 30 of
30 and 19 of 20 (94 survives), and coverage read 98.6% of lines and 97.7% of branches. Every goal of
the configuration passed. The project's layout, scan and reset checks passed, with 16 chains of 1,147
flops. The port skew grew from 16.0 to 27.1 ps (u_transcoder.slot_data[104] arrives latest), within
the limit of 44.4 ps and the layout check's goal of 34.4 ps.

Compact base
------------

The run took 35 minutes, alone on the machine::

   SIGNOFF PASS oberalp_tx_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1 (31edc45, 587 rows)
     - Release 1.6 (cf89c20, 586 rows)
   * - Setup at SS (ps)
     - +42.3
     - +38.7 (TT +207.2, FF +267.6, shift at SS +682.3)
   * - Hold at FF (ps)
     - +12.4
     - +11.7 (TT +18.7, SS +34.7)
   * - Power at TT (mW)
     - 245.77
     - 245.26 (clock network 9.39, registers 27.94, logic 54.05, register files 153.89)
   * - Static IR drop, VDD and VSS
     - 1.44% and 1.63%
     - 1.43% (10.0 mV) and 1.62% (11.4 mV)
   * - Port skew of ``clk`` at SS (ps)
     - 11.6
     - 7.1
   * - Final utilization
     - 62.8%
     - 62.6%
   * - Cells placed, added by the layout steps, hold buffers
     - 122,452; 8,133; 1,835
     - 121,664; 8,245; 1,789
   * - Wire length (um)
     - 1,093,729
     - 1,075,107

The worst setup path::

    setup/func/SS  0.038659 ns (at least 0), u_slot_calendar.reserve[3][0]$_SDFFE_PP0P_/QN to u_slot_calendar.sooner[3]$_DFF_P_/D

LVS traced 123,132 nets with no open or short, DRC found 0 violations, the mutants draw caught 30 of
30 and 19 of 20, and coverage read 98.6% and 97.7%. Every goal passed, hold at FF with 1.7 ps to spare.
The project's layout, scan and reset checks passed.

Full-size restart revision
--------------------------

``make signoff-restart SIGNOFF_FLAGS=--record`` ran alone on the machine, on the same build, with
sign-off version 1.6d. The equivalence step was already proved on this build and did not run again.
The sign-off run took 2 hours 45 minutes, of which the planted faults took the last 77 minutes::

   SIGNOFF PASS oberalp_tx_restart: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1 (31edc45)
     - Release 1.6 (cf89c20)
   * - Setup at SS (ps)
     - +15.5
     - +36.6 (TT +232.9, FF +279.6, shift at SS +564.0)
   * - Hold at FF (ps)
     - +12.7
     - +14.1 (TT +22.7, SS +41.3)
   * - Power at TT (mW)
     - 245.30
     - 245.20 (clock network 9.82, registers 28.18, logic 53.29, register files 153.92)
   * - Static IR drop, VDD and VSS
     - 1.48% and 1.56%
     - 1.48% (10.3 mV) and 1.56% (10.9 mV)
   * - Port skew of ``clk`` at SS (ps)
     - 16.2
     - 27.1
   * - Cells synthesized from the patched RTL, cells placed
     - 113,703, 122,128
     - 113,532, 122,471
   * - Rerouted nets, sign-off's count and the ECO's
     - 223 and 199
     - 197 and 188
   * - Wire length (um)
     - 1,147,230
     - 1,110,674

The worst setup path is the base's, in the calendar::

    setup/func/SS  0.036557 ns (at least 0), u_slot_calendar.reserve[2][2]$_SDFFE_PP0P_/QN to u_slot_calendar.sooner[8]$_DFF_P_/D

The frozen check found no change of ports, pins, pin order, outline, clock tree or the base's layers,
and the goals of 0 cells added, moved, resized and removed held. LVS traced 123,377 nets with no open
or short, DRC found 0 violations in the windows it drew, the equivalence check proved all 18,340
registers' next states against the synthesized netlist, and the RTL check rested 5,894 of 57,372
compare points on random simulation with no difference. The testbench passed 16 of 16 runs, with the
first lane word after a restart at 17 cycles against the goal of 18. The mutants draw caught 30 of 30
and 19 of 20 (94 survives), coverage read 98.6% of lines and 97.7% of branches, and all three planted
faults were caught, two by the ``registers`` run and one by the chained restart runs. The project's
layout, scan and reset checks passed, with 16 chains of 1,147 flops.

``make handoff-restart`` then wrote the revision's views and read each one back, and
``make test-check-views`` failed on every planted fault. The restart revision's view figures differ
from the base's only in ``reg_clk`` insertion, by 0.1 ps.

Compact restart revision
------------------------

``make signoff-restart OUTLINE=compact SIGNOFF_FLAGS=--record`` then ran alone in the same way. The
sign-off run took 2 hours 31 minutes, the planted faults again last::

   SIGNOFF PASS oberalp_tx_compact_restart: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1 (31edc45, 587 rows)
     - Release 1.6 (cf89c20, 586 rows)
   * - Setup at SS (ps)
     - +42.2
     - +39.1 (TT +207.5, FF +267.7, shift at SS +549.1)
   * - Hold at FF (ps)
     - +12.4
     - +11.6 (TT +18.6, SS +34.6)
   * - Power at TT (mW)
     - 245.77
     - 245.27 (clock network 9.39, registers 27.94, logic 54.05, register files 153.89)
   * - Static IR drop, VDD and VSS
     - 1.44% and 1.63%
     - 1.43% (10.0 mV) and 1.62% (11.4 mV)
   * - Port skew of ``clk`` at SS (ps)
     - 11.6
     - 6.7
   * - Rerouted nets, sign-off's count and the ECO's
     - 190 and 184
     - 214 and 201
   * - Wire length (um)
     -
     - 1,077,147

The worst setup path::

    setup/func/SS  0.039054 ns (at least 0), u_slot_calendar.reserve[3][0]$_SDFFE_PP0P_/QN to u_slot_calendar.sooner[3]$_DFF_P_/D

The frozen check found no change, and the goals of 0 cells added, moved, resized and removed held.
LVS traced 123,244 nets with no open or short, DRC found 0 violations in the windows it drew, the
testbench passed 16 of 16 runs with the first lane word after a restart at 17 cycles, the mutants
draw caught 30 of 30 and 19 of 20, coverage read 98.6% of lines and 97.7% of branches, and all
three planted faults were caught. The project's layout, scan and reset checks passed.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 948ada5 with an empty HOME passed 9 of 9 steps in 1,054 s, among them
the compact outline's layout through placement with its floorplan check on the new die. The later
commits change documents only.

What was not run
----------------

``make handoff-base`` and ``make handoff-restart`` of both outlines wrote and read back the views of
all four configurations (every read-back check passed), and the integration document takes its view
figures from them. No configuration was judged under the release bars.
