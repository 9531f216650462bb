Compact outline: whole sign-off of both revisions
=================================================

Both compact revisions were built from synthesis at commit a8ceeb9, the restart revision by the
metal-only ECO on the compact base's final database, and each was judged by one whole sign-off run
with ``--record``, which wrote their first rows of ``runs/signoff.csv``:

::

   make signoff-base OUTLINE=compact SIGNOFF_FLAGS=--record
   make signoff-restart OUTLINE=compact SIGNOFF_FLAGS=--record

The runs were made one after the other, with the compact hand-off views written beside the second.
Neither is a release run, and the release bars were not applied.

Verdicts
--------

::

   SIGNOFF PASS oberalp_tx_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oberalp_tx_compact_restart: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check is not applicable in a ``--record`` run, which writes the figures instead of
comparing them. The project's layout, scan and reset checks passed on both layouts.

Base
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact base
     - Full-size base (release 1.3)
   * - Die, core
     - 237.762 by 158.49 um (37,682.9 um2), core 233.66 by 154.17 um
     - 263.25 by 175.5 um (46,200.4 um2), core 259.15 by 171.18 um
   * - Utilization, start and final
     - 60.11% and 62.4%
     - 48.8% and 50.9%
   * - Global-route overflow
     - 0
     - 17 edges at the end
   * - Setup at SS, func: placed before the tree, final
     - +47.8 ps, +34.0 ps
     - +39.9 ps, +34.3 ps
   * - Setup at TT and FF, shift at SS
     - +195.9, +250.4, +672.2 ps
     - +235.5, +283.8, +680.4 ps
   * - Hold at FF, TT, SS
     - +12.3, +18.9, +35.7 ps
     - +10.9, +19.0, +34.8 ps
   * - Power at the sustained workload, TT
     - 243.92 mW (clock 8.93, registers 28.14, logic 52.94, register files 153.91)
     - 246.25 mW
   * - Static IR drop, VDD and VSS
     - 1.72% and 1.63%
     - 1.43% and 1.64%
   * - Port skew of ``clk``, SS, TT, FF
     - 7.9, 8.6, 10.1 ps
     - 40.8, 35.6, 33.7 ps
   * - ``clk`` latency at SS, clock-pin slew at TT
     - 240.1 ps, 34.4 ps
     - 244.5 ps, 39.2 ps
   * - Cells placed, added by the layout steps, hold buffers
     - 122,067, 7,925, 2,048
     - 122,331, 8,193, 1,982
   * - SLVT share
     - 3.8%
     - 8.6%
   * - Wire, vias
     - 1,088,877 um, 1,403,307
     - 1,129,370 um, 1,373,290
   * - DRC, LVS
     - 0 violations, passed (122,872 nets)
     - 0 violations, passed (123,140 nets)

Every goal of the full-size base holds in the compact configuration: setup at SS at least +25 ps
(+34.0), hold at FF at least +10 ps (+12.3), power at most 248.2 mW (243.92), at most 9,000 cells
added (7,925) and at most 3,000 hold buffers (2,048). The die area goal of at most 37,800 um2 holds
with 117 um2 to spare. The worst setup path at SS runs in the calendar
(``u_slot_calendar.reserve[3][1]`` to ``u_slot_calendar.sooner[3]``), not in the parity loop.

The worst static drop on VDD is at a clock leaf buffer beside the staging banks, (35.8, 58.6) um, and
on VSS at the parity bank's macro 5, (130.0, 117.3) um. The compact outline keeps the full size's grid,
which carries the context macros' 108 mW in a column pair 14.2 um wide.

Restart revision
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact restart
     - Full-size restart (release 1.3)
   * - Frozen: base layers, ports, pins, pin order, outline, clock tree
     - 0 changes in each
     - 0 changes in each
   * - Cells added, moved, resized, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted, by sign-off's count
     - 212
     - 203
   * - Equivalence with the patched RTL
     - 18,331 register next states, 428 outputs and 2,214 macro inputs proved
     - 18,330 register next states proved
   * - Faults of the restart (residue, parity, marker)
     - 3 of 3 fail the testbench
     - 3 of 3
   * - Fresh codeword's first lane word after the access
     - 17 cycles (limit 18)
     - 17 cycles
   * - Setup at SS, func and shift
     - +21.7 ps, +568.5 ps
     - +34.1 ps, +504.4 ps
   * - Hold at FF
     - +12.3 ps
     - +10.9 ps
   * - Power, IR drop on VDD and VSS
     - 243.93 mW, 1.72% and 1.63%
     - 246.26 mW, 1.43% and 1.64%
   * - DRC, LVS
     - 0 violations, passed (122,981 nets)
     - 0 violations, passed (123,245 nets)

The restart costs the compact layout 12.3 ps of setup at SS, from +34.0 ps on the base to +21.7 ps,
where on the full size it cost nothing. The worst path is the one the ECO record names, from
``u_register_file.pair_mode[0]`` through a weak copy of it and a grid spare used as a repeater into
the lane logic on the distributor's spares. The revision has no setup goal of its own, and sign-off
holds it to no negative slack. The lane traces with no restart written were compared with the first
verified release at this commit (``make restart-trace-compare``), as the RTL is the full size's.

Not run
-------

No release run was made of either compact revision, so the release bars (nothing open, the record
compared) have not been applied to them. The hand-off views of both were written and read back
(``make handoff-base handoff-restart OUTLINE=compact``).
