Restart ECO on the routed base
==============================

The restart revision was built by a functional ECO on the base's final database
(``results/asap7/oberalp_tx/base/6_final.odb``, the layout of the third whole sign-off run).
``make restart-equivalence`` ran ``flow/eco.tcl`` as a flow stage, the base flow's final report and
GDS merge on its result, the synthesis of the patched RTL and the two equivalence proofs. The clock
tree, the ports, their pins and the outline were left as they were. Two builds of commit 99505f1 gave
the same DEF, byte for byte.

Change
------

In the base netlist the clear of the codeword fields, the half-word phase and the lane pointers is
``reset || group_idle``, made from the QN net of ``u_register_file.group_idle`` (``_018078_``) and a
shared gate ``_144353_`` (``!reset && !group_idle``). The script traced the fan-out of that net, through
its buffer trees, to the cleared registers and sorted each leaf pin by the registers its cone reaches.

.. list-table:: Leaf pins of the shared clear nets
   :header-rows: 1

   * - Net
     - Calendar fields (ports 0 to 5)
     - Half phase (0, 2, 4)
     - Lanes (0 to 5)
     - Other loads
     - Mixed
   * - ``_018078_`` (group idle QN)
     - 4, 5, 4, 5, 5, 3
     - 1 (port 2), 1 (port 4)
     - 19, 19, 6, 4, 2, 4
     - 85 (scrambler, frame stage, register file, one scan input)
     - 3 gates
   * - ``_053819_`` (reset or group idle, inverted)
     - 7, 4, 6, 6, 6, 4
     - 1 (port 0)
     - 8, 7, 8, 11, 12, 10
     - 7 (scrambler, ``map_refused``)
     - none

Three gates reach more than one class: ``_144353_`` (every class and the scrambler), ``_171071_``
(calendar and half phase of port 2) and ``_171092_`` (the same of port 4). Each was copied once for
each class it serves, and the original kept the loads that stay on the group idle. In all, 177 leaf
pins were moved to per-class clears, and each moved pin's cone was checked to end only at the
registers of its class. Six buffers of the old trees were left without loads and removed.

The new logic decodes ``restart[p]`` from ``captured``, ``acknowledge``, ``access_write``,
``access_address`` and ``access_data[5:0]``, makes ``group_idle || restart[p]`` for the calendar,
``group_idle || (restart[p] && !counting[p])`` for the half phase and the even lanes (with
``counting[p]`` from ``state[p]``), and selects the owner's term for the odd lanes by ``pair_mode``.
The decode took 11 spare cells beside the register file, and the other cells were placed beside
their loads and legalized with every other cell locked.

Results
-------

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Base
     - Restart
   * - Cells added (new logic, copies, inverters, one repair buffer)
     - 
     - 73
   * - Spare cells used
     - 
     - 11
   * - Cells moved
     - 
     - 0
   * - Cells resized by repair
     - 
     - 4
   * - Cells removed
     - 
     - 6
   * - Nets rerouted (sign-off's frozen figure; 134 touched by the script)
     - 
     - 149
   * - Setup, func, SS (sign-off)
     - +28.2 ps
     - +28.2 ps
   * - Hold, FF (sign-off)
     - +11.6 ps
     - +11.6 ps
   * - Setup and hold on the global routes, before repair
     - +18.7 / +11.6 ps
     - -59.6 / +11.6 ps
   * - Setup and hold on the global routes, after repair
     - 
     - +18.7 / +11.6 ps

On the global routes the new lane clears missed setup by 59.6 ps, because the per-class gates drive
long nets from the register file to the distributor. ``repair_design`` added one buffer, and setup
repair with ``-few_cells`` resized four cells (``u_core_reset.u_bypass`` from AO21x2 LVT to SLVT among
them). Hold needed nothing. Detailed routing of the touched nets closed with no violation, and
``check_antennas`` found none.

A first proof failed because the odd lanes' owner select had its AND-OR pins paired wrongly (mode
with its own complement). The proof named ``lane_fifo[1].read_half`` and the gate, and the pin order
was corrected.

The equivalence step proved the patched RTL equal to its synthesis, and that netlist equal to the
ECO's. ``signoff run signoff/oberalp_tx_restart.toml --only frozen,equiv,slack`` passed frozen and
slack, with the same worst slacks as the base's second whole sign-off::

    eco: cells added 73, moved 0, resized 4, removed 6, spares used 11
    PASS  frozen       5 of 5 items passed, 261 s
    figures: cells_added=73 cells_removed=6 cells_resized=4 cells_moved=0 nets_rerouted=149
    PASS  slack        48 of 48 items passed, 1056 s
        pass setup/func/SS: 0.028217 ns (at least 0), u_ingress.held[12]$_SDFF_PP0_/QN to u_ingress.held[5]$_SDFF_PP0_/D
        pass hold/func/FF: 0.01163 ns (at least 0), reg_wdata[14] to u_register_port.request_data[14]$_DFFE_PP_/D

Sign-off's own equiv check, run alone on this layout, ended at its time-out after 32 minutes, where
the base's takes 2::

    ERROR equiv        4 of 6 items passed, 1904 s
        pass outputs: 428 of 428 outputs proved equal to the synthesised netlist
        error registers: 18276 of 18310 registers' next states are undecided
        pass clocks: 18301 of 18301 registers' clocks and edges proved equal to the synthesised netlist
        pass resets: 18301 of 18301 registers' resets and sets proved equal to the synthesised netlist
        error macros: 400 of 2214 macro inputs are undecided

Resynthesis of the patched RTL rebuilt logic far from the change: it has 25,171 XOR2 and 4,454 XNOR2
cells against the base's 24,423 and 5,243, and shares only 47,551 of its 108,766 cell names with the
base's netlist. Trial syntheses showed why. The patched RTL with the restart tied to 0 gives the
base's netlist exactly, while the restart into the calendar alone, or into the distributor alone,
each moves more than half of the cell names. The sweep must therefore match the parity and scrambler
trees by structure, where they were built differently. The check stands in the pending list with a
'tool:' reason, and the equivalence step, which proves the same pair, stands in for it.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ECO stage (trace, edits, placement, repair, routing, fill)
     - 27 s
   * - Final report and extraction
     - 14 s
   * - GDS merge
     - 22 s
   * - Synthesis of the patched RTL and both proofs
     - about 4 minutes
   * - Sign-off frozen check
     - 4 minutes
   * - Sign-off slack check
     - 18 minutes
   * - Sign-off equiv check
     - time-out after 32 minutes, undecided (the base's takes 2)

Not checked here
----------------

This run checked the ECO with the frozen, slack and equiv checks of sign-off and the equivalence
step. The whole sign-off of the revision, with the project's layout, scan and reset checks, is
``2026-12-21-restart-signoff.rst``.
