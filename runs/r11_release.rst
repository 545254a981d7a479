Run r11: release 1.0, one sign-off of the three revisions
=========================================================

One ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on
release commit dbc6373, eight cores for the sign-off command and four threads
for the layout steps. It built the base to GDS with its hand-off views, ran the
base's whole sign-off and own checks, then built each ECO revision from the
base's routed layout with its views and ran its whole sign-off and own checks.
It took 10,084 s (2 h 48 min) and ended with exit status 0 and the line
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
       alternating 100.00, hold-buffer count: passed
   * - ``eru_eco_a``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - instance count (57 added or moved), scan shift, four-state reset,
       floorplan: passed
   * - ``eru_eco_b``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - instance count (322 added or moved), scan shift, four-state reset,
       floorplan: passed

Record wrote each revision's row of ``runs/signoff.csv`` (the record check
then has nothing to compare and says so). The verdict lines of each revision
are in ``r11/REV_verdicts.txt`` and the worst path of each mode, corner and
check in ``r11/REV_worst_paths.txt``.

After the run, on the same build and with the sources unchanged:
``make equivalence-eco_a`` and ``make equivalence-eco_b`` proved each ECO's
final netlist equal to its patched RTL (19 s each), and ``make check-models``
compared the timing models of the three revisions with their flat timing
(all passed: the largest difference 1.3 ps at the slow corner and 0.6 ps at the
fast one, over 2,480 port slacks for each revision and corner; the slow model
in place of the fast one was rejected).

Against run r09 (the same flow before synthesis at high effort and the ECO
fix stage), the base's setup slack at the slow corner went from +100.2 to
+116.9 ps, its hold slack at the fast corner from +7.4 to +6.9 ps, and ECO b's
from +0.6 to +6.5 ps.

Make's dry run (``make -n signoff-eco_a``), given after the run to read the
new recipe, executed the recipe's lines that call make, and so started ECO a's
sign-off again into ``build/signoff/eru_eco_a``. It was stopped after about 25
minutes. That folder lost the run's reports; the verdict lines and worst paths
above had been taken from it and from the run's log before, and the record row
in ``runs/signoff.csv`` had been written by the run itself. Nothing else in the
build was touched.
