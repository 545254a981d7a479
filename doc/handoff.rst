Jarrah-ERU hand-off views
=========================

The top takes Jarrah-ERU as one hard macro of 198.72 x 395.28 um (the base,
its ECO revisions and the speed grade) or 192.564 x 346.68 um (the compact
derivative), with its pins on the west, east and north edges and its supplies on
M7 straps. For each revision and derivative we build the views that the
integrator needs from its routed layout. The port and pin names are the same at
every level. The base and its ECO revisions share the cell name ``eru``, so the
top can take one revision's views in place of another's. Each derivative's
views carry its own cell name, so that they can stand in one library with the
base's (see `Cell names`_).

.. list-table::
   :header-rows: 1

   * - revision
     - layout folder
     - make target
     - committed views
   * - ``eru`` (base)
     - ``build/flow``
     - ``make handoff-eru``
     - ``views/eru/``
   * - ``eru_eco_a``
     - ``build/eco_a/flow``
     - ``make handoff-eru_eco_a``
     - ``views/eru_eco_a/``
   * - ``eru_eco_b``
     - ``build/eco_b/flow``
     - ``make handoff-eru_eco_b``
     - ``views/eru_eco_b/``
   * - ``eru_eco_c``
     - ``build/eco_c/flow``
     - ``make handoff-eru_eco_c``
     - ``views/eru_eco_c/``
   * - ``eru_compact`` (derivative)
     - ``build/eru_compact/flow``
     - ``make handoff-eru_compact``
     - ``views/eru_compact/``
   * - ``eru_fast`` (speed grade, 1.2 GHz)
     - ``build/eru_fast/flow``
     - ``make handoff-eru_fast``
     - ``views/eru_fast/``

``make handoff`` builds all five. Each target reads ``6_final.odb``,
``6_final.def`` and ``6_final.gds`` of its layout folder and writes the views to
``build/handoff/REV/``, with a log and the wall time of each step in ``logs/``.
``make views-REV`` copies the abstract and the pin order into ``views/REV/``,
where they are committed, and sign-off's ``rebuilt`` check compares the
committed copies with the ones just built.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - built from
     - committed
   * - ``REV.gds``
     - layout, top cell named as in `Cell names`_
     - copy of ``6_final.gds``, its top cell renamed for a derivative
     - no
   * - ``REV.v``
     - netlist without supply connections, fill and tap cells
     - ``6_final.odb``, ``write_verilog``
     - no
   * - ``REV.lef``
     - abstract of the macro
     - ``6_final.odb``, ``write_abstract_lef``
     - yes
   * - ``REV.pins.csv``
     - edge, order, layer and location of every pin
     - ``6_final.def``, ``scripts/pin_order.py``
     - yes
   * - ``REV_slow.spef``, ``REV_fast.spef``
     - parasitics of every net
     - extraction of ``6_final.odb``
     - no
   * - ``REV_slow.lib``, ``REV_fast.lib``
     - timing models, the level's cell in library ``REV_slow`` or ``REV_fast``
     - ``6_final.odb``, the corner's SPEF, the level's functional constraints
     - no
   * - ``REV_func.sdc``, ``REV_shift.sdc``
     - constraints of each mode
     - the constraints that the level's sign-off reads, read on the extracted
       layout
     - no

The abstract and the pin order carry no date, and the same layout gives the
same files byte for byte. Their first line names the make target and the layout
that made them. The GDS holds the SRAMs as empty cells, since the kit has no
layout for the fakeram macros, so the top's GDS merge must supply them.

Cell names
----------

We set the cell name at hand-off. The layouts, the sign-off and the
equivalence checks keep the top module ``eru`` at every level, since the
sign-off's design description names that top for each of them. Only a
derivative's hand-off views take its own name, and the rename changes nothing
but the name in text or in the GDS cell table. A check shows each renamed view
equal to the view that the layout gives, apart from the name.

.. list-table::
   :header-rows: 1

   * - level
     - cell name in the views
   * - ``eru``
     - ``eru``
   * - ``eru_eco_a``
     - ``eru``
   * - ``eru_eco_b``
     - ``eru``
   * - ``eru_eco_c``
     - ``eru``
   * - ``eru_compact``
     - ``eru_compact``
   * - ``eru_fast``
     - ``eru_fast``

The ECO revisions keep ``eru`` because they replace the base. The top swaps
their views for the base's without touching its netlist. ``eru_eco_c`` changes
only metal and via layers, so its GDS keeps the base's base layers, and its
views are built from its own layout like the others'. The derivatives stand
beside the base in one library, so each needs a name of its own.

.. list-table::
   :header-rows: 1

   * - view
     - where the name stands
     - how it is set
   * - ``REV.gds``
     - top cell
     - the layout's GDS read and written again with the top renamed, with
       KLayout's Python module (``scripts/gds_rename.py``)
   * - ``REV.lef``
     - ``MACRO``, ``FOREIGN`` and ``END`` lines
     - edited after the abstract is written
   * - ``REV.v``
     - ``module`` line
     - edited after the netlist is written
   * - ``REV_slow.lib``, ``REV_fast.lib``
     - ``cell`` group
     - ``write_timing_model -cell_name``
   * - ``REV_slow.spef``, ``REV_fast.spef``
     - ``*DESIGN`` line
     - edited after extraction
   * - ``REV_func.sdc``, ``REV_shift.sdc``
     - ``current_design`` line
     - edited after ``write_sdc``
   * - ``REV.pins.csv``
     - nowhere
     - not renamed

For a derivative, each step also keeps the view as the layout names it in
``build/handoff/REV/unrenamed/``. The model is written twice, once under each
name. The model, constraint and model comparison sessions read the unrenamed
SPEF, because the reader warns about a SPEF written for another design, and
that warning would hide among real ones.

The speed grade's steps run with its settings file and a core period of
833 ps in their environment, so its SDC and models are for the 1.2 GHz clock.
The project's settings pass the period of the level's settings file to the
constraints over any value already in the environment, so the period given
alone would not reach them. The hand-off stops if ``clk_core`` in a level's
functional SDC does not have that level's period (1000 ps for every other
level).

Rename check
~~~~~~~~~~~~

``make handoff-REV`` runs ``scripts/rename_check.py`` for each level whose
cell name is not ``eru``. It fails unless:

- the renamed GDS has one top cell, with the level's name, and, once the
  layout's top is given that name in memory, holds the same cells, layers,
  shapes, instances and database unit as the layout's ``6_final.gds``
  (KLayout's layout comparison);
- each text view has the same lines as its unrenamed copy, except the lines
  that name the cell, each of which occurs once and differs in the name only;
- no other line names ``eru``.

A view that is missing or cannot be read fails the check as well.

``make check-rename-test`` runs the check on the compact derivative's views
and on eight damaged copies of them (``tests/cases/rename_*``), each of which
must fail for the reason that its ``# expect:`` line gives, and on a missing
view:

- the abstract declared ``CLASS CORE``, or missing one obstruction rectangle;
- the netlist's module, the slow model's cell or the slow SPEF's design still
  named ``eru``;
- the functional SDC with ``clk_core`` at 833 ps;
- the GDS with one M1 box more, or with its top cell named ``eru`` again.

On the compact derivative's finished layout the check passed all nine views.
The GDS holds 231 cells, 39 layers and 852,447 shapes. The abstract has 62,711
lines, three of them naming the cell. The netlist, the models, the SPEF files
and the SDC files each name it once. All eight damaged copies and the missing
view were rejected for their expected reasons. With its views renamed, the
derivative also passed ``make check-models-eru_compact`` (2,480 port slacks at
each corner, largest difference 1.4 ps at the slow corner and 0.6 ps at the
fast one) and ``make check-trial-eru_compact`` (1,248 pins reached, 1,248
nets routed, no violation). Its committed abstract changed in the three name
lines alone, and its pin order did not change.

The base's views, rebuilt with the same scripts, came out byte for byte as
before. ``eru.lef`` and ``eru.pins.csv`` equal the committed ones, and the
netlist, models and SDC files equal those of the earlier build.
``make check-abstract-test``, ``make check-models-test`` and
``make check-trial-test`` passed on the base afterwards. The speed grade's
nine views, first built from run r24's layout, passed the same check.

Abstract
--------

The abstract is ``write_abstract_lef`` at its default setting, which grows
each layer's shapes and merges them into obstructions, with a window cut
around every signal pin afterwards (``flow/handoff_abstract.tcl``). It
contains:

- the macro size, equal to the die, with the origin at its southwest corner
- 1,248 signal pins, on M4 along the west and east edges and on M5 along the
  north edge, each with its direction
- ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) as the M7 straps of the
  grid
- obstructions on M1 to M7 and on the threshold-voltage implant layers

What the obstructions of the base abstract cover, in rectangles and in area
(the die is 78,550 um2; the ECO revisions differ by a few rectangles inside
the block):

.. list-table::
   :header-rows: 1

   * - layer
     - rectangles
     - area (um2)
     - what they stand for
   * - M1
     - 13
     - 75,008
     - the cells' pins, the grid's M1 rails and the SRAMs' obstructions: all
       of the core but the keep-out
   * - M2
     - 276
     - 75,491
     - the grid's M2 rails, the block's wires and the SRAMs, merged over the
       whole core
   * - M3
     - 14,055
     - 59,658
     - the block's wires and the SRAMs' obstructions
   * - M4
     - 10,518
     - 55,924
     - the block's wires, the SRAMs' pins and obstructions
   * - M5
     - 5,963
     - 41,643
     - the block's wires and the grid's M5 straps, also over the SRAMs
   * - M6
     - 4,470
     - 35,904
     - the block's wires and the grid's M6 straps
   * - M7
     - 2,197
     - 28,125
     - the block's wires; the M7 straps are the supply pins
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - 25,281
     - 50,208
     - the cells' implants, as the writer copies them; no router reads them,
       and they show a top where the block's implants lie

Every layer that carries the block's metal is obstructed where the block has
metal, grown and merged, so that a top's router may cross the block only in
the gaps between the obstructions, where the block has none. The grid and the
SRAMs stay obstructed. The top can route over the block on M8 and M9, which
the block does not use.

The process monitor's keep-out is the 25 x 25 um northeast corner, from
(173.72, 370.28) to (198.72, 395.28) um. In the layout it has no rows, cells,
pins or M1 to M4 shapes, and routing obstructions on M1 to M4 keep the block's
own router out. Those obstructions are taken out before the abstract is
written, so that the top sees M1 to M4 free in the corner for the monitor and
its wiring. The M5 and M6 straps of the grid cross the corner and stay
obstructed, and the M7 supply pins stop below it. The abstract's second line
gives the keep-out's box. The macro is still a rectangle in LEF, so the top's
placer must allow the monitor to overlap it.

Pin windows
~~~~~~~~~~~

The writer's merged obstructions include the wires of the pins' own nets, so
in the release 1.0 abstracts 1,245 of the 1,248 signal pins lay under an
obstruction of their own layer, which a top's router takes for another net's
metal (run r12). Each signal pin therefore gets a window on its layer: the pin
grown by 0.072 um on every side, which on M4 and M5 is the spacing that the
technology LEF's spacing table asks between a minimum-width wire and a wide
shape (the merged obstructions are wide), and which also covers the layers'
end-of-line spacing and keep-out. The obstructions of the pin's layer are cut
out of the window, so every pin can be reached from its edge on its own
layer. The stage fails if metal of another net, the grid or a cell lies in a
window, since the abstract would then hide it; in all three revisions the
windows hold only the pins' own wires (3,563 shapes). The other layers stay
obstructed over the pins. The abstract's third line names the windows.

The cuts split 115 rectangles into 1,415 and take 16 um2 off M4 and 2 um2 off
M5. The base abstract is 2,860,127 bytes and 72,840 lines (release 1.0:
2,807,264 bytes); the implant layers are about a third of its rectangles.

Compact derivative
~~~~~~~~~~~~~~~~~~

The derivative's abstract is written the same way from its own layout. Its die
is 66,758 um2, and its keep-out runs from (167.564, 321.680) to
(192.564, 346.680) um.

.. list-table::
   :header-rows: 1

   * - layer
     - rectangles
     - area (um2)
   * - M1
     - 13
     - 63,334
   * - M2
     - 389
     - 63,673
   * - M3
     - 9,639
     - 57,711
   * - M4
     - 9,450
     - 54,889
   * - M5
     - 5,730
     - 38,095
   * - M6
     - 4,086
     - 35,030
   * - M7
     - 1,927
     - 25,820
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - 21,412
     - 38,534

At the derivative's 0.273 um side pitch the router once ran other nets' wires
through pin windows (run r17), so its layout blocks M4 within 0.5 um of the
west and east edges, except for a corridor along each side pin as wide as the
pin's window. Those guards lie under the abstract's M4 obstruction anyway, and
its windows are cut as in the base: 1,248 windows, clear of other nets' metal,
with 3,346 shapes of the pins' own nets, and 87 rectangles cut into 2,248
pieces. The abstract is 2,423,404 bytes and 62,711 lines (2,423,380 bytes
under the cell name ``eru``).

Checks
~~~~~~

Every build reads the abstract back with the technology and cell LEFs and the
netlist, under the level's cell name, and fails unless its pins and the netlist's ports agree in name and
direction, both supplies are present, and no pin or M1 to M4 obstruction
enters the keep-out. ``make check-abstract-test`` shows that check reject four
damaged copies of the base abstract (``tests/cases/abstract_*.sed``).

Routing trial
-------------

``make check-trial`` routes each revision's abstract in the smallest top that
reaches every signal pin (``flow/handoff_trial.tcl``): a die 8.64 um larger
than the block on every side (a multiple of every track pitch of M2 to M7 and
of the row height, so the block's pins stay on the top's tracks), the abstract
as a fixed macro, one top pin on the die's edge facing each signal pin, on the
pin's layer and in line with it, and a net from each. The supplies are left
out. Global and detailed routing run on M2 to M7. The trial fails when:

- the router's pin access search finds no access point on a block pin or a top
  pin;
- an obstruction of a block pin's layer overlaps or touches the pin or lies
  within the layer's minimum spacing of it into the block. The router alone
  found an access point on a pin buried in such an obstruction, and another
  router may not;
- a net's wires, block pin and top pin do not form one piece;
- the router's violation report holds any violation, or a routing step stops.

It prints the pin count, the pins without access point and the count of
routed nets. ``make signoff`` runs it for every revision, and ``make test``
runs ``make check-trial-test``: the committed base abstract must pass, and
two damaged copies must fail (``tests/cases/trial_*.sed``: a pin buried in an
obstruction of its layer, and a pin moved above the routing layers), and so
must two routed trials of it with one net damaged after routing
(``tests/cases/trial_*.cut``: the net's wire removed, or its top pin moved
1 um along the edge, away from its wire), each for that net alone.

The release 1.0 abstracts failed it: one pin without an access point, 1,245
pins under an obstruction of their layer, and 14 violations at block pins.
The renewed abstracts of all three revisions passed: 1,248 pins with access,
1,248 nets routed, no violation (run r12, on the layouts of run r11, and
again within ``make signoff`` in release runs r13, r22, r27 and r28). The compact
derivative's abstract passed in a top of 209.844 x 363.960 um with the same
figures (runs r21, r22, r27 and r28), and so did the speed grade's in the base's
top (runs r24, r27 and r28).

Pin order
---------

``REV.pins.csv`` has one row for each pin shape of the DEF, with the columns
``pin``, ``direction``, ``use``, ``edge``, ``order``, ``layer``, ``x_um`` and
``y_um``. The location is the centre of the shape. The order counts from 1 at
the south end of the west and east edges and at the west end of the north
edge. The supply straps are not on an edge and are listed as ``area``, in order
from west to east.

Parasitics
----------

The SPEF files come from ``extract_parasitics`` with the kit's rules
(``rcx_patterns.rules``), with coupling capacitances kept. Sign-off takes the
maximum RC at the slow corner and the minimum RC at the fast one, but ASAP7's
rules hold one model, which serves both. The slow and fast files therefore
hold the same extraction. The block is routed up to M7, so the missing
resistance of M8 and M9 in the kit does not matter here.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session of its own with
only its corner's Liberty loaded. With both corners in one session the fast
model would get the slow corner's clock-to-output and hide hold misses at the
top. The session reads the layout, the corner's SPEF and a run-time copy of the
level's functional constraints (``build/handoff/REV/sdc/``) with clocks
propagated, so the arcs include the block's clock tree.

The run-time copy leaves out the ``set_driving_cell`` line of the common
constraints, because the model would otherwise count the assumed port driver
into every input arc, the clock port's too. The port budgets take their
reference register at the loaded corner, as sign-off's sessions do.

The models rest on the following:

- The SRAMs have a typical Liberty view only, which stands in at both corners
  under a 10% derate, so every path through them is an estimate.
- The input setup and hold tables include the constraints' derates (5% on cells
  and wires). The clock-to-output arcs and the clock tree path groups do not.
  With the derate lines taken out of a copy of the constraints, the slow model's
  1,224 clock-to-output groups stayed the same and all 1,260 setup and hold
  groups changed. The top must derate the model's output arcs itself.
- The writer leaves out exceptions with ``-to`` or ``-through``. Among the
  functional constraints, only the bound on ``rst_core_n`` touches a port, so
  the model gives ``rst_core_n`` setup and hold checks against both clocks. The
  top must bound ``rst_core_n`` as the asynchronous reset that it is.
- The models cover the functional mode. Shift mode is timed from its SDC with
  the netlist and the SPEF.

Constraints
-----------

``REV_func.sdc`` and ``REV_shift.sdc`` are the constraints that the level's
sign-off configuration (``signoff/REV.toml``) reads for each mode, as
``write_sdc`` gives them after they were read on the extracted layout with both
corners loaded and clocks propagated. For the base, ECO a, ECO c and the
derivatives these are the files in ``constraints/``. ECO b's sign-off reads
its patched copy, in which the crossing bound into ``clk_ahb`` (one core
period with clock latency ignored, and no hold check) covers the length
toggle ``u_parser.length_toggle_xing`` as well as the table handshake, so
``eru_eco_b_func.sdc`` and ``eru_eco_b_shift.sdc`` carry that bound and
exception too. The timing models' run-time copy is made from the same files.

The port budgets refer to a named register, the one nearest the mean clock
arrival at both corners, so the files need no helper from the sign-off
installation. The writer names the slow library in ``set_driving_cell``. That
name is dropped, so the files serve at either corner. The written files keep
no comments. The reasons for each exception stand in ``constraints/``, and for
ECO b's toggle in ``eco/eco_b/constraints.patch``.

``make check-sdc`` holds every level's two files to the constraints that its
sign-off reads (``scripts/sdc_exceptions.py``, ``flow/sdc_written.tcl``). For
each mode both are read on the routed layout and written back in one form,
and their false and multicycle paths, maximum and minimum delays, case
analysis, constant values, clock groups and disabled arcs must be the same.
Any command that the filter does not know fails it. ``make check-sdc-test``
shows it rejecting ECO b's functional file as it was built from the base's
constraints, on the revision's synthesized netlist.

The constraints assume a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on
every output, the port budgets and clock uncertainties of the specification,
``scan_en`` and ``scan_mode`` held by case analysis in each mode, and the
derates above.

Models against flat timing
--------------------------

``make check-models`` times each revision's model at each corner against the
flat timing of the same revision, port by port (``flow/handoff_compare.tcl``,
``scripts/model_compare.py``). The flat side is the routed layout with the
corner's SPEF, timed alone. The model side is a top whose one instance is the
block's model. Both read the same port constraints, written from
``REV_func.sdc``: clocks with their uncertainty and propagated, every port
delay against the clock at its port (without the reference register that the
block's budgets use), loads, the SRAM derates and the case analysis of
``scan_en`` and ``scan_mode``. Exceptions and lines that name inner objects are
left out on both sides, and any command that the filter does not know fails
it. The worst setup and hold slack of every port must agree within 2 ps, and a
port with a slack on one side only fails.

On the views of release run r11 (after that run, on its build), every
revision passed: 2,480 port slacks for each revision and corner, the largest
difference 1.3 ps at the slow corner (``eru_eco_b``, ``ahb_hrdata[5]`` setup)
and 0.6 ps at the fast one. Release run r13 ran it within ``make signoff``
with the same largest differences. In release runs r27 and r28 the speed grade's
models, for the 0.833 ns clock, were within 1.3 ps at the slow corner and
0.6 ps at the fast one.

``make check-models-test`` puts the slow model in place of the fast one, as a
session with both corners loaded would write it, and the comparison must fail.
On the same build it failed with differences up to 442 ps.

Six ports have no timed path on either side and are not compared:
``ahb_haddr[0]``, ``ahb_haddr[1]`` and ``ahb_htrans[0]``, which no logic reads,
``scan_en`` and ``scan_mode``, which the functional mode holds constant, and
``rst_core_n``, which the constraints give no port delay.

Not checked
-----------

- The routing trial reaches each pin straight from the facing edge. Access at
  an angle, or by a via from the layer above or below, is not tried: the
  layers next to a pin's stay obstructed over it.
- The models are compared with the block's flat timing alone, not inside a top
  with its own clock tree, and the recovery and removal arcs of ``rst_core_n``
  are not compared.
