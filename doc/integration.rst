Jarrah-ERU integration notes
============================

Jarrah-ERU is delivered as one hard block, placed eight times on the chip, in
three levels: the base ``eru`` at 1.0 GHz, the compact derivative
``eru_compact``, which has the same function, ports and timing budgets on 85%
of the area, and the speed grade ``eru_fast``, the base's function, outline and
pins for a 1.2 GHz core clock. These notes
give what the chip top must provide around it. The ports and registers are
in the interface specification, the views and how they are built in the hand-off
notes.

Outline and pins
----------------

The base's and the speed grade's die is 198.72 x 395.28 um, the compact
derivative's 192.564 x 346.68 um, each with the core 1.08 um inside it
(section Choosing a level). Ingress pins stand
on the west edge and egress pins on the east edge, in byte order, on M4, with
``clk_core`` and ``rst_core_n`` at the middle of the west edge. The AHB-Lite
pins with ``clk_ahb``, the scan ports and the test controls stand on the north
edge on M5, west of the keep-out. The pin order file gives the edge, order, layer and
location of every pin, and the top should route to the pins in that order to
avoid crossings between neighbouring blocks.

The block routes signals on M2 to M7. The top may cross it on M8 and M9 only.
Each pin is reached from outside the die, straight from its edge on its own
layer: the abstract leaves the pin's layer free of obstructions within 0.072
um of the pin, and keeps the layers above and below it obstructed. A trial top
routed all 1,248 signal pins that way with no violation (routing trial, run
r12; hand-off notes, section Routing trial).

Keep-out for the process monitor
--------------------------------

A 25 x 25 um square in the northeast corner of the die holds no rows, cells,
pins or shapes on M1 to M4. The chip's process monitor is placed there by the
top, and its own wiring may use M1 to M4 inside the square. The block's M5 and M6
supply straps cross the square, so the monitor must not use those layers. The
LEF abstract carries the square as an opening in its M1 to M4 obstructions, and
since the macro is still a rectangle, the top's placer must allow the monitor
to overlap it.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at the kit's nominal 0.7 V. The grid has M1 and M2
rails, M5 straps at 2.7 um, M6 straps at 5.4 um and M7 straps at 10.8 um. The
SRAMs connect from their M4 pins through an M5 macro grid. The supply pins are
the M7 straps, and the top must connect every one of them from M8, so that no
strap is fed only from its ends. The static drop inside the block was read with
every M7 strap as a source. The top's own drop from its bumps to these straps
comes on top of it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - requirement
   * - ``clk_core``
     - 1.0 GHz (``eru_fast``: 1.2 GHz, 0.833 ns)
     - jitter and skew to the neighbouring logic within the 30 ps setup
       uncertainty
   * - ``clk_ahb``
     - 400 MHz
     - asynchronous to ``clk_core``, 75 ps setup uncertainty
   * - ``rst_core_n``
     - 
     - low for at least 16 ``clk_core`` and 8 ``clk_ahb`` cycles, so 20 ns
       at either core clock, asynchronous
   * - ``ahb_hresetn``
     - 
     - low for at least 2 ``clk_ahb`` cycles, in step with ``clk_ahb``

Each clock enters the block at a single pin and is buffered inside. The block's
clock insertion delay is in its Liberty models. The top balances its own
registers against that latency.

``rst_core_n`` passes through a reset synchronizer in each clock domain inside
the block, so it may come from the chip's reset controller without any timing
relation to the clocks. An AHB reset never reaches the core.

Port timing
-----------

Port budgets are given from the mean clock arrival at the block's port
registers, so the top must deliver inputs and take outputs within these times,
counted from the clock at the block's clock pin plus the block's insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input budget (max)
     - output budget (max)
     - minimum
   * - ingress
     - ``clk_core``
     - 350 ps
     - 350 ps
     - 0 ps
   * - egress
     - ``clk_core``
     - 500 ps
     - 500 ps
     - 0 ps
   * - AHB-Lite
     - ``clk_ahb``
     - 1,250 ps
     - 1,250 ps
     - 0 ps
   * - scan, core chains
     - ``clk_core``
     - 300 ps
     - 300 ps
     - 0 ps
   * - scan, chain 39
     - ``clk_ahb``
     - 750 ps
     - 750 ps
     - 0 ps

Every input is assumed driven by a BUFx2 cell and every output loads 5 fF. Each
port has a buffer of its own next to its pin.

Table initialization
--------------------

After ``rst_core_n`` rises the block writes the all-zero codeword to every key
and context word. This takes 2,048 ``clk_core`` cycles, and ``in_ready`` stays low
until it ends. ``STATUS.READY`` tells software when tables may be written. Until
software installs sessions, every upstream frame goes to the host as an unknown
session and every downstream frame as disabled. The SRAM contents are random at
power-up and never read before the initialization.

Scan
----

The block has 40 scan chains of at most 512 flops. Chains 0 to 38 are clocked
by ``clk_core`` and chain 39 by ``clk_ahb``. ASAP7's scan flop has an inverting
output, so a chain inverts or not depending on its length, and the tester's
patterns must allow for it. Shift runs at 100 MHz on both clocks with
``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` bypasses the reset
synchronizers, so that ``rst_core_n`` drives the flops directly. Both must be 0
in functional operation. The SRAMs are not on the chains and have no built-in
self-test.

Spare cells
-----------

From release 1.3 every level carries spare cells for late changes in metal
and via layers. A group holds two inverters, two NAND2, two NOR2, an AOI22, an
OAI22, an XOR2, an AO22 (a mux with an inverter), one scan flop and a tie-high
and a tie-low cell, all RVT at the smallest drive. Its instances are named
``spare_<group>_<kind>_<n>``, with the group named by its column and row, such
as ``spare_d3r1_nand2_0``.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area (um2)
     - reach in the datapath
     - areas without spares
   * - ``eru``, its revisions, ``eru_fast``
     - 79 (71 in the datapath, 4 in each context channel)
     - 1,027
     - 117.5
     - every site within 26.4 um of a spare of each kind
     - key channels, up to 127.3 um (W0 | W1) and 77.7 um (W2 | W3) in a
       straight line through the macros
   * - ``eru_compact``
     - 63, in the datapath
     - 819
     - 93.7
     - within 24.2 um
     - all four channels, up to about 190 um

A late change can take the gates with their inputs tied to their group's tie
cells and their outputs open. The spare flops are clocked from free leaves of
``clk_core`` and sit on the scan chains with ``D`` tied low, so a change that
uses one keeps its clock and scan link and drives ``D``. A bit that must load
with a gated stage takes a hold mux on its ``D``, selected by that stage's
clock-gate enable, since the flop's own clock is not gated (ECO c does so).
Spares are not counted among the function's cells or in the starting
utilization.

Choosing a level
----------------

The compact derivative and the speed grade carry the base's synthesized
netlist, so all three have the base's function (release 1.0.1, without ECO a
or b), ports and port budgets in nanoseconds, and differ only in their layout
and core clock. Each has its own cell name, so their views can stand in one
library with the base's: ``eru``, ``eru_compact`` and ``eru_fast``. The ECO
revisions keep ``eru``, since they replace the base.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eru``
     - ``eru_compact``
     - ``eru_fast``
   * - core clock
     - 1.0 GHz
     - 1.0 GHz
     - 1.2 GHz (0.833 ns)
   * - die (um)
     - 198.72 x 395.28
     - 192.564 x 346.68
     - 198.72 x 395.28
   * - die area (um2)
     - 78,550
     - 66,758
     - 78,550
   * - pins
     - west, east (M4), north (M5)
     - the base's order, 0.273 um side pitch
     - the base's, shape for shape
   * - side pin pitch (M4)
     - 0.363 um average
     - 0.273 um average, 5 or 6 M4 tracks
     - 0.363 um average
   * - keep-out
     - 25 x 25 um, northeast
     - 25 x 25 um, northeast
     - 25 x 25 um, northeast
   * - function
     - release 1.0.1
     - release 1.0.1, without ECO a or b
     - release 1.0.1, without ECO a or b
   * - port budgets, scan
     - as specified
     - the same
     - the same, in ns; scan ports 30% of 0.833 ns
   * - power at the workload
     - 130.5 mW
     - 130.3 mW
     - about 157 mW at 1.2 GHz (estimate; 131.3 mW at 1.0 GHz)

The speed grade drops into the base's place. Its abstract has the base's size
and the same pin shapes, and its pin order file equals the base's row for row,
which ``make check-dropin-fast`` checks. It needs a 1.2 GHz ``clk_core`` with
the same 30 ps setup uncertainty, and draws about a fifth more dynamic power.
Its port budgets are the base's in nanoseconds, so the neighbours keep their
timing, but the block's side of each core port path is 167 ps shorter. Its
power and IR drop at 1.2 GHz are estimates (see its closure notes). Choose it
for a 1.2 GHz core, and the base otherwise.

The derivative suits a denser chip: 15% less area for the same function and
port timing. Its side pins are closer, so the top's wires to the west and east
edges need a finer pitch. The block keeps its own M4 out of a 0.5 um strip
along those edges, except for each pin's own wire in a corridor as wide as the
pin's window. Choose the base where the top needs one of
the ECO revisions, since those exist only on the base's outline.

Revisions
---------

Four revisions of the base are handed over, each with its own views. They
share the outline, the pins, the placement of the base and its clock trees, so
any of them can replace another in the chip's floorplan without changes to the
top.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - choose it when
   * - ``eru``
     - the base
     - neither change is wanted
   * - ``eru_eco_a``
     - the downstream MTU compare counts 4 bytes for each inserted tag
     - frames that grow past the MTU through inserted tags must go to the host
   * - ``eru_eco_b``
     - ``STATUS.LENGTH``, a sticky flag for a PPPoE length that disagrees with
       the received length, cleared by writing 1
     - software needs to see malformed session frames
   * - ``eru_eco_c``
     - action bit 2 of a context traps its session's frames to the host with
       reason 7, and upstream frames with reason 7 carry their context index
     - the control plane must inspect a session's frames without removing its
       context

The three changes are made on the base independently, so no revision holds
two. ECO a and ECO b add cells on the base's layers. ECO c is made in metal and
via layers alone, on spare cells of the base of release 1.3, so its masks go
only onto wafers of that base and never onto a stepping that carries ECO a or
ECO b. The slice has no identification register, so the chip's stepping
identification, outside the slice, must change with the ECO c masks, and
software must write the trap bit only on a stepping that carries them. On
``eru_eco_c`` an upstream frame of a disabled session (forward bit 0) leaves
with its context index in ``out_ctx`` instead of 0. That is the one change that
tables written for the base can see, since they write action bit 2 as 0.
Each revision's specification is the interface specification with the
revision's patch applied. Software written for the base runs unchanged on
``eru_eco_b``, whose flag sits in a bit that reads 0 on the base.

Release 1.2 (runs r27 and r28) built all three revisions, the compact
derivative and the speed grade from one build and signed off the first four,
as release 1.1 (run r22) had; run r28 did so in one uninterrupted
``make signoff``. The speed grade passed every check but power and IR drop at
1.2 GHz, which the locked testbench cannot run (see its closure notes). The
derivative's hold margin at the fast corner is 8.8 ps, the speed grade's
7.9 ps. Hold
inside the block has 6.9 ps of margin at the fast corner on the base and on
``eru_eco_a``, and 6.5 ps on ``eru_eco_b``. The timing models give each port's
slack within 2 ps of the block's flat timing (``doc/handoff.rst``), but a top
with its own clock tree can read hold a few picoseconds worse than the block
alone, so the top's hold repair should allow for that at the block's ports.
