Jarrah-ERU closure note: base revision ``eru``
=============================================

The base revision is the frozen RTL with the second spill-credit design (run
r06), laid out on the frozen outline of 196.56 x 393.12 um with the scan chains
restitched by clock leaf (run r07) and the last hold and removal misses mended
on the routed layout (run r09). It was built from an empty build folder with the
sources of commit 9b77588, and judged by one whole sign-off run (``make signoff-eru SIGNOFF_FLAGS=--record``, eight cores,
about 50 minutes). The verdict lines are in ``runs/r09/signoff_verdicts.txt``,
the worst path of each mode, corner and check in ``runs/r09/worst_paths.txt``.

What was run
------------

- Every check of the sign-off command: 29 passed, four had nothing to judge
  (frozen, antenna, levels, faults) and ``record`` failed only because the open
  item for its missing row was still listed. The row's figures were written by
  that run and committed in ``runs/signoff.csv``, the open item was dropped, and
  a run of ``design,bench,size,record`` then passed the record check with them.
- The own checks after the sign-off: the scan shift simulation through all 40
  chains of the final netlist, the four-state reset check and the alternating
  72/64-byte traffic passed. The floorplan check failed on the starting
  utilization alone (below).
- The hold-buffer count of the final layout (``make hold-report``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, ``func``, SS / TT / FF
     - +100.2 / +224.6 / +272.8 ps
     - 0
   * - hold slack, ``func``, SS / TT / FF
     - +26.5 / +12.8 / +7.4 ps
     - 0
   * - setup and hold slack, ``shift``, worst corner
     - +641.7 ps, +7.4 ps
     - 0
   * - port skew, ``clk_core`` / ``clk_ahb``, SS
     - 13.9 / 2.1 ps
     - 50 / 125 ps
   * - clock slew at registers, typical corner
     - 24.8 ps
     - 60 ps
   * - clock skew
     - 29.7 ps
     - 
   * - static IR drop, VDD / VSS
     - 0.30% / 0.25%
     - 2%
   * - power at the workload, of which SRAMs
     - 131.8 mW, 74.0 mW
     - 
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0
   * - synthesized cells, placed cells, registers
     - 58,438, 74,250, 18,640
     - 150,000 synthesized
   * - cell area without macros
     - 12,434 um2
     - 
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
     - 6,975 (566 um2), 9.4% of the cells
     - 

What failed or went unchecked
-----------------------------

- The starting utilization at the floorplan stage is 46.52%, above the 46.5%
  that the specification's 46% allows. The seventh output-queue entry of the
  second spill-credit design added it to an outline that was frozen at 45.96%.
  It is an open item (``starting_utilization``).
- Timing through the SRAMs rests on their typical-only views, with a 10% derate
  at every corner, and the SRAMs have no layout in the GDS.
- LVS compares pins and nets with the database, not devices.
- Sign-off judges no scan path, which the own scan simulation covers at zero
  delay, and no test-mode timing beyond the shift mode.
