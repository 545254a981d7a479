Run r03: testbench, coverage and mutants
========================================

Sign-off's function checks on the sources (``signoff run signoff/eru.toml
--only lock,design,bench,coverage,mutants``), as CI runs them, on commit b1bc544
with eleven bench runs, then with the twelfth run ``test=holes`` added.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench runs passing
     - 11 of 11, then 12 of 12
   * - segment rate, mixed workload
     - 99.70 per 100 cycles (limit at least 99.5)
   * - lookup rate, back-to-back 64-byte upstream frames
     - 100.00 (at least 99.5)
   * - largest first-segment latency
     - 19 cycles (at most 20)
   * - line and branch coverage
     - 97.4% and 99.2% (at least 90%)
   * - mutants caught, all and control
     - 28 of 30 and 18 of 20, then 29 of 30 and 19 of 20
   * - simulation time of all runs
     - 9.2 s in Verilator

The first mutant draw left four survivors. Two were in the spill credits of
the ingress (a credit counted one too many, and no hole after a marked last
segment, which the egress stall then covered). The ``test=holes`` run checks
the ``in_ready`` pattern around the credits exactly and catches both.

The other two are the same fault in two key SRAM columns: the capture buffer's
entry enable stuck at 1. It reloads the second buffer entry from the first only
in slots that issued no read, whose word nothing uses. A comparison of every
output of the good RTL and of a copy with the fault in all four columns, over
the twelve runs and three more seeds, found no difference. It is listed here as
a survivor that no port-level test reaches.

The alternating 72-byte upstream and 64-byte downstream case runs outside the
sign-off bench (``make check-alternating``) and moves 85.72 segments per 100
cycles, a listed miss.
