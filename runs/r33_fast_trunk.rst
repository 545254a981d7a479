Run r33: the speed grade's clock trunk
======================================

Run r29 traced the speed grade's extra hold buffers to paths between registers
behind two different clock gates. We read the branch latency of each of the
300 gated branches at the fast corner on the final layouts of the base (run
r22) and the speed grade (run r24), and where each hold path's launch and
capture clocks part:

- The gated branches are balanced as well in the speed grade as in the base:
  their latency spreads with a standard deviation of 2.56 ps against 2.48 ps,
  and the capture-minus-launch branch difference on links between two gates
  has the same 90th percentile (3.21 ps). Balancing the gated branches after
  the repairs would therefore not act on what differs.
- The difference is at the top of the tree. The speed grade's tree builder
  reports a deep tree joined in twos to fours, and its root buffer drives two
  buffers 1.0 um apart, with the levels below built alike. The base's root
  drives one buffer, which drives three. Hold paths whose clocks part at the
  root get 3.1 ps of reconvergence credit (2,282 paths, 1,016 of them with hold
  buffers), where the base's first parting gives 6.4 ps. On functional paths
  between two gates the credit's 90th percentile is 3.1 ps against the base's
  6.4 ps.

The attempt: after the tree is built, a trunk buffer that drives only other
clock buffers and stands within 5 um of a sibling of the same cell hands its
loads to the sibling and is removed, from the root down
(``flow/clock_trunk.tcl``, setting ``clock_sibling_reach``, 5 um for the speed
grade and off for the other levels). The reach lies between the twin
buffers' distances after the tree (1.0 to 4.9 um) and the next ones (6.8 um
and up). Seven buffers were merged, the root's pair among them. Leaves, gates
and registers are untouched, and the mean branch latency after the tree moved
from 225.7 to 224.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (no spares)
     - r24 with the merge
     - spares, no merge
     - spares with the merge (kept)
   * - hold buffers
     - 7,540
     - 7,135
     - 8,800
     - 8,572
   * - of them on scan links, functional paths, port inputs
     - 2,913, 2,729, 1,780
     - 2,528, 2,417, 2,066
     - 3,678, 3,140, 1,865
     - 3,519, 3,063, 1,853
   * - worst setup at the final stage, flow's report, SS
     - +27.0 ps
     - +18.3 ps
     - +21.1 ps
     - +21.0 ps
   * - worst hold at the final stage, flow's report, FF
     - +7.9 ps
     - +8.7 ps
     - +7.8 ps
     - +7.5 ps
   * - clock term on links between two gates, mean / p90 (link report)
     - 14.5 / 23.2 ps
     - 13.9 / 21.8 ps
     - 
     - 

Without spares the merge took 405 hold buffers off (chain links and
functional paths about 700 fewer, port inputs 286 more) and half of the
clock term's 90th percentile gap to the base. With the spares, whose 79 flops
give the tree new sinks, it took 228 off at the same setup. The speed grade
keeps the merge, since it gives the lower count at the same timing. The
remaining growth against the base is not removed: the tree of the layout with
spares differs again, and port-input hold buffers rose where the merge was
tried without spares, which is not explained. The merged trunk nets' slew at
SS is up to 43 ps against the 60 ps limit.

The columns without spares come from one run each in a scratch copy at 4
router threads, the others from the build of commit ce16864. The link report
was not run on the layouts with spares.
