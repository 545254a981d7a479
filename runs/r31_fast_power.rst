Run r31: the speed grade's power and IR drop at 1.2 GHz
=======================================================

The speed grade's power and static IR drop were open since run r24, because
the testbench's one clock option, ``+period_ns``, runs ``clk_ahb`` at 2.5
times ``clk_core``, so no run gave ``clk_core`` 0.833 ns with ``clk_ahb`` at
its own 2.5 ns. The testbench now has a second option, ``+ahb_period_ns``,
which sets the fabric clock's period alone after ``+period_ns`` (commit
83bba15). That is its only change against release 1.2's file:

::

  @@ -3649,6 +3649,8 @@ module eru_tb;
         ahb_period = 2.5 * core_period;
         ahb_phase = 0.3 * core_period;
       end
  +    // Fabric clock alone, after the core clock, for a core faster than 2.5 times it
  +    void'($value$plusargs("ahb_period_ns=%f", ahb_period));
       min_reset_ns = 16.0 * core_period > 8.0 * ahb_period ? 16.0 * core_period : 8.0 * ahb_period;

The speed grade's power workload is now
``test=workload +period_ns=0.833 +ahb_period_ns=2.5`` (``[power] workload``
in ``signoff/eru_fast.toml``).

Default runs unchanged
----------------------

The twelve runs of the design description and the alternating run were built
and run in Verilator with release 1.2's testbench and with the new one
(``make sim-verilator``, the same RTL and seeds). The thirteen logs are the
same line for line except Verilator's own wall-time and speed lines: the same
BENCH PASS verdicts, the same simulated end times, and the same figures
(segment rate 99.90, lookup rate 100.00, first-segment latency 20, alternating
rate 100.00). With the new option the workload runs ``clk_core`` at 0.833 ns
and ``clk_ahb`` at 2.500 ns and passes at a segment rate of 99.87.

Power and IR drop
-----------------

``signoff run signoff/eru_fast.toml --only power,ir`` on run r24's layout,
which runs r27 and r28 rebuilt byte for byte, in the build folder:

::

  FAIL  power        4 of 5 items passed, 608 s
          fail pending/*: nothing fails under the pending row eru_fast:power: remove the row
  FAIL  ir           2 of 3 items passed, 1712 s
          fail pending/*: nothing fails under the pending row eru_fast:ir: remove the row
          note: static, with ideal supplies: VDD over its 19 pin shapes on M7; VSS over its 19 pin shapes on M7
  figures: power_mw=148.93

The only items that failed are the two pending rows, which are now removed.
The workload's clocks as the power check read them were ``clk_core``
0.833 ns (18,144 registers) and ``clk_ahb`` 2.5 ns (508 registers).

.. list-table::
   :header-rows: 1

   * - figure
     - run r24, workload at 1.0 GHz
     - run r24's estimate for 1.2 GHz
     - run r31, at 1.2 GHz
   * - power at the workload
     - 131.3 mW
     - about 157 mW
     - 148.93 mW
   * - static IR drop, VDD / VSS
     - 0.28% (worst rail)
     - about 0.34%
     - 0.30% / 0.34% (2.09 / 2.38 mV)

The estimate scaled the whole dynamic part with the clock. The SRAMs are
taken at the specification's fixed powers, which do not scale, so the measured
figure is lower. Both stay well within their limits. The figures are for run
r24's layout; the speed grade is laid out again with spare cells in this
release, and its own sign-off gives its final figures. The power remains an
estimate for the SRAMs, as the check notes, and glitch power is left out.
