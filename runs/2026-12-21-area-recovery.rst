Area recovery of the base layout
================================

The release 1.1 layout held 17,157 more placed cells than synthesis gave (126,029 against 108,872).
Release 1.2 takes each class of added cells back to its cause. Counts come from ``make cell-kinds``
(``scripts/cell_kinds.tcl`` with ``scripts/stage_inventory.tcl``), which reads the final database and
every saved stage before it, and fails unless the kinds add up to the placed cells less the
synthesized ones. "Before" is the release 1.1 build (the flow of b8293de, flat synthesis); "after" is
the build of the release 1.2 run at 7bdc023 (``2026-12-21-release-1.2-signoff.rst``), whose synthesis
builds the untouched units apart (``2026-12-21-synthesis-by-unit.rst``) and gives 4,607 more cells.

Where the cells came from
-------------------------

Release 1.1, by the stage in which each added cell first stood:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Stages
   * - Hold buffers
     - 6,355
     - clock tree 2,879, global route 1,680, detailed route 1,796
   * - Repair buffers
     - 9,061
     - floorplan 69, timing-driven global placement 7,428, after the clock tree 1,564
   * - Rebuilt logic of setup repair
     - 2,190
     - after the clock tree
   * - Tie cells
     - 1,159
     - repair after placement
   * - Clock tree, register-file clock buffers, port buffers, spares, lockup latch, slew repair
     - 1,894
     - 842, 19, 822, 166, 1, 44
   * - Synthesized cells removed
     - -3,502
     - mostly by the setup repair's rebuilt logic

Hold buffers, by the pins that each run of buffers ends on (each run counted under its first end):

.. list-table::
   :header-rows: 1

   * - End pins, mode that times them
     - Runs
     - Buffers
     - Launch and capture
   * - Scan input SI of a flop, shift
     - 3,463
     - 3,689
     - 3,449 runs join flops on two clock leaves; 14 start at ``scan_in``
   * - Data pin of a flop, func
     - 342
     - 852
     - 309 from input ports, 33 across leaves
   * - Register-file inputs, func
     - 418
     - 729
     - 327 on write data: the write clock came about 40 ps after the launching flops at FF
   * - Logic, func
     - 509
     - 1,085
     - 456 behind logic, 53 from input ports

The chains were stitched by location after the first global placement, before any clock tree, so a hop
often joined flops of two leaves; the skew between them, with the 10 ps that hold repair kept in hand,
needed buffers on the scan input. Most of these came only once the routes were known (3,476 of them at
global and detailed route). The register files' write inputs ask 50 ps of hold, and each register
file's clock buffer hung at the leaves' depth and drove two heavy clock pins, so its clock came late.

Repair buffers: 7,428 of 9,061 were the trial buffers of timing-driven global placement, which the
placer keeps by default: trees on nets of 5 to 16 loads (3,823) and over 16 (2,780), 3,524 of them
behind another repair buffer. Tie cells: 964 held one write-mask pin each of the register files, 135
unused write-data bits and 56 top address bits; one tie cell per constant held too much wire for the
repair after placement, which gave each pin its own.

Fixes, each at its cause
------------------------

- Scan chains are stitched again once the tree stands (``flow/scan_leaves.tcl``, from
  ``cts_repair.tcl``): each chain takes whole leaves in the same up-and-down order as before, so 867 of
  the 18,250 hops on ``clk`` cross leaves. Chain lengths (1,144 or 1,145), ports, port buffers, the
  ``reg_clk`` part with its lockup latch, and the shift check stay as they were; ``SCAN PASS`` on the
  final netlist.
- Each register file gets two clock buffers: the read clock's at the leaves' depth as before, the write
  clock's one level higher, so the write clock no longer comes late. The write inputs kept 82 ps or
  more of setup at SS in the trial layouts.
- The register files' constant inputs get tie cells of their own, one for each constant and each run of
  up to 16 pins along their pin edge, with the nets kept whole (``flow/ties.tcl``): 1,155 pins on 84 tie
  cells.
- Timing-driven placement keeps none of its trial buffers (``GPL_KEEP_OVERFLOW = 0``); the repairs after
  placement and after the tree buffer what the slew limits and timing need.
- The die is the specification's outline, fixed at 263.25 by 175.5 um: with the larger by-unit netlist
  the floorplan would otherwise have grown to 264.87 by 176.58 um, over the die goal. Starting
  utilization is 48.7%.
- Setup repair keeps 10 ps and hold repair 12 ps in hand.

Trials
------

Each trial ran the flow from synthesis or placement to a stage that could judge it, in a build folder
of its own, 7 or 8 threads each. Hold buffers and cells are placed counts at the stage named.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 40

   * - Trial
     - Added cells
     - Hold buffers
     - Outcome
   * - By-unit synthesis, fixed outline, chains by leaf (detailed route)
     - 13,314 at global route
     - 3,947
     - Hold buffers on scan inputs 3,689 to 432, but on register-file inputs up to 1,424
   * - Same, placement keeping no trial buffers (detailed route)
     - 11,569 at global route
     - 3,696
     - Repair and slew buffers 7,772 to 5,422; register-file inputs 1,629: the write clock is late
   * - Same, with tie cells per register file and the write clock one level up (final, sign-off's
       slack and electrical checks)
     - 9,241
     - 1,773
     - +28.3 ps, +11.9 ps; electrical failed: the restitch had bypassed the 16 ``scan_out`` port buffers
   * - Same, port buffers kept
     - 8,798
     - 1,705
     - +21.1 ps setup, +9.97 ps hold: both goals missed by a little
   * - Placement keeping its last repair pass only (``GPL_KEEP_OVERFLOW = 0.2``)
     - 12,207
     - 2,387
     - Dropped
   * - Setup margin 10 ps, hold margin 12 ps (final, sign-off's slack and electrical checks)
     - 8,100
     - 1,410
     - +34.5 ps, +11.0 ps, electrical passed; kept

The repair after the tree takes different turns from small changes: the third and fourth rows differ
only in the scan ports, and one rebuilt 3,052 cells where the other rebuilt none. A layout repeats
exactly from the same inputs and thread count: the release run rebuilt the kept trial cell for cell.

After
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Goal
   * - Cells that the layout steps add (placed less synthesized)
     - 17,157
     - 8,100
     - at most 9,000
   * - Hold buffers
     - 6,355
     - 1,410
     - at most 3,000
   * - Repair buffers
     - 9,061
     - 1,920
     -
   * - Slew and fanout repair
     - 44
     - 3,151
     -
   * - Rebuilt logic of setup repair, less synthesized cells removed
     - 2,190 - 3,502
     - 2,614 - 3,053
     -
   * - Tie cells
     - 1,159
     - 87
     -
   * - Clock tree, register-file clock buffers
     - 842, 19
     - 944, 38
     -
   * - Port buffers, spares, lockup latch
     - 822, 166, 1
     - 822, 166, 1
     -

Hold buffers of release 1.2 by end: flop data pins 799 (292 runs from input ports, whose minimum input
delay of 0 meets a clock that the tree delays), logic 342, register-file inputs 189 (173 on write
data), scan inputs 79 (39 runs across leaves, 14 from ``scan_in``), one on an output port. All came at
the clock tree (1,290) and at global route (120); detailed routing added none. Repair buffers now come
from the repair after the tree (1,896) and the floorplan (24).

The timing-driven placer's buffers were replaced by 3,151 buffers of the repair after placement, which
fixes the slew and capacitance violations that the placer's trees had covered (2,458 slew and 121
capacitance violations, 3,584 buffers on 1,979 nets, of which some go again later), and by 1,896 repair
buffers after the tree, where the design started 564 ps short of the clock at SS on placement
parasitics (release 1.1: 50 ps short).
