Run r04: RTL freeze and the frozen outline
==========================================

The RTL is frozen as of commit 78faa13, where ``SHIFT_SPAN`` was set to 16; no
RTL file has changed since. From here on an RTL change needs a reason from a
report, a review or a failing test.

The outline was derived from the first-cut floorplan (run r02, 47.6% starting
utilization on 193 x 387 um) as the plan shows, and fixed in the flow settings
at 196.56 x 393.12 um, 3,640 sites by 1,456 rows.

The first build on the frozen outline left 2 tracks of global-routing overflow
on M3, over the lowest pins of the upper key macro in column 1, where the wider
key channel let more logic crowd the macro's pins. The route stage stopped, as it
must on overflow. M3 was the only layer with overflow, at 21% average use, so its
global-routing adjustment went from 0.30 to 0.25; the next build routed with no
overflow and no router violations.

.. list-table::
   :header-rows: 1

   * - figure
     - first cut (r02 flow, full sign-off run r05)
     - frozen outline
   * - core (um)
     - 193 x 387
     - 196.56 x 393.12
   * - starting utilization
     - 47.6%
     - 46.7%
   * - setup slack after routing, flow's own extraction (ps)
     - +178.8
     - +160.0
   * - hold slack, fast corner, flow's own extraction (ps)
     - -4.2
     - -4.4
   * - global-routing overflow
     - 0
     - 2 tracks, then 0 with the M3 adjustment at 0.25
   * - router violations
     - 0
     - 0

The flow's own hold figure is a few picoseconds below sign-off's: on the first-cut
layout sign-off read +9.5 ps where the flow read -4.2 ps. The whole sign-off on
the frozen outline has not been run yet.
