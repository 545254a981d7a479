Run r17: side pin guards on the compact derivative
==================================================

The abstract stage stopped on run r16's layout, because wires of other nets
lay inside three pins' windows (the pin grown by 0.072 um, where a top's wire
to the pin must pass)::

    net in_data[267] in the window of pin in_data[265]
    net in_data[315] in the window of pin in_data[312]
    net in_data[83] in the window of pin in_data[81]
    FLOW FAIL: 6 shapes of other nets or cells lie in pin windows

``in_data[83]`` leaves its pin (y 296.988 um) on M5 at x 0.060 um, climbs
0.624 um to y 297.612 um and runs east on M4 to its hold buffer at x 2.457 um.
That M4 wire lies on the track next to ``in_data[81]``'s pin (y 297.564 um),
inside its window. At the base's 0.363 um side pitch no route came so close;
at 0.273 um, with the port hold buffers a few rows away from their pins, the
router took such jogs three times.

Fix: guards along the side pins (``flow/io_pins.tcl``, setting
``side_pin_guard``). Within 0.5 um of the west and east edges, M4 is blocked
except on each pin's track, so every pin's net leaves straight along its own
track and no other net can reach the tracks within its window.

First attempt: plain obstructions
---------------------------------

With plain M4 obstructions, the router held each guard to the wide-metal
spacing and found all 1,074 side pins too close to their guards. Detailed
routing stayed at about 1,074 violations from its fifth round on::

    violation type: Metal Spacing
        srcs: net:in_valid obstruction:
        bbox = (0.0000, 172.3440) - (0.0840, 172.3680) on Layer M4

We stopped the build there.

Second attempt: guards at the minimum-width spacing
---------------------------------------------------

Each guard now carries the design-rule width of a minimum-width wire
(``DESIGNRULEWIDTH 24`` in the DEF), so the router keeps the layer's minimum
spacing to it. Detailed routing ended with 0 violations, and the hand-off
views, the model comparison and the routing trial passed:

- abstract: 1,248 windows, no metal of another net, the grid or a cell in any;
- model comparison: 2,480 port slacks, largest difference 1.2 ps at the slow
  corner and 0.6 ps at the fast corner, within 2 ps;
- routing trial: a top of 209.844 x 363.960 um, 1,248 signal pins, every pin
  with an access point, 1,248 of 1,248 nets routed, no violation.

The flow's final setup slack fell from +104.8 ps (r16) to +61.6 ps, on
``in_sop`` to ``u_ingress.credit_spare_q``, where two port hold buffers take
75 ps; hold is +9.0 ps. Global route overflow stayed 0, and the band's count
(run r14) reads 305 of 335 M3 tracks in the W2 | W3 channel. This layout went to
the whole sign-off (run r18).
