Jarrah-ERU closure note: ECO revision ``eru_eco_a``
===================================================

The revision changes the downstream MTU compare to count 4 bytes for each tag
that the header builder inserts: a downstream frame goes to the host with reason
3 when its L3 length plus 4m exceeds the context's MTU, m being the context's
tag count (3 counts as 2). The patches are in ``eco/eco_a/``.

The ECO stage (``make eco_a``) changed the routed database of the base
(run r09) by script: the changed cones were copied from the synthesis of the
patched RTL, new cells placed in free sites with every base cell locked, new
flops hung on existing clock leaves and spliced into the nearest scan chain, and
only the touched nets routed again. Everything was built from the sources of
commit 9b77588 and judged by one whole sign-off run (``make signoff-eco_a
SIGNOFF_FLAGS=--record``, eight cores), whose verdict was SIGNOFF PASS.

What was run
------------

- Every check of the sign-off command: 30 passed, nothing to judge: antenna, levels, faults, record. The ``frozen`` check held ports, pins, pin order, outline, placement and clock tree to the base's routed DEF, with the ECO's cells listed as exceptions.
- Equivalence of the final netlist with the patched RTL (``make equivalence-eco_a``): proved.
- The own checks (``make check-eco_a``): the instance count, the scan shift simulation through all 40 chains and the four-state reset check passed; the floorplan check failed on the base's starting utilization alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - instances added, moved, resized, removed
     - 61, 0, 0, 23
     - 500 added or moved
   * - setup slack, ``func``, SS / TT / FF
     - +100.2 / +224.2 / +272.2 ps
     - 0
   * - hold slack, ``func``, SS / TT / FF
     - +26.5 / +12.8 / +7.4 ps
     - 0
   * - setup and hold slack, ``shift``, worst corner
     - +641.7 ps, +7.4 ps
     - 0
   * - clock slew at registers, typical corner
     - 24.8 ps
     - 60 ps
   * - static IR drop, VDD / VSS
     - 0.30% / 0.25%
     - 2%
   * - power at the workload
     - 131.8 mW
     - 
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0
   * - synthesized cells, placed cells
     - 56,190, 74,288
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


The MTU compare's paths at the slow corner, by the flow's extraction of the
base and of the revision (run r09): context registers to ``mtu_over`` +271.7 ps
on the base and +189.0 ps after the ECO, ``mtu_over`` to the shift select
+442.9 ps on both, and hold into ``mtu_over`` at the fast corner +77.1 ps and
+55.0 ps.

What failed or went unchecked
-----------------------------

- The floorplan check fails on the starting utilization of 46.52%, which the ECO
  takes from the base unchanged (open item ``starting_utilization``).
- The record check compared nothing: the run wrote the revision's first row of
  ``runs/signoff.csv``.
- The directed MTU frames run inside the bench's ``exceptions`` run, so that the
  revision keeps the sign-off bench's twelve runs. They fail on the base's RTL,
  which shows that they see the change.
- As for the base, timing through the SRAMs rests on their typical-only views,
  and the SRAMs have no layout in the GDS.
