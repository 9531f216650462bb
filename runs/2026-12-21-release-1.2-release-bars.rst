Release 1.2 under the release bars
==================================

Release 1.2 (commit 7bdc023) had been signed off by ``make signoff SIGNOFF_FLAGS=--record``. This run
judged it under the sign-off command's release bars: ``make signoff SIGNOFF_FLAGS=--release`` from a
clean worktree of 7bdc023 beside the checkout, with ``build/`` linked to an empty folder under
``/var/cache``.

How it ran
----------

The whole run started at 20:22 and rebuilt both revisions to GDS. Its sign-off of the base was killed
by the kernel's out-of-memory killer at 20:54, after its power check, and its sign-off of the restart
revision at 21:44, after its drc check: each sign-off process held 12 to 15 GB, and layout runs,
proofs and other sign-off runs of the release 1.3 work shared the machine's 47 GB. The make target
went on to the project's own checks, which passed. From the same worktree and build, ``make signoff
SIGNOFF_FLAGS=--release`` ran again at 22:25 (the layouts were up to date, so only the sign-off and
the checks ran); its base sign-off was killed again at 22:30, while a second sign-off run shared the
machine, and its restart revision's sign-off ran to its end (1 h 30 min in all). ``make signoff-base
SIGNOFF_FLAGS=--release`` then ran the base's sign-off and checks, from 23:51 to 00:17, beside the last part
of the restart revision's sign-off (its faults check) and no other run. Nothing changed in the
worktree or its build between these runs.

Verdicts
--------

::

   SIGNOFF FAIL oberalp_tx (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL oberalp_tx_restart (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every check but ``record`` passed on both revisions, with the figures of the ``--record`` run: setup
+34.5 ps and hold +11.0 ps for the base, +34.2 ps and +11.2 ps for the restart revision, 246.46 mW for
each. The layout, scan and reset checks passed on both layouts.

The bar that failed
-------------------

``record`` compares the run's main figures with ``runs/signoff.csv`` within 2%::

   fail cell_area_um2: 19430, recorded as 19833 (within 397)
   fail synth_cells: 1.1348e+05, recorded as 1.0887e+05 (within 2.18e+03)
   fail wire_length_um: 1.1265e+06, recorded as 1.1622e+06 (within 2.32e+04)

and for the restart revision the same three and ``eco_cells: 79, recorded as 73``. At commit 7bdc023
the file still held release 1.1's figures. Release 1.2 moved them on purpose (synthesis by unit, 4.2%
more cells; the area recovery; the ECO on the new base), and its ``--record`` run wrote the new figures
into the file, but that was committed after the release commit, in 8a9e151. So the release commit
never held the record of its own layout.

Fix for release 1.3: the release commit must hold ``runs/signoff.csv`` as recorded from the layouts
that it builds. Sign-off renews a check's figures with ``--only ... --record``; the checks behind the
recorded figures (size, placement, routing, power, slack, constrained and exceptions, and for the
restart revision frozen and goals too) are run that way on the release 1.3 layouts, and the file is
committed before the release commit. The testbench's figures do not depend on the layout and stay as
recorded. The release run of 1.3 then judges its layouts against their own record.
