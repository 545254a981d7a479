Run r32: spare cells in every level
===================================

Spare groups were added to the base, the compact derivative and the speed
grade after the first global placement (``flow/spares.tcl``), and each level
was laid out again from its floorplan with the same synthesized netlist
(commits 43d43bf and ce16864). The ECO revisions a and b ran their stages again
on the new base. The figures below are the flow's own reports on the final
layouts and the own checks; the levels' sign-off figures come from the release
run.

The insertion report of the base::

  datapath 1.080 to 197.640 um by 169.296 to 394.200 um: 8 x 9 groups at 24.570 x 24.989 um, 24.780 um from a grid cell's middle to its group, 1 in the keep-out left out
  channel C0|C1 1.080 to 169.020 um: 4 groups at 41.985 um
  channel C2|C3 1.080 to 169.020 um: 4 groups at 41.985 um
  channel W0|W1: no spares
  channel W2|W3: no spares

The spare check on the base's final layout (``make check-spares``)::

  area             groups planned  worst_um kind   at
  datapath             71      71     26.41 tiehi  (197.61, 370.04)
  C0|C1                 4       4     24.68 tiehi  (127.52, 127.03)
  C2|C3                 4       4     24.68 tiehi  (176.18, 43.06)
  W0|W1                 0       0    127.33 ao22   (18.93, 43.06), no spares of its own
  W2|W3                 0       0     77.71 ao22   (68.55, 43.06), no spares of its own
  flops: 79, 79 on free leaves of clk_core, 79 on scan chains
  spare checks passed

Compact derivative
------------------

The first layout of the compact derivative with spares stopped at global
routing: one gcell edge at (33.63, 83.79) um, where the lower and upper key
macros of way 1 meet, stayed one track over on M6 in both global routes::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  violation type: Horizontal congestion
    srcs: net:_011040_ net:_040900_ net:_040911_ net:_040914_ net:_050680_ net:_050759_ net:_050980_ net:net3284 net:net4812
    comment: capacity:8 usage:9 congestion:1

The nine nets join key compare cells that placement had put into both key
channels at the height where the macros meet (x of 27 to 32 um and 68 to
81 um), so they all cross the band on M6 in that one row of gcells. A layer
adjustment of 0.05 on M6, and then no reserve on M6 over the band, left the
edge's capacity at 8 and the same overflow, so neither was kept. With
routability-driven placement after the scan chains, the compact derivative
routed without overflow, and it keeps that option in its settings. The base
and the speed grade are placed as before.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.2 / r32
     - compact, release 1.2 / r32
     - speed grade, release 1.2 / r32
   * - spare groups, cells, area
     - 0 / 79, 1,027, 117.5 um2
     - 0 / 63, 819, 93.7 um2
     - 0 / 79, 1,027, 117.5 um2
   * - placed cells without spares, fill and taps
     - 70,560 / 71,476
     - 71,296 / 71,007
     - 72,336 / 73,336
   * - hold buffers (own count), of them on spare flops' scan links
     - 6,019 / 6,976, 108
     - 6,820 / 6,924, 90
     - 7,540 / 8,572, 126
   * - worst setup at the final stage, flow's report, SS
     - +110.4 / +60.4 ps
     - +96.9 / +115.3 ps
     - +27.0 / +21.0 ps
   * - worst hold at the final stage, flow's report, FF
     - +8.0 / +6.2 ps
     - +9.2 / +8.0 ps
     - +7.9 / +7.5 ps
   * - global-route overflow, router violations
     - 0, 0 / 0, 0
     - 0, 0 / 0, 0
     - 0, 0 / 0, 0
   * - starting utilization
     - 46.41% / 46.41%
     - 54.69% / 54.69%
     - 46.41% / 46.41%
   * - SLVT cells, placed (own floorplan check)
     - 1.5% / 0.8%
     - 1.1% / 2.0%
     - 3.9% / 4.4%

Hold buffers grew by about 900 in the base and 1,000 in the speed grade, of
which about 110 sit on the spare flops' own scan links. The rest follows from
the new clock tree, which now has 79 more sinks on free leaves: the same
sensitivity of hold repair to the tree that runs r29 and r30 read. The
speed grade's figures include the trunk merge of run r33. Setup was read from
the flow's reports only; the sign-off figures of every level are in the
release run's record.

What was not checked here: the spares' own timing (they have none in
``func``, since their inputs are tied), and whether a spare's site next to a
given register is free of routing congestion for a later change.
