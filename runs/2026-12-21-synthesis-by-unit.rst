Synthesis by unit for the restart revision's proofs
===================================================

Release 1.1 left the restart revision's sign-off equiv check open: run to its end it left 4,650 register
next states undecided, all CRC, parity and scrambler state in units that the restart patch does not
touch (``2026-12-21-restart-equiv.rst``). Synthesis was flat, so the patched RTL's synthesis built those
XOR trees anew, and the check's SAT sweep could not match two wide trees grouped differently.

Change
------

The restart patch changes the slot calendar, the distributor, the register file and the top. Synthesis
now builds the ingress, the staging buffer, the frame stage, the transcoder, the context store and the
encoder apart, each once and with the ports of its RTL (``SYNTH_KEEP_UNITS`` in ``flow/flow.mk``); the
calendar, the distributor, the register file, the register port and the top stay flat. The restart
revision's synthesis keeps the base's border times for the kept units (``SYNTH_BORDERS``), so that a
unit whose RTL is unchanged sees the same budgets at its ports. The netlist for layout is still written
flat, and every register keeps its RTL name. The context store and the encoder stay two units: the
loop's placed slack did not need them joined (below).

Cone comparison
---------------

``make restart-cones`` compares the two revisions' netlists cone by cone (``scripts/compare_cones.py``):
each register, register-file and output-port input is traced back to its unit's ports, register outputs
and register-file outputs, with buffers passed through and drive strength and threshold flavour left
out. A cone is the same when both netlists build it from the same cells joined the same way. At
536f692::

    unit                            same  differ  before   after
    (top)                           3738       3       0       0
    context_store                   5645       0       0       0
    frame_stage                     8771       0       0       0
    ingress                         1800       0       0       0
    ports                            444       0       0       0
    rs_encoder                      3672       0       0       0
    staging_buffer                 11176       0       0       0
    transcoder                      3486       0       0       0
    u_core_reset                       8       0       0       0
    u_distributor                   4362    2498       0       0
    u_register_file                  130     119       0       0
    u_register_port                  121       5       0       0
    u_register_reset                   8       0       0       0
    u_slot_calendar                  395     379       0       0
    all                            43756    3004       0       0
    compare_cones: every end point of ingress,staging_buffer,frame_stage,transcoder,context_store,rs_encoder is the same

End points here are pins (D, SI, SE and the register files' inputs), so the counts are larger than the
equivalence record's count of register and register-file cones. With flat synthesis, 15,876 of 20,515
of those had differed. The three top-level end points that differ are the ingress's ``port_enable`` inputs,
which the changed register file drives; the register port, which is flat and unchanged, differs in 5
cones that read the register file. ``make test-restart-cones`` turns the first XOR2 of the staging buffer into an
XNOR2 in a copy of the restart netlist and sees the comparison fail (``staging_buffer: 8 end points
differ``).

Cost
----

Synthesis, by its own estimate of the layout:

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Area, um2
     - Clock miss by the estimate
   * - Flat, base (release 1.1)
     - 108,891
     - 18,301
     - 19,292.6
     - 31 ps
   * - By unit, base
     - 113,498
     - 18,309
     - 19,513.8
     - 13 ps
   * - By unit, restart revision with the base's borders
     - 113,546
     - 18,309
     - 19,537.9
     - 93 ps, calendar
   * - Flat, restart revision (release 1.1)
     - 108,766
     - 18,301
     - 19,325.8
     - 35 ps

The restart revision's synthesis is not laid out: its logic enters the layout by the ECO. Its worst
estimated path runs from the register file's ``pair_mode`` into the calendar's ``sooner`` compare.

Placement, judged by ``make placed-loop`` with release 1.1's layout settings (its floorplan then grew
with the netlist's area, to 264.87 by 176.58 um):

.. list-table::
   :header-rows: 1

   * - Build
     - Remainder to remainder, SS
     - Selects into the loop, SS
     - Placed cells, area
   * - Flat (release 1.1)
     - -26.9 ps
     - +10.9 ps
     - 120,325, 19,114 um2
   * - By unit
     - -9.9 ps
     - +23.5 ps
     - 123,226, 19,258 um2

The loop came out 17 ps better, within the 5 ps that the change was allowed to lose, so the by-unit
synthesis is kept. It costs 4.2% more cells and 1.1% more area at synthesis, 2.4% more placed cells.
The outline is now the specification's, fixed (``2026-12-21-area-recovery.rst``).

Proofs
------

On trial layouts built with the recovered flow (``2026-12-21-area-recovery.rst``), before the release
run:

- ``make equivalence`` (RTL to the synthesized netlist, then to the placed one): passed, 114 s.
- ``make restart-equivalence`` on the ECO of the restart revision: both proofs equivalent, 120 s.
- ``signoff run signoff/oberalp_tx_restart.toml --only equiv`` on that ECO layout: ``PASS equiv 6 of 6
  items passed, 106 s``, with a note that nothing failed under the pending row. The row was removed, and
  the revision's ``patience`` went back to 3.

The release run's figures are in ``2026-12-21-release-1.2-signoff.rst``.
