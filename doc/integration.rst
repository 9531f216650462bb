Oberalp-MAC transmit group: integration
=======================================

``oberalp_tx`` is delivered as one flat hard block in ASAP7, 263.25 by 175.5 um, with its own power
grid, two clock trees and 19 register-file macros inside. A compact derivative of the same netlist,
237.33 by 158.22 um, serves a part with smaller slots (Compact outline, below). A chip places it as a macro, feeds VDD and
VSS to its M8 straps, brings the two clocks and two resets to the south edge, and times it from its
Liberty views or, flat, from its netlist and SPEF. This document gives what the chip team needs for
that. Function and registers are in the interface document, and the reasons behind the floorplan
and the clocks are in the specification.

Revisions
---------

There are two revisions of the layout. The restart revision adds the per-port restart command
(interface document, Port restart) to the base as a metal-only change. Its new logic stands on spare
cells that the base carries, and it changes only wires and vias on M1 to M7. The cells and their
places, the fill, the outline, the pins, the power grid and the clock trees are the base's, so the
restart can go in through the metal and via masks after the base's masks are made, and its views drop
into a chip in place of the base's.

This document describes release 1.6 (commit cf89c20). All four configurations, the full-size base
``oberalp_tx`` and restart ``oberalp_tx_restart`` and the compact base ``oberalp_tx_compact`` and
restart ``oberalp_tx_compact_restart``, were laid out from synthesis on that commit. The bases are
each judged by one whole sign-off run with ``--record``, which writes the run's figures to
``runs/signoff.csv`` and compares none (``runs/2026-12-24-release-1.6-signoff.rst``). The restart
revisions were made by their ECOs on these bases, proved equal to their RTL and signed off by their
own whole runs. The views of all four were written and read back by ``make handoff-base`` and ``make
handoff-restart`` on this build, and the view figures below are the bases'. A chip takes the base, or
the restart revision where it needs the per-port restart.

.. list-table:: Status of the full-size revisions, release 1.6
   :header-rows: 1
   :widths: 12 38 22 28

   * - Revision
     - Sign-off verdict
     - Run
     - Open
   * - Base
     - ``SIGNOFF PASS oberalp_tx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
       record``, and the project's layout, scan and reset checks pass
     - release 1.6 run, sign-off with ``--record`` on the layout of cf89c20
     - Nothing at sign-off. First-symbol latency at its limit of 14 cycles
   * - Restart
     - ``SIGNOFF PASS oberalp_tx_restart: 30 passed; not applicable: antenna, rebuilt, levels,
       record``, and the project's layout, scan and reset checks pass. The ECO added, moved, resized
       and removed no cell
     - release 1.6 run, sign-off with ``--record`` on the ECO of the cf89c20 base
     - Nothing at sign-off. First-symbol latency at its limit of 14 cycles

Release 1.5 changes the block's behaviour at its pins. The transcoder keeps bits 3 to 0 of the first control
block's type, as IEEE 802.3 clause 91 has it (specification, Transcoding), so the lane words of every
transcoded block that holds a control block differ from those of all earlier releases. A frame that
ran dry is followed by two idle blocks, and a frame that is still arriving starts only once its port is
ready (specification, Frame stage). The egress rule lets a sender serve other ports while a frame waits
for a credit, each later beat of that frame within 64 cycles of its credit (interface document, Egress
bus). A chip's receiver and its tests must take release 1.5's behaviour. Release 1.6 changes when a frame
that has already waited for a credit may start: while ingress holds it open, its port's ring must hold
56 blocks at 50GbE or 100 at 100GbE (specification, Frame stage). A sender that keeps the egress rule
sees no difference but that such a frame is never cut, and the lane traces of the sustained workload
equal release 1.5's. A sender that leaves a gap early in a frame, against the rule, may now find the
frame held until it is whole rather than cut. The cells, wires, clock trees
and pin positions of release 1.5 are new, so a chip that used the views of an earlier release takes
every view of release 1.5, connects to the pins where its abstract places them, times its paths to the
block again and balances its clock again (Clocks, below).

A chip that needs no per-port restart can take either revision. To switch, point the chip's library and
netlist paths from ``build/handoff/base`` to ``build/handoff/restart`` (or back). Every view of a
revision must come from the same folder, because the netlist, the SPEF and the SDC's reference pins
only match each other. The abstract is the same for both, so the chip's floorplan and routing need
no change. A ``PORT_COMMAND`` write does nothing in the base, and with no restart written the
restart revision's outputs are those of the base of release 1.6, cycle for cycle.
The releases and freezes are listed with their commits and verdicts in ``RELEASES.rst``.

Views
-----

``make handoff`` writes each revision's views into its own folder and reads every view back before
it ends. ``make handoff-base`` and ``make handoff-restart`` do one revision. The restart revision's
files come from its ECO run, and the target stops with a message naming the first missing file if
that run has not been made.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``oberalp_tx.gds``
     - Layout with the cells merged in, top cell ``oberalp_tx``
   * - ``oberalp_tx.def``
     - Placed and routed design, with pins and the power grid
   * - ``oberalp_tx.lef``
     - Abstract with the outline, signal and supply pins and obstructions
   * - ``oberalp_tx_slow.lib``, ``oberalp_tx_fast.lib``
     - Timing views at SS and FF, each written with only its own corner loaded
   * - ``oberalp_tx.v``
     - Final netlist, flat
   * - ``oberalp_tx.spef``
     - Extracted parasitics of the final layout
   * - ``func.sdc``, ``shift.sdc``
     - Block constraints of the two modes, readable alone
   * - ``figures.txt``
     - Pins, supplies and clock insertion read from the views, as quoted below

The SDC files are written from the project's constraints in OpenSTA on the final netlist and SPEF,
with the slow and fast libraries loaded. The project's constraints compute each port budget against
the built clock tree. In the written files that computation is resolved, so each budget is a plain
number on a ``-reference_pin``, the register whose clock arrival is nearest the mean of its clock at
both corners. The files source nothing and name only objects of that revision's netlist. The timing
views are made from ``func.sdc`` with its ``set_driving_cell`` lines removed, because a driving cell
on the clock port would be counted into every arc of the view.

Each view is read back once. An object that is not found, or any warning while an SDC or a Liberty
view is read, fails the target.

.. list-table::
   :header-rows: 1

   * - View
     - Read back in
     - Check
   * - SDC, each mode
     - sta, on the final netlist
     - No ``source``, no call to the sign-off command's procedures, every object found, clocks
       defined
   * - Liberty, each corner
     - sta, under a small wrapper
     - Links, and times an input and a clock-to-output arc on each clock, early below late
   * - LEF with the slow Liberty
     - openroad, under the same wrapper
     - One ``BLOCK`` macro, every pin in the Liberty and back, VDD and VSS, arcs timed
   * - GDS
     - KLayout
     - One top cell ``oberalp_tx``, spanning the abstract's outline
   * - Both timing views
     - The script that writes ``figures.txt``
     - The fast view's latest ``clk`` insertion lies below the slow view's earliest

``make test-check-views`` plants faults and passes only if every one is reported. They are an SDC that
sources a file, calls a procedure, names a misspelt port and a missing reference pin, an abstract
without its ``clk`` pin, a timing view without the cell ``oberalp_tx``, a GDS without that top cell,
and a fast view with the slow view's delays. In release 1.5's ``make handoff`` every view of the four
configurations was read back and the check failed on every planted fault. In release 1.6 the views of
all four configurations were read back and passed, and the check failed on every planted fault
again.

Pins
----

Pins sit on the outline's edges, on M4 at the west and east edges and on M5 at the south edge. The
north edge has none. Positions run from the lower left corner. These figures are read from the base
revision's abstract of release 1.6 by ``make handoff-base``, and the restart revision has the same pins.

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
     - Ports
   * - West
     - M4
     - 338
     - 7.596 to 104.556
     - ``egress_*``
   * - East
     - M4
     - 390
     - 4.044 to 77.004
     - ``lane_valid``, ``lane_data``
   * - South
     - M5
     - 113
     - 0.780 to 262.380
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_*``

.. list-table:: Clock and reset entries, south edge, M5
   :header-rows: 1

   * - Port
     - x (um)
   * - ``reg_rst_n``
     - 125.676
   * - ``rst_n``
     - 125.772
   * - ``reg_clk``
     - 126.252
   * - ``clk``
     - 131.340

The register port's and scan ports' pins are spread along the whole south edge (``reg_wdata`` from
0.972 to 262.380 um). Each pin shape is 0.024 um wide and 0.084 um deep. ``figures.txt`` lists the
span of every bus.

Power
-----

The supply pins are the block's M8 straps, 16 for VDD and 16 for VSS, each 1.6 um wide, running east
to west from x = 2.052 to 261.198 um at a pitch of 10.8 um. Each VDD strap lies 3.2 um above a VSS
strap. Below them the grid has M7 straps 0.544 um wide at 5.4 um, M5 and M6 straps at 5.4 um, M1 and
M2 rails, and M5 straps at 1.2 um over each register file. The chip's grid should drop onto the M8
straps from M9 along their whole length. The block uses a via cut pitch of 0.078 um from M6 to M8,
because the default via arrays break the spacing rules there.

Static IR drop must stay within 3% of 0.7 V on each rail, from the chip's supply to the cells. The
block's own drop, measured with the supply at its M8 pins, takes about half of that.

.. list-table:: Static IR drop, base revision, 245.20 mW at TT (release 1.6 run, layout of cf89c20)
   :header-rows: 1

   * - Rail
     - Block
     - Share of 3%
     - Left to the chip
   * - VDD
     - 1.48% (10.3 mV)
     - 49%
     - 1.52% (10.7 mV)
   * - VSS
     - 1.56% (10.9 mV)
     - 52%
     - 1.44% (10.1 mV)

The chip's grid must therefore hold its drop to the block's straps within what the table leaves to the
chip on each rail. The figures rest on 1.5 mW in each 32x46 and 3 mW in each 128x64 register file,
estimates beside the macros' own Liberty power. In release 1.5.1 the restart revision's run read the
same drop on both rails as the base's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 888.8 ps (1.125 GHz)
     - Everything but the register-port handshake
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - Register-port handshake, asynchronous to ``clk``

``reg_clk`` has no phase relation to ``clk``. The handshake crosses between the two through
synchronizers, so the chip can run it from any 250 MHz source and needs no skew between the two
clocks. Each clock has its own tree inside the block, from its south entry.

The chip must balance its own ``clk`` registers that talk to the block against the block's registers,
which see the clock later than the ``clk`` pin by the block's insertion delay. The timing views carry
that delay as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, and their
clock-to-output arcs include it, so a chip that times the views with propagated clocks sees it. With
ideal clocks OpenSTA takes the clock tree path back out of those arcs.

.. list-table:: Insertion delay of ``clk`` and ``reg_clk``, full size
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk``, mean at the port registers
     - 244.1 ps
     - 144.3 ps
     - release 1.6 run, base sign-off, layout of cf89c20
   * - ``reg_clk``, mean at the port registers
     - 65.1 ps
     - 38.6 ps
     - the same
   * - ``clk``, clock tree path in the timing views, early to late
     - 197.9 to 277.0 ps
     - 121.1 to 161.2 ps
     - release 1.6 base views, layout of cf89c20
   * - ``reg_clk``, clock tree path in the timing views, early to late
     - 43.7 to 51.4 ps
     - 28.2 to 33.2 ps
     - the same

The restart revision's clock trees are the base's, and its views of release 1.6 differ from the
base's only in the ``reg_clk`` paths, by 0.1 ps (28.3 to 33.2 ps at FF, 43.8 to 51.5 ps at SS).

The view figures are at the smallest input slew in the tables. For example, with ideal wiring to the
block and ``egress_valid`` launched on the same ``clk`` edge as the one at the block's pin, the fast
view of release 1.6's base asks for the input to stay 84.3 ps after that edge, and the slow view
120.2 ps. Both are the first entry of the pin's hold table for a rising input. The chip meets this by
clocking its sender later or by delaying the data. The tree is built from LVT buffers. The register
files' clock pins are hung on it after it is built, and sign-off measured the spread of ``clk`` at the
port registers as 27.1 ps at SS. The tree's mean latency at SS in the table above compares with
247.6 ps in release 1.5, so a chip balanced to older views must be balanced again.

Resets
------

Both resets are active low, asserted asynchronously, and released through a two-flop synchronizer in
their own clock domain, so each clock must run for the release to take effect.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Returns to reset
   * - ``rst_n``
     - ``clk``
     - The core and every register (every port disabled), the rings and contexts. ``egress_ready``,
       ``egress_credit_valid`` and ``lane_valid`` stay low while it is asserted.
   * - ``reg_rst_n``
     - ``reg_clk``
     - The register-port handshake only. Traffic and registers are untouched, and an open request is
       abandoned (its write may or may not have taken effect).

Either reset may be asserted alone, at any time. No order of release is required. A register request
made while the core is still in reset waits, and ``reg_ack`` rises only once the core is out of
reset, against the reset registers. A requester that is reset together with ``reg_rst_n`` must drop
``reg_req`` while ``reg_rst_n`` is low, since a request still high at the release is taken as a new
one. The usual sequence is to release both resets with both clocks running, then configure through
the register port.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_mode``
     - 1
     - 1 in test, where the reset pins pass their synchronizers and the tester controls the resets
   * - ``scan_en``
     - 1
     - 1 to shift, and the enable of every clock gate's test input
   * - ``scan_in``
     - 16
     - Chain inputs, ``scan_in[n]`` to ``scan_out[n]``
   * - ``scan_out``
     - 16
     - Chain outputs

In release 1.6's full-size base there are 16 chains of 1,147 flops (18,352 scan flops, the spare flops
among them), stitched by clock leaf once the clock tree stands. One chain holds the 61 ``reg_clk``
registers first and then ``clk`` registers, with one lockup latch on ``reg_clk`` between the two
parts. In shift mode (``shift.sdc``) ``scan_en`` and ``scan_mode`` are 1 and both clocks come from the
tester in phase at 100 MHz. The tester holds both resets released while it clocks. In function both
``scan_mode`` and ``scan_en`` must be tied or driven to 0.

Port budgets
------------

A budget is the part of the clock period that the chip may use outside the block. It is counted from
the mean clock arrival at the block's registers, not from the clock pin, which is what the
``-reference_pin`` in the SDC files expresses. Every port is timed with a ``BUFx4_ASAP7_75t_R``
driver and a 5 fF load. The early budget of every port is 0.

.. list-table:: Late budgets, outside the block
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - ``func`` input
     - ``func`` output
     - ``shift``
   * - ``egress_*``
     - West
     - ``clk``
     - 445 ps
     - 445 ps
     - 4 ns each way
   * - ``lane_valid``, ``lane_data``
     - East
     - ``clk``
     -
     - 356 ps
     - 4 ns
   * - ``reg_*``
     - South
     - ``reg_clk``
     - 1.8 ns
     - 1.8 ns
     - 4 ns each way
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - ``clk``
     - 178 ps
     - 178 ps
     - 4 ns each way

For example, at SS the full-size base's ``clk`` registers see an edge 244.1 ps after the ``clk`` pin
(release 1.6 run), so an ``egress_data`` bit may reach its pin up to 445 ps after that, 689.1 ps after
the edge at the pin.
A lane output is valid at its pin 356 ps before the next edge at the block's registers, and that
is the time the chip's path from the pin to its register has.

The resets are asynchronous, and each reset pin must reach its synchronizer within one ``clk`` cycle
(888.8 ps) in ``func``. In ``shift`` a reset pin has 4 ns to its registers and 8 ns to an output,
because the tester moves the resets only with the clocks stopped and strobes the outputs a shift
period later.

Keep-outs and layers
--------------------

The abstract obstructs M1 to M8 over the whole outline, so the chip routes across the block on M9
only. A chip wire reaches each pin from outside the outline. Inside, signals are routed on M2 to M7
with the cells' own pins on M1, and the clock trees on M4 to M7. M8 carries the supply straps, and
M9 is left to the chip.

Spare cells and later changes
-----------------------------

The base carries spare cells for changes through the metal and via masks alone
(specification, Restart revision, Construction). Regions of them stand beside the register file and
register port, the calendar and the lane FIFOs' pointer registers, and a sparse set of 17 stands at
the centre of each cell of a four by three grid over the core. There are fifteen kinds
(``flow/spare_kinds.txt``), the scan flop SDFHx1 in RVT and, in LVT, INVx1, INVx2, BUFx4f, NAND2, NOR2,
NAND3, NOR3, AND2, OR2, AND3, AOI22, OAI22, AO22 and XOR2. Spare gates have their inputs tied low at a
tie cell per twelve spares and their outputs open. Spare flops are on the core clock's tree, except two
on ``reg_clk`` beside the register port. Their data inputs are tied and they are in the scan chains, so
a flop put to use needs no change to the chains or the clock tree. The counts by region and kind, with
their area and power, are in ``runs/2026-12-21-spare-plan.rst``.

The restart revision uses some of them. Its ECO writes the spares left over, by group and kind, into
``spare_inventory.txt`` beside its database, and the base cells that it disconnected stand in place
with their inputs tied, as spares. A later metal-only change starts from the revision that goes to
masks, base or restart, and from that inventory:

#. Write the new logic as a module over the layout's nets, one module for each region that builds it,
   as ``eco/restart_spare_logic.sv`` does, and map it onto the spare kinds with
   ``tools/synth_spares.tcl``.
#. Count what it needs with no spare taken (``ECO_COUNT_ONLY=1``, as ``make restart-spare-need``), and
   compare with the inventory.
#. Let the ECO bind the module's ports to the nets, take spares of each cell's region, tap the
   nearest copy of a base signal and put spare buffers on long or heavy nets, then route the touched
   nets on the existing wires with every cell and the fill in place.
#. Sign it off with ``base_layers`` in the ``[frozen]`` table and the cells added, moved, resized and
   removed held to 0, as ``signoff/oberalp_tx_restart.toml`` does.

A change that needs a kind that the spares lack, or more of a kind than a region holds, can't go in
through the metal masks alone.

Compact outline
---------------

The compact outline is the same netlist, laid out by the same flow with the compact outline's
settings, in a die of 237.33 by 158.22 um (37,550 um2) that starts 60% full. Release 1.6 made the die
one row lower than release 1.5's 237.762 by 158.49 um. It has a base and a
restart revision like the full size, and the restart revision is again a metal-only change of the
compact base. Its views are in ``build/handoff/compact`` and ``build/handoff/compact_restart``, made
and read back by ``make handoff`` as the full size's are (``make handoff-base handoff-restart
OUTLINE=compact`` for these two alone). The compact views and the full-size views are different
blocks. A chip takes one outline for all its groups, and its floorplan and timing follow that
outline's abstract and Liberty.

.. list-table:: Status of the compact revisions, release 1.6
   :header-rows: 1
   :widths: 12 38 22 28

   * - Revision
     - Sign-off verdict
     - Run
     - Open
   * - Compact base
     - ``SIGNOFF PASS oberalp_tx_compact: 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record``, and the project's layout, scan and reset checks pass
     - release 1.6 run, sign-off with ``--record`` on the layout of cf89c20
     - Nothing at sign-off
   * - Compact restart
     - ``SIGNOFF PASS oberalp_tx_compact_restart: 30 passed; not applicable: antenna, rebuilt,
       levels, record``, and the project's layout, scan and reset checks pass. The ECO added, moved,
       resized and removed no cell
     - release 1.6 run, sign-off with ``--record`` on the ECO of the cf89c20 compact base
     - Nothing at sign-off

What differs from the full size is given below. The rules, budgets and views described above hold for
both outlines, and the figures above are the full size's.
The supply straps run as in the full size, 14 for each rail from x = 2.052 to 235.278 um. The context
register files stand as two columns of seven in the middle of the block (x 118.7 to 132.8 um) instead
of four columns, which a chip sees only through the abstract's obstructions.

.. list-table:: Signal pins by edge, compact outline
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - West
     - M4
     - 338
     - 10.956 to 105.708
   * - East
     - M4
     - 390
     - 3.660 to 74.700
   * - South
     - M5
     - 113
     - 0.780 to 235.692

.. list-table:: Clock and reset entries, compact outline, south edge, M5
   :header-rows: 1

   * - Port
     - x (um)
   * - ``clk``
     - 112.716
   * - ``reg_clk``
     - 124.428
   * - ``rst_n``
     - 124.524
   * - ``reg_rst_n``
     - 124.620

The pin figures are read from the compact base's abstract of release 1.6 by ``make handoff-base
OUTLINE=compact``, and the compact restart revision has the same pins. In this outline ``clk`` lies west of ``reg_clk``.

The compact outline leaves the register files' clock pins on the clock net when the tree is built, so
the tree builder gives each a leaf buffer of its own and balances it with the registers. The project's layout check measured the spread of ``clk`` at the
registers as 12.4 ps at SS in the compact base and 20.1 ps in the full-size base (release 1.6 run).
A chip that balances its clock to the block takes the compact outline's own insertion delays.

.. list-table:: Insertion delay of ``clk`` and ``reg_clk``, compact outline
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk``, clock tree path in the timing views, early to late
     - 188.2 to 215.5 ps
     - 114.9 to 132.7 ps
     - release 1.6 compact base views, layout of cf89c20
   * - ``reg_clk``, clock tree path in the timing views, early to late
     - 40.4 to 47.5 ps
     - 25.5 to 30.0 ps
     - the same

All view figures are at the smallest input slew. The compact restart revision's views of release 1.6
differ from the compact base's only in the slow view's clock paths, by at most 0.3 ps (``clk`` 188.5
to 215.5 ps, ``reg_clk`` 40.4 to 47.6 ps). The compact base's sign-off run of release 1.6 read a static IR drop of 1.43% on
VDD and 1.62% on VSS.

Estimates
---------

The register files have a typical Liberty view only. Both timing views of the block read that view,
under a 10% derate in place of the cells' 5%, so every arc through a register file is an estimate at
SS and FF. The IR drop rests on estimated register-file power, as noted under Power. The timing views
leave out the path exceptions that end at a clock (the register-port crossings, the lockup latch and
the scan inputs into ``reg_clk``), so a chip that times the views sees those paths as ordinary
single-cycle paths, tighter than the block's constraints.
