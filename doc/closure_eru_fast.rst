Jarrah-ERU closure note: speed grade ``eru_fast``
=================================================

The speed grade is the base's synthesized netlist (the function of release
1.0.1, without ECO a or b), its scan, clock gates and flops, laid out by the
base's stage scripts in the base's outline for a core period of 0.833 ns, with
its own settings file (``flow/settings_eru_fast.tcl``). The plan's section on
the speed grade gives the budgets of each critical group at 0.833 ns, and the
design review's rows FG1 to FG14 list what was found in it. It was built from
an empty build folder on release commit c076acb and judged by release run
r27 (``runs/r27_release.rst``), beside the other four levels, and again on
release commit 1fdac23 by release run r28 (``runs/r28_release.rst``), one
uninterrupted ``make signoff`` of all five levels, with the same layout byte
for byte and the same verdict and worst paths. The verdict lines are in
``runs/r28/eru_fast_verdicts.txt``, the worst path of each mode, corner and
check in ``runs/r28/eru_fast_worst_paths.txt``.

How it closed
-------------

- The base's routed layout, timed at 0.833 ns with no new layout run, missed
  by 50.1 ps at SS on 95 endpoints: the ingress and egress port paths, whose
  budgets stay in nanoseconds and so lose the whole 167 ps, the key and
  context compare, and one path in ``u_table`` (run r23).
- The layout from the floorplan stage with the core period at 833 ps met every
  group on the first run, by sizing and threshold swaps in the repairs after
  placement, after the clock tree and on the global routes (run r24). No clock
  was moved by hand and no RTL patch was needed. The worst path is
  ``out_ready`` to the enable of the clock gate of ``u_egress.g_port[0]``, at
  +34.1 ps.
- The hold buffers grew by a quarter against the base. Keeping the scan flops
  off the faster thresholds and keeping setup repair from moving register
  clocks did not reduce them (runs r25, r26). The growth sits on paths
  between registers behind two different clock gates, chain links and
  functional paths alike, whose clocks arrive 3.4 to 4.2 ps further apart at
  the 90th percentile at the fast corner than in the base (run r29).
- Power and IR drop at 1.2 GHz cannot be signed off with the locked
  testbench, whose one clock option runs ``clk_ahb`` at 2.5 times ``clk_core``
  (run r24). Both stand in ``signoff/pending``.

What was run
------------

- Every check of the sign-off command: SIGNOFF OPEN, 27 passed, power and IR
  drop open (``signoff/pending``), and five had nothing to judge (frozen,
  antenna, levels, faults, and record, which wrote the speed grade's rows of
  ``runs/signoff.csv``).
- The own checks on the same build: the floorplan check with the base's
  outline, pins and 46% starting utilization, the drop-in check of its
  abstract and pin order against the base's, the scan shift simulation through
  all 40 chains of the final netlist, the four-state reset check, the
  hold-buffer count, the model comparison and the routing trial of its
  abstract, all passing.
- Not run on the speed grade: the alternating 72/64-byte case, which runs on
  the RTL alone, so that the base's result stands, and the ECO stages, which
  are not part of the speed grade.

Figures against the base
------------------------

Both columns come from release run r27, unless a row names another run;
release run r28 gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eru_fast``
     - ``eru``
     - limit
   * - core period, ``func``
     - 0.833 ns
     - 1.0 ns
     - 
   * - setup slack, ``func``, SS / TT / FF
     - +34.1 / +106.0 / +142.4 ps
     - +116.9 / +211.6 / +262.1 ps
     - 0
   * - worst setup path at SS
     - ``out_ready`` to the clock gate of ``u_egress.g_port[0]``
     - ``in_empty[5]`` to ``u_ingress.credits_used[2]``
     - 
   * - hold slack, ``func``, SS / TT / FF
     - +17.4 / +10.6 / +7.9 ps
     - +29.5 / +18.4 / +6.9 ps
     - 0
   * - setup and hold slack, ``shift``, worst corner
     - +498.7 ps, +7.9 ps
     - +667.3 ps, +6.9 ps
     - 0
   * - port skew, ``clk_core``, SS
     - 9.7 ps
     - 18.2 ps
     - 41.7 / 50 ps
   * - clock skew, latency at SS, slew at registers
     - 25.3 ps, 293.8 ps, 25.2 ps
     - 31.2 ps, 300.5 ps, 26.2 ps
     - slew 60 ps
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0
   * - synthesized cells, placed cells, registers
     - 55,257, 72,336, 18,640
     - 55,257, 70,560, 18,640
     - 150,000 synthesized
   * - cell area without macros
     - 12,427 um2
     - 12,250 um2
     - 
   * - starting utilization, floorplan stage
     - 46.41%
     - 46.41%
     - 45.5 to 46.5%
   * - SLVT cells, final layout (own count)
     - 2,666 of 72,336 (3.7%)
     - 1,174 of 70,560 (1.7%)
     - 28%
   * - leakage at the 1.0 GHz workload, typical corner (run r24)
     - 1.61 mW
     - 1.59 mW
     - 
   * - power at the workload
     - not judged at 1.2 GHz; 131.3 mW at 1.0 GHz (run r24), about 157 mW
       at 1.2 GHz (estimate)
     - 130.5 mW, 74.1 mW in SRAMs
     - 
   * - static IR drop
     - not judged at 1.2 GHz; 0.28% at 1.0 GHz (run r24), about 0.34% at
       1.2 GHz (estimate)
     - 0.34% / 0.32%
     - 2%
   * - die area
     - 78,550 um2, the base's outline and pins
     - 78,550 um2
     - 78,552 um2
   * - segment rate, lookup rate, first-segment latency (at the base's clocks)
     - 99.9, 100.0, 20 cycles
     - 99.9, 100.0, 20 cycles
     - 99.5, 99.5, 20
   * - line and branch coverage, mutants caught (all, control)
     - 97.5%, 99.3%; 96.7%, 95.0%
     - 97.5%, 99.3%; 96.7%, 95.0%
     - 90%; 85%, 70%
   * - hold buffers: chain links, functional, other
     - 7,540: 2,913, 2,729, 118
     - 6,019: 2,067, 1,916, 116
     - 
   * - timing models against flat timing, slow / fast
     - 1.3 / 0.6 ps
     - 1.2 / 0.6 ps
     - 2 ps
   * - routing trial of the abstract
     - 1,248 of 1,248 nets routed, no violation
     - the same
     - 

What failed or went unchecked
-----------------------------

- Power and IR drop at 1.2 GHz: the sign-off's checks could not run at the
  speed grade's clocks (``signoff/pending``). At the 1.0 GHz workload the same
  layout draws 131.3 mW, of which 1.61 mW is leakage, and drops 0.28%. With the
  dynamic part scaled by 1.2 that gives about 157 mW and 0.34%, estimates
  against the limit of 2%.
- The hold buffers: 7,540 against the base's 6,019. They sit on paths between
  registers behind two different clock gates, where the clock tree of the
  speed grade spreads the arrivals further (run r29); 256 of the 300 gates
  have other cells than in the base. Holding the gates at the base's cells
  made it worse (8,745 hold buffers, run r30), so the balance of the gated
  branches at the speed grade's placement remains the candidate; no run that
  reduces the growth was found (runs r25, r26, r29, r30).
- Timing through the SRAMs rests on their typical-only views, with a 10% derate
  at every corner, and the SRAMs have no layout in the GDS. LVS compares pins
  and nets with the database, not devices. Both SPEF corners rest on the kit's
  one set of extraction rules.
- Hold at the fast corner has 7.9 ps of margin. Flat timing inside a top can
  read hold a few picoseconds worse than the block alone, and no top has been
  timed.
- The synchronizers into ``clk_core`` have 167 ps less to resolve in, and
  their MTBF at 1.2 GHz is not computed.
- The testbench runs at the base's clocks (1.0 and 2.5 ns) in every
  simulation of the speed grade, since it cannot run at 0.833 and 2.5 ns, so
  the crossings are simulated at the base's clock ratio only.

Spare cells and power at 1.2 GHz (release 1.3)
----------------------------------------------

The testbench's option for the fabric clock alone gives the power workload
``clk_core`` at 0.833 ns with ``clk_ahb`` at 2.5 ns. On run r24's layout the
power check measured 148.93 mW and the static drop 0.30% and 0.34% per rail,
so both pending rows went (run r31). Commit 43d43bf adds 79 spare groups, and
the twin trunk buffers near the root are merged after the tree (run r33). The
flow's final report gives +21.0 ps of setup at SS and +7.5 ps of hold at FF,
8,572 hold buffers (8,800 without the merge), SLVT 4.4% of the placed cells,
and the spare and floorplan checks passed. In release run r35 its sign-off passed 26
checks, the power check at ``clk_core`` 0.833 ns with ``clk_ahb`` 2.5 ns
(about 149.6 mW) and IR drop (0.39%) among them, and was still in routing and
goals when the session stopped. Release run r36 on release commit 8429e7a
built the same layout from an empty build folder and gave SIGNOFF PASS (29
passed): setup at SS +21.5 ps at 0.833 ns, hold at FF +6.9 ps, power 149.6 mW
and IR drop 0.39% at the 1.2 GHz workload, port skew 21.9 ps. Its own checks
passed: floorplan (SLVT 4.4% of the placed cells), spare check, scan shift,
four-state reset, hold-buffer count (8,572), models (1.3 / 0.6 ps), routing
trial, rename and drop-in checks (``runs/r36_release.rst``). The speed grade
is signed off for the first time in release 1.3.
