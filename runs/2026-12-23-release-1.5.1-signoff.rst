Release 1.5.1: the three sign-offs that release 1.5 left open
=============================================================

Release 1.5 signed off the full-size base and left the full-size restart revision and both compact
configurations without a verdict, because two whole runs started side by side were killed for want of
memory. Release 1.5.1 keeps release 1.5's RTL (f3f971c) and layout inputs (31edc45) and judges those
three configurations by one whole run each, one run at a time. The testbench gained the cases of
e45f40e to b8bacca (verification document, Transmit repairs) between the first of these runs and the
other two.

The runs
--------

``make synth``, then ``make final`` and ``make restart-final`` of each outline ran from an empty
``build/`` (a link to a folder under ``/var/cache``), the full size on seven threads and the compact
outline on six, side by side. Each layout took about 15 minutes from synthesis and each ECO about 8.
The layouts gave release 1.5's counts: 113,656 cells from synthesis, 122,128 and 122,452 placed, and
the full-size ECO again used 112 spares (15 repeaters), tied 6 base cells and rerouted 199 nets, and
the compact one 108 (13 repeaters), 5 and 184. Release 1.5's build was no longer at hand, so the files
were not compared byte for byte.

Each configuration then ran ``make signoff-base`` or ``make signoff-restart`` with
``SIGNOFF_FLAGS=--record``, which also runs the equivalence step of a restart revision and the
project's layout, scan and reset checks. The sign-off command was version 1.6d.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Testbench
     - Run time
     - Verdict
   * - ``oberalp_tx_restart``
     - 63ca758
     - 2 h 6 min
     - ``SIGNOFF PASS oberalp_tx_restart: 30 passed; not applicable: antenna, rebuilt, levels, record``
   * - ``oberalp_tx_compact``
     - f0700fc
     - 41 min
     - ``SIGNOFF PASS oberalp_tx_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``oberalp_tx_compact_restart``
     - f0700fc
     - 2 h 30 min
     - ``SIGNOFF PASS oberalp_tx_compact_restart: 30 passed; not applicable: antenna, rebuilt, levels, record``

The project's layout, scan and reset checks and the restart revisions' equivalence step passed after
each run.

Full-size restart revision
--------------------------

The run took 2 hours 5 minutes. Its last hour went into the planted faults, which build and run the
chained restart bench once for each of the three faults and once clean. All three faults were
caught, two by the ``registers`` run and one by the chained restart runs. The figures below compare
with the rows that release 1.4.1 had recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (c321cc3)
     - Release 1.5.1
   * - Setup at SS (ps)
     - +34.1
     - +15.5 (TT +195.8, FF +250.2, shift at SS +534.4)
   * - Hold at FF (ps)
     - +10.9
     - +12.7 (TT +19.3, SS +35.8)
   * - Power at TT (mW)
     - 246.26
     - 245.30
   * - Cells synthesized
     - 113,580
     - 113,703
   * - Wire length (um)
     - 1,131,600
     - 1,147,230

Static IR drop read 1.48% on VDD and 1.56% on VSS, port skew of ``clk`` 16.2 ps at SS, the mutants
30 of 30 and 19 of 20 (94 survives), and coverage 98.6% of lines and 97.7% of branches.

The worst setup path now starts at a spare flop of the restart logic::

    setup/func/SS  0.015487 ns (at least 0), spare_register_file_sdfh_8/QN to u_distributor.lane_fifo[5].read_half[9]$_SDFFE_PP0P_/D

The ECO reaches the distributor from that flop through its repeaters, and the base's repair never saw
this path, since in the base the flop is a spare. The margin is inside the limit and 9.5 ps short of
the base's goal of +25 ps, which the restart configuration does not carry. A metal-only change can't
resize, so the path would need other spares as repeaters. No such attempt was made.

Sign-off counts 223 rerouted nets, the ECO's log 199. Sign-off's figure has no bound.

Compact base
------------

The compact base's run had been killed in release 1.5 after 21 checks. Alone, it took 41 minutes and
passed every check. Its figures, with the first run of the testbench's new cases under sign-off's
mutants and coverage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (c321cc3)
     - Release 1.5.1
   * - Setup at SS (ps)
     - +34.0
     - +42.3 (TT +199.7, FF +245.4, shift at SS +672.5)
   * - Hold at FF (ps)
     - +12.3
     - +12.4 (TT +19.0, SS +36.0)
   * - Power at TT (mW)
     - 243.92
     - 245.77 (clock network 10.06, registers 28.26, logic 53.49, register files 153.96)
   * - Wire length (um)
     - 1,088,880
     - 1,093,729

Static IR drop read 1.44% (10.1 mV) on VDD and 1.63% (11.4 mV) on VSS, port skew of ``clk`` 11.6 ps
at SS, LVS traced 123,257 nets with no open or short and DRC found 0 violations. The mutants draw
caught 30 of 30 and 19 of 20 (94 survives), and coverage held at 98.6% of lines and 97.7% of branches.
The worst setup path runs from ``u_slot_calendar.reserve[2][2]`` to ``u_slot_calendar.sooner[15]``.

Compact restart revision
------------------------

The compact restart's run of release 1.5 had been stopped in its planted faults. Alone, it took
about 2 h 30 min, the last hour again in the planted faults, and all 3 were caught. Setup at SS read
+42.2 ps (TT +190.8, FF +238.8, shift at SS +565.5), hold at FF +12.4 ps (TT +19.1, SS +36.1), power 245.77 mW, static IR
drop 1.44% on VDD and 1.63% on VSS, and port skew of ``clk`` 11.6 ps at SS. LVS traced 123,354 nets
with no open or short, and the mutants draw caught 30 of 30 and 19 of 20. Sign-off
counts 190 rerouted nets, the ECO's log 184. The worst setup path::

    setup/func/SS  0.042232 ns (at least 0), u_slot_calendar.reserve[2][2]$_SDFFE_PP0P_/QN to u_slot_calendar.sooner[15]$_DFF_P_/D

What was not run
----------------

No configuration was judged under the release bars, and ``make handoff`` was not run again on this
build. ``.ci/run`` was not run on a clean clone before landing. The full-size base was not judged
again with the testbench of f0700fc.
