Run r05: first whole sign-off, first-cut outline
================================================

The whole sign-off (``signoff run signoff/eru.toml``, eight cores, 67 minutes)
ran on the routed first-cut layout (193 x 387 um core) built by the flow of
commit 56b3078 with the RTL of commit 78faa13. The layout was copied to its own
folder before the run, so that later flow runs could not change it.

Every check passed or had nothing to judge, except ``record``: the project had
no ``runs/signoff.csv`` row yet, so the verdict was SIGNOFF FAIL on that item
alone. The verdict lines are in ``r05/signoff_verdicts.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, slow corner, ``func``
     - +99.7 ps
     - 0
   * - hold slack, fast corner
     - +9.5 ps
     - 0
   * - clock latency, ``clk_core`` at SS
     - 261 ps
     - 
   * - clock skew
     - 30.8 ps
     - 
   * - clock slew at registers, typical
     - 24.8 ps
     - 60 ps
   * - port skew
     - 10.8 ps
     - 30 ps
   * - router violations, DRC violations
     - 0, 0
     - 0
   * - static IR drop
     - 0.46% (3.2 mV)
     - 2%
   * - power at the workload
     - 126.0 mW, of which 74.1 mW in the SRAMs
     - 
   * - placed cells, cell area
     - 69,245, 11,779 um2
     - 
   * - synthesized cells
     - 54,244
     - 150,000
   * - line and branch coverage
     - 97.4%, 99.2%
     - 90%
   * - mutants caught, all and control
     - 96.7%, 95.0%
     - 85%, 70%

Clock trees and SRAM clocks
---------------------------

The clock-tree stage of this layout took the SRAM clock pins off the tree and
hung each SRAM on its own buffer on the tree net that clocks it about 40 ps
before the registers that drive its inputs (review finding DR10). From the
stage's reports (``4_cts_*.rpt``) and the flow's extraction of the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``clk_core`` insertion at SS, after extraction
     - 100 to 205 ps (sign-off's mean arrival 261 ps with derates)
   * - ``clk_ahb`` insertion at SS, after extraction
     - 87 to 122 ps
   * - SRAM clock lead over the input registers, final layout
     - 27 to 55 ps at SS, 17 to 34 ps at FF; context SRAMs about 50 ps, key
       SRAMs 27 to 37 ps
   * - hold buffers on SRAM inputs at the fast corner
     - none; worst SRAM input hold slack 5.8 ps before repair, 21.2 ps after
   * - hold buffers in all
     - 6,739, mostly on input ports (minimum input delay 0) and scan paths
   * - clock buffers
     - 1,363, plus 12 SRAM clock buffers

Two key SRAMs (way 2 and way 3, depth 0) led by 53 to 59 ps at the clock-tree
stage against the 40 ps aimed at; hold into them still needed no buffer.

Estimates and what was left out, as the run noted:

- Timing through the SRAMs, their power and so the IR drop rest on the macros'
  typical-only views.
- The DRC deck ran on 156 of the die's 780 windows; 102,510 markers in the 13
  rules that stock blocks also break were not judged.
- LVS traced metal and vias to the cells' pins; ASAP7 has no device extraction,
  and the SRAMs are black boxes.
- Equivalence compared only with ``scan_en`` and ``scan_mode`` at 0; 654 of
  56,190 compare points of the RTL check rest on 20,000 random cycles.
- The IR drop is fed over the 18 supply pin shapes on M7 of each rail.

Of the own checks of ``make signoff``, the scan shift simulation passed on this
layout's routed netlist (39 core chains of 450 to 452 flops, 17,588 in all, and
the AHB chain of 506), the four-state reset check passed on the RTL, and the
alternating growth case failed at 85.72 segments per 100 cycles, a listed miss.
The floorplan check was run on the placement of the frozen outline (46.7%).

Since this run the outline was frozen at 196.56 x 393.12 um (run r04). The whole
sign-off has not been run on the frozen outline yet.
