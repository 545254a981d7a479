Run r10: synthesis effort, and the fix stage on the ECO revisions
=================================================================

Two changes ahead of the release build, each judged on a full build of the base
and both ECO revisions to GDS in a build folder of its own (no sign-off in this
run; the release run that followed signed them off).

Synthesis effort
----------------

Run r09 left the starting utilization at 46.52% of the core less the keep-out,
0.02 points over the specification's 46% within half a point, since the seventh
output-queue entry (run r06) came after the outline was frozen. The outline
stays frozen, so only less cell area at the floorplan stage could close it.

Synthesis had run at its default effort. Its high effort also builds at the
default effort and keeps the better of the two by its own estimate, so it
cannot come out worse by that estimate. The only change was that effort
(commit e81ebe9):

.. list-table::
   :header-rows: 1

   * - figure
     - default effort (run r09)
     - high effort
   * - synthesized cells (registers)
     - 58,450 (18,640)
     - 55,269 (18,640)
   * - synthesis area estimate, um2, macros included
     - 33,682.1
     - 33,595.5
   * - synthesis estimate of setup slack
     - +1 ps
     - +5 ps
   * - starting utilization, floorplan stage
     - 46.52%
     - 46.41%
   * - setup / hold slack at the end of the flow (its own extraction; slow /
       fast corner)
     - +87.4 / +7.5 ps
     - +110.4 / +8.0 ps
   * - standard cells without fill and taps, final layout
     - 74,250, 12,434.5 um2
     - 70,560, 12,249.7 um2
   * - hold buffers (``make hold-report``)
     - 6,975
     - 6,019
   * - router violations, global-route overflow
     - 0, 0
     - 0, 0

Synthesis took 48 s instead of 12. The floorplan check passes (46.41% within
45.5 to 46.5%), and the row ``starting_utilization`` left the open items.

Fix stage after the ECO stage
-----------------------------

ECO revision b had passed sign-off in run r09 with 0.6 ps of hold slack at the
fast corner, on ``u_parser.length_armed_q`` into the scan input of the next
flop of its chain: a flop that the ECO added and spliced into a chain. The ECO
stage repairs hold to the flow's 5 ps margin on estimated wires only, and the
routed wires came out shorter. Flat timing of a block inside a top reads hold
a few picoseconds worse than the block alone, so 0.6 ps left no room there.

The ECO stage now writes ``6_eco`` and the fix stage of the base (one session a
mode, fast corner, extracted wires, buffers in front of the missing endpoints,
all else locked, incremental routing) runs on it and writes the revision's
``6_final``. On a revision's layout it takes the fill out for the new buffers
and puts it back after routing. Where no endpoint misses, it copies the layout
as it came, since its first extraction has already gone over the database
(extraction drops the router's patches). The layout is now always written
ahead of the second extraction.

In this run's build ECO revision b's functional mode had one endpoint under the
margin (``u_ahb.length_error`` scan input, 1.3 ps), mended with one buffer, and
ECO revision a had none. The base's own fix stage mended two removal endpoints
in shift mode (``u_core_reset`` release flops, 3.6 ps each), as in run r09.
