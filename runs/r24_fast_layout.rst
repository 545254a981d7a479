Run r24: the speed grade laid out at 0.833 ns
=============================================

The speed grade ran the base's stage scripts from the floorplan stage on the
base's synthesized netlist, with its own settings file, which sets the core
period to 833 ps and the build folder (``make fast``). Placement, the clock
tree and every repair worked to 833 ps. Nothing else differs from the base's
flow, and the RTL is unchanged.

The flow's own reports at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - base at 1000 ps (r22)
     - speed grade at 833 ps (r24)
   * - placement, ideal clocks
     - +72.3 ps
     - +18.8 ps
   * - after the clock tree
     - +0.8 ps
     - -13.3 ps, TNS -36.8 ps
   * - global route, after repair
     - +98.3 ps
     - +23.7 ps
   * - final
     - +110.4 ps
     - +27.0 ps

The whole sign-off on this layout passed every check but two (``SIGNOFF
FAIL``, 27 passed). Setup at SS is +34.1 ps, on ``out_ready`` to the enable
of the clock gate of ``u_egress.g_port[0]``. Every group of run r23's list closed:

.. list-table::
   :header-rows: 1

   * - group, worst setup slack at SS
     - base at 1000 ps (r22)
     - base at 833 ps (r23)
     - speed grade (r24)
   * - ``out_ready`` to ``u_egress``
     - +120.6 ps
     - -46.4 ps
     - +34.1 ps
   * - ``in_valid`` to ``u_ingress``
     - +122.0 ps
     - -45.0 ps
     - +45.8 ps
   * - ``in_empty`` to ``u_ingress``
     - +116.9 ps
     - -50.1 ps
     - +47.4 ps
   * - key compare (``u_key``)
     - +143.8 ps
     - -23.2 ps
     - +49.3 ps
   * - context (``u_ctx``)
     - +149.5 ps
     - -17.5 ps
     - +65.6 ps
   * - crossbar (``u_xbar``)
     - +169.3 ps
     - +2.3 ps
     - +81.3 ps
   * - egress outputs
     - +174.4 ps
     - +7.4 ps
     - +94.3 ps
   * - within ``u_table``
     - +165.6 ps
     - -1.4 ps
     - +101.0 ps

No endpoint misses at any corner, so the TNS is 0 in every group. Other
figures against the base:

.. list-table::
   :header-rows: 1

   * - figure
     - base (r22)
     - speed grade (r24)
   * - setup, ``func``, SS / TT / FF
     - +116.9 / +211.6 / +262.1 ps
     - +34.1 / +106.0 / +142.4 ps
   * - hold, ``func``, SS / TT / FF
     - +29.5 / +18.4 / +6.9 ps
     - +17.4 / +10.6 / +7.9 ps
   * - setup, ``shift``, worst corner
     - +667.3 ps
     - +498.7 ps
   * - port skew, ``clk_core``
     - 18.2 ps (limit 50)
     - 9.7 ps (limit 41.7)
   * - clock skew, latency at SS, slew
     - 31.2 ps, 300.5 ps, 26.2 ps
     - 25.3 ps, 293.8 ps, 25.2 ps
   * - cells placed, cell area
     - 70,560, 12,250 um2
     - 72,336, 12,427 um2
   * - starting utilization, floorplan stage
     - 46.41%
     - 46.41%
   * - SLVT cells (final layout, own count)
     - 1,174 of 70,560 (1.7%)
     - 2,666 of 72,336 (3.7%)
   * - LVT cells (final layout)
     - 4,978 (7.1%)
     - 7,559 (10.4%)
   * - hold buffers, chain links / functional / other
     - 6,019: 2,067 / 1,916 / 116
     - 7,540: 2,913 / 2,729 / 118
   * - global route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - wire length
     - 738,011 um
     - 750,503 um

Repair reached 833 ps by size and threshold alone. SLVT went where setup repair
put it, against the limit of 28% at every stage: 3.9% of the cells after
placement, 4.0% after the clock tree, 3.7% after routing and in the final
layout (own count from each stage's DEF, taps and fill left out). 603 flops
moved to LVT or SLVT. No register's clock was moved by hand, and no RTL patch was needed.
The hold buffers grew by 25%, which runs r25 and r26 looked into.

What failed
-----------

::

  FAIL  power        3 of 4 items passed, 1285 s
          fail period/clk_core: the workload test=workload runs clk_core at 1 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload
  ERROR ir           0 of 1 items passed, 1285 s

The workload must run ``clk_core`` at the signed-off period and ``clk_ahb`` no
faster than its own. The locked testbench has one clock option,
``+period_ns``, which sets ``clk_core`` and runs ``clk_ahb`` at 2.5 times it.
With ``+period_ns=0.833`` in the power workload, ``clk_ahb`` ran at 2.082 ns
against its 2.5 ns, and the check failed on that clock instead. A design
description with ``clk_core`` at 0.833 ns makes the sign-off pass that period
to every run of the bench, which then fails its own clock check on
``clk_ahb`` (2.082 ns applied), and a bound module that set the testbench's
period from outside was refused as reaching inside the design. So no run of the
locked testbench gives the speed grade's clocks, and the speed grade's power
and IR drop stay in ``signoff/pending`` with figures from the same layout at
1.0 GHz.

Own checks, all passing: floorplan (46.41%, SLVT 3.9% of the placed cells),
scan shift through every chain, drop-in (size and 1,250 pins equal the
base's), timing models against flat timing (1.3 / 0.6 ps), routing trial of
the abstract (1,248 of 1,248 nets routed, no violation), rename check of its
nine views.
