Jarrah-ERU closure note: ECO revision ``eru_eco_a``
===================================================

The revision changes the downstream MTU compare to count 4 bytes for each tag
that the header builder inserts: a downstream frame goes to the host with reason
3 when its L3 length plus 4m exceeds the context's MTU, m being the context's
tag count (3 counts as 2). The patches are in ``eco/eco_a/``.

The ECO stage (``make eco_a``) changed the routed database of the base by
script: the changed cones were copied from the synthesis of the patched RTL,
new cells placed in free sites with every base cell locked, new flops hung on
existing clock leaves and spliced into the nearest scan chain, and only the
touched nets routed again. The fix stage then looked for hold and removal
misses on the extracted wires, one mode a session, and found none. The
revision was built from an empty build folder on release commit dbc6373, after
the base, and judged in the release run r11 (``make signoff
SIGNOFF_FLAGS=--record``, eight cores), whose verdict for it was SIGNOFF PASS.
The verdict lines are in ``runs/r11/eru_eco_a_verdicts.txt``, the worst path
of each mode, corner and check in ``runs/r11/eru_eco_a_worst_paths.txt``.

Release 1.0.1
-------------

Release run r13 (``runs/r13_release.rst``) built this revision again from an
empty build folder, after the base, on release commit f2a7df0. The routed
layout is byte for byte that of run r11, and the sign-off gave SIGNOFF PASS
with the same figures, but for the typical-corner setup slack, 211.95 ps,
printed +211.9 ps in r13 and +212.0 ps in r11. In the same run: the own
checks (57 instances added or moved), the equivalence of the final netlist
with the patched RTL (proved), the model comparison (1.2 ps slow, 0.6 ps fast)
and the routing trial of the renewed abstract (1,248 pins with an access
point, 1,248 of 1,248 nets routed, no violation), all passing. The verdict
lines and worst paths of that run are in ``runs/r13/eru_eco_a_verdicts.txt``
and ``runs/r13/eru_eco_a_worst_paths.txt``.

Release 1.1
-----------

Release run r22 (``runs/r22_release.rst``) built the revision again from an
empty build folder on release commit 5fd3833, which adds the compact
derivative. The routed layout is byte for byte that of runs r11 and r13, and
the sign-off gave SIGNOFF PASS with the same figures, every own check passing.
The verdict lines and worst paths are in ``runs/r22/eru_eco_a_verdicts.txt`` and
``runs/r22/eru_eco_a_worst_paths.txt``.
ECO a's typical-corner setup slack is 0.211951 ns in both runs' reports, so
run r13's +211.9 ps was a rounding slip of that record, and +212.0 ps is right.

Release 1.2
-----------

Release run r27 (``runs/r27_release.rst``) built the revision again from an
empty build folder on release commit c076acb, which adds the speed grade and
reads the core period from a variable in the constraints. The routed layout is
byte for byte that of runs r13 and r22, and the sign-off gave SIGNOFF PASS
with the same worst paths, every own check passing. Its sign-off ran beside
the other ECO revision's and, for its first minutes, the base's, whose
sign-off was killed when the three ran out of memory. The verdict lines and worst paths are in
``runs/r27/eru_eco_a_verdicts.txt`` and ``runs/r27/eru_eco_a_worst_paths.txt``.

Release run r28 (``runs/r28_release.rst``) made the same build and
sign-off again on release commit 1fdac23 in one uninterrupted
``make signoff`` with two sign-offs side by side: the same layout byte for
byte, SIGNOFF PASS with the same worst paths, and every own check passing.
Its verdict lines and worst paths are in ``runs/r28/eru_eco_a_verdicts.txt`` and
``runs/r28/eru_eco_a_worst_paths.txt``.

What was run
------------

- Every check of the sign-off command: 30 passed, nothing to judge: antenna,
  levels, faults, and record, which wrote the revision's row of
  ``runs/signoff.csv``. The ``frozen`` check held ports, pins, pin order,
  outline, placement and clock tree to the base's routed DEF, with the ECO's
  removed cells listed as exceptions, and found no change.
- The own checks in the same run (``make check-eco_a``): the instance count,
  the scan shift simulation through all 40 chains, the four-state reset check
  and the floorplan check passed.
- After the run, on the same build: equivalence of the final netlist with the
  patched RTL (``make equivalence-eco_a``), proved in 19 s, and the timing
  models against the flat timing (``make check-models-eru_eco_a``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - instances added, moved, resized, removed
     - 57, 0, 0, 16
     - 500 added or moved
   * - setup slack, ``func``, SS / TT / FF
     - +115.0 / +212.0 / +261.9 ps
     - 0
   * - hold slack, ``func``, SS / TT / FF
     - +29.5 / +18.4 / +6.9 ps
     - 0
   * - setup and hold slack, ``shift``, worst corner
     - +667.7 ps, +6.9 ps
     - 0
   * - port skew, ``clk_core`` / ``clk_ahb``, SS
     - 18.2 / 2.0 ps
     - 50 / 125 ps
   * - clock slew at registers, typical corner
     - 26.2 ps
     - 60 ps
   * - static IR drop, VDD / VSS
     - 0.34% / 0.32%
     - 2%
   * - power at the workload
     - 130.5 mW
     - 
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0
   * - synthesized cells, placed cells
     - 55,386, 70,601
     - 
   * - segment rate, lookup rate, first-segment latency
     - 99.9, 100, 20 cycles
     - 99.5, 99.5, 20
   * - line and branch coverage
     - 97.5%, 99.3%
     - 90%
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 85%, 70%

The MTU decision is held in ``u_header.g_h1[3].part[61]``, the point whose
logic the ECO changed. Its paths at the slow corner, by the flow's extraction
of the base and of the revision in the same build: context registers to that
register +289.9 ps on the base and +198.9 ps after the ECO; that register to
the shift select (``u_header.frame_shift[3]``) +454.7 ps and +454.6 ps; hold
into it at the fast corner +57.0 ps and +54.0 ps.

What failed or went unchecked
-----------------------------

- Nothing failed.
- The directed MTU frames run inside the bench's ``exceptions`` run, so that the
  revision keeps the sign-off bench's twelve runs. They fail on the base's RTL,
  which shows that they see the change.
- As for the base, timing through the SRAMs rests on their typical-only views,
  and the SRAMs have no layout in the GDS.

Spare cells (release 1.3)
-------------------------

The ECO stage ran again on the base with spare groups (run r32), with the same
57 gates and no spare cell touched. In release run r35 on commit e6198b8 every
check passed but the sign-off's equivalence, which left 101 key-hash
registers undecided against the resynthesized patched RTL, whose hash
synthesis had built otherwise (``runs/r35_release.rst``). Since commit 101b6ef
the revision's sign-off netlist is the base's synthesized netlist with the
stage's cone copy, proved equal to the revision's synthesis by
``make equivalence-eco_a``; the check then passed in a scratch copy in 91 s.
Release run r36 on release commit 8429e7a gave SIGNOFF PASS (30 passed): 57
cells added and 16 removed, none resized or moved, setup at SS +55.1 ps, hold
at FF +7.0 ps; its own checks passed, with the final netlist proved equal to
the patched RTL, the cone copy equal to the revision's synthesis and the copy
with one gate inverted refused (``runs/r36_release.rst``).
