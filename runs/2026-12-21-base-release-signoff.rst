Base sign-off with the release bars
===================================

``make signoff-base SIGNOFF_FLAGS=--release`` ran in a clean worktree of commit 255a54e beside the
project's checkout, with an empty ``build/``. It built the base to GDS, ran the whole sign-off with the
sign-off command's release bars, under which nothing may be open, and compared the main figures with
``runs/signoff.csv``. Then the project's layout, scan and reset checks ran. The target ended with
exit 0 after 65 minutes::

    SIGNOFF PASS oberalp_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first attempt was broken off 2 minutes into the sign-off run when the disk filled with old build
folders, which were then removed. The report's check lines, with the seconds from the start of the
sign-off run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 211 s
    PASS  crossings    9 of 9 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  bench        15 of 15 items passed, 403 s
    PASS  coverage     3 of 3 items passed, 429 s
    PASS  lvs          7 of 7 items passed, 876 s
    PASS  macros       11 of 11 items passed, 1240 s
    PASS  electrical   13 of 13 items passed, 1560 s
    PASS  parasitics   3 of 3 items passed, 1572 s
    PASS  slack        48 of 48 items passed, 1582 s
    PASS  corners      11 of 11 items passed, 1582 s
    PASS  gatesim      22 of 22 items passed, 1637 s
    PASS  drc          3 of 3 items passed, 1645 s
    PASS  power        4 of 4 items passed, 1688 s
    PASS  mutants      2 of 2 items passed, 1793 s
    PASS  routing      5 of 5 items passed, 1859 s
    PASS  ir           2 of 2 items passed, 1935 s
    PASS  rtl          7 of 7 items passed, 2119 s
    PASS  exceptions   3 of 3 items passed, 3569 s
    PASS  constrained  19 of 19 items passed, 3570 s
    PASS  clocks       16 of 16 items passed, 3570 s
    PASS  sdc          21 of 21 items passed, 3571 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The record check held all 18 recorded figures within their bounds, so the layout and the testbench
figures are those of ``2026-12-21-third-signoff.rst``. The testbench is the one with the port-2 sweep
and the schedule checkers (``2026-12-21-mutant-tests.rst``), and the layout, scan and reset checks
passed (``check_layout: passed``, ``SCAN PASS``, ``RESET PASS``).
