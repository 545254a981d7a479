Jarrah-ERU plan
===============

Jarrah-ERU is the PPPoE rewrite slice of the broadband gateway: one flat ASAP7
block at 1.0 GHz with about 50,000 cells and 12 SRAM macros, eight of them per
chip. Its ports, registers and frame rules are in the interface specification.
This note gives the pipeline, the memories, the clocking and the floorplan, with
the sizes and margins derived.

Pipeline
--------

One segment enters and one leaves per cycle. The lookup runs once per frame, on
its first segment, so back-to-back one-segment frames need one key read and one
context read per cycle. Every stage register moves on one stage enable,
``advance``, which comes from a register in the egress unit.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cycles
     - job
   * - ingress
     - ``eru_ingress``
     - 1
     - port registers, two-entry skid buffer, holes, spill credits, received
       byte count
   * - parser
     - ``eru_parser``
     - 2
     - tags, PPPoE header, PPP protocol, L3 length, fixed-field and length
       checks, key fields
   * - hash
     - ``eru_hash``
     - 1
     - CRC-32 of the key message, bucket
   * - key lookup
     - ``eru_key_lookup``
     - 4
     - address, key SRAM read and capture, (108,100) correction, 4-way compare
   * - context lookup
     - ``eru_ctx_lookup``
     - 3
     - address, context SRAM read and capture, 4 x (39,32) correction
   * - header builder
     - ``eru_header``
     - 2
     - outcome and reason, MTU compare, new header bytes, shift
   * - delay line
     - ``eru_delay``
     - 8
     - holds segments while hash, key and context lookups run
   * - crossbar
     - ``eru_xbar``
     - 2
     - byte rotation over ``SHIFT_SPAN`` bytes each way, header overlay,
       residue register
   * - egress
     - ``eru_egress``
     - 1
     - output queue, port registers, stage enable
   * - table access
     - ``eru_table``
     - 
     - command copy, initialization sweep, codeword encoding
   * - AHB slave
     - ``eru_ahb``
     - 
     - registers, command staging, status
   * - wrappers
     - ``eru_sram_key``, ``eru_sram_ctx``, ``eru_icg``, ``eru_sync``,
       ``eru_reset_sync``
     - 
     - SRAMs, clock gates, synchronizers

From the ingress port register to the egress port register a first segment
passes 16 registers: ingress 1, parser 2, hash 1, key 4, context 3, header 2,
crossbar 2 and egress 1. The delay line holds the segments for the 8 lookup
cycles between parser and header builder. With ``out_ready`` high, a first
segment therefore leaves 16 cycles after it was accepted, plus at most 4 cycles
behind spill segments in the output queue, 20 against the limit of 20.

Stage enable and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``advance`` is a register in the egress unit. It is high when the output queue
can take what the crossbar may push in the next two cycles. No stall is computed
and fanned out in the same cycle. Every pipeline register group of about 64
bits sits behind one clock gate (``eru_icg``) whose enable is ``advance`` or the
synchronized core reset, so the reset clears the pipeline while ``out_ready`` is
low. The gates' test enable is ``scan_en``.

Only valid bits and control state take the synchronous reset. Segment data and
lookup fields carry no reset.

Growth, spill credits and the output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each frame moves by a shift d of -16 to +16 bytes (upstream -8, or -8 - 4n when
tags are dropped; downstream 8 + 4m - 4n; 0 for the host). The crossbar keeps a
residue count r. For a first segment r is 0 and the segment holds 64 + d bytes
after the rotation. A segment is emitted whenever 64 bytes are available. At a
last segment the bytes left are emitted, and when they exceed 64, a second
segment, the spill, follows in the next cycle.

A shrinking frame emits nothing in its first cycle and spills at its end when its
last segment holds more than -d bytes. A growing frame spills when its last
segment holds more than 64 - d bytes. A spill collides with the next frame when
that frame emits in its first cycle. The crossbar then pushes two segments, the
spill first, into the output queue, which drains one per cycle and absorbs the
extra segment in the next cycle without a push.

The ingress guards the queue with spill credits. It marks the last segment of
every frame that can spill at the largest shift (downstream with more than 48
bytes in the last segment, upstream multi-segment with more than 8). A marked
segment takes a credit. When none is free, the ingress makes a hole after it
instead, and the hole takes the spill. The ingress holds the sum of credited
marks in flight and the queue's extra entries at or below 4 (``SPILL_CREDITS``),
so a first segment waits behind at most 4 spill segments. The queue has 7
entries, so that ``advance`` stays high while ``out_ready`` is high: a double
push needs a credited mark in flight, so the queue then holds at most 3 extra
entries.

A credit comes back in one of two ways:

- When the slot right behind a credited mark is a strip, the first segment of a
  multi-segment frame with a negative shift, the mark's spill goes into the
  strip's empty cycle and never makes an extra entry. ``eru_ctx_lookup``
  decides this as the strip enters its correct stage, from the corrected
  context, the lookup flags and the delay line's slot ahead, and sets
  ``credit_return`` for one cycle. The ingress uses it in the next cycle with no
  further register, so the credit can be taken again 12 cycles after its mark
  was accepted. The crossbar drops the report of that mark.
- Every other credited mark is reported by the crossbar when the slot behind it
  leaves for the output queue, together with any extra entry that its spill
  makes there. The report and the extra-entry count reach the ingress through
  one register each, so a returned credit and its entry are seen together.

Only the strip right behind a mark may return its credit. A strip ahead of a
spill empties a queue cycle that is wasted when the queue is empty, and a strip
further behind comes after the spill has been pushed. On alternating 72-byte
upstream and 64-byte downstream frames every mark is returned this way, 12
cycles after acceptance, so 4 credits cover a mark every 3 cycles. Marks that
never spill, such as short downstream frames to the host, still hold their
credit until the crossbar, and back-to-back 64-byte downstream frames, which
all grow into two segments, get a hole after each once the credits are spent.

Recovery after a stall
~~~~~~~~~~~~~~~~~~~~~~

``advance`` falls for the next cycle when the queue's count plus this cycle's
pushes reaches 6 (``room_needed`` above 7). With ``out_ready`` high every
single push is matched by a move to the port register, so the queue keeps the
count that a stall leaves, and only a double push raises it. We count edges
from F, the first edge at which ``out_ready`` is sampled high after a stall,
and from L = F - 1, the last edge at which it was sampled low.

A stall leaves at most 7 entries. ``advance`` is then low for at most three
cycles (counts 7, 6 and 5), the skid entry moves to the slot at F + 3, and
``in_ready`` is sampled high again at F + 4. A marked segment in the skid entry
that needs a hole, and one more double push in that cycle, make it F + 6,
inside the 8 cycles that the specification gives.

The ingress sees the queue's count three edges late, through ``count``,
``queue_extra_q`` and ``credit_free_q``. A mark taken at L + 2 or earlier can
therefore get a credit that the entries left by the stall would have refused.
When its spill is pushed together with the next frame's first segment, the
queue holds 4 entries, ``advance`` falls for one cycle, a segment taken in that
cycle goes to the skid entry, and ``in_ready`` is sampled low two edges after
the double push. The latest such edge follows from the pipeline and the queue:

- A mark taken at edge A is pushed with its spill at A + 16 + D: 15 edges to
  the egress port register, one more for the spill, and D for the edges in
  between at which the pipeline did not move.
- Let P be the queue's count plus the credited marks whose spill is not yet
  pushed. A mark takes a credit only when P, with the count as seen three
  edges earlier, stays at 4 or below with it. An edge at which ``out_ready`` is
  low either adds one to P (the pipeline moves and nothing leaves) or holds the
  pipeline, not both. Every edge after L at which the pipeline stands drains an
  entry with no push and takes one off P, and the mark's double push lowers
  ``advance`` only while P is 5 or more. Over the edges from A - 2 to L this
  gives (A - L) + D <= 2.
- ``in_ready`` is therefore sampled low at most A + 16 + D + 2 - L <= 20 edges
  after L. A marked segment taken into the skid entry in that cycle gets its
  hole one edge later, so ``in_ready`` can be low up to the 21st edge after L.

A mark taken at L + 3 or later is credited against the whole count, so at its
double push the queue holds at most 3 entries and ``advance`` stays high. Each
such fall costs one cycle and loses nothing, and the rates and the 20-cycle
latency bound are not affected. The stall's cycles are paid then instead of
added.

Holes and table commands
~~~~~~~~~~~~~~~~~~~~~~~~

A hole is a slot with no segment: an idle ingress cycle, a spill hole or a forced
hole. When ``eru_table`` holds a command, the ingress marks the next hole with
``cmd``. If no hole has come for 16 cycles it forces one. The hole moves in order
with the frames. ``eru_key_lookup`` carries out a key command when the hole
reaches its SRAM stage and ``eru_ctx_lookup`` a context command when it reaches
theirs, and ``eru_ctx_lookup`` signals ``cmd_done`` when the hole leaves. Each key
word and each context is written in one cycle.

SRAM reads
~~~~~~~~~~

An SRAM read is issued once per slot, when the slot enters the SRAM stage. Its
data are captured in the following cycle, whatever ``advance`` does, into a
two-entry capture buffer next to the macro, which the pipeline drains. The macro
model drives X when not enabled, and nothing reads it then.

Crossbar
~~~~~~~~

Output byte j takes the residue byte j when j < r, the new header byte j in a
first segment when j is below the new header length, and otherwise the rotated
input byte (j - d) mod 64. The rotation offers 2 x ``SHIFT_SPAN`` + 1 choices
to each output byte, so the crossbar's size grows with the span. The residue loop
holds only counts: r and the empty count give the next r and whether a spill
follows. The decoded byte selects are registered and copied for each group of 8
output bytes.

``SHIFT_SPAN`` is set from the first synthesis (runs/).

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - organisation
   * - key
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - way w in column w; bucket bit 8 picks the depth, bits 7:0 address
   * - context
     - ``fakeram7_2048x39``
     - 4
     - 20.33 x 166.6
     - word k of every context in macro k

The macros have a typical Liberty view only, so timing through them carries a
10% derate and is an estimate. Their pins are on M4 along the left edge.

Clocks, resets and crossings
----------------------------

``clk_core`` clocks everything but the AHB slave. Table access from AHB is
indirect. The command's fields (``*_xing`` registers) are copied at the command
write and held while the command is pending. A toggle crosses through a two-flop
synchronizer, and the core copies the fields into its own registers when the
toggle arrives, so a copied command always finishes both writes. Completion and
read data return the same way.

The AHB-side crossing registers and the synchronizers on that side are reset by
the core reset as seen in the ``clk_ahb`` domain, never by ``ahb_hresetn``, so
an AHB reset leaves the handshake alone and cannot make the core act on cleared
fields.

``rst_core_n`` enters each domain through ``eru_reset_sync``: two flops with
asynchronous assertion and clocked release, then two plain flops, so that the
logic behind sees a reset whose assertion is clocked too. The first two flops
are off the scan chains and are bypassed while ``scan_mode`` is 1. Every other
flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous
one.

Minimum core reset: the reset takes 4 ``clk_core`` cycles to reach the pipeline
and 1 more to clear it with the clock gates open, and 4 ``clk_ahb`` cycles to
reach the AHB side, where it must act before the core leaves reset. 16 core
cycles and 8 AHB cycles leave twice that.

Floorplan
---------

The outline is a rectangle twice as tall as wide. All twelve macros stand in one
band along the south edge, in mirrored pairs whose pins face a shared channel
(16.18 um between key columns and 8.0 um between context strips on the frozen
outline). The datapath fills ingress pins on the west edge and egress pins on the east edge in byte order, AHB
pins on the north edge west of the 25 x 25 um keep-out in the northeast corner. The keep-out has no rows, cells, pins or M1 to M4 shapes.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

Starting utilization is the standard-cell area after scan insertion, taps
included, plus the macro area, over the core less the keep-out. The first cut
used the plan's 193 x 387 um core, and its floorplan stage (run r02) measured
47.6%:

- core less keep-out: 193 x 387 - 25 x 25 = 74,066 um2
- cells, taps and macros: 0.476 x 74,066 = 35,255 um2, of which the macros are
  24,784 um2
- core less keep-out at 46%: 35,255 / 0.46 = 76,641 um2, so the core is 77,266 um2
- a 2:1 rectangle of that area: W = sqrt(77,266 / 2) = 196.6 um, H = 393.1 um

On the placement grid (0.054 um sites, 0.27 um rows) the frozen core is
196.56 x 393.12 um, 3,640 sites by 1,456 rows. The macro band needs about 172 um
of width with its channels, so it fits.

Compact derivative
------------------

``eru_compact`` is the base's synthesized netlist, constraints and scan on an
outline of at most 85% of the base's die area (66,767 um2), for a denser chip.
Its function is that of release 1.0.1, without ECO a or b, whose stages work on
the base's routed layout and cannot run on another floorplan. Its ports, pin
order and timing budgets are the base's. Only the outline and what follows
from it differ, and those values stand in the derivative's settings file, which
the base's stage scripts read after their own. The base keeps its outline and
its 46% starting utilization.

Outline
~~~~~~~

The macro band sets the width, so we take the widest rectangle that the area
goal and the least aspect of 1.8 allow, with the base's 1.08 um margin:

- die width at most sqrt(66,767 / 1.8) = 192.59 um, so the core is at most
  190.43 um wide: 3,526 sites of 0.054 um, 190.404 um
- die width 192.564 um, so the die is at least 346.62 um tall and the core at
  least 344.46 um: 1,276 rows of 0.27 um, 344.52 um
- die 192.564 x 346.68 um, 66,758 um2 (9 um2 under the goal), aspect 1.800

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The base's floorplan stage holds 35,572 um2 of cells, taps and macros (46.41% of
its 76,647 um2 core less keep-out), of which the macros are 24,784 um2. The
derivative's core less keep-out is 190.404 x 344.52 - 625 = 64,973 um2, so:

- starting utilization 35,572 / 64,973 = 54.75%, the derivative's own target,
  held within half a point by its floorplan check
- 46% would need a core less keep-out of 77,330 um2 and a die of about
  79,200 um2, more than the base's, so the derivative cannot keep the base's
  target and still be smaller

The derivative has fewer rows and therefore fewer taps, so its floorplan stage
measures a little under the derived figure.

Macro band and channels
~~~~~~~~~~~~~~~~~~~~~~~

The band keeps the base's order and orientation (W0 | W1 W2 | W3 C0 | C1 C2 | C3,
the first column of each pair mirrored) and its height of 168.2 um. The macros
take 148.2 um of the 190.404 um core, which leaves 42.2 um for the four channels.

.. list-table::
   :header-rows: 1

   * - channel
     - connected pins
     - width (um), derivative
     - width (um), base
     - M3 tracks, derivative
   * - key (W0 | W1, W2 | W3)
     - 4 x 247 = 988
     - 16.302
     - 16.18
     - 452, 384 after the 0.15 adjustment
   * - context (C0 | C1, C2 | C3)
     - 2 x 92 = 184
     - 4.80
     - 8.00
     - 133, 113 after the adjustment

A key macro has 267 signal pins: 128 read bits, of which 20 are never read,
128 write bits, of which 20 are tied low, 8 address bits, two enables and the
clock. The tie cells (80 a key channel) stand in the channel's rows.

About 300 nets cross a key channel where the lower and upper key macros meet,
against at most 85 in a context channel, whose macros' pins lie near the
band's top (run r14). The key channels therefore keep the base's width and the
context channels give up the rest: 4.8 um leaves 2.6 um of rows between the
macro halos for their taps. We started from the plan's 14.4 um key channels
(the narrowest that had routed, in the first cut of runs r02 and r05) and then
tried 15.1 um, with the context channels at the base's minimum channel width of
6.0 um. Both routed globally without overflow before repair, but after repair
on the global routes one or two global-route cells beside way 2's pins, where
the key macros meet, stayed one track over, whatever the M3 and M5 reserve or
the M7 straps' offset (runs r15, r19, r20).

Where the lower and upper key macros meet, the nets between the band and the
datapath cross on M3 in the channel, on M5 over the channel and the macros, and
on M7. M6 is the only horizontal layer that crosses the band without pins to
reach, and it keeps the base's 0.1 adjustment. Even at the base's channel
width, repair leaves more cells beside the key macros' pins than in the base,
whose cells have 15% more room, and the second global route overflowed by one
track (run r21). M3 therefore keeps a reserve of 0.15 against the base's 0.2.
The band is routed globally at the frozen netlist before the outline is fixed
(run r14), and each channel's crossing nets are counted against its tracks by
``make compact-band``.

Pins
~~~~

The pins keep the base's sides, layers and order: ingress on the west edge and
egress on the east edge on M4, byte k of both buses at the same height with
byte 0 next to the band, ``clk_core`` and ``rst_core_n`` in the middle of the
west edge, AHB and scan on M5 on the north edge with the AHB group centred at
60 um. The side slots run from 2 um above the band to 2 um below the keep-out,
147.3 um for 540 slots (26 control, 512 data, and two for ``clk_core`` and
``rst_core_n``), so the side pitch is 0.273 um on average against 0.363 um in
the base. The pins snap to M4 tracks, 5 or 6 tracks (0.240 or 0.288 um) apart,
at the same heights on both edges.

At that pitch the router ran other nets' M4 on a pin's neighbouring tracks
next to the edge (run r17), where a top's wire to the pin must pass. Each side
therefore gets a guard: M4 is blocked within 0.5 um of the edge, except for a
corridor along each pin as wide as its window in the abstract (the pin grown by
0.072 um). The pin's own track keeps the wide-metal spacing from the guards,
and the neighbouring tracks do not, so only the pin's own net can use the
corridor (runs r17 to r19).

Keep-out and grid
~~~~~~~~~~~~~~~~~

The 25 x 25 um keep-out stays in the northeast corner with no rows, cells, pins
or M1 to M4 shapes. The grid keeps the base's layers, pitches and SRAM straps.
The base's cell power on 16% less core area should drop about 0.4% per rail
against the base's 0.34%, well within the 2% limit.

Hot spots
~~~~~~~~~

- The W2 | W3 key channel where its macros meet: 340 of 384 M3 tracks in the
  band's global route (run r21), against 301 of 359 in the base. Repair adds
  cells beside way 2's pins there, which overflowed the second global route by
  one track until M3 kept a reserve of 0.15.
- The datapath: 190 x 174 um against 197 x 222 um, so its cell density at the
  floorplan stage rises from about 25% to 33%, and hold and repair buffers have
  less room beside the port registers.
- The side pins at a 0.273 um pitch, where the port buffers and registers of
  512 bits a side crowd the edges.

Speed grade
-----------

``eru_fast`` is a faster bin of the slice for a 1.2 GHz core. It is the base's
synthesized netlist, scan, clock gates and flops, laid out for a core period of
0.833 ns in the base's outline: the same die, pins in the same order and on the
same sides, the same macro band and keep-out. An integrator can therefore put
it in the base's place. Its function is the base's, that of release 1.0.1
without ECO a or b, whose stages work on the base's routed layout and cannot
run on another one. The RTL stays frozen, and the speed comes from the
threshold mix and from sizing in the repairs after placement. The layout runs
the base's stage scripts with a settings file of its own, which sets the core
period and its build folder.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty, setup / hold
   * - ``clk_core``
     - 0.833 ns
     - 10 ns
     - 30 / 8 ps
   * - ``clk_ahb``
     - 2.5 ns
     - 10 ns
     - 75 / 8 ps

Both modes keep the 5% OCV derate, and the SRAMs keep their 10%. One set of
constraints serves every level. The core period is a variable (in ps) that the
sign-off passes for each mode and the flow takes from its settings, and the
bounds of one core period follow it: the AHB crossings, the core's return
crossings and ``rst_core_n`` to the release flops (833 ps), and the scan ports'
30% (250 ps). At 1.0 ns the constraints give exactly the base's values.

The port budgets stay in nanoseconds (0.35 ns ingress, 0.5 ns egress, 1.25 ns
AHB). They are the time that our neighbours' logic and wires take outside the
block, and those do not get faster because our clock does. The time inside the
block therefore shrinks by the whole 167 ps on every core port path, while a
register-to-register path loses only 17% of its time.

Budgets of the critical groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the base's routed layout of release 1.1 at 0.833 ns with the
sign-off's extraction and no new layout run (run r23). Its worst setup slack at
SS is -50.1 ps, and 95 of 38,722 endpoints miss, by 1.158 ns in all. The base
itself has +116.9 ps at 1.0 ns, on the same ingress path. The budget of a port
path runs from the mean clock arrival, which the port delays refer to, to the
capture at the register.

.. list-table::
   :header-rows: 1

   * - group
     - budget at 0.833 ns
     - base at 0.833 ns (r23), SS
   * - ingress inputs to ``u_ingress`` (``in_empty``, ``in_valid`` to
       ``credits_used``)
     - 833 - 350 - 30 = 453 ps
     - -50.1 ps, 5 endpoints
   * - ``in_ready`` output
     - 453 ps clock to output
     - +268.0 ps
   * - within ``u_table``
     - 803 ps register to register
     - -1.4 ps, 1 endpoint
   * - ``out_ready`` to ``u_egress.read_sel``
     - 833 - 500 - 30 = 303 ps
     - -46.4 ps, 12 endpoints
   * - egress outputs (``out_data`` and the rest)
     - 303 ps clock to output
     - +7.4 ps
   * - key compare from the SRAM read registers to ``u_key.g_group``
     - 803 ps register to register
     - -23.2 ps, 69 endpoints
   * - context read registers to ``u_ctx.g_group``
     - 803 ps
     - -17.5 ps, 8 endpoints
   * - SRAM outputs to their read registers (estimate)
     - 803 ps, with the SRAMs' 10% derate
     - +457.6 ps
   * - ``u_hash`` to the key SRAMs' address pins (estimate)
     - 803 ps, the SRAM clocks 40 ps ahead
     - +37.3 ps
   * - scan ports in ``func``
     - 833 - 250 - 30 = 553 ps
     - +259.7 ps
   * - residue loop and crossbar stages (``u_xbar``)
     - 803 ps
     - +2.3 ps (stage 1 to 2), +51.4 ps (residue)
   * - AHB crossings, core return, ``rst_core_n`` release
     - 833 ps each, latency ignored
     - +500.3, +504.3, +665.2 ps

A register-to-register budget of 803 ps (the period less the setup
uncertainty) also holds the capture register's setup time, the skew between
the two registers and the 5% derate on both clock paths. The figures through
the SRAMs rest on their typical-only views and are estimates, and hold into and
out of the SRAMs at FF has no model of their own corner.

Each port budget holds more than the logic and wires. The capture register's
setup time (20 to 26 ps for ``SDFHx1``), the 5% early derate on its clock path
(about 13 ps of a 270 ps tree at SS) and its offset from the mean arrival all
come out of it. The port-skew limit keeps each port register's clock within 41.7 ps (5% of
the period) of the port registers' mean arrival, so a port register clocked
early loses up to that much, and a register behind a port's logic is not held
to it at all. In the base
the capture registers of ``in_empty`` and ``out_ready`` are clocked about 54 ps
before the mean arrival at SS, so of the 303 ps egress budget about
303 - 26 - 54 = 223 ps is left for the input buffer, eight cells of logic and
their wires, which take 266 ps in the base. The 54 ps offset is measured on the
derated clock path, so the early derate is already in it. The ingress path of ``in_empty[5]``
also carries three hold buffers of the base (113 ps) between the port and its
input buffer, since one of its fanout registers needs hold padding.

Closure plan
~~~~~~~~~~~~

- Port inputs: the repair after placement and on the global routes sizes and
  swaps the threshold of the cones from ``in_*`` and ``out_ready``. Where that
  is not enough, the capture registers' clocks are moved toward the mean
  arrival, by at most the room that the port-skew window leaves
  (41.7 - 18.2 = 23.5 ps in the base) and only where hold at FF keeps the move
  plus 8 ps, and the hold buffers are placed on the branch that needs them
  rather than ahead of the input buffer. The port delays' minimum is 0 at the
  mean arrival, which is the reference for hold at the ports.
- Egress outputs: the launch registers stay early in the tree. Moving port
  registers' clocks later would take the time from these paths.
- Key and context compare: sizing and SLVT on the compare cones, and placement
  of the compare registers near their read registers.
- Nothing in the RTL changes. A path that no physical means closes would get an
  RTL patch on a copy, as the ECOs do, and must keep the measured first-segment
  latency at 20 cycles, which is also the cap.

Thresholds, area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three threshold flavours share footprints, so a swap changes no placement.
SLVT goes only where setup repair needs it, on the port cones and the compare
cones named above. We expect the share to stay under 10% of the cells at every
stage against the limit of 28%, with the base at 1.5%. Short paths stay on RVT
and LVT, so that hold repair does not grow. SLVT leaks about ten times as much
as RVT at SS, so every point of share costs leakage, which we record in each
run.

The speed grade starts from the base's netlist, so its floorplan stage holds
the base's 35,572 um2 of cells, taps and macros, 46.41% of the core less the
keep-out, and the slice's 46% within half a point holds. A netlist
synthesized again for 0.833 ns would have to stay within about 70 um2 of the
base's to keep 46.5%, so we synthesize again only if the layout cannot close
from the base's netlist. The repairs after the floorplan stage add area, as in
the base.

Clock tree, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The tree is the base's: ``BUFx12f`` on M5, the SRAM clocks 40 ps ahead of
  the registers that feed them, and a skew bound of 30 ps. The port-skew
  window shrinks with the period, from 50 to 41.7 ps. The base's port skew is
  18.2 ps.
- Power at the workload scales with the clock: the base's 130.5 mW at 1.0 GHz
  (release 1.1, run r22), of which the SRAMs take 74.1 mW, gives about 157 mW
  at 1.2 GHz before the leakage of the added SLVT cells.
- Static IR drop follows the current. The sign-off takes the SRAMs at the
  specification's fixed powers (3 mW a key macro, 4 mW a context macro) and
  the cells at their measured power, so only the cells' share grows. The
  base's 0.34% and 0.32% per rail (run r22) give at most 0.41% and 0.38%, well
  within the 2% limit, on the base's grid.
- The two-flop synchronizers into ``clk_core`` have 167 ps less to resolve
  in. The kit's Liberty gives no resolution time constant, so their MTBF at
  1.2 GHz is not computed.

Hot spots
~~~~~~~~~

- The ingress and egress port cones at the west and east edges, whose budgets
  shrink by 167 ps.
- The key compare between the band and the datapath, where the read registers
  and the compare registers are far apart.
- The crossbar's first to second stage, at +2.3 ps in the base at 0.833 ns.
  The latency is at its cap of 20 cycles, so a stage cannot be added there.
- Hold at FF, where the base has 6.9 ps: faster cells on short paths would
  take from it.

Spare cells and the metal-only ECO c
------------------------------------

After tapeout a change is cheapest when it leaves the base layers alone and
is made in metal and via masks only. Release 1.2 has no spare cells, so no
level can take such a change. Every level that can be taped out now carries
spare cells, and one metal-only change, ECO c, is made on the routed base as a
sixth level, ``eru_eco_c``. ECO a and ECO b stay placed-cell changes on the
base.

Spare groups
~~~~~~~~~~~~

A group holds the gates that a late fix of a few terms most often needs, one
flop for a new state bit, and its own tie cells. Every cell is RVT, the
threshold of nearly every gate and flop (17,890 of the base's 18,606 scan
flops), at the smallest drive that synthesis may use.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
     - width (um)
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.162
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.324
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.324
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.540
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.540
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.648
   * - AO22 (a mux with an inverter)
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.486
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 1.350
   * - tie high, tie low
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - 0.162 each

A group is 13 cells, 5.508 um of row or 1.487 um2.

Grid and reach
~~~~~~~~~~~~~~

We want every site of the datapath within 28 um of wire (Manhattan) of a spare
of each kind, so that a late change does not need long new wires. With groups
at the middle of grid cells of pitch p by q, the farthest site of a cell is
p/2 + q/2 from the group's point, and a group's cells spread up to about 3 um
from it. The pitch therefore stays within 25 um both ways:

- datapath of the base and the speed grade, north of the band: 1.080 to
  197.640 um by 169.296 to 394.200 um, so 8 columns at 24.570 um and 9 rows at
  24.989 um, 72 points, of which the one in the keep-out is dropped (71
  groups), at most 24.78 um from a point
- datapath of the compact derivative: 1.080 to 191.484 um by 169.296 to
  345.600 um, so 8 by 8 points at 23.800 by 22.038 um, 63 groups outside the
  keep-out, at most 22.92 um from a point
- macro-band channels: one group for each whole 40 um of a channel whose
  global route has margin, so 4 groups at 41.985 um in each context channel of
  the base and the speed grade

The channels of the band are taken one by one from their global route at the
line where the key macros meet (nets against tracks, base):

.. list-table::
   :header-rows: 1

   * - channel
     - M3
     - M5
     - groups
   * - W0 | W1
     - 235 / 359
     - 155 / 252
     - none: M3 and M6 keep their reserve for the band's crossing nets
   * - W2 | W3
     - 301 / 359
     - 190 / 252
     - none, as W0 | W1
   * - C0 | C1
     - 80 / 177
     - 41 / 125
     - 4
   * - C2 | C3
     - 5 / 177
     - 6 / 125
     - 4

The compact derivative's channels get none. Its context channels have 2.6 um
of rows between the macro halos, which hold their taps and the SRAM pins' hold
buffers, and its key channels route only with the lowered M3 reserve (runs r19
to r21).

Areas without spares and their reach, measured by the spare check on the final
layouts:

- the base's and the speed grade's key channels: up to 127.3 um (W0 | W1) and
  77.7 um (W2 | W3) from a spare of each kind, as a Manhattan distance that
  ignores the macros (a wire around them on M2 and M3 is about 185 um)
- the compact derivative's four channels: up to about 190 um
- the keep-out, which has no rows

The base and the speed grade have 79 groups (1,027 cells, 117.5 um2), the
compact derivative 63 (819 cells, 93.7 um2), under 0.2% of the core less the
keep-out in each. Spares are counted apart from the function's cells in every
report (placed cells, hold buffers, threshold shares) and are no part of the
size estimate. Starting utilization stays a floorplan-stage figure, so the
slice's 46.41% and the derivative's 54.69% are unchanged, and the spares' area
is reported beside them.

Insertion and connections
~~~~~~~~~~~~~~~~~~~~~~~~~

- The groups are inserted after the first global placement, into free sites
  nearest each grid point, found by query (``flow/spares.tcl``). They are
  locked through the timing-driven placement, set back to placed, and
  legalized with the rest by detailed placement.
- Every input of a gate is tied to its group's tie-high or tie-low cell, and
  every output is open. Gates, tie cells and tie nets carry ``dont_touch``, so
  that repair keeps them.
- The flop carries no ``dont_touch``, because the tree builder stops at such a
  sink. Its clock pin is on the root of ``clk_core``, so the tree builder hangs
  it on the nearest ungated leaf, and it joins a scan chain by location, so the
  shift simulation proves it clocked and scannable. Its ``D`` is tied low, so
  in ``func`` it holds a constant that reaches only the next flop's scan input.
  Repair may size it (one of 79 is ``SDFHx2`` in the base).
- The own spare check (``make check-spares`` and its derivatives' targets)
  reads each final layout: the count of each kind in every group, every
  datapath site within the planned reach of each kind, inputs tied to the
  group's own tie cells, outputs unloaded (a flop's output only on its scan
  link), and every flop on a free leaf of ``clk_core`` and on a chain.

Metal-only change ECO c
~~~~~~~~~~~~~~~~~~~~~~~

The operator wants to send one session's frames to the host for inspection
without removing its context. Action bit 2 of a context becomes its trap bit.
The bit is reserved and written as 0 today, so tables written by current
software keep their behaviour, apart from the index case below.

- A frame whose context has the trap bit set goes to the host unmodified with
  reason 7, as a frame of a context whose forward bit is 0 does. Reason 7
  becomes "disabled or trapped" and keeps its place in the priority, in both
  directions.
- An upstream frame with reason 7 carries its matching key's context index in
  ``out_ctx``, which is 0 today for every upstream host frame, so the host can
  find the session. Downstream frames already carry ``in_ctx``. An upstream
  frame of a disabled session therefore leaves with its index instead of 0,
  which is the one change that current software sees. Keeping 0 for disabled
  sessions would need the trap bit carried two more stages.
- The upstream rewrite condition, which also returns the upstream spill
  credit, takes the trap bit, so a trapped frame is neither shortened nor
  credited.

ECO c is the sixth level, ``eru_eco_c``, made on the routed base in metal and
via layers only. No cell is added, removed, moved or resized, and only
connections change:

- The change takes spare gates and one spare flop, the nearest free ones of
  each kind, found by query. A freed gate keeps its place, and its inputs are
  tied to its group's tie cells.
- The base's synthesis dropped action bits 3:2 after the context correction,
  since nothing read them. The change recomputes the corrected trap bit from
  the syndrome and the raw bit in the capture stage, and carries it one stage
  on a spare flop on an ungated leaf. The flop's hold mux is selected by the
  same enable net that the context stage's clock gates receive, reset term
  included, since the synchronized core reset opens every gate and the stage
  loads during reset even with ``out_ready`` low. In the patched RTL the bit
  is a data bit of that gated stage like its neighbours, without reset.
- The changed nets are routed with every other wire held. In a scratch
  session from the patched DEF every other net becomes a special net with its
  own shapes, the changed nets are routed on M2 and M3 alone, and their new
  wiring is spliced into the patched DEF (``flow/eco_route.tcl``,
  ``scripts/def_splice.py``). The splice fails unless every other net, every
  special net, the fill and every cell are the same line for line as in the
  base. A changed net loses its old wiring, so the changed masks are the
  layers of the new wiring (V1, M2, V2 and M3) and those of the removed
  wiring, which the stage lists.
- The change is a patch in ``eco/`` (RTL, model, interface specification and
  testbench) applied to a copy. Its final netlist is proved equal to the
  patched RTL, and its sign-off has the base's limits with a frozen table that
  keeps ports, pins, pin order, outline, base layers, clock tree and the
  untouched layers.

ECO c applies to the base layers of release 1.3, the first with spares, that
is to those wafers of ``eru``. ECO a and ECO b add cells, so a stepping that
carries either of them takes no ECO c masks. The ECO c script finds its spares
and nets by query and can run on another revision's database, but only its
run on the base is signed off. The slice has no identification register, so
the chip's stepping identification, outside the slice, must change with the
ECO c masks, and software writes the trap bit only on steppings that carry
it.

Speed grade power
~~~~~~~~~~~~~~~~~

The speed grade's power and IR drop were not judged in release 1.2, because
the testbench's one clock option scaled both clocks. The testbench now has an
option that sets the fabric clock's period alone, and the speed grade's power
workload runs ``clk_core`` at 0.833 ns with ``clk_ahb`` at 2.5 ns. No other
testbench change is made for the speed grade. On run r24's layout that
workload draws 148.9 mW, against the estimate of about 157 mW, and the
static drop is 0.30% and 0.34% per rail (run r31). Of the power, 40 mW is the
specification's fixed addition for the SRAMs, 40.5 mW their Liberty power,
which scales with the clock (34.0 mW at 1.0 GHz), and 68.4 mW the cells.
