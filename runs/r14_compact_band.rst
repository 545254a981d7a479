Run r14: the compact derivative's macro band at global route
============================================================

Before the derivative's outline was fixed, we placed the frozen netlist
(the base's synthesized netlist of release 1.0.1) on the candidate outline and
routed it globally, to judge the band's channels. The candidate was the
plan's widest shape: a die of 192.564 x 346.68 um (66,758 um2, aspect 1.800),
key channels of 14.402 um and context channels of 6.7 um. ``flow/band.tcl``
routes the placed database globally with the route stage's layers and
adjustments, and ``scripts/band_channels.py`` counts the nets whose global
routes cross each channel upright, on the line where the stacked key macros
meet and at the band's top, against the channel's tracks after the
adjustment. The same count ran on the base's placement of run r13.

Floorplan and placement
-----------------------

The floorplan stage gave::

    Outline: die 192.564 x 346.680 um, core 3526 sites x 1276 rows
    Macros: key channels 14.402 um, context channels 6.700 um
    Pins: side pitch 0.273 um from y 172.38 to 319.68

The floorplan check read 54.69% starting utilization against the derived
54.75%, and placement ended at an overflow of 0.099 with +81.5 ps of setup
slack (ideal clocks, slow corner).

Channels at the meeting line
----------------------------

Global routing left no overflow (862,258 um of wire). Nets crossing / tracks:

.. list-table::
   :header-rows: 1

   * - channel
     - derivative, 14.402 / 6.7 um
     - base, 16.18 / 8.0 um
   * - key W0 | W1, M3
     - 238 / 320
     - 235 / 359
   * - key W2 | W3, M3
     - 304 / 320
     - 301 / 359
   * - key W2 | W3, M5
     - 185 / 225
     - 190 / 252
   * - context C0 | C1, M3
     - 85 / 148
     - 80 / 177
   * - context C2 | C3, M3
     - 3 / 148
     - 5 / 177

The demand is the base's, as it should be with the same netlist and band. The
W2 | W3 key channel is the hot spot: 95% of its M3 tracks against 84% in the
base, while the context channels use at most 57%. The count takes every
global-route cell that touches a channel, so it reads high, and global routing
itself is the pass line.

Decision
--------

The outline was fixed as planned. Run r15 showed that the key channels needed
more width, which the context channels gave (``flow/settings_eru_compact.tcl``).
At 15.102 / 6.0 um the count on the final build (run r17) reads 305 / 335 on
M3 in W2 | W3 and 85 / 133 in C0 | C1, with no overflow.
