Restart headroom and cell growth in the routed base
===================================================

The restart revision adds a per-port clear to the slot calendar's codeword registers and to the
distributor's lane pointers. Both groups already clear on ``reset || group_idle``, so the ECO widens
an existing clear term rather than adding a new one. These figures give the timing, the clear loads
and the free sites that it has to work with in the routed base, and account for every cell that the
layout steps added to the synthesized netlist.

Both reports read the final database of a clean base build at commit 8f7715b (the layout of the
frozen RTL, the same one that the whole sign-off of 2026-12-21 judged) with its extracted parasitics,
the slow corner for setup and the fast corner for hold. An earlier build of the same inputs gave the
same figures to the last digit, and its final DEF and netlist are the same files. The scripts were
committed at cc5ccaa.

Commands
--------

::

   make headroom
   make cell-kinds

Each target runs its script through the flow (``run RUN_SCRIPT=...``) and leaves ``headroom.log`` or
``cell_kinds.log`` in ``LAYOUT_REPORT_DIR``. Neither target starts a layout step. Each one takes about
ten seconds.

Register groups
---------------

The groups are found by instance name among the registers, and a group that finds none fails the run.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Count
   * - Parity loop
     - ``u_rs_encoder.remainder[*]``, four copies of 300 bits
     - 1,200
   * - Calendar
     - ``u_slot_calendar`` slot (30), position (96), marker (6), following (6), half (3)
     - 141
   * - Lane pointers
     - ``u_distributor.lane_fifo[*]`` write_unit (18), read_half (90), level (24)
     - 132
   * - Select lines
     - ``u_context_store`` parity_select_* (12), residue_select_* (3)
     - 15

Only the three wide ports keep a ``half`` register, because synthesis removed the constant ones.

Timing
------

"Into" is the worst path that ends at a group's D pins. "Out of" is the worst path that starts at its
clock pins, whatever it ends on. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Hold, fast
     - Worst setup path
   * - Parity loop, remainder to remainder
     - 34.8
     - 
     - ``remainder[124]`` to ``remainder[656]``
   * - Into the calendar
     - 112.1
     - 34.2
     - ``u_register_file.marker_spacing[7]`` to ``following[1]``
   * - Out of the calendar
     - 112.5
     - 18.2
     - ``position[5][1]`` to ``following[5]``
   * - Into the lane pointers
     - 156.7
     - 39.6
     - ``u_rs_encoder.out_valid`` to ``lane_fifo[5].level[3]``
   * - Out of the lane pointers
     - 232.2
     - 19.2
     - ``lane_fifo[5].read_half[3]`` to ``lane_data[343]``
   * - Into the select lines
     - 302.1
     - 37.9
     - ``stage_port[1]`` to ``residue_select_context``
   * - Out of the select lines
     - 40.6
     - 42.6
     - ``parity_select_bypass[0]`` to ``u_rs_encoder.remainder[920]``

The loop itself keeps 34.8 ps at the slow corner, and the path from a select register into the loop
keeps 40.6 ps. Note that the worst hold paths out of the calendar and the pointers end on scan inputs
(``SI``) of the next register in the chain, which the clear does not touch. The hold paths into the D
pins keep 34 ps or more.

Shared clear
------------

The clear of both groups comes from ``u_register_file.group_idle`` and from the core reset, the output
of ``u_core_reset.u_bypass``. Each source was traced through its buffers and inverters to the first
other pin (a leaf). A leaf is given to a group where it lies within three gates before one of the
group's D pins, and to the unit of the registers that it feeds otherwise. Eight gates take both
sources. One of them, ``_144353_`` (AND2x2), is the shared clear of the calendar and the pointers. The
other seven (six OA21x2 and one AND2x2) serve the transcoder and the frame stage.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Leaf pins
     - Calendar
     - Pointers
     - Selects
     - Elsewhere
   * - ``group_idle``
     - 16
     - 170
     - 25
     - 54
     - 0
     - 91
   * - Core reset
     - 38
     - 583
     - 12
     - 24
     - 0
     - 547
   * - Shared ``_144353_``
     - 14
     - 97
     - 34
     - 56
     - 0
     - 7

In all, 71 leaf pins of the three trees lie before calendar registers and 134 before pointer
registers. The select lines take no clear. The core reset's other leaves are mostly in the calendar's
pacers and port state (227), the staging buffer (127), the frame stage (72) and the register file (68).

Free sites
----------

Each group's bounding box is grown by 10 um on every side, and the sites of the whole rows inside it
are counted, less those under placed cells. Fill and decap cells count as free, because the ECO removes
them before it places its own cells. Taps, macros and every other cell count as used.

.. list-table::
   :header-rows: 1

   * - Group
     - Group box (um)
     - Grown box (um)
     - Sites
     - Free sites
     - Free area (um2)
   * - Calendar
     - 26.0 x 18.9
     - 46.0 x 38.9
     - 122,544
     - 64,698 (52.8%)
     - 943.3
   * - Lane pointers
     - 66.3 x 30.8
     - 86.3 x 50.8
     - 227,529
     - 100,630 (44.2%)
     - 1,467.2
   * - Select lines
     - 42.5 x 46.4
     - 62.5 x 66.4
     - 183,168
     - 77,058 (42.1%)
     - 1,123.5

Where the cells come from
-------------------------

Synthesis reports 108,891 cells, which include the 19 register files, so it gave 108,872 standard
cells. The final layout holds 126,029 cells once the taps, the fill and the register files are left
out, as in the sign-off's count, which is 17,157 more. Every instance of the final database that
carries a synthesized name is counted as synthesized. The others are sorted by the name prefix that
their step gives them, or by master for taps, fill and tie cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Names or masters
     - Cells
   * - Spare cells, with their 18 tie cells
     - ``spare_*``
     - +166
   * - Scan lockup latch
     - ``scan_lockup_*``
     - +1
   * - Register-file clock buffers
     - ``clkbuf_regfile_*``
     - +19
   * - Clock tree buffers
     - ``clkbuf_*``
     - +842
   * - Hold buffers
     - ``hold*``
     - +6,355
   * - Repair buffers of placement and setup repair
     - ``rebuffer*``
     - +9,061
   * - Setup repair, rebuilt logic
     - ``remap*``
     - +2,190
   * - Slew and fanout repair after placement
     - ``load_slew*``
     - +44
   * - Port buffers
     - ``input*``, ``output*``
     - +822
   * - Tie cells
     - TIEHI, TIELO
     - +1,159
   * - Other cells on clock nets, other added cells
     - 
     - 0
   * - Synthesized cells removed
     - 
     - -3,502
   * - Sum
     - 
     - +17,157

The report checks the sum against the difference::

   cell_kinds: placed cells 126029 - 108872 = 17157, sum of kinds 17157
   cell_kinds: all instances 301443 - 108891 = 192552, sum of kinds with taps and fill 192552

Taps and endcaps (6,519 TAPCELL instances, ``TAP_*`` and ``PHY_EDGE_ROW_*``) and fill and decap
(168,876, ``FILLER_*``) are not placed cells in this count. With them, the 301,443 instances of the
final database are exactly accounted for.

The ``rebuffer`` prefix is shared by two steps, so the final database alone can't split it. Counts of
the prefixes in the intermediate databases of the same build show where they came from.

.. list-table::
   :header-rows: 1

   * - Database
     - ``rebuffer``
     - ``remap``
     - ``hold``
     - ``load_slew``
     - Tie cells
     - Synthesized ``_N_`` names
   * - ``2_1_floorplan``
     - 222
     - 0
     - 0
     - 0
     - 2
     - 90,385
   * - ``3_3_place_gp``
     - 10,336
     - 0
     - 0
     - 0
     - 4
     - 89,464
   * - ``3_4_place_resized``
     - 10,336
     - 0
     - 0
     - 53
     - 1,179
     - 89,464
   * - ``4_1_cts``
     - 9,061
     - 2,190
     - 2,879
     - 42
     - 1,179
     - 87,046
   * - ``5_1_grt``
     - 9,061
     - 2,190
     - 4,559
     - 44
     - 1,179
     - 87,046
   * - ``5_2_route``
     - 9,061
     - 2,190
     - 6,355
     - 44
     - 1,179
     - 87,046

So 222 repair buffers come from the setup repair at the floorplan, and 10,114 from the placer's
timing-driven design repair, whose iterations are kept. The setup repair after the clock tree removed
2,907 buffers of every kind, inserted 1,611 and rebuilt 1,116 cones of logic into the 2,190 ``remap``
cells, which leaves 9,061. The tie repair after placement cloned 1,175 tie cells, which the log reports
as buffers (RSZ-9912). Hold buffers were added in three passes: 2,879 after the clock tree, 1,680 on the
global routes and 1,796 on the extracted routes.

What was not checked
--------------------

* The stage table above came from a one-off count of the intermediate databases, not from
  ``cell-kinds``, which reads only the final one, and that count is not kept as a script.
* The group cones are three gates deep. A clear load that lies deeper is counted in its unit, not in
  the group (7 leaves of the shared clear fall there).
* The free sites count whole rows inside the grown box only, and take no account of routing
  congestion or of the pins that an ECO cell must reach.
* The lane pointers of six lanes share one bounding box, which covers 86 x 51 um with the margin. A
  lane's own neighbourhood may be tighter than the group's figure.
* Both scripts were seen to fail once on a bad input: a calendar pattern that matched nothing
  (four failures, exit 2), and a synthesis report with a wrong cell count (exit 2).
