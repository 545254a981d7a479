Run r23: the base's routed layout timed at 0.833 ns
===================================================

Before any layout run of the speed grade, the sign-off's timing checks ran on
the base's routed layout of release 1.1 (run r22's, unchanged since r13) with
the speed grade's configuration, which sets the core period to 833 ps in both
modes (``signoff run signoff/eru_fast.toml --only timing -D
layout=build/flow``). A second run with the base's own configuration checked
that the constraints, now reading the period from a variable, still give the
base's values at 1000 ps.

Base at 1000 ps
---------------

Every timing figure equals release 1.1's: setup +116.9 / +211.6 / +262.1 ps at
SS / TT / FF, hold +29.5 / +18.4 / +6.9 ps, shift setup +667.3 ps, port skew
18.2 ps. The sign-off's effective SDC at SS and FF in both modes is byte for
byte the one of run r22.

Base at 833 ps
--------------

::

  FAIL  slack        44 of 45 items passed, 672 s
          fail setup/func/SS: -0.050082 ns (at least 0), in_empty[5] to u_ingress.credits_used[2]$_DFF_P_/D; 95 of 38722 endpoints miss, by 1.158 ns in all

Setup passes at TT (+44.6 ps) and FF (+95.1 ps), hold is unchanged (+6.9 ps at
FF), and the shift mode, electrical, clock and exception checks pass. The
failing endpoints at SS fall into these groups (start to end):

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - WNS (ps)
     - TNS (ps)
   * - ``in_empty`` to ``u_ingress.credits_used``
     - 3
     - -50.1
     - -99.0
   * - ``out_ready`` to ``u_egress.read_sel``
     - 12
     - -46.4
     - -362.4
   * - ``in_valid`` to ``u_ingress``
     - 2
     - -45.0
     - -86.3
   * - key read registers to ``u_key.g_group`` (compare)
     - 69
     - -23.2
     - -511.6
   * - context read registers to ``u_ctx.g_group``
     - 8
     - -17.5
     - -97.1
   * - within ``u_table``
     - 1
     - -1.4
     - -1.4

Groups that meet with little margin: the egress outputs (+7.4 ps on
``out_data[24]``) and the crossbar's first to second stage (+2.3 ps). The
crossings and the reset release keep over 500 ps.

Cause
-----

The port paths lose the whole 167 ps, since their budgets stay in
nanoseconds, while a register-to-register path loses 17% of its time. On the
worst path the capture register is clocked 53.6 ps before the mean arrival
that the port delays refer to, and three hold buffers (113 ps) stand between
``in_empty[5]`` and its input buffer, because one of its five fanout registers
needs hold padding. ``out_ready`` reaches ``read_sel`` through an input buffer
and eight cells (266 ps), already on SLVT. The base's layout was repaired for
1000 ps, so its cones had no reason to be faster.

What follows
------------

This is the list to close. The speed grade is laid out from the floorplan
stage with the core period at 833 ps, so that placement, the clock tree and
the repairs work to it (run r24).
