Run r09: closure of the frozen outline and the ECOs on its base
===============================================================

This run took the frozen outline, with attempt 2 of the flow control (run r06)
and the chains restitched by clock leaf (run r07), through a build from an empty
build folder, the whole sign-off of the base with ``--record``, and the two ECO
stages on that base. Everything was built from the sources of commit 9b77588,
whose flow, RTL and patches were unchanged in the later commits of this run.
The whole sign-off of the base is summarized in the base's closure note, with
its verdict lines in ``r09/signoff_verdicts.txt`` and the worst path of each
mode, corner and check in ``r09/worst_paths.txt``.

Routing
-------

The larger design of attempt 2 (542 more flops) left one M6 edge over the key
SRAM band overflowed by one track in global routing:

::

  violation type: Horizontal congestion
    comment: capacity:7 usage:8 congestion:1
    bbox = (66.6900, 83.7900) - (67.2600, 84.3600)

The edge lies where the two rows of key way 2 meet. The nets through it join
logic in the channel between ways 0 and 1 to logic in the channel between ways
2 and 3, and cross the macros on M6, the only horizontal layer over the band,
where no pins are to be reached. The global-route reserve of M6 went from 0.2
to 0.1. Run r07 had found the same spot on M3 at the pins of the upper key
SRAMs and lowered M3 from 0.25 to 0.2. With both, the empty build routed with
no overflow and the router left no violation.

Hold and removal
----------------

A sign-off timing run on the layout before the chains were restitched failed
removal in shift mode by 2 to 9 ps:

::

  fail removal/shift/FF: -0.009314 ns (at least 0), rst_core_n to
    u_core_reset.release_meta$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

The reset synchronizer's release flops sat on a clock leaf 25 ps after the mean
arrival that the input budget counts from. The flow's hold repair did not see
it, because the clock-tree stage reads the shift constraints on top of the
functional ones, whose false hold path from ``rst_core_n`` stays in force.

A new stage after routing (``make fix``, ``flow/fix.tcl``) times the routed
layout as sign-off does: at the fast corner alone, on extracted wires, and each
mode in a session of its own. Every endpoint under the 5 ps hold margin gets a
chain of buffers in front of its own pin (one for each 8 ps missing), the
buffers are legalized with every other cell locked, and only their nets are
routed again.

The first version of the stage read both modes in one session and timed
without the extracted wires, which the timer takes only from a SPEF. It saw 133
endpoints under the margin, put 136 buffers in, and left the removal miss,
which the whole sign-off of that layout then reported at -0.17 ps. That run was
stopped before its routing check, and its layout was replaced. The stage now
writes the extraction as a SPEF and reads it back, and on the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - after
   * - functional endpoints under the 5 ps margin
     - 0
     - 0
   * - shift endpoints under the 5 ps margin
     - 2 (release flops of the core reset synchronizer, -0.0 and +0.2 ps)
     - 0
   * - buffers added
     - 
     - 2
   * - router violations
     - 0
     - 0

The flow's final-stage report took the extraction the same way from then on.
Its figures for the final layout are +87.4 ps setup at the slow corner and
+7.5 ps hold at the fast one. Figures that earlier records quote as the flow's
extraction came from the same report before this change, and do not include
the extracted wires.

ECO stages on the final base
----------------------------

Both ECO stages ran unattended on the final base, with the patches of commit
a0cabe0 applied to copies of the sources.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO a
     - ECO b
   * - changed points, new flops
     - 1, 0
     - 1, 25
   * - instances added, moved, resized, removed
     - 61, 0, 0, 23
     - 369, 0, 0, 7
   * - added or moved against the budget of 500
     - 61
     - 369
   * - final netlist against the patched RTL (equivalence)
     - equivalent
     - equivalent
   * - scan shift through all 40 chains, four-state reset check
     - pass, pass
     - pass, pass
   * - worst setup and hold, flow's extraction, base and revision
     - +87.4 / +7.5 ps, +87.4 / +7.5 ps
     - +87.4 / +7.5 ps, +87.4 / +1.8 ps

For ECO a, the MTU compare's path at the slow corner by the flow's extraction:

.. list-table::
   :header-rows: 1

   * - path
     - base
     - ECO a
   * - context registers to ``mtu_over`` (setup)
     - +271.7 ps
     - +189.0 ps
   * - ``mtu_over`` to the shift select (setup)
     - +442.9 ps
     - +442.9 ps
   * - into ``mtu_over`` (hold, fast corner)
     - +77.1 ps
     - +55.0 ps

The floorplan check fails on both revisions, as on the base, only on the
starting utilization of 46.52%, which the ECOs do not change.
