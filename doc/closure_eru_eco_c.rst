Jarrah-ERU closure note: ECO revision ``eru_eco_c``
===================================================

The revision makes action bit 2 of a context its trap bit. A frame whose
context has it set goes to the host unmodified with reason 7, now "disabled or
trapped", in both directions, and an upstream frame with reason 7 carries its
matching key's context index in ``out_ctx``, for disabled sessions too. The
rewrite condition that returns the upstream spill credit takes the trap bit,
so a trapped frame is neither shortened nor credited. The patches (RTL, model,
interface specification and testbench) are in ``eco/eco_c/``.

Metal-only stage
----------------

The change is made on the routed base of release 1.3 in metal and via layers
alone (``make eco_c``). ``flow/eco_c.tcl`` reads the recipe
(``eco/eco_c/spares.tsv``, one row for each spare gate with the base nets that
it takes and the loads that move onto it), picks the nearest free spare of
each kind by query, connects it, and writes the patched DEF and the list of
changed nets. ``flow/eco_route.tcl`` then makes every other net special with
its own shapes in a scratch session, routes the changed nets on M2 and M3,
and splices their wiring into the patched DEF (``scripts/def_splice.py``),
which fails unless every other net, every special net, the fill and every
cell are line for line the base's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - spares used
     - 15: NAND2 x5, inverter x5, NOR2 x2, XOR2, AO22 and the scan flop,
       from groups d2r1, d3r0, d3r1, d4r0 and d4r1, 10 to 21 um from their
       wanted places
   * - gates freed
     - 0
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (the stage's own check and the instance count with a budget
       of 0)
   * - nets changed
     - 36, with 571 um of new wire
   * - masks changed
     - V1, M2, V2 and M3 by the new wiring (its vias land on M1 pads), and
       V3, M4, V4, M5, V5 and M6 by the removed wiring of 6, 6, 2, 2, 1 and 1
       changed nets
   * - masks kept
     - V6, M7 and every layer above, the base layers, the clock tree

The trap bit is recomputed from the context word's syndrome and its raw bit in
the capture stage (data bit 12 at Hamming position 18: four gates and the
XOR). It is carried one stage on the spare flop ``spare_d3r1_flop_0``, which
stays on its free clock leaf. Its ``D`` comes from an AO22 hold mux selected
by the inverse of the context stage's clock-gate enable net (``advance`` or
the synchronized reset), so the bit loads with its neighbours, reset included
(SP1). The scan flop has only an inverted output, so an inverter gives the
hold input. One hold buffer in front of a moved load (``hold13010``) is kept in
the path.

Equivalence
-----------

- The sign-off's ``equiv`` compares the final netlist with the base's
  synthesized netlist plus the recipe's gates (``build/eco_c/synth/eru.eco.v``,
  ``scripts/spares_netlist.py``). The resynthesized patched RTL restructures
  the key hash, whose registers a direct proof against the routed base's
  netlist left undecided.
- ``make equivalence-eco_c`` proves that recipe netlist equal to the patched
  RTL's own synthesis register by register, with the clock gate taken as the
  enable of the trap flop's hold mux, and that synthesis equal to the patched
  RTL. A recipe with one wrong input is refused.
- The sign-off's ``rtl`` check compares the final netlist with the patched RTL
  directly.

Own checks
----------

The base's own checks on this layout (``make check-eco_c``): no cell added,
removed, moved or resized, the spare check with the used spares listed (their
connections are the change's, and every other spare keeps its ties), scan
shift through every chain, the four-state reset check on the patched RTL and
the floorplan check. The hold buffers are the base's 6,976, since a
metal-only change adds none. In the working folder, on the same layout as run
r35's, its timing models matched flat timing within 1.3 ps (slow) and 0.6 ps
(fast) at every port, and the routing trial of its abstract reached all 1,248
pins and routed every net without a violation. The patched testbench covers trapped and disabled
frames in both directions with zero to two tags, backpressure and stalls,
alternating 72/64-byte traffic, the trap bit set and cleared between frames, a
single-bit error on it, and a core reset with ``out_ready`` low; on the
unpatched RTL seven of its twelve runs fail.

Sign-off
--------

Release run r35 on commit e6198b8 judged the revision: 29 checks passed and
crossings failed, because the configuration, written from ECO b's, still
listed ECO b's length toggle among its crossings. Commit 7bfa3f5 removes that
entry, and the crossings check then passed on the same layout. The frozen
check kept ports, pins, pin order, outline, base layers, the clock tree and
V6 to V9 with M7 to M9 (13 of 13 items), and counted 0 cells added, removed,
resized or moved and 36 nets rerouted. Worst setup at SS is +54.1 ps and hold
at FF +7.0 ps, the base's. The equivalence with the recipe netlist, the
comparison with the patched RTL, gate-level simulation, coverage (97.5% of
lines, 99.3% of branches) and mutants (96.7%, 95.0% in control) passed
(``runs/r35_release.rst``).

Release run r36 on release commit 8429e7a built the revision from an empty
build folder with the same layout and gave SIGNOFF PASS (30 passed; antenna,
levels, faults and record not applicable), crossings included, with the
frozen check at 13 of 13 items and 0 cells added, removed, resized or moved.
Its own checks passed: the instance count (budget 0), the spare check with
the 15 used spares, scan shift, four-state reset, floorplan, the revision's
synthesis proved equal to the patched RTL, the recipe netlist proved equal
to that synthesis register by register and a recipe with one wrong input
refused, the hold-buffer count (6,976), models (1.3 / 0.6 ps) and the routing
trial (``runs/r36_release.rst``, ``runs/r36/eru_eco_c_verdicts.txt``).
