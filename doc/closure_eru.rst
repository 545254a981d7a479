Jarrah-ERU closure note: base revision ``eru``
==============================================

The base revision is the frozen RTL with the second spill-credit design (run
r06), synthesized at high effort (run r10) and laid out on the frozen outline of
196.56 x 393.12 um, with the scan chains restitched by clock leaf (run r07) and
the last hold and removal misses mended on the routed layout (runs r09, r10).
It was built from an empty build folder on release commit dbc6373 and judged by
the release run r11: one ``make signoff SIGNOFF_FLAGS=--record``, which ran the
base's whole sign-off (eight cores, about 50 minutes) and its own checks before
those of the two ECO revisions. The verdict lines are in
``runs/r11/eru_verdicts.txt``, the worst path of each mode, corner and check in
``runs/r11/eru_worst_paths.txt``.

Release 1.0.1
-------------

Release run r13 (``runs/r13_release.rst``) built the base again from an empty
build folder, in a fresh clone, on release commit f2a7df0, which renews the
abstracts and adds the routing trial. The routed layout is byte for byte that
of run r11, and the sign-off gave SIGNOFF PASS with the same figures (table
below). In the same run, after the sign-off: the floorplan check, the scan
shift simulation, the four-state reset check, the alternating traffic, the
hold-buffer count, the model comparison (largest difference 1.2 ps slow, 0.6
ps fast; the slow model in place of the fast one rejected at 442.2 ps), and
the routing trial of the renewed abstract (1,248 pins with an access point,
1,248 of 1,248 nets routed, no violation) with its two damaged copies
rejected, all passing. The verdict lines and worst paths of that run are in
``runs/r13/eru_verdicts.txt`` and ``runs/r13/eru_worst_paths.txt``.

Release 1.1
-----------

Release run r22 (``runs/r22_release.rst``) built the revision again from an
empty build folder on release commit 5fd3833, which adds the compact
derivative. The routed layout is byte for byte that of runs r11 and r13, and
the sign-off gave SIGNOFF PASS with the same figures, every own check passing.
The verdict lines and worst paths are in ``runs/r22/eru_verdicts.txt`` and
``runs/r22/eru_worst_paths.txt``.
The base's routing trial now also rejects two routed trials with one net
damaged (a wire removed, a top pin moved off its wire).

Release 1.2
-----------

Release run r27 (``runs/r27_release.rst``) built the revision again from an
empty build folder on release commit c076acb, which adds the speed grade and
reads the core period from a variable in the constraints. The routed layout is
byte for byte that of runs r13 and r22, and the sign-off gave SIGNOFF PASS
with the same worst paths, every own check passing. Its first sign-off was
killed when three ran side by side and ran out of memory, and it ran again
beside the speed grade's on the same build. The verdict lines and worst paths are in
``runs/r27/eru_verdicts.txt`` and ``runs/r27/eru_worst_paths.txt``.

Release run r28 (``runs/r28_release.rst``) made the same build and
sign-off again on release commit 1fdac23 in one uninterrupted
``make signoff`` with two sign-offs side by side: the same layout byte for
byte, SIGNOFF PASS with the same worst paths, and every own check passing.
Its verdict lines and worst paths are in ``runs/r28/eru_verdicts.txt`` and
``runs/r28/eru_worst_paths.txt``.

What was run
------------

- Every check of the sign-off command: SIGNOFF PASS, 29 passed and five had
  nothing to judge (frozen, antenna, levels, faults, and record, which wrote the
  revision's row of ``runs/signoff.csv``).
- The own checks after the sign-off: the floorplan check (starting utilization,
  keep-out, pin sides, macros, chains, routing layers), the scan shift
  simulation through all 40 chains of the final netlist, the four-state reset
  check and the alternating 72/64-byte traffic passed, and the hold-buffer
  count was written.
- After the run, on the same build: ``make check-models-eru``, the timing models
  against the flat timing, port by port (``doc/handoff.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, ``func``, SS / TT / FF
     - +116.9 / +211.6 / +262.1 ps
     - 0
   * - hold slack, ``func``, SS / TT / FF
     - +29.5 / +18.4 / +6.9 ps
     - 0
   * - setup and hold slack, ``shift``, worst corner
     - +667.3 ps, +6.9 ps
     - 0
   * - port skew, ``clk_core`` / ``clk_ahb``, SS
     - 18.2 / 2.0 ps
     - 50 / 125 ps
   * - clock slew at registers, typical corner
     - 26.2 ps
     - 60 ps
   * - clock skew
     - 31.2 ps
     - 
   * - static IR drop, VDD / VSS
     - 0.34% / 0.32%
     - 2%
   * - power at the workload, of which SRAMs
     - 130.5 mW, 74.1 mW
     - 
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0
   * - synthesized cells, placed cells, registers
     - 55,257, 70,560, 18,640
     - 150,000 synthesized
   * - cell area without macros
     - 12,250 um2
     - 
   * - starting utilization, floorplan stage
     - 46.41%
     - 45.5 to 46.5%
   * - SLVT cells, placed
     - 892 of 61,128 (1.5%)
     - 28%
   * - die area
     - 78,550 um2
     - 78,552 um2
   * - segment rate, lookup rate, first-segment latency
     - 99.9, 100.0, 20 cycles
     - 99.5, 99.5, 20
   * - alternating 72/64-byte frames
     - 100.00 segments per 100 cycles
     - 99.5
   * - line and branch coverage
     - 97.5%, 99.3%
     - 90%
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 85%, 70%
   * - hold buffers
     - 6,019 (488 um2), 8.5% of the cells
     - 

What failed or went unchecked
-----------------------------

- Nothing failed.
- Timing through the SRAMs rests on their typical-only views, with a 10% derate
  at every corner, and the SRAMs have no layout in the GDS.
- LVS compares pins and nets with the database, not devices.
- Sign-off judges no scan path, which the own scan simulation covers at zero
  delay, and no test-mode timing beyond the shift mode.
- Hold at the fast corner has 6.9 ps of margin. Flat timing inside a top can
  read hold a few picoseconds worse than the block alone; the models match the
  block's own timing within 2 ps (``make check-models``), but no top has been
  timed.
- The route stage's hold repair still pads input ports: 1,920 of the 6,019 hold
  buffers sit on port-input paths.

Spare cells (release 1.3)
-------------------------

Commit 43d43bf adds 79 spare groups (1,027 cells, 117.5 um2) after the first
placement, and the base was laid out again with them (run r32). Release run
r35 built it from an empty build folder on commit e6198b8 and gave SIGNOFF
PASS (29 passed; frozen, antenna, levels, faults and record not applicable).
The worst setup at SS is +54.9 ps on the ingress group (+116.9 ps in release
1.2), hold at FF +7.0 ps, port skew 21.3 ps, static IR drop 0.42%, power
131.1 mW at the workload, and the hold buffers 6,976 (108 on the spare flops'
scan links). The spare check, scan shift, four-state reset, floorplan and
hold-buffer count passed on the same layout in the working folder; run r35
was stopped before its own checks. Verdict lines and worst paths are in
``runs/r35/eru_verdicts.txt`` and ``runs/r35/eru_worst_paths.txt``.

Release 1.3 is commit 8429e7a. Release run r36 on it built the same layout
from an empty build folder and gave SIGNOFF PASS (29 passed) with the same
figures, and every own check passed: floorplan (46.41%), spare check (79
groups, datapath reach 26.41 um), scan shift, four-state reset, alternating
100.00, hold-buffer count (6,976), models (1.3 / 0.6 ps) and routing trial
(``runs/r36_release.rst``, ``runs/r36/eru_verdicts.txt``).
