Run r37: hand-off SDC files from each level's own constraints
=============================================================

The hand-off flow wrote every level's ``REV_func.sdc`` and ``REV_shift.sdc``,
and the timing models' run-time constraints, from ``constraints/``. ECO b's
sign-off reads its patched copy instead, in which the crossing bound into
``clk_ahb`` also covers the length toggle ``u_parser.length_toggle_xing``. So
ECO b's delivered files had no exception from the toggle, and a top timing
them flat would have checked it as a plain ``clk_core`` to ``clk_ahb`` path,
for setup with clock latency and for hold, and nowhere against its one-period
bound. The files read cleanly, because every object that they name exists.

Commit a5a53df takes each mode's file from the level's sign-off configuration
and adds ``make check-sdc``, which reads a delivered file and the sign-off's
constraints on the routed layout, writes both back in one form and compares
their exceptions. Everything below ran in one build folder on this machine,
whose layouts of all six levels were rebuilt from an empty folder on 646c126's
scripts before the change.

Before and after
----------------

The check on ECO b's views as built before the change (``make handoff`` at
646c126), against ``build/eco_b/src/constraints/``:

::

  func: 8 exceptions in build/eco_b/src/constraints/eru_func.sdc, 8 in .../eru_eco_b_func.sdc, 2 differences
  shift: 6 exceptions in build/eco_b/src/constraints/eru_shift.sdc, 6 in .../eru_eco_b_shift.sdc, 2 differences
  FAIL func: set_max_delay -ignore_clock_latency -from <objects> -to <objects> 1000.0000: objects only in the sign-off's constraints: u_parser.length_toggle_xing$_DFFE_PP_
  FAIL func: set_false_path -hold -from <objects> -to <objects>: objects only in the sign-off's constraints: u_parser.length_toggle_xing$_DFFE_PP_
  FAIL shift: (the same two lines)

After the change, ``make handoff check-sdc`` rebuilt the SDC files and the
timing models of all six levels (2 min 33 s) and every level passed with 0
differences, 8 exceptions in ``func`` and 6 in ``shift``. ECO b's functional
file differs from the one before only in its first line, which now names the
patched copy, and in the two ``-from`` lists, which now begin with
``u_parser.length_toggle_xing$_DFFE_PP_``. ECO a's and ECO c's files, written
again by the earlier script on the same layouts, differ from the new ones only
in the first line, which now names the revision's copy of the constraints
(equal to ``constraints/``). The base and the derivatives read the same files
as before.

``make check-sdc-test`` keeps the bad case: ECO b's functional file from before
the change, cut to its clock and exception commands, read on the revision's
synthesized netlist. It is rejected for the toggle alone. The same cut of the
fixed file passed on the same netlist when tried by hand. The layout adds a tie
cell under each reset synchronizer, which the reset bound's pattern
``u_core_reset.release_*`` also matches there, so the case drops those two
names (the synthesized netlist has no such cells).

Models, views and sign-off
--------------------------

- ``make check-models check-models-test`` on the rebuilt models: every level
  compared 2,480 port slacks at each corner within 1.3 ps (slow) and 0.6 ps
  (fast), the same largest differences as run r36. The slow model in place of
  the fast one was rejected.
- The rebuilt abstracts and pin orders of all six levels equal the committed
  ``views/`` byte for byte.
- ``make signoff-eru_eco_b SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a5a53df,
  18:06 to 19:26 (79 min, alone on the machine): SIGNOFF PASS, 30 passed, not
  applicable antenna, levels, faults and record. ``runs/signoff.csv`` came out
  unchanged. The worst paths are run r36's to the picosecond, and the verdict
  lines are the same apart from their order
  (``r37/eru_eco_b_verdicts.txt``, ``r37/eru_eco_b_worst_paths.txt``).
- Its own checks passed: instance count (310 added, 8 removed), scan shift
  through 40 chains, four-state reset, floorplan, spare check, final netlist
  against the patched RTL (equivalent), cone-copy netlist against the
  revision's synthesis (equivalent, register by register) and with one gate
  inverted (refused), models, constraints check, routing trial.

Routed DEF checksums (MD5) of this build, for later comparison:

.. list-table::
   :header-rows: 1

   * - level
     - ``6_final.def``
   * - ``eru``
     - 009e87171f0a04a761bbe6ab6c3cc66c
   * - ``eru_eco_a``
     - d43fb22c7c3049d6199a0ab92f53fd9c
   * - ``eru_eco_b``
     - 7995090bcd8763e5657ada170eb97f8a
   * - ``eru_eco_c``
     - 1012aba7acbf4145888c7d4b40c2b00b
   * - ``eru_compact``
     - 2eb114c3d46cf06d193fd219ead1b486
   * - ``eru_fast``
     - 1ad78ccde7a81c7a4acef5f1ec35bf4f

Not run
-------

The sign-offs of the other five levels were not run again. Their
configurations, constraints and layouts did not change, and the change touches
only their hand-off SDC files and model constraints, which their sign-offs do
not read. No level was laid out again.
