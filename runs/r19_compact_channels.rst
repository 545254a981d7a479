Runs r19 to r21: the compact derivative's key channels
======================================================

Run r19 rebuilt the derivative from its floorplan with the side pin guards of
run r18's fix (a corridor as wide as each pin's window). The guards are at the
die's edges, far from the macro band, but the new placement overflowed global
routing where runs r16 and r17 had not: one global-route cell one track over,
beside way 2's pins where the key macros meet. The same spot had overflowed in
run r15. Each attempt below was judged at global route. Each variant of a
run kept that run's placement and clock tree and repeated only the route
stage, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - run
     - key / context channel (um)
     - change
     - first / second global route, overflow
     - where
   * - r19
     - 15.102 / 6.0
     - corridor guards
     - 1 / not reached
     - (66.7, 83.8) um
   * - r19
     - 15.102 / 6.0
     - M3 reserve 0.15
     - 1 / not reached
     - (68.4, 83.8) um
   * - r19
     - 15.102 / 6.0
     - M3 and M5 reserve 0.15
     - 1 / not reached
     - (67.3, 83.8) um, M5
   * - r20
     - 15.102 / 6.0
     - M7 straps shifted to offset 7.68 um
     - 0 / 2
     - (66.7, 82.7) and (65.0, 84.9) um
   * - r20
     - 15.102 / 6.0
     - M7 shifted, M3 and M5 reserve 0.15
     - 0 / 1
     - (67.8, 86.1) um
   * - r21
     - 16.302 / 4.8
     - key channels at the base's width
     - 0 / 2
     - (67.8, 84.9) and (68.4, 84.9) um
   * - r21
     - 16.302 / 4.8
     - M3 reserve 0.15
     - 0 / 0
     - 
   * - r21
     - 16.302 / 4.8
     - M3 and M5 reserve 0.15
     - 0 / 1
     - at way 2's pins

Cause
-----

Every overflow lies within 3 um east of way 2's pin edge (67.5 um in r21,
66.3 um before) and within 3 um of the line where the stacked macros meet. The
nets there are the upper macro's read bits (``rd_out``) running down to the
depth select, and rebuffered nets of the key compare. At the base's M7 offset
a supply strap pair covered 66.6 to 67.9 um, right beside the pins (r19), so
run r20 moved the straps at least 1.5 um away from every key pin edge: the
cells' capacity rose from 20 to 26, but repair then put more on them. The
first global route was clean from r20 on, and the second, after repair and
detailed placement, was not. With the base's channel width (r21) the channel
has the base's tracks, but the derivative's cells have 15% less room, so repair
leaves more cells beside the pins.

Fix
---

The key channels keep the base's width, 16.302 um, and the context channels,
whose crossing nets are at most 85 against about 300 (run r14), give up the
rest: 4.8 um, with 2.6 um of rows between the halos (``min_channel_width`` of
the derivative is 4.8 um). M3 keeps a reserve of 0.15 instead of 0.2. Both
global routes were then clean, and detailed routing ended with 0 violations.
The M7 straps stay at the base's offset. The variant with M5's reserve also at
0.15 overflowed by one track, so the result is close to the edge: the flow is
deterministic at its pinned thread count, so the build repeats, but a change of
netlist or placement must be judged again at global route.

The channel count of the final build (``make compact-band``), nets / tracks on
M3 at the meeting line: W0 | W1 276 / 384, W2 | W3 340 / 384, C0 | C1 67 / 113,
C2 | C3 1 / 113.
