Run r27: release 1.2, the five levels
=====================================

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=5`` from an empty build
folder on release commit c076acb, in a fresh clone, started at 18:47. It built
the five levels' layouts and hand-off views three steps at a time in 13
minutes, then ran three sign-offs side by side: the base and both ECO
revisions. The base's sign-off was killed by the kernel when the machine ran
out of memory: each sign-off's main process held up to 13 GB, and the three
with their tools filled the 47 GB. The run was stopped there (the derivative's
sign-off, just started, with it), and the remaining sign-offs were run two at a
time with seven cores each on the same build, by the same make targets: the
ECO revisions ran on, then the base and the speed grade, then the compact
derivative. The own checks of every level ran after the ECO revisions' sign-offs, by
``make own-checks-LEVEL``. ``make signoff`` now runs two sign-offs at a time
(commit 86e7c7e).

Two earlier starts of this run on other commits stopped at the ECO stages'
equivalence run that lists the changed points: ECO b's constraints patch no
longer applied after the crossing bound became a variable (fixed in 2dd5fae),
and that run, with four threads, now and then stopped at the first difference
with thousands of points undecided (3,847, then 65). By hand it did so once in
four runs with four threads and never in six with one, so it runs on one
thread (1cb4400).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``eru``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record
     - floorplan (46.41%), scan shift through 40 chains, four-state reset,
       alternating 100.00, hold-buffer count, models against flat timing
       (1.2 ps slow, 0.6 ps fast; the slow model as the fast one rejected),
       routing trial with its damaged abstracts and routed trials: passed
   * - ``eru_eco_a``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - instance count, scan shift, four-state reset, floorplan, equivalence
       of the final netlist with the patched RTL (proved), models against flat
       timing (1.2 / 0.6 ps), routing trial: passed
   * - ``eru_eco_b``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - the same as ``eru_eco_a``: passed
   * - ``eru_compact``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record
     - floorplan with the derivative's values, scan shift, four-state reset,
       hold-buffer count, models against flat timing (1.4 / 0.6 ps), routing
       trial, rename check with its eight damaged views and a missing one:
       passed
   * - ``eru_fast``
     - SIGNOFF OPEN: 27 passed; open: power, ir; not applicable: frozen,
       antenna, levels, faults, record
     - floorplan (46.41%, SLVT 3.9% of the placed cells), drop-in (size and
       1,250 pins equal the base's), scan shift through 40 chains, four-state
       reset, hold-buffer count, models against flat timing (1.3 / 0.6 ps),
       routing trial: passed

The routed layouts (DEF) of the base and both ECO revisions are byte for byte
those of runs r13 and r22, the compact derivative's that of runs r21 and r22,
and the speed grade's that of run r24. The worst paths of the base levels and
of the compact derivative equal run r22's, and ``runs/signoff.csv`` came out
unchanged. The speed grade's two open items are those of run r24:

::

  OPEN  power        3 of 4 items passed, 1409 s
          fail period/clk_core: the workload test=workload runs clk_core at 1 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload [open: ...]
  OPEN  ir           0 of 1 items passed, 1409 s

Each level's verdict lines are in ``r27/LEVEL_verdicts.txt`` (the order of
the checks follows their completion) and the worst path of each mode, corner
and check in ``r27/LEVEL_worst_paths.txt``.

The speed grade against the base, both from this run except where a row names
run r24:

.. list-table::
   :header-rows: 1

   * - figure
     - ``eru_fast``
     - ``eru``
   * - core period
     - 0.833 ns
     - 1.0 ns
   * - WNS and TNS, ``func`` at SS
     - +34.1 ps, 0
     - +116.9 ps, 0
   * - hold, ``func`` at FF
     - +7.9 ps
     - +6.9 ps
   * - port skew, ``clk_core`` / ``clk_ahb``, SS
     - 9.7 / 3.9 ps
     - 18.2 / 2.0 ps
   * - SLVT share, placed / final (own count)
     - 3.9% / 3.7%
     - 1.5% / 1.7%
   * - cells placed, cell area
     - 72,336, 12,427 um2
     - 70,560, 12,250 um2
   * - starting utilization
     - 46.41%
     - 46.41%
   * - hold buffers: chain links, functional, other
     - 7,540: 2,913, 2,729, 118
     - 6,019: 2,067, 1,916, 116
   * - global-route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - power at the workload, leakage
     - not judged at 1.2 GHz; 131.3 mW, 1.61 mW at 1.0 GHz (r24)
     - 130.5 mW, 1.59 mW
   * - static IR drop
     - not judged at 1.2 GHz; 0.28% at 1.0 GHz (r24)
     - 0.34% / 0.32%

Not in this run: the alternating case on the ECO revisions and the
derivatives (it runs on the RTL, whose result is the base's), and a single
``make signoff`` from start to end, which ran out of memory as told above.
