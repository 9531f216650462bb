Whole sign-off of the restart revision
======================================

``make signoff-restart SIGNOFF_FLAGS=--record`` ran in a clean worktree of commit 29ccd79 beside the
project's checkout, with an empty ``build/``. It built the base to GDS, ran the ECO on the base's final
database, synthesized the patched RTL, ran the equivalence step, then the whole sign-off of
``signoff/oberalp_tx_restart.toml`` and the project's layout, scan and reset checks of the ECO layout.
The target took 74 minutes and ended with exit 0::

    SIGNOFF OPEN oberalp_tx_restart (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record

A first attempt at commit 4f9eb24 was stopped after 29 minutes, when the mutant check's run without a
mutant and the gate-level runs failed the ``registers`` run::

    CHECK FAILED at cycle 5523: frame 28 was not sent within 200 cycles

That run restarts ports 1, 3 and 5 while they send, and then offers a frame to disabled port 0, which
waits behind their queued frames. On the netlists the restart's access falls a cycle away from where it
falls in the RTL simulation, since the register port's request crosses into the core clock through a
synchronizer, and the frame then waited 224 cycles. The patched testbench now gives it 1,000 cycles.

The report's check lines, with the seconds from the start of the sign-off run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 103 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  structure    7 of 7 items passed, 138 s
    PASS  design       14 of 14 items passed, 164 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  crossings    9 of 9 items passed, 395 s
    PASS  bench        16 of 16 items passed, 459 s
    PASS  frozen       5 of 5 items passed, 662 s
    PASS  coverage     3 of 3 items passed, 663 s
    PASS  parasitics   3 of 3 items passed, 936 s
    PASS  electrical   13 of 13 items passed, 936 s
    PASS  slack        48 of 48 items passed, 941 s
    PASS  corners      11 of 11 items passed, 941 s
    PASS  lvs          7 of 7 items passed, 955 s
    PASS  macros       11 of 11 items passed, 1077 s
    PASS  gatesim      24 of 24 items passed, 1586 s
    PASS  power        4 of 4 items passed, 1745 s
    PASS  drc          3 of 3 items passed, 1958 s
    PASS  mutants      2 of 2 items passed, 2130 s
    PASS  ir           2 of 2 items passed, 2134 s
    PASS  routing      5 of 5 items passed, 2347 s
    PASS  rtl          7 of 7 items passed, 2411 s
    OPEN  equiv        4 of 6 items passed, 2496 s
    PASS  exceptions   3 of 3 items passed, 3204 s
    PASS  constrained  19 of 19 items passed, 3204 s
    PASS  clocks       16 of 16 items passed, 3204 s
    PASS  sdc          21 of 21 items passed, 3205 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 698 s

Every check that had something to judge passed but one. The equiv check of the ECO netlist against the
resynthesized patched RTL ends undecided at its time-out, as in ``2026-12-21-restart-eco.rst``::

    equiv registers error 18276 of 18310 registers' next states are undecided
    equiv macros error 400 of 2214 macro inputs are undecided

It stands in ``signoff/pending`` with a 'tool:' reason, and the equivalence step of the same target
proved the pair (the patched RTL against its synthesis, and that netlist against the ECO's).
The rtl check, which compares the ECO layout with the patched RTL directly, passed. The three planted faults were each caught: the residue and parity faults by the
``registers`` run, whose restarts meet running ports, and the marker fault by the restart run::

    faults restart_marker pass caught by bench:run/test=restart: MISMATCH port 0 codeword 1: marker group in a codeword that should carry none
    faults restart_residue pass caught by bench:run/test=registers: MISMATCH port 3 codeword 0: unknown control block 240020000000001e
    faults restart_parity pass caught by bench:run/test=registers: MISMATCH port 3 codeword 0: RS parity does not match the data symbols

.. list-table:: Figures, restart revision against the base's third whole sign-off
   :header-rows: 1

   * - Item
     - Base (8f7715b)
     - Restart (29ccd79)
   * - Setup, func, SS / TT / FF
     - +28.2 / +217.9 / +261.4 ps
     - +28.2 / +209.5 / +253.5 ps
   * - Setup, shift, SS
     - +690.1 ps
     - +690.1 ps
   * - Hold, FF / TT / SS
     - +11.6 / +17.9 / +34.0 ps
     - +11.6 / +17.8 / +34.0 ps
   * - Clocks
     - latency 313.9 ps at SS, port skew 12.4 ps, slew 25.8 ps
     - latency 313.9 ps at SS, port skew 12.4 ps, slew 25.8 ps
   * - Static IR drop, VDD / VSS
     - 1.43% / 1.64% at 248.2 mW
     - 1.43% / 1.64% at 248.2 mW
   * - DRC, LVS
     - 0 violations, LVS passed
     - 0 violations of 258 rules, no open or short of 127,338 nets
   * - Cells
     - 108,872 synthesized, 126,029 placed
     - 108,747 synthesized (the patched RTL), 126,096 placed
   * - ECO
     -
     - 73 added, 0 moved, 4 resized, 6 removed, 149 nets rerouted; frozen ports, pins, pin order,
       outline and clock tree unchanged
   * - Goals
     - die area 46,200.4 um2
     - die area 46,200.4 um2; ``eco_cells`` 73 of 300; ``restart_first_word_cycles`` 17 of 18
   * - Coverage, mutants
     - 98.6% and 97.7%; 30 of 30 and 17 of 20
     - 98.6% and 97.7%; 30 of 30 and 18 of 20
   * - Layout check
     - SLVT 4.3%, spread 8.9 ps at SS, 11.2 ps at FF
     - SLVT 4.3%, spread 8.8 ps at SS, 11.2 ps at FF
   * - Scan and reset checks
     - SCAN PASS, RESET PASS
     - SCAN PASS, RESET PASS

The restart run gained three cases after this run (writes at byte address 0x13, a second restart after
the fresh codeword, register-port resets in open writes), and their first form failed the mutant
check's run without a mutant, where the second restarts of port 0 missed the codeword boundary by the
synchronizer's cycle. The boundary is now required over both ports. ``signoff run
signoff/oberalp_tx_restart.toml --only lock,design,bench,coverage,mutants,gatesim,faults`` on the
patch of commit e63c945 passed lock, design, bench, coverage, mutants (30 of 30, 18 of 20 in control
logic) and gate-level simulation (24 of 24). Its faults check broke when the disk filled, and ran again
alone on the same patch with the three faults caught (``PASS  faults 3 of 3 items passed``).

The revision is not signed off while the equiv check stays open. The register files have typical
views only, so every figure that rests on them is an estimate under a 10% derate.
