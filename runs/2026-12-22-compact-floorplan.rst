Compact outline: floorplan and congestion
=========================================

The compact outline lays the same netlist out in a die of 237.762 by 158.49 um (37,683 um2, limit
37,800), 1.5 times as wide as high. Its core of 233.66 by 154.17 um holds 21,655 um2 of cells, macros,
spares and ties before placement's repairs, 60.11% by the floorplan check (bounds 59.5 to 60.5%), where
the full size starts at 48.8%. The specification's floorplan section gives the plan, and the design
review's compact rows its findings. This record covers the trials that set the plan's context banks,
their crossing and the stop on overflow, all on the synthesis of release 1.3 at 8 threads.

First trial
-----------

The first trial took the full size's floorplan scaled to the core: two columns a context bank with
10 um pin channels, 1 um between macros, the parity loop padded by two sites and placement at a
density of 0.70. Placement read +33.2 ps of setup at SS before the tree, and sign-off's slack,
electrical and clock checks passed on the routed layout (+30.6 ps setup, +12.3 ps hold). Global
routing, however, ended with 54 gcell edges over capacity by 55 tracks, all of them over and beside
the parity bank's eastern column (x 158 to 166 um, y 50 to 120 um), on M2, M4 and M6:

::

   GRT-9011 Tightest area (161.9, 84.4) (164.2, 86.6) um: 121% of what detailed routing can fill
   Horizontal congestion, capacity:27 usage:30, bbox = (164.16, 96.90) - (164.73, 97.47)
   srcs: u_rs_encoder._09092_ u_rs_encoder._15099_ u_transcoder._00038_ u_context_store._00795_ ...

Over a register file only M6 runs east to west, because M2 and M4 are blocked there, and the encoder's
cells had spread among the four columns (6,253 of them lay within the banks' span, in the channels and
above and below the columns). The routes between the transcoder, the encoder and those cells crossed the banks on M6 alone.
The detailed router closed them, but the plan asks for global routes with no overflow, so
``flow/route_overflow.tcl`` now stops the compact flow at any edge over capacity. Run on this
floorplan it stopped the flow as it should (``route: 47 gcell edges over capacity after global
routing``, after one more incremental pass).

Trials
------

Each trial changed the floorplan from the one before, and each was judged by its global routes and its
setup slack after routing (the router's figure, which ran 7 to 8 ps under sign-off's on the trials
that sign-off read):

.. list-table::
   :header-rows: 1

   * - Context banks
     - Crossing
     - Gaps
     - Loop padding
     - Edges over capacity
     - Setup (router)
   * - Two columns each
     - none
     - 1 um
     - 2 sites
     - 54
     - +23.2 ps
   * - Two columns each
     - 4 um at the middle
     - 1 um
     - 2 sites
     - 6
     - not kept
   * - Two columns each, register files on the tree
     - 4 um
     - 1 um
     - 2 sites
     - 3
     - +26.6 ps
   * - Two columns each, register files on the tree
     - 8 um
     - 1 um
     - 2 sites
     - 11
     - +35.7 ps
   * - One column each
     - 4 um at the middle
     - 1 um
     - 2 sites
     - 2
     - +22.7 ps
   * - One column each
     - 4 um at the middle
     - 1 um
     - 3 sites
     - 2
     - +27.2 ps
   * - One column each
     - none
     - 1 um
     - 3 sites
     - 9
     - +24.6 ps
   * - One column each
     - 4 um at the middle
     - 2 um
     - 3 sites
     - 0
     - +29.1 ps
   * - One column each, centred
     - 4 um after the lower four
     - 2 um
     - 3 sites
     - 0
     - +30.6 ps
   * - Final, with 16 spare buffers beside the distributor
     - 4 um after the lower four
     - 2 um
     - 3 sites
     - 0
     - +22.9 ps

A crossing through the columns took most of the overflow away, but in four columns the rest stayed at
the parity bank's pin edge, and a wider crossing did not help. With each bank in one column the banks
take 14.2 um of the core's width instead of 46.3 um, the encoder's cells stay east of them, and no
route crosses more than two macros. What overflow remained then sat where routes entered the 1 um
gaps between macros, at the columns' edges. Gaps of 2 um cleared it. The column is centred on the core
(11.3 um above and below) rather than parted at the core's middle, which had left 1.9 um below it,
beside the clock and reset entries.

The padding of three sites was kept because it spread the fold without costing setup, not for its
effect on overflow, which did not move. The last row differs from the one before only in four more
spare buffers, yet its setup is 7.7 ps lower: the final setup moves by that much with small changes of
the placement, as it did on the full size (``2026-12-21-placement-repair.rst``).

Final layout
------------

Global routing ends with no edge over capacity at any of its four passes. The tightest area is at the
residue bank's pin edge, (119.7, 73.0) to (122.0, 75.2) um, at 119% of what detailed routing can fill,
and 0.9% of the die is above 100%. Routed wire is 1,346,856 um by the global router's count.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use of the global router's resources
   * - M2, M3
     - 29.2%, 39.6%
   * - M4, M5
     - 46.1%, 33.5%
   * - M6, M7
     - 36.6%, 31.6%

.. image:: ../doc/images/compact_congestion.png
   :width: 700
   :alt: Horizontal wire use per tile, the first trial with its overflow marked, and the final layout

The map (``scripts/congestion_map.py`` on each final DEF, turned into a PNG by ImageMagick) shows the
share of M2, M4 and M6 tracks that routed signal wires take in each 2.7 um tile, green for little and
red for much, with the macros outlined. On the left is the first trial, with its gcells over capacity
marked in magenta along the parity bank's eastern column. On the right is the final layout, whose
busiest tile uses 54.9% of its horizontal tracks (65.7% in the first trial).

The layout check on the final layout reads 62.4% utilization (limit 68%), 7,925 cells added by the
layout steps (limit 9,000), 2,048 hold buffers (limit 3,000), 3.8% SLVT and a port skew of 8.6 ps at SS
(goal 34.4 ps). Placement reads +47.8 ps of setup at SS before the tree, against +22.9 ps after routing
by the router's figure. Sign-off's figures are in ``2026-12-22-compact-signoff.rst``.

Not checked
-----------

The crossing's M2 and M4 tracks were not counted per net, so how many routes take it against M6 over
the macros is not known. No trial varied the placement density of 0.70 or the banks' shares of the
core's width.
