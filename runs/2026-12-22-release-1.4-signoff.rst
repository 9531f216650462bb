Release 1.4: one whole sign-off of all four configurations under the release bars
==================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean worktree of commit a85d8b3 beside the
project's checkout, with ``build/`` linked to an empty folder under ``/var/cache``. The target builds
and judges the full-size base and restart revisions, then the compact base and restart revisions, each
from synthesis to GDS, with the project's layout, scan and reset checks after each sign-off. It started
at 09:40 and took 4 hours 10 minutes 43 seconds, with exit 0 and a peak resident memory of 22.2 GB.
Nothing else ran on the machine meanwhile but reading of logs and editing of documents.

Before it, ``.ci/run`` passed on a clean clone of a85d8b3 with an empty HOME: ``9 passed, 0 failed``
in 1,008 s (16 minutes 48 seconds), the compact outline's placement, floorplan and scan check and
early sign-off included (``SIGNOFF PARTIAL oberalp_tx_compact (not signed off): 4 passed``, as an early
run gives).

Verdicts::

    SIGNOFF PASS oberalp_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oberalp_tx_restart: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS oberalp_tx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oberalp_tx_compact_restart: 31 passed; not applicable: antenna, rebuilt, levels

Every layout, scan and reset check of the four passed (``check_layout: passed``, ``SCAN PASS``,
``RESET PASS``).

Figures as sign-off gave them in this run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS (ps)
     - Hold FF (ps)
     - Power (mW)
     - Die (um2)
     - Wire (um)
   * - ``oberalp_tx``
     - +34.3
     - +10.9
     - 246.25
     - 46,200
     - 1,129,400
   * - ``oberalp_tx_restart``
     - +34.1
     - +10.9
     - 246.26
     - 46,200
     - 1,131,600
   * - ``oberalp_tx_compact``
     - +34.0
     - +12.3
     - 243.92
     - 37,683
     - 1,088,900
   * - ``oberalp_tx_compact_restart``
     - +21.7
     - +12.3
     - 243.93
     - 37,683
     - 1,090,900

The compact base's layout check: 122,067 cells (SLVT 3.8%), core 36,023 um2 at 62.4%, 7,925 cells
added by the layout steps of which 2,048 hold buffers, 663 spares and ties; port skew of ``clk`` over
all 18,282 registers 8.6 ps at SS and 8.7 ps at FF (goal at most 34.4 ps). The full-size base keeps
release 1.3's tree: 40.1 ps at SS in the layout check over all registers, 40.8 ps in sign-off, against
the limit of 44.4 ps. These figures equal those of the whole runs at a8ceeb9
(``2026-12-22-compact-signoff.rst``); no file that a layout depends on changed since.

Checksum comparison with release 1.3: 5981ebb was built again (``make final restart-final`` in a clean
worktree of it, after the release run), and ``make compare-layouts`` compared this run's full-size final
layouts with it, each DEF byte for byte and each GDS with its header dates set to zero::

    file                               reference        build            verdict
    flow/final/oberalp_tx.def          aff8792db0d5efc2 aff8792db0d5efc2 equal
    flow/final/oberalp_tx.gds          ce5eb6b7ea0e7504 ce5eb6b7ea0e7504 equal
    restart/final/oberalp_tx.def       c86e9c734c77ca4a c86e9c734c77ca4a equal
    restart/final/oberalp_tx.gds       c7845f9b4acad30f c7845f9b4acad30f equal
    compare_layouts: every layout equal

Not run on this build: ``make handoff``. The views of both compact revisions were written and read back
on the layouts of a8ceeb9, which equal these in every sign-off figure.
