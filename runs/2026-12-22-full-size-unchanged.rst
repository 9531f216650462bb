Full-size layouts unchanged by the compact outline
==================================================

Release 1.3's full-size layouts go to masks, so the flow's move to settings by outline must leave
them as they are. Both full-size revisions were built from synthesis with this work's flow, at 8
threads, and their final DEF and GDS were compared with a build of release 1.3's commit 5981ebb (the
build of its release run). ``make compare-layouts REFERENCE=DIR`` makes the comparison.

The GDS writer dates each library and structure record with the time of writing, so two builds of
one commit differ in those bytes. On the base's GDS the first comparison found 1,458 differing bytes
out of 191,419,594, all in the dates of the 243 BGNLIB and BGNSTR records, for example:

::

   $ cmp -l new.gds release-1.3.gds | head -3
         18   5   1
         20  16  45
         22  55  43

The flow now writes the final GDS with those dates set to zero, which is what the writer itself puts
there when told to leave dates out (``scripts/gds_dates.py``), so that a build of one commit always
gives the same bytes. The comparison reads each DEF as it is and each GDS with zero dates:

.. list-table::
   :header-rows: 1

   * - File
     - Build of 5981ebb
     - This work's build
     - Verdict
   * - Base, DEF
     - ``aff8792db0d5efc2``
     - ``aff8792db0d5efc2``
     - equal
   * - Base, GDS
     - ``ce5eb6b7ea0e7504``
     - ``ce5eb6b7ea0e7504``
     - equal
   * - Restart revision, DEF
     - ``c86e9c734c77ca4a``
     - ``c86e9c734c77ca4a``
     - equal
   * - Restart revision, GDS
     - ``c7845f9b4acad30f``
     - ``c7845f9b4acad30f``
     - equal

The figures are the first 16 hex digits of each file's SHA-256. The GDS of release 1.3 carries its
write time, and the release from now on carries zero dates, so the GDS bytes that go to masks change
in those 24-byte records alone. The base is judged again under the release bars in release 1.4's run.

Checked against a wrong reference, the comparison fails as it should: the compact base's final layout
given as the build gave ``DIFFERENT`` for both files and exit 1.
