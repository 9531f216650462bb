Runs
====

One row for each run of the layout flow or sign-off that decided something. Slack is at the slow corner
(setup) and the worse of both corners (hold), in ps; TNS in ps; overflow in tracks of global routing;
DRC in router violations; area is standard-cell area from synthesis unless the row says otherwise.
``signoff.csv`` holds the figures that sign-off recorded (written by ``signoff run ... --record``), which
its record check compares later runs with. Each configuration's rows are those of its last whole run
with ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - First synthesis
     - first integration
     - synthesis
     - -858 (estimate)
     -
     -
     -
     -
     - 102,291, 18,529 um2
     - ``2026-12-20-first-synthesis.rst``
   * - Trial placement, FAx1 allowed
     - first integration
     - placement
     - -150 (loop)
     - -156,000
     -
     -
     -
     -
     - ``2026-12-20-trial-placement.rst``
   * - Trial placement, FAx1 barred
     - first integration
     - placement
     - -54 (loop)
     - -91,000
     -
     -
     -
     -
     - ``2026-12-20-trial-placement.rst``
   * - Placement after the frame-stage rewrite
     - snapshot before a0f478c
     - placement
     - -6.5
     - -6.5
     -
     -
     -
     - 108,043, 19,382 um2
     - ``2026-12-20-trial-placement.rst``
   * - Clock tree and repair
     - c21697c
     - clock tree
     - -53.6
     - -53.6
     - +10.0
     -
     -
     - 107,682
     - ``2026-12-20-clock-tree.rst``
   * - First route
     - c21697c
     - detailed route
     -
     -
     -
     - 376
     - 686
     -
     - ``2026-12-20-first-route.rst``
   * - Second route
     - c21697c
     - GDS
     - -2.5 (sign-off -10.5)
     - -2.5
     - +8.7 (sign-off +6.8)
     - 4
     - 0
     - 124,012 placed cells, 51.3% of the core
     - ``2026-12-20-first-route.rst``
   * - Slew margin
     - c21697c
     - GDS
     - sign-off -14.9
     -
     - sign-off +4.0
     - 2
     - 0
     -
     - ``2026-12-20-routed-signoff.rst``
   * - Repair on the extracted routes
     - c21697c
     - GDS
     - sign-off +26.0
     - 0
     - sign-off +15.3
     - 2
     - 0
     -
     - ``2026-12-20-routed-signoff.rst``
   * - Whole flow, reset delays against the plain clock
     - c21697c, constraints 58d97fd
     - GDS
     - +13.3 routed, sign-off +21.2
     - 0
     - +15.0, sign-off +15.1
     - 6
     - 0
     - 125,020 placed cells, 51.5% of the core, SLVT 1.5%
     - ``2026-12-20-routed-signoff.rst``
   * - CI placement
     - 58d97fd
     - placement
     - -88.1 (before timing repair)
     - -3,619
     - +1.3
     -
     -
     - 118,778 placed cells, 49.9% of the core
     - ``2026-12-20-ci-placement.rst``
   * - First whole sign-off
     - c21697c, flow 38d1530
     - sign-off
     - +21.2 (all slack items met)
     - 0
     - +15.1
     -
     -
     - IR 6.83%, crossings, rtl and structure fail
     - ``2026-12-20-first-signoff.rst``
   * - Denser grid, register-file clock buffers, reset bypass cell, residue spread
     - c9e58b0, flow 6e61d61
     - GDS, partial sign-off
     - sign-off func +28.2; shift -223.7 (reset to ``egress_ready``, a constraint)
     - 0 in func
     - sign-off +11.6
     - 19
     - 0
     - 126,029 placed cells, 51.5% of the core, SLVT 4.3%; IR 1.43% (flow's analysis)
     - ``2026-12-20-grid-and-clock-fixes.rst``
   * - Second whole sign-off, ``make signoff`` from a clean checkout
     - c9e58b0 (the RTL freeze), e126b75
     - sign-off, SIGNOFF PASS
     - +28.2
     - 0
     - +11.6
     - 19
     - 0
     - 108,872 cells, 19,833 um2 placed; IR 1.43% and 1.64%; SLVT 4.3%
     - ``2026-12-20-second-signoff.rst``
   * - Third whole sign-off, under the corrected limits, lock and die-area goal judged
     - c9e58b0 (the RTL freeze), 8f7715b
     - sign-off, SIGNOFF PASS
     - +28.2
     - 0
     - +11.6
     - 19
     - 0
     - 108,872 cells of 110,000 planned; die 46,200.4 um2; IR 1.43% and 1.64%
     - ``2026-12-21-third-signoff.rst``
   * - Restart ECO on the routed base, equivalence step and sign-off's frozen, slack and equiv checks
     - c9e58b0 with ``eco/restart-rtl.patch``, 99505f1
     - ECO to GDS, partial sign-off
     - +28.2
     - 0
     - +11.6
     -
     - 0
     - 73 cells added, 0 moved, 4 resized, 6 removed, 149 nets rerouted; equiv time-out
     - ``2026-12-21-restart-eco.rst``
   * - Whole sign-off of the restart revision, ``make signoff-restart`` from a clean worktree
     - c9e58b0 with ``eco/restart-rtl.patch``, 29ccd79
     - ECO to GDS, sign-off, SIGNOFF OPEN (equiv pending, 'tool:')
     - +28.2
     - 0
     - +11.6
     -
     - 0
     - 126,096 placed cells, 73 added by the ECO; IR 1.43% and 1.64%
     - ``2026-12-21-restart-signoff.rst``
   * - Base sign-off with the release bars, ``make signoff-base SIGNOFF_FLAGS=--release`` from a clean
       worktree
     - c9e58b0 (the RTL freeze), 255a54e
     - sign-off, SIGNOFF PASS under the release bars, record compared
     - +28.2
     - 0
     - +11.6
     - 19
     - 0
     - as the third whole sign-off
     - ``2026-12-21-base-release-signoff.rst``
   * - Restart revision's equiv check alone, run to its end at patience 12
     - c9e58b0 with ``eco/restart-rtl.patch``, 5bd72f6
     - equiv check, OPEN
     -
     -
     -
     -
     -
     - 4,650 of 18,310 register next states undecided after 3 hours, all CRC, parity or scrambler
     - ``2026-12-21-restart-equiv.rst``
   * - Release 1.1, base: ``make signoff-base SIGNOFF_FLAGS=--record`` from a clean worktree
     - c9e58b0 (the RTL freeze), 0a3390b
     - sign-off, SIGNOFF PASS
     - +28.2
     - 0
     - +11.6
     - 19
     - 0
     - the same layout and figures as release 1.0; twelve testbench runs
     - ``2026-12-21-release-1.1-signoff.rst``
   * - Release 1.1, restart: ``make signoff-restart SIGNOFF_FLAGS=--record`` from a clean worktree
     - c9e58b0 with ``eco/restart-rtl.patch``, fc24802
     - ECO to GDS, sign-off, design failed, equiv open, stopped in faults
     - +28.2
     - 0
     - +11.6
     -
     - 0
     - design check failed on 16 testbench runs (fixed at 161f9ee); 4,650 equiv points undecided
     - ``2026-12-21-release-1.1-signoff.rst``
   * - Synthesis by unit, placed with release 1.1's layout settings (``make placed-loop``)
     - c9e58b0 (the RTL freeze), 536f692
     - placement
     - -9.9 (loop)
     -
     -
     -
     -
     - 113,498 synthesized, 123,226 placed; flat: -26.9 (loop), 120,325; every cone of the kept units
       the same in both revisions
     - ``2026-12-21-synthesis-by-unit.rst``
   * - Restart revision's equiv check alone, on a trial ECO layout of the synthesis by unit
     - c9e58b0 with ``eco/restart-rtl.patch``, 536f692 with the trial flow
     - equiv check, PASS
     -
     -
     -
     -
     -
     - 6 of 6 items in 106 s
     - ``2026-12-21-synthesis-by-unit.rst``
   * - Recovery trials: chains by leaf, placement without trial buffers, ties per register file, write
       clocks one level up, margins (six trials)
     - c9e58b0, trial flows between 536f692 and c57d948
     - global route to final, sign-off's slack and electrical checks
     - +21.1 to +34.5
     - 0
     - +9.97 to +11.9
     -
     - 0
     - 8,100 to 13,314 cells added, 1,410 to 3,947 hold buffers
     - ``2026-12-21-area-recovery.rst``
   * - Release 1.2, ``make signoff SIGNOFF_FLAGS=--record`` from a clean worktree, base
     - c9e58b0 (the RTL freeze), 7bdc023
     - sign-off, SIGNOFF PASS
     - +34.5
     - 0
     - +11.0
     - 39
     - 0
     - 113,479 synthesized, 121,579 placed (8,100 added, 1,410 hold buffers); 246.5 mW
     - ``2026-12-21-release-1.2-signoff.rst``
   * - Release 1.2, the same run, restart revision
     - c9e58b0 with ``eco/restart-rtl.patch``, 7bdc023
     - ECO to GDS, sign-off, SIGNOFF PASS
     - +34.2
     - 0
     - +11.2
     - 39
     - 0
     - 121,652 placed cells, 79 added by the ECO, 0 moved; equiv proved in 578 s; 246.5 mW
     - ``2026-12-21-release-1.2-signoff.rst``
   * - Setup repair at placement, then the clock tree in LVT (four runs, six density trials)
     - c9e58b0, flow of 1c16ddf with ``flow/place_repair.tcl`` and LVT clock buffers
     - final, sign-off's slack, electrical and power checks
     - +34.5 (placed +37.6)
     - 0
     - +11.5
     -
     - 0
     - 7,703 cells added, 1,939 hold buffers; 245.7 mW
     - ``2026-12-21-placement-repair.rst``
   * - Base with spares sized from the restart, setup repair at placement
     - c9e58b0, layout of 687fec5
     - final, sign-off's slack, electrical and power checks
     - +34.3 (placed +39.9)
     - 0
     - +10.9
     -
     - 0
     - 8,193 cells added, 1,982 hold buffers; 580 spares, 68.5 um2; 246.25 mW
     - ``2026-12-21-spare-plan.rst``
   * - Restart revision, metal-only ECO (five attempts, the last kept)
     - patched, 687fec5
     - final, sign-off's frozen, structure, crossings, equiv, slack, electrical and power checks
     - +34.1 (global routes +15.3, as the base)
     - 0
     - +10.9
     -
     - 0
     - cells added, moved, resized and removed 0; 103 spares and 14 spare buffers; 203 nets rerouted
     - ``2026-12-21-metal-only-restart.rst``
   * - Release 1.3, ``make signoff SIGNOFF_FLAGS=--release`` from a clean worktree, base
     - c9e58b0 (the RTL freeze), 5981ebb
     - sign-off under the release bars, SIGNOFF PASS
     - +34.3 (placed +39.9)
     - 0
     - +10.9
     - 33
     - 0
     - 113,479 synthesized, 122,331 placed (8,193 added, 1,982 hold buffers, 580 spares and 79 ties);
       246.25 mW
     - ``2026-12-22-release-1.3-signoff.rst``
   * - Release 1.3, the same run, restart revision
     - c9e58b0 with ``eco/restart-rtl.patch``, 5981ebb
     - metal-only ECO to GDS, sign-off under the release bars, SIGNOFF PASS
     - +34.1
     - 0
     - +10.9
     -
     - 0
     - cells added, moved, resized and removed 0; 103 spares and 14 spare buffers; 203 nets rerouted;
       equiv proved in 1,101 s; 246.26 mW
     - ``2026-12-22-release-1.3-signoff.rst``
   * - Release 1.3's tree step on a copy of its placement, register files on the tree
     - c9e58b0, 5981ebb's flow with the tree step changed
     - final, the router's figures and the port-skew measure of the layout check
     - +24.1 (release +23.8)
     - 0
     - +12.8
     -
     -
     - port skew 9.0 ps at SS (release 40.1 by the same measure); 7,795 added, 1,907 hold buffers
     - ``2026-12-22-clock-port-skew.rst``
   * - Full size with the flow set by outline, both revisions from synthesis
     - c9e58b0, 028acac
     - final; DEF and GDS compared with the build of 5981ebb
     -
     -
     -
     - 17
     -
     - base and restart DEF equal byte for byte, GDS equal with zero dates
     - ``2026-12-22-full-size-unchanged.rst``
   * - Compact outline, first trial (two columns a context bank)
     - c9e58b0, 028acac's flow with the trial's settings
     - final, sign-off's slack, electrical and clock checks
     - +30.6 (placed +33.2, router +23.2)
     - 0
     - +12.3
     - 55
     - 0
     - port skew 20.6 ps at SS (layout check); 6,905 added, 1,218 hold buffers
     - ``2026-12-22-compact-floorplan.rst``
   * - Compact outline, eight floorplan trials
     - c9e58b0, as above
     - final, the router's figures
     - +22.7 to +35.7 (router)
     - 0
     - +11.5 to +12.9
     - 11 to 0
     - 0
     - one column a bank, 2 um gaps and a 4 um crossing ended with no overflow
     - ``2026-12-22-compact-floorplan.rst``
   * - Compact base, whole sign-off with ``--record``
     - c9e58b0, a8ceeb9
     - sign-off, SIGNOFF PASS (28 passed)
     - +34.0 (placed +47.8)
     - 0
     - +12.3
     - 0
     - 0
     - 113,479 synthesized, 122,067 placed (7,925 added, 2,048 hold buffers, 584 spares and 79 ties);
       243.92 mW; 37,682.9 um2 at 62.4%
     - ``2026-12-22-compact-signoff.rst``
   * - Compact restart revision, whole sign-off with ``--record``
     - c9e58b0 with ``eco/restart-rtl.patch``, a8ceeb9
     - metal-only ECO to GDS, sign-off, SIGNOFF PASS (30 passed)
     - +21.7 (ECO on global routes +0.4 by the router)
     - 0
     - +12.3
     -
     - 0
     - cells added, moved, resized and removed 0; 120 spares (17 repeaters); 212 nets rerouted;
       243.93 mW
     - ``2026-12-22-compact-signoff.rst``, ``2026-12-22-compact-restart.rst``
   * - Release 1.4, ``make signoff SIGNOFF_FLAGS=--release`` from a clean worktree, all four
       configurations
     - c9e58b0 (with ``eco/restart-rtl.patch`` for the restart revisions), a85d8b3
     - sign-off under the release bars, four SIGNOFF PASS
     - full +34.3 and +34.1, compact +34.0 and +21.7
     - 0
     - +10.9, +10.9, +12.3, +12.3
     - compact 0
     - 0
     - full-size DEF and GDS equal to a build of 5981ebb; compact 7,925 added, 2,048 hold buffers;
       4 hours 11 minutes, 22.2 GB
     - ``2026-12-22-release-1.4-signoff.rst``
   * - Release 1.4.1, the same from a clean worktree of its commit, then ``make handoff``
     - as release 1.4, c321cc3
     - sign-off under the release bars, four SIGNOFF PASS; hand-off views of all four read back
     - full +34.3 and +34.1, compact +34.0 and +21.7
     - 0
     - +10.9, +10.9, +12.3, +12.3
     - compact 0
     - 0
     - the same figures as release 1.4; full-size DEF and GDS checksums equal to release 1.3's; 4 hours
       34 minutes, 21.9 GB
     - ``2026-12-22-release-1.4.1-signoff.rst``
   * - Repaired RTL, compact outline with the overflow stop
     - f3f971c, c1946c4
     - global route, stopped
     -
     -
     -
     - 1
     -
     - 1 edge one track over at the staging channel (M5); an 11 um channel moved it to the encoder
     - ``2026-12-23-release-1.5-signoff.rst``
   * - Repaired RTL, full size, register files on the clock net, three floorplans
     - f3f971c, c1946c4 to 8f2f9eb
     - global route, then final
     - +30.7 (router)
     - 0
     - +11.6 (router)
     - 2, 2, 1
     - 0
     - 1 um gaps 2 edges, 2 um gaps 2, 2 um gaps and the crossing 1; final 9,248 added, 2,659 hold buffers, port skew 11.6 ps; layout check failed
     - ``2026-12-23-release-1.5-signoff.rst``
   * - Full-size trials against the hold buffers
     - f3f971c, 8f2f9eb with the trial settings
     - final, the router's figures
     - +35.6, +26.5, +31.3
     - 0
     - +9.9, +10.6, +12.5
     - 2, 1, 0
     - 0
     - HB cells freed 1,649 hold buffers; hold margin 10 ps 2,662; register files hung after the tree 1,516 and 7,813 added, port skew 17.2 ps
     - ``2026-12-23-release-1.5-signoff.rst``
   * - Release 1.5, full-size base, whole sign-off with ``--record``
     - f3f971c, 31edc45 (testbench eff4ca5)
     - sign-off, SIGNOFF PASS (28 passed)
     - +39.6
     - 0
     - +12.6
     - 0
     - 0
     - 113,656 synthesized, 122,128 placed (7,813 added, 1,516 hold buffers); 245.30 mW; port skew 16.0 ps
     - ``2026-12-23-release-1.5-signoff.rst``
   * - Release 1.5, full-size restart and compact base, whole sign-offs side by side
     - f3f971c, 31edc45
     - killed for want of memory after 10 and 21 passed checks
     -
     -
     -
     -
     -
     - not signed off; ECO 0 added, moved, resized or removed, 112 spares; compact 8,133 added, 1,835 hold buffers
     - ``2026-12-23-release-1.5-signoff.rst``
   * - Release 1.5, compact restart, whole sign-off with ``--record``
     - f3f971c with ``eco/restart-rtl.patch``, 31edc45
     - sign-off, 29 checks passed, stopped in its planted faults
     -
     -
     -
     - 1 (base)
     - 0
     - ECO 0 added, moved, resized or removed; 108 spares (13 repeaters); 184 nets rerouted
     - ``2026-12-23-release-1.5-signoff.rst``
   * - Release 1.5.1, full-size restart, whole sign-off with ``--record``
     - f3f971c with ``eco/restart-rtl.patch``, 31edc45 (testbench 63ca758)
     - sign-off, SIGNOFF PASS (30 passed)
     - +15.5
     - 0
     - +12.7
     - 0 (base)
     - 0
     - ECO 0 added, moved, resized or removed, 112 spares (15 repeaters); 245.30 mW; port skew 16.2 ps
     - ``2026-12-23-release-1.5.1-signoff.rst``
   * - Release 1.5.1, compact base, whole sign-off with ``--record``
     - f3f971c, 31edc45 (testbench f0700fc)
     - sign-off, SIGNOFF PASS (28 passed)
     - +42.3
     - 0
     - +12.4
     - 1
     - 0
     - 113,656 synthesized, 122,452 placed (8,133 added, 1,835 hold buffers); 245.77 mW; port skew 11.6 ps
     - ``2026-12-23-release-1.5.1-signoff.rst``
   * - Release 1.5.1, compact restart, whole sign-off with ``--record``
     - f3f971c with ``eco/restart-rtl.patch``, 31edc45 (testbench f0700fc)
     - sign-off, SIGNOFF PASS (30 passed)
     - +42.2
     - 0
     - +12.4
     - 1 (base)
     - 0
     - ECO 0 added, moved, resized or removed, 108 spares (13 repeaters); 245.77 mW; port skew 11.6 ps
     - ``2026-12-23-release-1.5.1-signoff.rst``
   * - Release 1.6 trial, full-size and compact bases, whole sign-offs with ``--record``
     - ed279f2 (the waited-frame readiness in ingress)
     - sign-off, SIGNOFF PASS (28 passed) each
     - +31.3, +32.4
     - 0
     - +15.2, +12.3
     - 1, 0
     - 0
     - 115,223 synthesized; full 9,296 added (layout check failed), 2,501 hold buffers, 247.30 mW;
       compact start 60.54% (floorplan check failed), 246.22 mW; superseded
     - ``2026-12-24-release-1.6-signoff.rst``
   * - Release 1.6, full-size base, whole sign-off with ``--record``
     - 45be062, cf89c20 (testbench cf89c20)
     - sign-off, SIGNOFF PASS (28 passed)
     - +36.4
     - 0
     - +14.3
     - 0
     - 0
     - 113,419 synthesized, 121,812 placed (8,393 added, 2,014 hold buffers); 245.20 mW; port skew 27.1 ps
     - ``2026-12-24-release-1.6-signoff.rst``
   * - Release 1.6, compact base, whole sign-off with ``--record``
     - 45be062, cf89c20 (testbench cf89c20)
     - sign-off, SIGNOFF PASS (28 passed)
     - +38.7
     - 0
     - +11.7
     - 2
     - 0
     - 113,419 synthesized, 121,664 placed (8,245 added, 1,789 hold buffers); 245.26 mW; port skew 7.1 ps
     - ``2026-12-24-release-1.6-signoff.rst``
   * - Release 1.6, full-size restart, whole sign-off with ``--record``
     - 45be062 with ``eco/restart-rtl.patch``, cf89c20 (testbench cf89c20)
     - sign-off, SIGNOFF PASS (30 passed)
     - +36.6
     - 0
     - +14.1
     - 0 (base)
     - 0
     - ECO 0 added, moved, resized or removed, 110 spares (13 repeaters); 197 nets rerouted; 245.20 mW;
       port skew 27.1 ps; 2 h 45 min
     - ``2026-12-24-release-1.6-signoff.rst``
   * - Release 1.6, compact restart, whole sign-off with ``--record``
     - 45be062 with ``eco/restart-rtl.patch``, cf89c20 (testbench cf89c20)
     - sign-off, SIGNOFF PASS (30 passed)
     - +39.1
     - 0
     - +11.6
     - 2 (base)
     - 0
     - ECO 0 added, moved, resized or removed, 122 spares (11 repeaters); 214 nets rerouted; 245.27 mW;
       port skew 6.7 ps; 2 hours 31 minutes
     - ``2026-12-24-release-1.6-signoff.rst``
