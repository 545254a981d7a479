Jarrah-ERU closure note: ECO revision ``eru_eco_b``
===================================================

The revision adds ``STATUS.LENGTH``, a sticky AHB-Lite flag that an upstream
session frame sets when its PPPoE length disagrees with its received length,
cleared by writing 1. The event crosses into ``clk_ahb`` as a toggle through a
two-flop synchronizer, listed as a crossing in the revision's sign-off
configuration. The patches are in ``eco/eco_b/``.

The ECO stage (``make eco_b``) changed the routed database of the base
(run r09) by script: the changed cones were copied from the synthesis of the
patched RTL, new cells placed in free sites with every base cell locked, new
flops hung on existing clock leaves and spliced into the nearest scan chain, and
only the touched nets routed again. Everything was built from the sources of
commit 9b77588 and judged by one whole sign-off run (``make signoff-eco_b
SIGNOFF_FLAGS=--record``, eight cores), whose verdict was SIGNOFF PASS.

What was run
------------

- Every check of the sign-off command: 30 passed, nothing to judge: antenna, levels, faults, record. The ``frozen`` check held ports, pins, pin order, outline, placement and clock tree to the base's routed DEF, with the ECO's cells listed as exceptions.
- Equivalence of the final netlist with the patched RTL (``make equivalence-eco_b``): proved.
- The own checks (``make check-eco_b``): the instance count, the scan shift simulation through all 40 chains and the four-state reset check passed; the floorplan check failed on the base's starting utilization alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - instances added, moved, resized, removed
     - 369, 0, 0, 7
     - 500 added or moved
   * - setup slack, ``func``, SS / TT / FF
     - +100.1 / +224.6 / +273.1 ps
     - 0
   * - hold slack, ``func``, SS / TT / FF
     - +26.6 / +11.7 / +0.6 ps
     - 0
   * - setup and hold slack, ``shift``, worst corner
     - +641.7 ps, +0.6 ps
     - 0
   * - clock slew at registers, typical corner
     - 24.8 ps
     - 60 ps
   * - static IR drop, VDD / VSS
     - 0.30% / 0.25%
     - 2%
   * - power at the workload
     - 131.9 mW
     - 
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0
   * - synthesized cells, placed cells
     - 58,504, 74,612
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
like the table handshake's in the revision's constraints patch. The 25 new flops
hang on existing clock leaves of their domains, and the four on the AHB side
joined chain 39, which now holds 510 of its 512 flops.

What failed or went unchecked
-----------------------------

- The floorplan check fails on the starting utilization of 46.52%, which the ECO
  takes from the base unchanged (open item ``starting_utilization``).
- The record check compared nothing: the run wrote the revision's first row of
  ``runs/signoff.csv``.
- The directed length-flag tests run inside the bench's ``ahb`` and ``reset_ahb``
  runs, so that the revision keeps the sign-off bench's twelve runs. They fail on
  the base's RTL, which shows that they see the change. A set and a clear in the
  same cycle were reached by sweeping the clearing write over a frame's window,
  not by a directed cycle.
- Hold at the fast corner passed with +0.6 ps, against +7.4 ps on the base.
  The ECO stage's hold repair works to the flow's 5 ps margin on estimated
  wires, and the revision has no fix stage after its incremental routing.
- As for the base, timing through the SRAMs rests on their typical-only views,
  and the SRAMs have no layout in the GDS.
