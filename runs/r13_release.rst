Run r13: release 1.0.1, one sign-off of the three revisions
===========================================================

One ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on
release commit f2a7df0, in a fresh clone, eight cores for the sign-off command
and four threads for the layout steps. It built the base to GDS with its
hand-off views, ran the base's whole sign-off and own checks, then built each
ECO revision from the base's routed layout with its views and ran its whole
sign-off and own checks. New in this release are the pin windows of the
abstracts and the routing trial of each revision's abstract, which
``make signoff`` now runs with the model comparison and the ECO equivalence.
The run took 9,023 s (2 h 30 min) and ended with exit status 0 and the line
``signoff: every revision passed``.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - own checks
   * - ``eru``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record
     - floorplan (46.41%), scan shift through 40 chains, four-state reset,
       alternating 100.00, hold-buffer count, models against flat timing
       (1.2 ps slow, 0.6 ps fast; the slow model as the fast one rejected,
       442.2 ps), routing trial and its two damaged copies: passed
   * - ``eru_eco_a``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - instance count (57 added or moved), scan shift, four-state reset,
       floorplan, equivalence of the final netlist with the patched RTL
       (proved), models against flat timing (1.2 ps, 0.6 ps), routing trial:
       passed
   * - ``eru_eco_b``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - instance count (322 added or moved), scan shift, four-state reset,
       floorplan, equivalence (proved), models against flat timing (1.3 ps,
       0.6 ps), routing trial: passed

The routing trial of each revision's built abstract printed the same lines:
1,248 signal pins, none without an access point from the router's search,
none under or within spacing of an obstruction of its layer, no violation,
1,248 of 1,248 nets routed and none open. The ``rebuilt`` check found each
committed abstract and pin order equal to the one just built.

Record rewrote ``runs/signoff.csv`` with the same rows as run r11, so the file
is unchanged. The routed layouts (DEF) of all three revisions are byte for byte
those of run r11, and so are the worst paths, with one exception: ECO a's
typical-corner setup slack reads 211.95 ps, printed +211.9 here and +212.0 in
r11, whose ECO a report was lost (run r11's record), so whether that is a
rounding difference or a change below 0.1 ps is not known. The verdict lines
of each revision are in ``r13/REV_verdicts.txt`` (the order of the checks
follows their completion) and the worst path of each mode, corner and check in
``r13/REV_worst_paths.txt``.

Not in this run: the alternating 72/64-byte case on the ECO revisions, and
the layout picture, which is run r11's, of the same layout.
