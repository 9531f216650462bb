First whole sign-off run
========================

The first whole run of the sign-off command took the layout of commit 38d1530 (RTL c21697c with the
constraints of 58d97fd and the clock-tree and routing flow), built in a clean worktree by ``make
final`` in 4 minutes, and ran ``signoff run signoff/oberalp_tx.toml -j 6``. It gives the list of open
items; nothing in it was waived.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass; coverage took 25 minutes of the run
   * - gatesim
     - pass, every run on the synthesized and the final netlist from three random starts and all ones
   * - size, placement, grid, macros, lvs, equiv, electrical, parasitics, corners, power
     - pass
   * - slack
     - pass, all 48 items in both modes at every corner; parity loop +21.2 ps at SS, hold +15.1 ps at FF
   * - structure
     - fail: 16 unread inputs of the register port (address bits 1 and 0, and write-data bits that no
       register takes), now listed with their reason
   * - crossings
     - fail: the reset synchronizers' test bypass, and ``scan_in`` named in a static entry that its input
       delay already times (now taken out)
   * - rtl
     - fail: residue-bank register files 5 and 6 are only in the final netlist
   * - routing, drc
     - pass, no router or DRC marker
   * - ir
     - fail: VDD drops 6.83% and VSS 5.52% against 3%, worst at the context banks
   * - constrained (in the early run of the same constraints)
     - fail: shift mode's reset pins timed for setup with hold cut, since fixed in ``shift.sdc``

The crossing failure comes from synthesis: it folded the bypass ``test_mode ? reset_n : second`` into
the logic behind it with a term that ANDs the raw pin, so under the functional mode's case analysis
``reg_rst_n`` still reaches 1,858 flops' reset logic without passing the synchronizer. In the netlist
the register port's reset logic reads ``reg_rst_n`` through a single AO-type gate together with the
synchronizer's output. The bypass must be kept apart as a cell of its own.

The two residue register files are kept by synthesis (``-keep_macros``) so that the floorplan holds
all nineteen, but the residue uses 209 of the bank's 322 bits, so the RTL reading drops them. The plan's
marker count, or the scrambler state, would give them a use.

The IR figure is the drop from the block's M8 strap pins at the typical corner's 248 mW, with the
register files' power taken from the specification. The grid's straps were set for routing, not yet
for drop.

The sdc and exceptions checks passed. The constrained check failed on the shift mode's reset pins, as
the early run did, which the later constraints fix. The clocks check failed twice: the clock-pin slew
at the typical corner reached 96 ps against 60 on 446 of 18,318 pins (worst at
``u_frame_stage.holdover``), and 130 of 18,251 port registers lay up to 50.6 ps from the mean arrival
against 44.4 ps (worst at ``u_rs_encoder.remainder``). Both point at the clock tree's leaves, whose load
and skew the builder held on its own estimate, not on the routed wires::

    fail port_skew/func/SS/clk: 0.050563 ns (at most 0.04444), u_rs_encoder.remainder[947]/CLK at 0.3678, mean 0.3172
    fail slew/func/TT: 96.106 ps (at most 60), u_frame_stage.holdover[949]/CLK; 446 of 18318 pins over

The run ended ``SIGNOFF FAIL``: 22 checks passed, and rtl, structure, crossings, ir, clocks,
constrained and record failed (record because no ``runs/signoff.csv`` exists yet; the run was not made
with ``--record``). Frozen, antenna, rebuilt, levels and faults had nothing to judge.
