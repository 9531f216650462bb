Tests for the surviving mutants
===============================

The third whole sign-off left three mutants alive in control logic: 94 in the frame stage and 104 and
110 in the slot calendar. Mutant 104 was a test gap, and 94 and 110 rested on claims that the changed
value is never read in a legal sequence. The RTL and the mutant draw stayed as they were.

Mutant 104 clears port 2's in-window flag to 1 instead of 0 while the port is not counting, so port 2
can win in the first cycle after it is armed. That cycle can be the one that 100GbE port 4 needed. The
``distances`` run now ends with a sweep under port map 101 with ports 0, 2, 3 and 4: port 0 rejoins
after an odd number of its slots, and port 2 is disabled and enabled again at 144 moments four cycles
apart across the pacer window. On the clean RTL every run passes. With the mutant in a scratch copy of
the RTL, built without the RTL's own assertions as the mutant draw builds it, only ``distances`` fails::

   CHECK FAILED at cycle 102004: port 4 frame 17960 (81 bytes,    good) received as 80 bytes with an error block

Mutants 94 and 110 got checkers in ``tb/schedule_checks.sv``, bound to the frame stage and the
calendar in every run of ``make bench``. ``frame_stage_checks`` asserts that the forwarded state is
never taken for an odd port, and ``slot_calendar_checks`` that a 50GbE port is outside the grant window
in the cycle after its grant. Neither fires on the clean RTL in any of the eleven runs. Each was seen to
fire once on a scratch copy of the RTL with the precondition broken::

   [62000] %Error: schedule_checks.sv:27: Assertion failed in oberalp_tx_tb.dut.u_frame_stage.schedule_checks: port 3 granted in two consecutive cycles
   [62000] %Error: schedule_checks.sv:14: Assertion failed in oberalp_tx_tb.dut.u_slot_calendar.schedule_checks.narrow[4]: 50GbE port 4 is still inside the grant window in the cycle after its grant

The sign-off's design check refuses a bench that binds into the design (``fail bench/inside``), so the
checkers are in ``make bench`` and CI's bench step, and not in sign-off's own bench or mutant runs.

``signoff run --only lock,design,bench,mutants,coverage`` on commit 32637f4's testbench:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (third whole sign-off, 8f7715b)
     - After (32637f4)
   * - Mutants, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants, control logic
     - 17 of 20 (94, 104, 110 survive)
     - 18 of 20 (94, 110 survive)
   * - Coverage, lines and branches
     - 98.6% and 97.7%
     - 98.6% and 97.7%
   * - Bench CPU time, all runs
     - about 7 s
     - 8.8 s (``distances`` 5.3 s)

The 104 catch depends on cycle timing in the sweep. A change of the testbench that moves port 4's
deadlines can lose it, as noted in the gaps of the verification document.
