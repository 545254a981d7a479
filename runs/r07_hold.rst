Run r07: hold buffers by class, scan chains by clock leaf
=========================================================

The routed layout of the frozen outline (run r04) carried 7,959 hold buffers,
about a ninth of its 71,447 standard cells. We counted them by the paths they
pad with ``make hold-report``, which reads the final netlist and sorts every
buffer that hold repair inserted (``hold<N>`` instances) by where it leads:
scan inputs and scan outputs, SRAM inputs, paths from an input port, paths to
an output port, and the rest as functional paths. Cell areas come from the
kit's LEF. ``make hold-report-test`` shows the count rejecting a netlist with
an unparsed statement and one with a cell that no LEF holds.

Half of the buffers sat on scan links. The chains are stitched by location
after the first global placement, before the clock tree exists, so only half
of the links joined two flops of one clock leaf. A link between leaves sees
the skew of two branches and the 5% derates on their whole depth, and hold
repair padded it in both modes (``func`` times the scan inputs for hold too).

Fix
---

The clock-tree stage now stitches each chain again after the tree and the
SRAM clock hookup, ahead of hold repair. It traces every chain from its
``scan_in`` port, through the buffers and inverter pairs that repair left on
the links, to its ``scan_out`` port, and keeps the chain's ports, flops, length
and domain. Along the old path it takes next the nearest flop on the current
leaf within 4 um (``scan_leaf_reach``), and otherwise goes on in the old order.
Synchronizer stage pairs move as one unit, so no chain ends on a first stage.
Flops within 10 um of an SRAM (``scan_macro_clearance``) keep their order,
because global routing along the upper key SRAMs has no tracks to spare.
Every link stays QN to SI, as stitched at placement.

The restitch put 12,664 of the 18,054 links on one leaf (9,077 before) and
lengthened the links from 40.8 mm to 48.5 mm. A full grouping by leaf reached
14,288 links on one leaf for 58.9 mm, and stopped on global-routing overflow.

Global routing stopped on 1 to 3 tracks of overflow in eight of the first
nine builds of the restitched chains, on M3, M5 or M6 at the pins of the upper
key SRAMs, which is the spot that overflowed in run r04. With the M3 adjustment
at 0.2 instead of 0.25, four of five builds passed the first global route and
the last two routed with no overflow. The spot stays marginal for the next
build.

Results
-------

Both layouts come from the same placement, that of run r04, whose routed
layout is the one before. The clock-tree stage, routing and fill were rebuilt
at commit 77aae05, with four router threads. Slack and
power are sign-off's (``signoff run ... --only slack`` on both layouts, and
``--only power`` likewise).

.. list-table::
   :header-rows: 1

   * - figure
     - before (r04 layout)
     - after (r07)
   * - hold buffers on input ports
     - 1,684 (149.6 um2)
     - 2,118 (187.7 um2)
   * - hold buffers on scan paths
     - 4,176 (333.1 um2)
     - 2,280 (182.8 um2)
   * - of these, ``scan_in`` to the first flop
     - 94
     - 131
   * - hold buffers on SRAM inputs, output ports
     - 0, 0
     - 0, 0
   * - hold buffers on functional paths
     - 2,099 (169.1 um2)
     - 2,248 (188.8 um2)
   * - hold buffers in all
     - 7,959 (651.7 um2)
     - 6,646 (559.4 um2)
   * - of these, inserted at the clock-tree stage
     - 5,379 (1,640 ports, 2,521 scan, 1,218 functional)
     - 4,180 (1,632 ports, 1,344 scan, 1,204 functional)
   * - standard cells without fill and taps
     - 71,447, 12,089.8 um2
     - 70,067, 12,002.2 um2
   * - setup slack, ``func``, SS
     - +113.4 ps
     - +41.5 ps
   * - hold slack, ``func``, FF
     - +6.3 ps
     - +6.7 ps
   * - hold slack, ``shift``, FF
     - +6.3 ps
     - +6.7 ps
   * - setup slack, ``shift``, SS
     - +674.5 ps
     - +674.8 ps
   * - power at the workload, TT
     - 130.3 mW
     - 130.4 mW
   * - global-routing overflow, router violations
     - 0, 0
     - 0, 0

At the clock-tree stage the scan paths took 1,344 buffers instead of 2,521,
and the other classes stayed level. The routing stage's repair then added
2,466 more (2,580 before), although it found only 29 ends under the 5 ps hold
margin, and it left the worst end at +10.5 ps, twice the margin. This time it
put 486 of them on input ports (44 before), so the port and functional classes
grew after routing. The flow's own extraction of the final layout reads
+108.2 ps setup and -4.4 ps hold, against +160.0 ps and -4.4 ps in run r04.

Setup still holds, but sign-off's worst setup path is now an input path,
``in_valid`` to ``u_ingress.in_ready_q`` at +41.5 ps, where the before layout's
worst was +113.4 ps inside the table logic. The port buffer of ``in_valid`` is
an RVT cell in the new layout, where repair had chosen SLVT in the old one. The
rest of the path was not compared.

Hold at the input ports
-----------------------

Every data input has a minimum input delay of 0 from the mean clock arrival,
so the budget starts at the clock pin of the register nearest the mean. That
reference register and the port register are different sinks, so the timer
gives no credit for their common clock path: the reference is taken early
(derate 0.95) and the port register late (1.05) over the whole 115 ps of tree.
The ingress registers hang below their clock gates and two more buffer levels,
and arrive about 4 ps after the mean. From the before layout at the fast corner
(flow's extraction, mean arrival of ``clk_core`` 116.4 ps)::

     0.0  107.1 ^ u_xbar.g_s1[5].part[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  107.1 v input external delay
    12.2  119.9 v input8419/Y (BUFx2_ASAP7_75t_R)
    12.4  132.3 v _083766_/Y (AO21x1_ASAP7_75t_R)
    16.1  148.4 v hold12975/Y (BUFx4_ASAP7_75t_R)
     0.0  126.5 ^ u_ingress.g_group[6].slot_part[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  134.5   clock uncertainty
     0.0  134.5   clock reconvergence pessimism
     0.8  135.3   library hold time
           13.1   slack (MET)

The 19.4 ps between the two clock pins is about 11.7 ps of derate, 4 ps of
port register lateness and 3.7 ps of reference earliness. With the 8 ps
uncertainty, the hold time and the 5 ps repair margin, a register behind only
its port buffer (12.2 ps) needs about 20 ps of padding, two or three buffers
(``in_data`` bits feed a slot and a skid register each, 1,624 buffers in all).
A register behind one gate needs one.

So the paths justify little change at the port registers themselves. Only
their lateness of a few picoseconds is theirs to remove. Giving them leaves
15 to 20 ps ahead of the mean at the fast corner would remove most of the
buffers, but a tree level is 12 to 14 ps at FF and 20 to 25 ps at SS, and the
specification's port skew of 30 ps holds at every corner. A trial stage hung
the late port registers of each leaf on a buffer of their own one tree level
up, where the slow corner stayed within 25 ps of the mean. It could move only
168 of 1,633 port registers, and the clock-tree stage still inserted 1,694
buffers on input ports, against 1,638 to 1,642 without it, so it was left out
of the flow.

Checks and what was not run
---------------------------

- ``make check-scan SCAN_NETLIST=build/flow/6_final.v`` passed (39 core chains
  of 450 to 452 flops, 17,588 in all, and the AHB chain of 506), and
  ``make check-scan-test`` rejected both damaged copies.
- ``make check-xprop`` and ``make check-floorplan`` passed. The floorplan check
  reads the placement, which this run did not change.
- Routing had no overflow, no router violations and no antenna violations.
- The first routed layout with the restitched chains failed the workload run
  on its netlist in sign-off's power check: repair had hung some scan outputs
  behind an inverter that also drives logic, and the restitch had moved that
  inverter to the new last flop. Commit 77aae05 moves only the scan output's
  own feed, and every figure here is from the build after it.
- The clock-tree stage's netlist of that build was proved equivalent to the
  RTL with ``scan_en`` at 0 and the scan outputs off
  (``make build/equiv/place/proved`` with ``EQUIV_PLACE_NETLIST`` and
  ``EQUIV_PLACE_DEF`` set to the clock-tree stage's). The routed netlist was
  not compared.
- The whole sign-off was not run, nor its clock, electrical and routing checks
  on the new layout.
