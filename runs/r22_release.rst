Run r22: release 1.1, one sign-off of the four levels
=====================================================

One ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on
release commit 5fd3833, in a fresh clone, eight cores for the sign-off command
and four threads for the layout steps (eight for detailed routing). It built
the base to GDS with its hand-off views and ran its whole sign-off and own
checks, then each ECO revision from the base's routed layout, then the compact
derivative from the base's synthesized netlist on its own outline, each with
its views, whole sign-off and own checks. The run took 11,974 s (3 h 20 min)
and ended with exit status 0 and the line ``signoff: every revision passed``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``eru``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record
     - floorplan (46.41%, outline 198.72 x 395.28 um), scan shift through 40
       chains, four-state reset, alternating 100.00, hold-buffer count, models
       against flat timing (1.2 ps slow, 0.6 ps fast; the slow model as the fast
       one rejected), routing trial with its two damaged abstracts and its two
       routed trials with one net damaged: passed
   * - ``eru_eco_a``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - instance count, scan shift, four-state reset, floorplan, equivalence
       of the final netlist with the patched RTL (proved), models against flat
       timing, routing trial: passed
   * - ``eru_eco_b``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - the same as ``eru_eco_a``: passed
   * - ``eru_compact``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record
     - floorplan with the derivative's values (outline 192.564 x 346.68 um,
       66,758 um2 of at most 66,767, aspect 1.800, starting utilization 54.69%
       against 54.75 +- 0.5, keep-out, pin sides, macros, 40 chains, layers),
       scan shift through 40 chains of the final netlist, four-state reset,
       hold-buffer count, models against flat timing (1.4 ps slow, 0.6 ps
       fast), routing trial of its abstract (1,248 pins with an access point,
       1,248 of 1,248 nets routed, no violation): passed

The routed layouts (DEF) of the base and both ECO revisions are byte for byte
those of run r13, and the compact derivative's is that of run r21. The worst
paths of the three base levels are r13's, with one difference in print: ECO
a's typical-corner setup slack reads +212.0 ps. Both runs' reports give
0.211951 ns, so r13's record printed it as +211.9 by a rounding slip, and the
open question of that record is settled. Record added the derivative's 17 rows
to ``runs/signoff.csv`` and left the others unchanged. The verdict lines of
each level are in ``r22/LEVEL_verdicts.txt`` (the order of the checks follows
their completion) and the worst path of each mode, corner and check in
``r22/LEVEL_worst_paths.txt``.

The derivative against the base, both from this run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``eru_compact``
     - ``eru``
   * - die area, aspect
     - 66,758 um2, 1.800
     - 78,550 um2, 1.989
   * - starting utilization, floorplan stage
     - 54.69% (target 54.75%)
     - 46.41% (target 46%)
   * - key / context channels
     - 16.302 / 4.8 um
     - 16.18 / 8.0 um
   * - global-route overflow, both routes
     - 0
     - 0
   * - WNS and TNS, ``func`` at SS
     - +107.4 ps, 0
     - +116.9 ps, 0
   * - hold, ``func`` at FF
     - +8.8 ps
     - +6.9 ps
   * - hold buffers: port inputs, scan shift, SRAM inputs, functional
     - 2,191, 2,446, 1, 2,182 (6,820, 587 um2)
     - 1,920, 2,177, 6, 1,916 (6,019, 488 um2)
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - wire length
     - 728,342 um
     - 738,011 um
   * - static IR drop, VDD / VSS
     - 0.26% / 0.30%
     - 0.34% / 0.32%
   * - power at the workload, of which SRAMs
     - 130.3 mW, 74.1 mW
     - 130.5 mW, 74.1 mW

Not in this run: the alternating 72/64-byte case on the ECO revisions and the
derivative (it runs on the RTL, whose result is the base's), and the layout
pictures, which are those of earlier runs of the same layouts.
