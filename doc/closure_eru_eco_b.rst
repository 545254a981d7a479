Jarrah-ERU closure note: ECO revision ``eru_eco_b``
===================================================

The revision adds ``STATUS.LENGTH``, a sticky AHB-Lite flag that an upstream
session frame sets when its PPPoE length disagrees with its received length,
cleared by writing 1. The event crosses into ``clk_ahb`` as a toggle through a
two-flop synchronizer, listed as a crossing in the revision's sign-off
configuration. The patches are in ``eco/eco_b/``.

The ECO stage (``make eco_b``) changed the routed database of the base by
script: the changed cones were copied from the synthesis of the patched RTL,
new cells placed in free sites with every base cell locked, new flops hung on
existing clock leaves and spliced into the nearest scan chain, and only the
touched nets routed again. The fix stage then timed hold and removal on the
extracted wires, one mode a session, and put one buffer in front of the scan
input of ``u_ahb.length_error``, a new flop, which had 1.3 ps against the
flow's 5 ps margin (run r10). The revision was built from an empty build
folder on release commit dbc6373, after the base and ECO a, and judged in the
release run r11 (``make signoff SIGNOFF_FLAGS=--record``, eight cores), whose
verdict for it was SIGNOFF PASS. The verdict lines are in
``runs/r11/eru_eco_b_verdicts.txt``, the worst path of each mode, corner and
check in ``runs/r11/eru_eco_b_worst_paths.txt``.

Release 1.0.1
-------------

Release run r13 (``runs/r13_release.rst``) built this revision again from an
empty build folder, after the base and ECO a, on release commit f2a7df0. The
routed layout is byte for byte that of run r11, and the sign-off gave SIGNOFF
PASS with the same figures. In the same run: the own checks (322 instances
added or moved), the equivalence of the final netlist with the patched RTL
(proved), the model comparison (1.3 ps slow, 0.6 ps fast) and the routing
trial of the renewed abstract (1,248 pins with an access point, 1,248 of 1,248
nets routed, no violation), all passing. The verdict lines and worst paths of
that run are in ``runs/r13/eru_eco_b_verdicts.txt`` and
``runs/r13/eru_eco_b_worst_paths.txt``.

Release 1.1
-----------

Release run r22 (``runs/r22_release.rst``) built the revision again from an
empty build folder on release commit 5fd3833, which adds the compact
derivative. The routed layout is byte for byte that of runs r11 and r13, and
the sign-off gave SIGNOFF PASS with the same figures, every own check passing.
The verdict lines and worst paths are in ``runs/r22/eru_eco_b_verdicts.txt`` and
``runs/r22/eru_eco_b_worst_paths.txt``.

Release 1.2
-----------

Release run r27 (``runs/r27_release.rst``) built the revision again from an
empty build folder on release commit c076acb, which adds the speed grade and
reads the core period from a variable in the constraints. The routed layout is
byte for byte that of runs r13 and r22, and the sign-off gave SIGNOFF PASS
with the same worst paths, every own check passing. Its sign-off ran beside
the other ECO revision's and, for its first minutes, the base's, whose
sign-off was killed when the three ran out of memory. The verdict lines and worst paths are in
``runs/r27/eru_eco_b_verdicts.txt`` and ``runs/r27/eru_eco_b_worst_paths.txt``.

Release run r28 (``runs/r28_release.rst``) made the same build and
sign-off again on release commit 1fdac23 in one uninterrupted
``make signoff`` with two sign-offs side by side: the same layout byte for
byte, SIGNOFF PASS with the same worst paths, and every own check passing.
Its verdict lines and worst paths are in ``runs/r28/eru_eco_b_verdicts.txt`` and
``runs/r28/eru_eco_b_worst_paths.txt``.

What was run
------------

- Every check of the sign-off command: 30 passed, nothing to judge: antenna,
  levels, faults, and record, which wrote the revision's row of
  ``runs/signoff.csv``. The ``frozen`` check held ports, pins, pin order,
  outline, placement and clock tree to the base's routed DEF, with the ECO's
  removed cells and the flops it hung on clock leaves listed as exceptions, and
  found no change.
- The own checks in the same run (``make check-eco_b``): the instance count,
  the scan shift simulation through all 40 chains, the four-state reset check
  and the floorplan check passed.
- After the run, on the same build: equivalence of the final netlist with the
  patched RTL (``make equivalence-eco_b``), proved in 19 s, and the timing
  models against the flat timing (``make check-models-eru_eco_b``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - instances added, moved, resized, removed
     - 322, 0, 0, 9
     - 500 added or moved
   * - setup slack, ``func``, SS / TT / FF
     - +115.4 / +211.6 / +261.5 ps
     - 0
   * - hold slack, ``func``, SS / TT / FF
     - +29.5 / +16.6 / +6.5 ps
     - 0
   * - setup and hold slack, ``shift``, worst corner
     - +667.3 ps, +6.5 ps
     - 0
   * - port skew, ``clk_core`` / ``clk_ahb``, SS
     - 18.2 / 8.5 ps
     - 50 / 125 ps
   * - clock slew at registers, typical corner
     - 38.8 ps (``u_ahb.length_error``, a new flop)
     - 60 ps
   * - static IR drop, VDD / VSS
     - 0.34% / 0.32%
     - 2%
   * - power at the workload
     - 130.6 mW
     - 
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0
   * - synthesized cells, placed cells
     - 55,343, 70,873
     - 
   * - segment rate, lookup rate, first-segment latency
     - 99.9, 100, 20 cycles
     - 99.5, 99.5, 20
   * - line and branch coverage
     - 97.6%, 99.3%
     - 90%
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 85%, 70%

The new crossing, ``u_parser.length_toggle_xing`` into ``clk_ahb``, is listed in
the revision's sign-off configuration as a synchroniser, and its path is bounded
like the table handshake's in the revision's constraints patch: one core period
with clock latency ignored, and no hold check. The revision's hand-off SDC
files, and the run-time constraints that its timing models are written from,
come from that patched copy, so the SDC files carry the same bound and
exception. The path lies inside the block, so the models hold no arc for it. The 25 new flops
hang on existing clock leaves of their domains, and the four on the AHB side
joined chain 39, which now holds 510 flops. By the flow's extraction of the
revision, the flag's paths at the slow corner have +945.4 ps from
``ahb_hwdata[5]`` (the clearing write) and +840.3 ps to ``ahb_hrdata[5]``, and
its hold from ``ahb_hresetn`` at the fast corner has +14.6 ps. The worst setup
path into a new flop, into ``u_parser.length_hold[1]``, has +105.6 ps at the
slow corner.

What failed or went unchecked
-----------------------------

- Nothing failed.
- The directed length-flag tests run inside the bench's ``ahb`` and ``reset_ahb``
  runs, so that the revision keeps the sign-off bench's twelve runs. They fail on
  the base's RTL, which shows that they see the change. A set and a clear in the
  same cycle were reached by sweeping the clearing write over a frame's window,
  not by a directed cycle.
- The new flop ``u_ahb.length_error`` has the block's largest clock slew
  (38.8 ps, against 26.2 ps on the base) and the largest ``clk_ahb`` port skew
  (8.5 ps), both within their limits: the ECO hangs it on an existing leaf and
  builds no new tree.
- As for the base, timing through the SRAMs rests on their typical-only views,
  and the SRAMs have no layout in the GDS.

Spare cells (release 1.3)
-------------------------

The ECO stage ran again on the base with spare groups (run r32). Release run
r35 on commit e6198b8 gave SIGNOFF PASS (30 passed): 310 cells added and 8
removed, none resized or moved, worst setup at SS +51.0 ps, hold at FF
+5.6 ps. Its sign-off's equivalence passed against the resynthesized patched
RTL in 820 s, close to where ECO a's ran out; since commit 101b6ef it compares
with the base's synthesized netlist plus the stage's cone copy, as ECO a's
does, which passed in a scratch copy in 94 s. The own checks were not run in
r35. Release run r36 on release commit 8429e7a gave SIGNOFF PASS (30 passed)
with the same figures, and its own checks passed, the three proofs included
(``runs/r36_release.rst``).
