Run r36: release 1.3, the six levels in one make signoff
========================================================

One ``make signoff SIGNOFF_FLAGS=--record`` at its defaults (two steps and two
sign-offs side by side, seven cores each) from an empty build folder on
release commit 8429e7a, in a fresh clone, started at 08:05:50 and ended with
exit status 0 at 11:51:24, after 3 h 46 min, without a stop or a step by hand.
Its last line was ``signoff: every level passed``.

- Layouts and hand-off views of the six levels, two steps at a time: 08:05 to
  08:18. Every routed DEF equals, by checksum, the one built in the working
  folder on the same scripts (the layouts of run r35), and the clone's
  committed views were unchanged after the run (``git status`` showed only
  ``runs/signoff.csv``, which ``--record`` renews).
- Sign-offs, two at a time: the base and ECO a from 08:18 (ended 09:15 and
  09:19), then ECO b and ECO c (ended 10:26 and 10:30), then the compact
  derivative and the speed grade (ended 11:14 and 11:36).
- Own checks of every level, one level at a time: 11:36 to 11:51.

Memory was not sampled through the run; two reads beside it showed 31 GB in
use at 08:31 and 26 GB at about 09:00, of the machine's 47 GB. No other job
ran beside it.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks (all passed)
   * - ``eru``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record
     - floorplan (46.41%, spares 1,027 cells and 117.53 um2 apart, SLVT
       0.8% placed), spare check (79 groups, datapath reach 26.41 um, 79
       flops on free leaves and chains), scan shift through 40 chains,
       four-state reset, alternating 100.00, hold-buffer count (6,976),
       models against flat timing (1.3 ps slow, 0.6 ps fast; the slow model
       as the fast one rejected), routing trial with its damaged abstracts
       and routed trials
   * - ``eru_eco_a``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - instance count (57 added, 16 removed), scan shift, four-state reset,
       floorplan, spare check, final netlist against the patched RTL
       (equivalent), cone-copy netlist against the revision's synthesis
       (equivalent, register by register) and with one gate inverted
       (refused), models (1.3 / 0.6 ps), routing trial
   * - ``eru_eco_b``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - instance count (310 added, 8 removed), scan shift, four-state reset,
       floorplan, spare check, the same three proofs (equivalent,
       equivalent, refused), models (1.3 / 0.6 ps), routing trial
   * - ``eru_eco_c``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
     - instance count (0 added, moved, resized or removed; budget 0), spare
       check (15 spares used, their connections the change's), scan shift,
       four-state reset, floorplan (SLVT 1.7% in the final layout), the
       revision's synthesis against the patched RTL (equivalent), the recipe
       netlist against that synthesis (equivalent, register by register)
       and with one wrong input (refused), hold-buffer count (6,976, none
       added), models (1.3 / 0.6 ps), routing trial
   * - ``eru_compact``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record
     - floorplan with the derivative's values (54.69%, SLVT 2.0%), spare
       check (63 groups, datapath reach 24.19 um), scan shift, four-state
       reset, hold-buffer count (6,924), models (1.2 / 0.6 ps), routing
       trial, rename check with its eight damaged views and a missing one
   * - ``eru_fast``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record
     - floorplan (46.41%, SLVT 4.4% placed, at most 28%), spare check (79
       groups, datapath reach 26.41 um), scan shift, four-state reset,
       hold-buffer count (8,572), models (1.3 / 0.6 ps), routing trial,
       rename check, drop-in check against the base's abstract and 1,250 pins

The verdict lines of each level and the worst setup and hold path of each mode
and corner are in ``r36/LEVEL_verdicts.txt`` and
``r36/LEVEL_worst_paths.txt`` (written by ``scripts/run_excerpts.py`` from
this run's sign-off folders). The sign-off's recorded figures are in
``signoff.csv``.

Figures per level
-----------------

From the sign-off's reports of this run (timing at each corner with 5% OCV;
SRAM paths rest on their typical-only views), the hold-buffer count from the
own check.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eru``
     - ``eru_eco_a``
     - ``eru_eco_b``
     - ``eru_eco_c``
     - ``eru_compact``
     - ``eru_fast``
   * - setup, ``func``, SS / TT / FF (ps)
     - +54.9 / +203.7 / +256.7
     - +55.1 / +203.6 / +256.2
     - +51.0 / +203.7 / +255.6
     - +54.1 / +203.8 / +256.9
     - +117.0 / +214.1 / +262.6
     - +21.5 / +95.7 / +136.4 at 0.833 ns
   * - hold, ``func``, SS / TT / FF (ps)
     - +28.1 / +17.4 / +7.0
     - +28.2 / +17.4 / +7.0
     - +27.8 / +17.4 / +5.6
     - +28.1 / +17.4 / +7.0
     - +32.2 / +19.3 / +7.9
     - +26.5 / +16.1 / +6.9
   * - setup, ``shift``, SS (ps)
     - +664.7
     - +664.7
     - +664.7
     - +664.7
     - +624.1
     - +512.2
   * - port skew ``clk_core``, clock slew at registers (typical)
     - 21.3 ps, 25.8 ps
     - 21.3 ps, 25.8 ps
     - 21.4 ps, 25.9 ps
     - 21.3 ps, 25.8 ps
     - 17.5 ps, 25.8 ps
     - 21.9 ps, 26.2 ps
   * - power at the workload, static IR drop (worst rail)
     - 131.1 mW, 0.42%
     - 131.1 mW, 0.42%
     - 131.2 mW, 0.42%
     - 131.1 mW, 0.42%
     - 130.5 mW, 0.30%
     - 149.6 mW, 0.39% (``clk_core`` 0.833 ns, ``clk_ahb`` 2.5 ns)
   * - cells synthesized / placed (the sign-off's count, spares included)
     - 55,257 / 72,503
     - 55,314 / 72,544
     - 55,560 / 72,805
     - 55,272 / 72,503
     - 55,257 / 71,826
     - 55,257 / 74,363
   * - hold buffers (own count)
     - 6,976
     - 
     - 
     - 6,976
     - 6,924
     - 8,572
   * - cells added, removed, resized, moved (frozen check)
     - 
     - 57, 16, 0, 0
     - 310, 8, 0, 0
     - 0, 0, 0, 0
     - 
     - 
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0

Against run r35 on e6198b8, the five levels judged there have the same
figures to the tenth of a picosecond and microwatt, as their layouts are the
same. ECO a's equivalence, which failed in run r35, passed with the
sign-off netlist of commit 101b6ef (base synthesis with the stage's cone
copy); ECO c's crossings, which failed there, passed with the entry removed in
commit 7bfa3f5. The speed grade's sign-off finished for the first time with
spares: power 149.6 mW with the fabric clock at 2.5 ns (148.93 mW on run r24's
layout without spares, run r31), IR drop 0.39%, setup +21.5 ps at SS (+34.1 ps
in release 1.2, +21.0 ps in the flow's report of run r32).

What this run does not show
---------------------------

- The base's worst setup at SS is +54.9 ps on the ingress group, against
  +116.9 ps in release 1.2: the placement with the spare groups gave that
  group 62 ps less. It meets the target; the cause was not worked on.
- The speed grade's hold buffers (8,572) stay above the base's (6,976); ECO
  b's hold at FF is +5.6 ps.
- The equivalence job that lists ECO a's and ECO b's changed points needed
  one attempt each here (one changed point each); it can stop early, as in
  run r35's first start, and is retried up to three times (commit e6198b8),
  a workaround without a known cause.
- The run judges the block alone: no top, no silicon.
