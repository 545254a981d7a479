Run r18: first whole sign-off of the compact derivative
=======================================================

``make signoff-eru_compact SIGNOFF_FLAGS=--record`` on the layout of run r17
(commit 8d8e64a, guards at the minimum-width spacing), eight cores. The
sign-off took 2,065 s and ended::

    SIGNOFF FAIL eru_compact (not signed off): 28 passed; failed: routing;
    not applicable: frozen, antenna, levels, faults, record

    FAIL  routing      4 of 5 items passed, 2065 s
        fail rules/Metal_Spacing/M4: 156 in routing/violations.txt:
        in_data[129] and obstruction: at 0.051 284.388 um,
        in_data[129] and obstruction: at 0.051 284.436 um,
        in_data[160] and obstruction: at 0.051 275.940 um and 153 more

Every own check after it passed: the floorplan check, the scan shift
simulation through the 40 chains of the final netlist, the four-state reset
check, the hold-buffer count, the model comparison (1.2 ps slow, 0.6 ps fast)
and the routing trial of the abstract.

Cause
-----

The 156 markers are 78 side pins' nets, two markers each, all between the
net's own M4 wire and the guards on either side of its track, over 0.1 um or
more of the track. In those nets the M4 shape reaches past the pin's end
(0.084 um): ``in_data[274]`` runs to a via at x 0.117 um, ``in_data[26]``
along the whole guard, and ``in_data[129]`` ends in a via at 0.081 um whose M4
landing reaches past the pin. Nets that leave M4 well within the pin have no
marker. By its markers, the sign-off's routing check holds a guard to the
wide-metal spacing of 0.072 um over such a run, while the layout's router and
its own check, which take the guard's design-rule width of 0.024 um, found
none (0 markers in the same box on the same layout). A guard that relies on
its design-rule width is therefore not clean by the sign-off's reading.

Fix
---

The guards (run r19) no longer rely on a design-rule width: each pin's corridor
is its abstract window, the pin grown by 0.072 um, so the pin's own track keeps
the wide-metal spacing from both guards, and the neighbouring tracks, 0.048 um
from it, stay too close to a guard to be used. A wire in the corridor can then
only lie on the pin's own track.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``eru_compact``, r18
     - ``eru``, r13
   * - die area
     - 66,758 um2
     - 78,550 um2
   * - setup, ``func``, SS / TT / FF
     - +68.9 / +204.9 / +269.4 ps
     - +116.9 / +211.6 / +262.1 ps
   * - hold, ``func``, SS / TT / FF
     - +33.7 / +18.8 / +8.8 ps
     - +29.5 / +18.4 / +6.9 ps
   * - static IR drop, worst rail
     - 0.27%
     - 0.34%
   * - router violations
     - 156 (M4 spacing to the side pin guards)
     - 0
   * - wire length
     - 734,135 um
     - 738,011 um
   * - power at the workload
     - 130.2 mW
     - 130.5 mW

The worst setup path at SS runs from ``in_sop`` to
``u_ingress.credit_spare_q``, through two port hold buffers.
