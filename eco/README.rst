Restart revision
================

The restart revision adds the PORT_COMMAND restart to the frozen RTL. The RTL in ``rtl/`` stays as
frozen, so ``make`` still builds the base revision, and the change is kept here as patches that the
build applies to a copy.

Files
-----

============================= =============================================================
File                          Contents
============================= =============================================================
``restart-rtl.patch``         The RTL change, for ``patch -p1`` on ``rtl/*.sv``
``restart-bench.patch``       The testbench change, for ``patch -p1`` on ``tb/*.sv``
``restart_spare_logic.sv``    The change's new logic in terms of the base layout's nets, which
                              synthesis maps onto the spare kinds for the metal-only ECO
``restart.mk``                The make targets of the revision, included by the Makefile
============================= =============================================================

The RTL patch holds the restart request in a register of the register file, decided in the cycle
that loads the access registers from the same request fields, so that it is high in the access cycle
alone, and removes the request and strobe registers that nothing read. The slot
calendar clears the codeword fields of each port it names, and the half-word phase only when the
port is stopped. The distributor empties a lane when the port that owns it is restarted while
stopped (in 100GbE mode the even port of the pair owns both lanes).

Targets
-------

Every target builds in ``RESTART_BUILD``, ``build/restart`` by default. The ECO and what follows it
(``restart-final``, ``restart-equivalence``, ``restart-spare-need`` and the layout checks) build the
restart layout of the outline that ``OUTLINE`` names: ``build/restart`` for the full size and
``build/compact_restart`` for ``OUTLINE=compact``, each on its own outline's base. The patched RTL, its
synthesis and the spares' new logic are the same for both outlines.

========================== ================================================================
Target                     Result
========================== ================================================================
``restart-src``            The patched copy of ``rtl/``, ``models/`` and ``tb/`` in ``src/``
``restart-synth``          Synthesis of the patched RTL in ``synth/``, as the base's, with the
                           base's border times for the units built apart
``restart-cones``          The two revisions' netlists compared cone by cone; fails unless the
                           units that the patch leaves alone have the same cells in both
``restart-unit``           The calendar's unit bench on the patched calendar, with no restart
``restart-trace-compare``  Lane traces of the sustained workload against release 1.5's RTL (f3f971c)
``restart-bench``          Every testbench run on the copy
``restart-spare-need``     What the change needs as a metal-only ECO, by spare kind and region,
                           counted on the routed base with no spare taken
========================== ================================================================

The ECO itself (``flow/eco.tcl``, targets in ``flow/eco.mk``) is a metal-only change of the base's
final database: the new logic and the ``restart`` register take spare cells of the base, the base
cells that it frees are disconnected and tied in place, and only wires and vias change. The
specification's Construction section gives the plan.

The copy is made again only when the content of its inputs changes (the tree's design files, the
patches and ``restart.mk``), and synthesis only when the patched RTL, the constraints, the
synthesis script or the base's border times change. Both patches must apply with no fuzz.

The copy's ``design.json`` names every file from the project root, as sign-off reads it, so the
sign-off configuration of the revision names ``build/restart/src/design.json`` and runs from the
root like the base's. The sustained workload writes no restart, so its lane traces must equal the
release's.
