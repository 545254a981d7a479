Runs r15 and r16: the compact derivative's first global and detailed routes
==========================================================================

Run r15: overflow at the upper key macros
-----------------------------------------

The first full build of the derivative (outline of run r14, key channels of
14.402 um, context channels of 6.7 um) passed the clock tree stage (+21.7 ps
setup, +7.1 ps hold, flow's estimate) and stopped in the route stage. The first
global route was clean, but the second, after repair on the global routes and
detailed placement, left five global-route cells over capacity by one track::

    M3   1412742   360254   25.50%   0 /  1 /  3
    M5   1352604   176569   13.05%   0 /  1 /  1
    M7   1071276   165531   15.45%   0 /  1 /  1
    Tightest area (62.7, 87.8) (65.0, 90.1) um: 115% of what detailed routing can fill
    FLOW FAIL: global routing leaves overflow

All five lie where the upper key macros' pins start, 1 to 6 um above the line
where the stacked macros meet: four at x 65.5 to 70.1 um on the east side of
way 2's upper macro (channel W2 | W3), one at x 29.1 um in channel W0 | W1. The
channels hold about 5,300 cells each, the key compare logic among them, as in
the base.

The cause is the channel's width, not its cells: the same count of nets
crosses the meeting line in both layouts (run r14), and the base's 16.18 um
channels carry them with 39 tracks to spare. The context channels use at most
57% of theirs, so they give up width. The M3 and M6 adjustments stay as in the
base, which has no reserve left below them.

Run r16: context channels at 6.0 um
-----------------------------------

With context channels at the flow's minimum of 6.0 um, the key channels are
15.102 um (335 M3 tracks after the adjustment). Both global routes of the route
stage were clean, detailed routing ended with 0 violations, and the build went
to GDS:

.. list-table::
   :header-rows: 1

   * - figure (flow's estimate)
     - r15
     - r16
     - base, r13
   * - key / context channel (um)
     - 14.402 / 6.7
     - 15.102 / 6.0
     - 16.18 / 8.0
   * - global-route overflow
     - 5
     - 0
     - 0
   * - setup after the clock tree (ps)
     - +21.7
     - +19.5
     - +0.8
   * - setup, final (ps)
     - 
     - +104.8
     - +110.4
   * - hold, final (ps)
     - 
     - +8.6
     - +8.0
   * - router violations
     - 
     - 0
     - 0

The abstract stage of the hand-off views then stopped on run r16's layout,
which run r17 records.
