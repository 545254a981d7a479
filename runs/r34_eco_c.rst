Run r34: the metal-only ECO c on the routed base
================================================

ECO c was made on the routed base of commit 43d43bf, which carries the spare
groups, by ``make eco_c`` (``doc/closure_eru_eco_c.rst``). The stage's report::

  credit takes 1 loads from _038675_
  disabled takes 1 loads from _008403_
  enabled takes 1 loads from _036980_
  key_select_n takes 11 loads from _035897_
  spare_d3r1_flop_0 clocked from clk_core through clknet_leaf_91_clk_core (ungated)
  buffers kept in front of moved loads: 1 hold13010 (disabled)
  freed gates: 0
  changed nets: 36
  cells added 0, removed 0, moved 0, resized 0

The routing of the changed nets with every other net held (46 s)::

  Masks changed by the new wiring: V1 M2 V2 M3
  Held nets equal to the base DEF: 74001
  Layers of the base wiring that the changed nets lose, via metal inside pins counted too: M1=22 V1=22 M2=22 V2=22 M3=22 V3=6 M4=6 V4=2 M5=2 V5=1 M6=1

Recipe
------

The RTL change carries the corrected trap bit in the context stage's gated
register, the bit that the base's synthesis had dropped, and its synthesis
gains that one register. The gate-level recipe recomputes the bit from the
syndrome nets of context word 0 and its raw bit, and takes the credit, the
disabled term and the key index select from spares: 14 gates and one flop. A
first recipe clocked the flop from the context stage's gated leaf, which would
have added a sink to the frozen clock tree and rerouted two clock leaf nets;
the kept recipe leaves the flop on its free leaf with an AO22 hold mux
selected by the stage's clock-gate enable net, reset term included (SP1).

Proofs
------

.. list-table::
   :header-rows: 1

   * - proof
     - result
   * - recipe netlist against the patched RTL's synthesis, register by register,
       clock gates taken as enables (``make equivalence-eco_c``)
     - equivalent, 5 s
   * - the same with one wrong recipe input (``tests/cases/eco_c_fault.tsv``)
     - not equivalent, as it must be
   * - the patched RTL's synthesis against the patched RTL
     - equivalent, 18 s
   * - the recipe netlist against the patched RTL directly, the project's job
     - undecided: the job pairs no hold-mux flop with a gated register
   * - sign-off ``equiv``, final netlist against the resynthesized patched RTL
       (scratch configuration)
     - 134 of 18,701 registers undecided, all in the key hash, which the
       resynthesis had restructured
   * - sign-off ``equiv``, final netlist against the recipe netlist
     - PASS, 6 of 6 items, 93 s

The sign-off of ``eru_eco_c`` therefore names the recipe netlist as its
synthesized netlist, and the chain above ties it to the patched RTL. Its first
run refused that netlist, because a spare gate's cell and its output net had
the same name; the cells now take a suffix (commit e26e0ef).

Frozen layers
-------------

A scratch sign-off of the frozen check on a first build of this layout kept
ports, pins, pin order, outline, base layers and the clock tree, and failed
on M1::

  fail layer/M1: 33 changes: _007440_ (VIA12 new at 99.495 203.805), _007501_ (VIA12 new at 99.873 203.733), ...

The new vias from M1 pins to M2 carry M1 pads, so M1 changes with them. The
frozen table keeps V6, M7 and every layer above, which neither the new nor
the removed wiring reaches.

Timing of the change
--------------------

An own timing of the first build in the functional mode on extracted wires
gave a worst setup of 31.1 ps on ``u_ctx.credit_return`` through the trap and
credit gates (154.2 ps there in the base) and a worst hold of 6.2 ps, the
base's. The sign-off timing of the revision is in the release run's record.

Not done: keeping a changed net's old wiring and routing only its new branch,
which would have left M4 to M6 untouched (review row SP14).
