Run r35: release 1.3 attempted, the six levels in one make signoff
==================================================================

One ``make signoff SIGNOFF_FLAGS=--record`` at its defaults (two steps and two
sign-offs side by side, seven cores each) from an empty build folder on commit
e6198b8, in a fresh clone, started at 04:23:34. A first start at 04:12 on
e26e0ef stopped after 8 minutes in the step that lists ECO a's changed points:
the equivalence job stopped at its first difference with one thread and left
3,883 points undecided, a list marked cut short, which the step refuses.
Commit e6198b8 lets that job run up to three times and take the first
complete list; in this run the first one was.

- Layouts and hand-off views of the six levels, two steps at a time, with a
  dry run of CI on e6198b8 beside them from 04:25 (passed, 655 s): 04:23 to
  04:50. Every routed DEF equals the one built in the working folder on the
  same scripts, and every committed abstract equals the one the run built.
- Sign-offs, two at a time: the base and ECO a from 04:50 (ended 05:43 and
  05:40), then ECO b and ECO c from about 05:45 (both ended 06:55), then the
  compact derivative and the speed grade from 06:55 (the compact derivative's
  ended 07:47), with a dry run of CI on 7bfa3f5 beside them from 06:57
  (passed, 981 s).

The run is not a release: ECO a and ECO c failed one check each. The
session's end stops it before the own checks that it would have made after
the sign-offs; the spare checks, scan shift of the base and both
derivatives, ECO c's own checks, proofs, models and routing trial ran in the
working folder on the same layouts and passed.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``eru``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record
   * - ``eru_eco_a``
     - SIGNOFF FAIL: 29 passed; failed: equiv; not applicable: antenna,
       levels, faults, record
   * - ``eru_eco_b``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, levels, faults,
       record
   * - ``eru_eco_c``
     - SIGNOFF FAIL: 29 passed; failed: crossings; not applicable: antenna,
       levels, faults, record
   * - ``eru_compact``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, levels,
       faults, record; setup at SS / TT / FF +117.0 / +214.1 / +262.6 ps,
       hold +32.2 / +19.3 / +7.9 ps, port skew 17.5 ps, IR drop 0.30%,
       130.5 mW
   * - ``eru_fast``
     - not finished: 26 checks passed, power (about 149.6 mW at
       ``clk_core`` 0.833 ns and ``clk_ahb`` 2.5 ns, summed from the check's
       instance table with the SRAMs' fixed 40 mW) and IR drop (0.39%) among
       them; routing and goals were still running at 07:56

What failed
-----------

::

  ERROR equiv        5 of 6 items passed, 1116 s
          error registers: 101 of 18701 registers' next states are undecided: u_key.g_group[0].group_q[50], u_key.g_group[0].group_q[54], u_key.g_group[0].group_q[55], u_key.g_group[0].group_q[56], u_key.g_group[0].group_q[57] and 96 more

ECO a's final netlist keeps the base's key hash, and the check compares it
with the resynthesized patched RTL, whose hash synthesis built otherwise. All
undecided registers are in the key hash, and the check's SAT step ran out of
its conflict limit on them; in release 1.2 the same check passed in 840 s.
ECO c had met the same thing in a scratch run (134 registers), which is why
its sign-off already names its recipe netlist. Commit 101b6ef does the same for
ECO a and ECO b: their sign-off netlist is the base's synthesized netlist with
the stage's cone copy (``scripts/eco_cone.py --netlist``), proved equal to the
revision's synthesis by ``make equivalence-eco_a`` and ``equivalence-eco_b``.
In a scratch copy of this run's layouts, ``--only equiv`` then passed for ECO a
in 91 s and for ECO b in 94 s.

::

  FAIL  crossings    5 of 6 items passed, 366 s
          fail synchroniser/u_parser.length_toggle_xing: u_parser.length_toggle_xing: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv

ECO c's configuration was written from ECO b's and kept ECO b's length toggle
among its crossings. Commit 7bfa3f5 removes it, and ``--only crossings`` on
the same layout then passed.

Figures of the base
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run r28)
     - run r35
   * - setup, ``func``, SS / TT / FF
     - +116.9 / +211.6 / +262.1 ps
     - +54.9 / +203.7 / +256.7 ps
   * - hold, ``func``, SS / TT / FF
     - +29.5 / +18.4 / +6.9 ps
     - +28.1 / +17.4 / +7.0 ps
   * - setup, ``shift``, SS
     - +667.3 ps
     - +664.7 ps
   * - port skew, ``clk_core``
     - 18.2 ps
     - 21.3 ps
   * - clock slew at registers, typical
     - 26.2 ps
     - 25.8 ps
   * - power at the workload
     - 130.5 mW
     - 131.1 mW
   * - static IR drop, worst rail
     - 0.34%
     - 0.42% (2.92 mV)
   * - cells, synthesized / placed (the sign-off's count, spares included)
     - 55,257 / 70,560
     - 55,257 / 72,503
   * - hold buffers (own count)
     - 6,019
     - 6,976, 108 of them on the spare flops' scan links
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The worst setup path at SS is still the ingress group's (``in_sop`` to
``u_ingress.credits_used[2]``), now +54.9 ps against +116.9 ps: the new
placement with the spare groups gave it 62 ps less, and the sign-off's
budget is still met. The verdict lines and worst paths of the four judged levels are in
``r35/LEVEL_verdicts.txt`` and ``r35/LEVEL_worst_paths.txt``
(``scripts/run_excerpts.py``, which now drops make's error line after a failed
level's verdict).

Figures of the ECO revisions
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eru_eco_a``
     - ``eru_eco_b``
     - ``eru_eco_c``
   * - setup, ``func``, SS / TT / FF (ps)
     - +55.1 / +203.6 / +256.2
     - +51.0 / +203.7 / +255.6
     - +54.1 / +203.8 / +256.9
   * - hold, ``func``, SS / TT / FF (ps)
     - +28.2 / +17.4 / +7.0
     - +27.8 / +17.4 / +5.6
     - +28.1 / +17.4 / +7.0
   * - cells added, removed, resized, moved (frozen check)
     - 57, 16, 0, 0
     - 310, 8, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 126
     - 514
     - 36
   * - static IR drop, power
     - 0.42%, 131.1 mW
     - 0.42%, 131.2 mW
     - 0.42%, 131.1 mW

ECO c's frozen check kept ports, pins, pin order, outline, base layers, the
clock tree and V6 to V9 with M7 to M9 (13 of 13 items), and its sign-off
timing passed at every corner with the trap and credit gates in place.

Not in this run: the sign-offs of the compact derivative and the speed grade,
every level's own checks (the spare checks, scan shift, four-state reset,
floorplan, hold-buffer counts, models and routing trials ran in the working
folder on the same layouts, and ``make check-eco_c`` and
``make equivalence-eco_c`` passed there), and ``runs/signoff.csv``, which the
run would have renewed at its end.
