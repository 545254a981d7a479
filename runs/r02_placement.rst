Run r02: first placement on the designed floorplan
==================================================

The RTL at span 16 was synthesized, floorplanned on the first-cut 193 x 387 um
core and placed with timing-driven global placement, scan stitching by location,
repair and detailed placement (``make place``, four threads, about 35 s).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, taps, macros
     - 60,294, 9,414, 12
   * - scan flops, chains
     - 18,094 in 40 chains of 450 to 506
   * - utilization after floorplan, after placement
     - 47.6%, 48.2% (target 46%)
   * - SLVT share of cells
     - 1.5%
   * - global placement overflow
     - 0.099; routing estimate top 5% 0.72 horizontal, 0.84 vertical
   * - setup slack, ``clk_core``
     - +65.0 ps at ``u_table.cmd_check[7]``
   * - setup slack, ``clk_ahb``
     - +430.4 ps at ``u_ahb.command_phase``
   * - crossings under their bound
     - +645.2 ps
   * - reset recovery
     - +874.8 ps

No path fails, so the RTL needed no timing change after placement. The key and
context channels are 14.4 um and 8.0 um wide. The AHB chain holds 506 flops,
the whole ``clk_ahb`` domain, just over the planned 500, and the chain limit
was set to 512.

Not run here: the clock tree, hold repair (hold is -3.7 ps at the fast corner
with ideal clocks), routing and extraction.
