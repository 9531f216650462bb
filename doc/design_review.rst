Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
row is a fault that they showed with a concrete case. A second reading of the plan added rows S1 to S4.
The test names are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 100GbE port granted at cycles 100 and 104 read its residue on the same edge as the earlier slot's
       write-back and got the old word, so up to 209 bits were sent twice
     - serious
     - Each field's read, update and write cycles are tabled in the specification; both banks take the
       bypass at distances 2 and 3 and the context read from 4
     - ``distances``, with a cover point in the RTL for each distance 1 to 6 per field
   * - R2
     - Back-to-back 80-byte frames on a 50GbE port overflowed the ring because the FCS spill entry was not
       paid for by a credit
     - serious
     - Credits count beats and each reserves five blocks; the FCS is kept in the frame queue, not in the
       ring, so no beat needs more
     - ``credits``, with assertions that the ring never overflows and that credits plus occupancy stay
       within the ring
   * - R3
     - One 40-byte ring entry per slot could not carry short frames at line rate
     - serious
     - Frames are packed at 8-byte block granularity over five banks addressed apart, five blocks a read
     - ``workload`` checks each port's egress rate against its line rate
   * - R4
     - Credits had no defined start at enable, mode change or core reset
     - serious
     - Enabling a port returns its credits once; the order of disable and enable is fixed in the interface
       document; the map changes only while the group is idle
     - ``credits``, ``core_reset``
   * - R5
     - The latency target missed at marker codewords, slot 16 and a just-missed slot, and a shared pacer
       let all lanes run dry in one cycle
     - serious
     - The specification reads "without contention" as in time for the port's next slot that can take a
       new block, and reports the worst offer cycle beside it; pacers are staggered by 96 cycles
     - ``latency``, ``stagger``
   * - R6
     - There was no scrambler
     - serious
     - A per-port x^58 + x^39 + 1 scrambler after the transcoder, with a known-answer case
     - Every run descrambles in the receiving model; the known answer is checked at time 0
   * - R7
     - The 600 ps loop budget was out of reach with the planned cells
     - serious
     - The loop is planned at about 770 ps with LVT XOR2x1, a duplicated state register and balanced trees
     - Placed slow-corner timing run, recorded in runs/
   * - R8
     - The egress bus load was understated
     - minor
     - With the FCS out of the ring there is no spill cycle; the worst load is 89% (81-byte frames)
     - ``workload`` includes 77-, 80- and 81-byte frames on every port
   * - S1
     - A frame started in slot 3 runs one block short in slot 4, since one read adds only five blocks;
       a late beat does the same
     - serious
     - The start block is placed so that no later slot can run short; the interface document bounds the
       beat spacing within a frame; a frame that runs dry ends with an error block
     - ``latency`` (frames at every slot index), ``errors`` (a late beat)
   * - S2
     - Ports enabled at different times can line up their slot deadlines and starve a lane
     - serious
     - Pacers run from reset, and a lane starts only at a word count that is a multiple of five
     - ``stagger``
   * - S3
     - Zeroing the sender's count before the disable leaves stale credits, and the ring overflows
     - serious
     - The sender disables, waits for the credit idle bit, then zeroes its count and enables
     - ``credits``
   * - S4
     - A port disabled and enabled again had two readings (fresh or resumed codeword), and a cut frame
       could be joined to the next one
     - serious
     - The base revision resumes the stored codeword; a disable clears holdover and CRC remainder; a cut
       frame ends with an error block
     - ``resume``

Restart revision
----------------

The restart revision was reviewed in two steps. Rows E1 to E5 come from the review of its plan against
the frozen base, before the RTL was changed. For rows E6 to E18, two reviewers who had no part in the
design were given only the requirements and the revision's specification (the specification's Restart
revision and the interface document's Port restart). They worked cases through them and ran nothing but
arithmetic. Each of these rows is a case that they showed, and its fix is in those two documents. The
restart run is the revision's testbench run ``+test=restart``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A 50GbE port restarted before slot 9 by forcing the residue and parity selects to zero loses 204
       residue bits, but slots 10 to 16 keep their indexes, so slot 16 sends parity over part of the
       codeword only. The marker count is untouched, and the receiver can wait 4096 codewords for a
       marker group
     - serious
     - The restart clears the calendar's slot index, codeword count, marker flag and following flag as
       an idle group does. The next grant is slot 0 of a marker codeword, and the existing zero select
       clears parity and residue
     - Restart run: restart at every slot index of a 50GbE and a 100GbE port, in and out of a marker
       codeword, with every codeword of the port decoded from the fresh one on
   * - E2
     - A restart flag read at the residue decision (G+3) and again at the parity decision (G+4) of a
       100GbE port served every three cycles zeroes the two fields in different slots
     - serious
     - One decision per port, in the calendar, carried down the pipeline with the slot
     - Restart run: restart writes in each of 20 consecutive cycles of a 100GbE port, across grants 2,
       3, 4 and 5 cycles apart. Distance 1 can't be reached from the register port, and
       ``restart_checks`` of ``make restart-bench`` asserts that no restart falls there; the
       calendar's unit bench (``make unit``, ``make restart-unit``) asserts that such grants come
       within 3 cycles of a disable. Run ``restart_grants``: port 4 restarted at the next access after
       disables, one of which gives it grants one cycle apart
   * - E3
     - ``PORT_COMMAND`` used as a level restarts the port at every later slot. Clearing it needs the
       gated configuration clock, whose write path then reloads the last register named, so a read of
       ``PORT_ENABLE`` could stop every port
     - serious
     - The restart is the one-cycle product of the ``PORT_COMMAND`` write and its data bit. The
       configuration clock enable is unchanged and the register reads 0
     - Restart run: a ``PORT_COMMAND`` write followed by reads and writes of every other register, with
       the other ports' lanes unchanged. ``make restart-trace-compare``
   * - E4
     - A 100GbE port stopped after an odd number of slots keeps 32 bits per lane. Restarted and enabled,
       it sends them ahead of codeword 0, which then starts at bit 32 and is misframed
     - serious
     - A restart of a stopped port empties the lanes it owns and clears its half-word phase
     - Restart run: disable, restart and enable a 100GbE port after an odd and an even number of slots,
       and a 50GbE port beside a running neighbour
   * - E5
     - A pending flag built from a spare flop keeps the spare's name, while the synthesized RTL names
       the register otherwise, so the equivalence proof has an unpaired register on each side
     - serious
     - Until release 1.2 no register was added, and the request was made from the existing access
       registers. From release 1.3 the request is a register on spare flops, decided one cycle early
       (row M6), and the ECO writes the pairs of spare flops and register bits that the proof uses
       (row M7)
     - ECO run, equivalence step, sign-off of the restart revision
   * - E6
     - The context table gave slot index, codeword count and marker flag as read at G, while the restart
       text read them with ``win`` in the cycle before. The two readings differ by one grant
     - minor
     - The slot pipeline gains the decision cycle G-1, and the table reads, updates and writes these
       fields in G-1
     - Restart run: restart writes in each cycle between two grants of a 100GbE port
   * - E7
     - Two restarts of one port, the first while it drains and the second after it stopped. The
       specification said the second had no further effect, but it empties the FIFOs and clears the half
       phase. With a whole codeword granted in between, the second cuts nothing
     - serious
     - The row now treats the second write as a single restart of the port as it is then, with the
       three outcomes
     - Restart run, cases: a restart written right after the disable and again once the port has
       stopped, and pairs of restarts of a running port with the second after the fresh codeword. The
       first of the pair already finds the port stopped. Run ``restart_reset_route``: 13 restarts of
       draining ports after a register-port reset, a 100GbE port restarted again once stopped
   * - E8
     - ``reg_rst_n`` after the access but before ``reg_ack``, with ``reg_req`` held. After the reset the
       request is passed on again, and the restart is made twice
     - serious
     - The interface asks the requester to drop ``reg_req`` while ``reg_rst_n`` is low, and gives the
       outcomes with and without that
     - Requests run (``+test=restart_requests``): a register-port reset stepped by 0.7 ns through 24
       open ``PORT_COMMAND`` writes of ports 0 and 3, with ``reg_req`` dropped in the reset and with it
       held, and the restarts that each receiver finds counted against the two outcomes
   * - E9
     - Whether ``reg_rst_n`` resets the held write, address and data was not stated, so an abandoned
       write might turn into a restart
     - minor
     - Stated that only the handshake, ``reg_ack``, ``reg_rdata`` and the acknowledge synchronizer are
       reset, and that the held fields change only with a new request. No RTL change
     - Restart run, case: a register-port reset stepped through open ``MARKER_SPACING`` and
       ``ERRORED_FRAMES`` writes whose data has bits 5 to 0 set, with no restart seen on a running port
   * - E10
     - A port enabled but not yet armed counts as stopped, so a restart empties its FIFOs, which was
       taken to drop granted slots
     - none
     - Not a fault. A port that is not armed has no slot granted and none in flight, since only an
       armed port is granted slots and a port that was granted one returns to idle only after its last
       whole word. The reason is added to the text
     - After complete handshakes the register port can't reach the cycle that arms or stops the port or
       idles the group, and ``restart_checks`` of ``make restart-bench`` asserts that no restart falls
       there unless a register-port reset came in the 28 cycles before it. Run ``restart_grants``:
       restarts at the next access before and after each of these. Run ``restart_reset_route``: a
       register-port reset abandons the disable, and the restart that follows at once is stepped over
       the stop of 50GbE port 3 and of 100GbE port 0 and over the group going idle. The arming cycle
       stays out of reach. The bounds on stop, arming and idle after a change of ``port_enable`` (14,
       6 and 16 cycles) are asserted by the calendar's unit bench. Restart run, case: stopped ports
       restarted and then enabled
   * - E11
     - The lane rule said every lane starts with codeword 0, which a base resume and a restart of a
       draining port contradict
     - serious
     - The rule holds after reset, a group idle or a restart of the stopped port. Otherwise the lane
       resumes its bit stream, and the interface gives its first word
     - Base run ``resume``. A restart of a draining 100GbE port after an odd number of slots, then an
       enable, is not tested: after complete handshakes the port has stopped before the restart's
       access, and ``restart_reset_route`` restarts a draining port again once it has stopped
   * - E12
     - The meeting table did not say which synchronizers take ``rst_n``, and mixed impossible cases with
       possible ones
     - minor
     - The core reset holds the request synchronizer, ``captured`` and ``acknowledge``, and the register
       port's side takes ``reg_rst_n`` only. Impossible cases say "Cannot occur"
     - Restart run: access in the first cycle after each reset ends, and ``rst_n`` during an open
       ``PORT_COMMAND`` request
   * - E13
     - The slot pipeline had lane words leave from G+7, the restart table put the word on ``lane_data``
       at G+8, and the bounds A+10 to A+18 hung on the difference
     - minor
     - The RTL registers the word read at the tick, so the slot pipeline now gives the tick at G+7 and
       ``lane_data`` at G+8, once. The bounds are derived from it, A+10 to A+18 at 50GbE and A+10 to
       A+16 at 100GbE
     - Restart run, case: cycle of the fresh codeword's first word checked against these bounds at every
       slot index
   * - E14
     - The arming cycle after an enable was not given, so the outcome of an enable followed by a restart
       could not be predicted
     - serious
     - The specification gives arming at the next start tick after ``port_enable`` rises, within eight
       cycles, and no grant before it. The interface gives the enable-then-restart outcome
     - Requests run (``+test=restart_requests``): restarts of stopped 100GbE port 0 written right after
       its enable at 17 steps of a core cycle, after odd and even numbers of slots, with the kept half
       word checked by the receiver. A checker bound in ``make restart-bench`` asserts arming within
       seven cycles of the enable and no restart before it
   * - E15
     - A restart between two codewords was said to change only the marker group, but the group is
       inserted, the codeword takes 4 or 20 fewer blocks and every later block moves
     - serious
     - Reworded, with a row in the frames table. Every frame is delivered when the receiver takes the
       inserted group as codeword 0
     - Restart run: restart at slot index 0 of a 50GbE and a 100GbE port, in and out of a marker
       codeword
   * - E16
     - Two restarts of a running port 30 or more cycles apart cut the fresh codeword as well, and the
       receiver sees two marker groups
     - serious
     - The receiver rule covers a marker group before the expected end of a codeword, and the frames
       table covers the second cut codeword
     - Restart run, case: two writes to one running port back to back, with frames lost only as the
       interface allows. One port and one speed only
   * - E17
     - The access address is bits 7 to 2 of ``reg_addr``, so byte addresses 0x10 to 0x13 all restart,
       which was not stated
     - minor
     - Stated in the specification and as a meeting case
     - Restart run, case: restarts written at byte address 0x13
   * - E18
     - Whether the reserve of a stopped port counts the half word that the restart empties was not
       stated
     - minor
     - Stated that the reserve is loaded afresh at arming and never counted the half word, and that the
       half phase is cleared with the FIFO. No RTL change
     - Restart run, case: a stopped 100GbE port restarted after odd and even numbers of slots and enabled
       again beside running ports, with every lane word checked by the receiving model

Metal-only restart
------------------

For release 1.3 the restart revision became a metal-only change of the base on spare cells placed in
the base for it (specification, Restart revision, Request and Construction). A reviewer who had only
the specification with this plan worked through it for failing cases and ran nothing. Rows M1 to M16
are the findings, with the test or run that now settles each, or the reason it stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The six ``restart`` flops are x1 spares at the register file, and their outputs, the new clears
       and the lane logic run unbuffered to the calendar and the distributor, where a buffered tree used
       to drive the leaves. The timing argument covered gates, not these wires
     - serious
     - The new logic is built in the region of the registers that it clears, so no path leaves a region
       and comes back; a spare BUFx4f next to the driver takes every load more than 45 um away and every
       load of a spare gate with more than eight; spare inputs on base nets read the nearest copy of
       the signal in the base's buffer trees. On the first plan, without these, the global routes read
       -353 ps on a lane clear that crossed between the regions three times
     - Restart revision's slack and electrical checks (``signoff run ... --only slack,electrical``),
       recorded in ``runs/2026-12-21-metal-only-restart.rst``, and the whole sign-off
   * - M2
     - The copies of the gate that joins the clear with the core reset add fifteen loads to the core
       reset and to ``group_idle``, far from their drivers, and the whole leaf net is rerouted
     - serious
     - The copies read the reset from the nearest copy in the base's tree; repeaters as in M1
     - As M1; the ECO log lists each repeater and each input moved to a nearer copy
   * - M3
     - Hold on the short decode path into the ``restart`` flops, whose clock comes from any nearby leaf
     - serious
     - No fix in the plan; the path is timed like every other
     - Hold at FF in the restart revision's slack check, as M1
   * - M4
     - The request fields reach six flops that keep their spare names: the crossing's bound may not
       apply to them, and a glitch of the decode while the fields change would restart a port
     - serious
     - The constraint names the request registers as the start and the core clock as the end, so it
       holds any endpoint. The decode's data input must be a tree of AND-type gates, the conjunction of
       its inputs, that reads the synchronized request, ``captured``, ``acknowledge`` and the core reset:
       any of them low holds it at 0 through every gate on its way
     - Crossings check of the restart revision; ``scripts/check_decode.py`` on the mapped decode, which
       ``make test-check-decode`` shows failing on an XOR, a missing qualifier and a net reached twice
   * - M5
     - A spare flop behind the configuration registers' clock gate, or on ``reg_clk``, would never load
       in the cycle before an access
     - serious
     - The ECO takes only spare flops whose clock pin traces to the ``clk`` port through buffers and
       inverters alone
     - ECO run: the choice is logged per bit; the register port's two ``reg_clk`` spares are never
       taken
   * - M6
     - The early ``restart`` register rests on how ``captured`` and ``acknowledge`` fall and on the
       address bits compared; the equivalence run compares against the patched RTL and can't show it
     - serious
     - None needed: the register is proved against the access-cycle form
     - ``make restart-decode-proof``: the register file with the register against the same file with
       the access-cycle decode, proved equal from reset with every input free after it (reset, the
       request, its fields and the handshake in any cycle). ``make test-restart-decode-proof`` shows
       the proof finding a register that forgets ``captured``. Both run in CI
   * - M7
     - Pairing the spare flops with the RTL's register by function can pick the wrong bit; unmatched
       spares, the scan-mode constraint and the base-against-revision claim are not shown
     - serious
     - The ECO writes the pairs (``restart_registers.txt``), and the proof's copy of the netlist gives
       the spare flops the register's names. Scan enable is held low, as in every proof of the block
     - ``make restart-equivalence``: both proofs equivalent. ``make test-restart-equivalence``: with two
       flops' data inputs swapped the step refuses the netlist, but its proof ends undecided at its
       budget (exit 2), not with the difference, since a difference needs a whole register access from
       reset. The revision against the base with no restart rests on ``make restart-trace-compare``,
       not on a proof
   * - M8
     - Routing on the frozen base may move the base's wires, clock nets among them; new long nets may
       break antenna rules; only a full extraction covers the base's paths
     - serious
     - Fill means filler cells, which have no pins. Sign-off extracts the whole block, and its frozen
       check holds the clock tree and the base layers
     - Restart revision's frozen, drc, lvs, routing, parasitics and slack checks; the ECO's
       ``nets_rerouted`` against the nets that it touched gives the neighbours that the router moved
   * - M9
     - The counts per region and kind were asserted from an earlier base
     - must test
     - ``make restart-spare-need`` counts the need on the base at hand, the ECO logs any spare taken
       outside its cell's region and writes the inventory left
     - Counts in ``runs/2026-12-21-spare-plan.rst``
   * - M10
     - A restart in the cycle whose tick reads a draining 100GbE port's last whole word keeps the half
       word, unlike the promise for a stopped port
     - must test
     - None: the port counts as running in cycle A, as the specification's rule says
     - Not tested. The locked testbench can't place the access on that tick (row E11)
   * - M11
     - The load and wire of the spare ties that take the disconnected buffers' inputs
     - minor
     - None
     - Electrical check of the restart revision
   * - M12
     - A restart mid-frame drops the frame's tail with no error, and ``reg_ack`` may come before the
       fresh codeword leaves the pins
     - minor
     - As the interface document's Port restart states
     - Restart run, as rows E15 and E16
   * - M13
     - The half-word clears were given as six where the copies imply three, and the grid sets as 19
       spares where the table gives 17
     - minor
     - Three half-word clears (ports 0, 2, 4); 17 spares and two ties a set
     - ECO log: 15 classes, pins moved per class
   * - M14
     - A leaf of the group idle that reaches a scrambler or other per-port state would make the restart
       reset it
     - minor
     - The ECO sorts leaves by the registers that their cones reach, and fails unless every moved pin
       reaches registers of one class
     - ECO run (its own check), equivalence step
   * - M15
     - The six spare flops now capture a function of the request fields in capture mode, so the base's
       patterns no longer hold for them
     - minor
     - None
     - Not run: the project has no test patterns; the scan flush (``make restart-scan-check``) passes
   * - M16
     - A later metal-only change has no ``reg_clk`` flop, no spare clock gate or enable flop, fewer
       3-input gates in the grid, and needs this revision's layout as its base
     - minor
     - Two ``reg_clk`` spare flops beside the register port. The ECO writes the spare inventory left
       (``spare_inventory.txt``), and the integration notes say how a later change uses it
     - Inventory in ``runs/2026-12-21-spare-plan.rst``

Compact outline
---------------

The compact outline's floorplan (specification, Floorplan, Compact outline) was reviewed twice by a
reader who had only the specification with the plan and ran nothing. The first plan kept the full
size's four columns of context macros, parted at the core's middle by a 4 um crossing; rows C1 to C11
are its findings. Trial layouts then changed the plan to one column a bank (``runs/2026-12-22-compact-floorplan.rst``),
and rows D1 to D11 are the findings on that version. Each row gives the test or run that settles it,
on the compact layout of ``runs/2026-12-22-compact-signoff.rst`` unless the row names a later
release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The sizes table gave the compact core 587 rows, which is the die's height; the core is 571. A
       start of 60.1% fails a check held to 60%
     - minor
     - The table gives the core's rows apart from the die's (570 and 586 since release 1.6); the
       floorplan check holds the start to 59.5 to 60.5%
     - Floorplan check: 59.85% on the release 1.6 build
   * - C2
     - Placement at a density of 0.70 has little room above the start once the channels are blocked
     - serious
     - One column a bank frees 32 um of the core's width; the 2 um gaps lie inside the macros' keep-outs
     - Global placement ended at its overflow target; 62.6% final utilization on the release 1.6 build
   * - C3
     - The region east of the banks shrinks by 24% and the fold overflows global routing there
     - minor
     - Padding of three sites on the loop's cells; one column a bank
     - Release 1.4.1's global routes ended with no edge over capacity, the busiest tile using 54.9% of
       its horizontal tracks (congestion map). Release 1.5's end with one edge one track over, which
       detailed routing closed
   * - C4
     - The crossing adds about 15% of the tracks across the columns, and the overflow moves to the
       mouths of the pin channels rather than going
     - serious
     - Seen in the trials: a crossing left 3 to 11 edges over capacity in four columns. One column a
       bank with 2 um gaps cleared it
     - Trials table in the floorplan record
   * - C5
     - A grid set of spares lands in the crossing
     - serious
     - Spares are placed only on free sites outside macros, their halos and blockages, nearest first
     - Floorplan check: no cell within 1.5 um of a macro; the crossing's blockage holds no cell
   * - C6
     - 1 um and 4 um spacers are off the M4 track grid, so pins of the middle macros are off track
     - minor
     - None needed: the macro placer puts every macro's origin on the M4 grid (all 14 context macros
       at the same track phase in the DEF)
     - Sign-off ``drc`` and the router's pin access
   * - C7
     - Static drop rises 1.23 times on average with the power density
     - minor
     - None
     - Sign-off ``ir``: 1.43% on VDD, 1.62% on VSS (limit 3%) in release 1.6's run at cf89c20
   * - C8
     - The 320-bit bus to the fold crosses the banks in the loop's cycle
     - minor
     - None
     - Placed setup at SS +43.9 ps on the release 1.6 build; release 1.6's run at cf89c20 read +38.7 ps
       at SS and +11.7 ps hold at FF
   * - C9
     - The staging columns have no crossing and 25% less open core beside them
     - minor
     - None
     - No edge over capacity beside them; setup as C8
   * - C10
     - Spare windows may lack free sites, and the need must be recounted on the compact base
     - minor
     - The need was recounted: 103 cells as on the full size, and 7 repeaters beside the distributor,
       against 12 spare buffers there, so the compact outline holds 16
     - ``make restart-spare-need``; spare record
   * - C11
     - Nothing in the plan acts on the port skew, yet the goal is 34.4 ps
     - serious
     - The register files' clock pins stay on the clock net for the tree builder
       (``runs/2026-12-22-clock-port-skew.rst``)
     - Release 1.6 at cf89c20: layout check 7.1 ps at SS, 6.8 ps at FF; sign-off ``clocks`` 7.1 ps at
       SS, 5.9 ps at FF
   * - D1
     - The pin edges face logic with no channel, and escapes take up to 57% of M4 there
     - minor
     - None beyond the 2 um gaps
     - No edge over capacity; tightest area at the residue pin edge, 119% of what detailed routing can fill
   * - D2
     - Repeaters land in the 2 um gaps and in the slot between the two columns
     - minor
     - None needed: both lie inside the macros' 1.5 um keep-outs
     - Floorplan check: no cell within 1.5 um of a macro
   * - D3
     - The 2 um and 4 um spacings and the centring offset are off the M4 grid
     - serious
     - As C6
     - As C6
   * - D4
     - The 11.3 um strip below the banks holds the clock root, resets, register port and calendar control
     - minor
     - None
     - Setup and hold as C8; global routing as C3; ``clk`` latency 219.2 ps at SS in release 1.6's run
       (full size 244.1)
   * - D5
     - Spare windows near the banks keep only slivers, and the grid's west column lands on the staging
       macros
     - minor
     - Spares move to the nearest free sites
     - The restart took no spare outside its home region; its farthest spare was 99.8 um from the
       cell it replaces
   * - D6
     - 1,107 register-file write inputs need hold, 1,100 to 3,300 buffers against 3,000
     - minor
     - None
     - Layout check of release 1.6: 1,789 hold buffers, 8,245 cells added
   * - D7
     - The east branch of the tree crosses the banks and may run late, and several register-file clock
       pins may share a leaf
     - minor
     - As C11
     - As C11
   * - D8
     - Padding of three sites at 0.70 leaves the placer less room than the full size had
     - minor
     - None
     - Global placement ended at its overflow target; placed setup as C8
   * - D9
     - The loop's and the residue's words spread along 131.6 um of pins
     - minor
     - None
     - Setup as C8
   * - D10
     - The context macros' power over 14.2 by 131.6 um is 1.74 times the full size's density, and only
       2.6 M7 straps cross the pair
     - serious
     - None
     - Sign-off ``ir``: 1.43% on VDD, 1.62% on VSS (limit 3%) in release 1.6's run at cf89c20
   * - D11
     - A base closed at zero overflow leaves the metal-only restart little room
     - minor
     - None
     - Compact restart of release 1.6: 214 nets rerouted by sign-off's count, no cell added, 0 DRC
       violations, setup +39.1 ps at SS
