Jarrah-ERU closure note: compact derivative ``eru_compact``
===========================================================

The derivative is the base's synthesized netlist (the function of release
1.0.1, without ECO a or b), its constraints and its scan, laid out by the
base's stage scripts on a die of 192.564 x 346.68 um (66,758 um2, aspect 1.800)
with its own settings file (``flow/settings_eru_compact.tcl``). The plan's
section on the derivative derives the outline, the starting utilization and
the channels, and the design review's rows CD1 to CD7 list what was found in
it. It was built from an empty build folder on release commit 5fd3833 and
judged by release run r22 (``runs/r22_release.rst``), after the base and both
ECO revisions: one ``make signoff SIGNOFF_FLAGS=--record``. The verdict lines
are in ``runs/r22/eru_compact_verdicts.txt``, the worst path of each mode,
corner and check in ``runs/r22/eru_compact_worst_paths.txt``.

Release 1.2
-----------

Release run r27 (``runs/r27_release.rst``) built the derivative again from an
empty build folder on release commit c076acb. The routed layout is byte for
byte that of runs r21 and r22, and the sign-off gave SIGNOFF PASS with the
same worst paths, every own check passing. Its views now carry the cell name
``eru_compact``, which the rename check showed to be their only difference
from the views that the layout gives (``doc/handoff.rst``). The verdict lines
and worst paths are in ``runs/r27/eru_compact_verdicts.txt`` and
``runs/r27/eru_compact_worst_paths.txt``.

Release run r28 (``runs/r28_release.rst``) made the same build and sign-off
again on release commit 1fdac23 in one uninterrupted ``make signoff`` with two
sign-offs side by side: the same layout byte for byte, SIGNOFF PASS with the
same worst paths, and every own check passing. Its verdict lines and worst
paths are in ``runs/r28/eru_compact_verdicts.txt`` and
``runs/r28/eru_compact_worst_paths.txt``.

How it closed
-------------

- The band was routed globally at the frozen netlist on the candidate outline
  before it was fixed (run r14): no overflow, and the W2 | W3 key channel the
  hot spot at 95% of its M3 tracks.
- Key channels of 14.4 and 15.1 um overflowed by one track beside way 2's pins
  where the key macros meet, after repair on the global routes (runs r15, r19,
  r20). The key channels now keep the base's width (16.302 um), the context
  channels are 4.8 um, and M3 keeps a reserve of 0.15 (run r21).
- At the 0.273 um side pitch the router ran other nets' wires through pin
  windows (run r17). Guards block M4 within 0.5 um of the west and east edges,
  except for a corridor as wide as each pin's window. Guards that relied on a
  design-rule width passed the router but not the sign-off's routing check
  (run r18), so the corridors keep the wide-metal spacing (run r21).

What was run
------------

- Every check of the sign-off command: SIGNOFF PASS, 29 passed and five had
  nothing to judge (frozen, antenna, levels, faults, and record, which wrote the derivative's rows of ``runs/signoff.csv``).
- The own checks after the sign-off: the floorplan check with the derivative's
  values (outline, area goal, aspect, starting utilization, keep-out, pin
  sides, macros, chains, routing layers), the scan shift simulation through all
  40 chains of the final netlist, the four-state reset check, the hold-buffer
  count, the model comparison (largest difference 1.4 ps slow, 0.6 ps fast) and the routing trial of its abstract
  (1,248 pins with an access point, 1,248 of 1,248 nets routed, no violation), all passing.
- Not run on the derivative: the alternating 72/64-byte case, which runs on
  the RTL alone and so is the base's result, and the ECO stages, which are not
  part of the derivative.

Figures against the base
------------------------

Both columns come from release run r22.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eru_compact``
     - ``eru``
     - limit
   * - setup slack, ``func``, SS / TT / FF
     - +107.4 / +214.8 / +271.5 ps
     - +116.9 / +211.6 / +262.1 ps
     - 0
   * - hold slack, ``func``, SS / TT / FF
     - +34.6 / +21.8 / +8.8 ps
     - +29.5 / +18.4 / +6.9 ps
     - 0
   * - setup and hold slack, ``shift``, worst corner
     - +712.6 ps, +8.8 ps
     - +667.3 ps, +6.9 ps
     - 0
   * - port skew, ``clk_core`` / ``clk_ahb``, SS
     - 13.6 / 1.6 ps
     - 18.2 / 2.0 ps
     - 50 / 125 ps
   * - clock slew at registers, typical corner
     - 25.1 ps
     - 26.2 ps
     - 60 ps
   * - static IR drop, VDD / VSS
     - 0.26% / 0.30%
     - 0.34% / 0.32%
     - 2%
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0
   * - die area, aspect
     - 66,758 um2, 1.800
     - 78,550 um2, 1.989
     - 66,767 um2 (derivative), 1.8 to 2.2
   * - starting utilization, floorplan stage
     - 54.69%
     - 46.41%
     - 54.75 +- 0.5% (derivative), 46 +- 0.5% (base)
   * - key / context channels
     - 16.302 / 4.8 um
     - 16.18 / 8.0 um
     - 
   * - side pin pitch, M4
     - 0.273 um average
     - 0.363 um average
     - 
   * - synthesized cells, placed cells, registers
     - 55,257, 71,296, 18,640
     - 55,257, 70,560, 18,640
     - 150,000 synthesized
   * - cell area without macros
     - 12,345 um2
     - 12,250 um2
     - 
   * - SLVT cells, placed
     - 658 of 60,828 (1.1%)
     - 892 of 61,128 (1.5%)
     - 28%
   * - hold buffers: port inputs, scan shift, SRAM inputs, functional
     - 2,191, 2,446, 1, 2,182 (6,820, 587 um2)
     - 1,920, 2,177, 6, 1,916 (6,019, 488 um2)
     - 
   * - wire length
     - 728,342 um
     - 738,011 um
     - 
   * - power at the workload, of which SRAMs
     - 130.3 mW, 74.1 mW
     - 130.5 mW, 74.1 mW
     - 
   * - segment rate, lookup rate, first-segment latency
     - 99.9, 100.0, 20 cycles
     - 99.9, 100.0, 20 cycles
     - 99.5, 99.5, 20
   * - line and branch coverage, mutants caught (all, control)
     - 97.5%, 99.3%; 96.7%, 95.0%
     - 97.5%, 99.3%; 96.7%, 95.0%
     - 90%; 85%, 70%

What failed or went unchecked
-----------------------------

- Nothing failed in runs r22, r27 and r28.
- Global routing of the key channels has little margin: with M5's reserve also
  at 0.15, the same placement overflowed by one track (run r21). The flow is
  deterministic at its pinned thread count, so the build repeats, but a change
  of netlist or placement must be judged again at global route.
- The derivative has 6,820 hold buffers against the base's
  6,019, 2,191 of them on port-input paths.
- Timing through the SRAMs rests on their typical-only views, with a 10% derate
  at every corner, and the SRAMs have no layout in the GDS. LVS compares pins
  and nets with the database, not devices. Both SPEF corners rest on the kit's
  one set of extraction rules.
- Hold at the fast corner has 8.8 ps of margin. Flat timing inside a top
  can read hold a few picoseconds worse than the block alone, and no top has
  been timed.
- The band's channel count is a report, not a check: global routing without
  overflow is the pass line.

Spare cells (release 1.3)
-------------------------

Commit 43d43bf adds 63 spare groups in the datapath (819 cells, 93.7 um2) and
none in the channels. With them the first global route left one M6 track over
where the key macros meet, in both global routes, and routability-driven
placement after the scan chains cleared it (run r32). The flow's final report
gives +115.3 ps of setup at SS and +8.0 ps of hold at FF, 6,924 hold buffers,
no overflow and no router violation, and the spare, floorplan (54.69%) and
hold-buffer checks passed. Release run r35 on commit e6198b8 gave it SIGNOFF PASS (29
passed): setup at SS +117.0 ps, hold at FF +7.9 ps, IR drop 0.30%, 130.5 mW.
The run did not reach its own checks. Release run r36 on release commit
8429e7a built the same layout from an empty build folder, gave SIGNOFF PASS
(29 passed) with the same figures, and every own check passed: floorplan,
spare check (63 groups, datapath reach 24.19 um), scan shift, four-state
reset, hold-buffer count (6,924), models (1.2 / 0.6 ps), routing trial and
rename check (``runs/r36_release.rst``).
