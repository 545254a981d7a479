Runs
====

One row for each run that reached a stage. Slack is at the slow corner with
5% OCV; before the clock tree it uses ideal clocks, and every figure through the
SRAMs rests on their typical-only view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - 148e079
     - synthesis at spans 16, 24, 32
     - +1, +10, +1 (estimate)
     - 0
     - 
     - 
     - 
     - 8,513 at span 16
   * - r02
     - 085c949
     - detailed placement
     - +65.0
     - 0
     - -3.7 (fast, ideal clocks, not repaired)
     - 0.099 (placement)
     - 
     - 10,937 with taps
   * - r03
     - b1bc544
     - testbench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - r04
     - 07a5a0e
     - routing and GDS
     - +160.0 (flow's extraction)
     - 0
     - -4.4 (flow's extraction)
     - 0 after the M3 adjustment
     - 0 (router)
     - 
   * - r05
     - 56b3078 (first cut)
     - whole sign-off
     - +99.7
     - 0
     - +9.5
     - 0
     - 0
     - 11,779
   * - r06
     - 9e9fd56, 6bed0f4
     - alternating traffic: attempt 1 measured, attempt 2 planned, built and
       routed
     - 
     - 
     - 
     - 
     - 
     - 
   * - r07
     - 77aae05
     - routing and GDS, scan chains restitched by clock leaf
     - +41.5
     - 0
     - +6.7
     - 0
     - 0 (router)
     - 12,002
   * - r08
     - 66692c5 (ECO a)
     - ECO stage to GDS, sign-off slack, electrical, equiv, rtl, frozen
     - +113.8
     - 0
     - +6.4
     - 0 (incremental)
     - 0 (router)
     - 
   * - r09
     - 9b77588
     - empty build to GDS, fix stage, whole sign-off of the base, ECO stages
     - +100.2
     - 0
     - +7.4
     - 0
     - 0
     - 12,434
   * - r10
     - e81ebe9, 0a11505
     - synthesis at high effort and the fix stage on the ECO revisions, to GDS
       with hand-off views (no sign-off)
     - +110.4 (flow's extraction)
     - 0
     - +8.0 (flow's extraction)
     - 0
     - 0 (router)
     - 12,250
   * - r11
     - dbc6373 (release 1.0)
     - empty build to GDS and hand-off views, whole sign-off and own checks of
       the base and both ECO revisions (one make signoff, SIGNOFF PASS each)
     - +116.9 (base), +115.0 (ECO a), +115.4 (ECO b)
     - 0
     - +6.9, +6.9, +6.5
     - 0
     - 0
     - 12,250, 12,253, 12,286
   * - r12
     - dbc6373 (layouts), f2a7df0 (abstracts)
     - routing trial of each revision's abstract at a top: release 1.0's fail
       (1 pin without access, 14 violations), the renewed ones pass
     - 
     - 
     - 
     - 0 (trial)
     - 14 (1.0 abstracts), 0 (renewed)
     - 
   * - r13
     - f2a7df0 (release 1.0.1)
     - empty build to GDS and hand-off views, whole sign-off and own checks of
       the three revisions with the routing trial (one make signoff, SIGNOFF
       PASS each; layouts as r11's)
     - +116.9 (base), +115.0 (ECO a), +115.4 (ECO b)
     - 0
     - +6.9, +6.9, +6.5
     - 0 (trial: 0)
     - 0 (trial: 0)
     - 12,250, 12,253, 12,286
   * - r14
     - 4e119b7 with 6.7 um context channels, uncommitted (``eru_compact``,
       key / context channels 14.4 / 6.7 um)
     - placement and global route of the band on the derivative's outline,
       each channel's crossing nets counted
     - +81.5 (placement, ideal clocks)
     - 0
     - 
     - 0 (global route)
     - 
     - 
   * - r15
     - 4e119b7 with 6.7 um context channels, uncommitted (``eru_compact``)
     - clock tree; route stage stopped at global route
     - +21.7 (clock tree)
     - 0
     - +7.1 (clock tree)
     - 5 (one track each, upper key macros' pins)
     - 
     - 
   * - r16
     - 4e119b7 (``eru_compact``, 15.1 / 6.0 um)
     - routing and GDS; abstract stage stopped on other nets' wires in 3 pin
       windows
     - +104.8 (flow's extraction)
     - 0
     - +8.6 (flow's extraction)
     - 0
     - 0 (router)
     - 
   * - r17
     - 0009340 (``eru_compact``, side pin guards; the plain guards uncommitted)
     - plain guards: routing stopped at 1,074 violations; guards at minimum
       spacing: routing, GDS, hand-off views, model comparison and routing
       trial
     - +61.6 (flow's extraction)
     - 0
     - +9.0 (flow's extraction)
     - 0
     - 0 (router; trial: 0)
     - 
   * - r18
     - 8d8e64a (``eru_compact``, layout of r17)
     - whole sign-off and own checks: SIGNOFF FAIL on routing alone (156 M4
       spacing markers to the side pin guards), own checks passing
     - +68.9
     - 0
     - +8.8
     - 0
     - 0 (DRC); 156 (routing)
     - 12,298
   * - r19
     - ba52529 before commit (``eru_compact``, corridor guards, 15.1 / 6.0 um)
     - route stage stopped at the first global route, three variants
     - 
     - 
     - 
     - 1 in each
     - 
     - 
   * - r20
     - ba52529 before commit, M7 straps shifted (``eru_compact``)
     - route stage stopped at the second global route, two variants
     - 
     - 
     - 
     - 2, 1
     - 
     - 
   * - r21
     - 180d5e2 (``eru_compact``, 16.3 / 4.8 um, M3 reserve 0.15)
     - routing and GDS, hand-off views, model comparison, routing trial
     - +96.9 (flow's extraction)
     - 0
     - +9.2 (flow's extraction)
     - 0 (variants without the M3 reserve: 2 and 1)
     - 0 (router; trial: 0)
     - 
   * - r22
     - 5fd3833 (release 1.1)
     - empty build to GDS and hand-off views, whole sign-off and own checks of
       the base, both ECO revisions and the compact derivative (one make
       signoff, SIGNOFF PASS each; the base levels' layouts as r13's, the
       derivative's as r21's)
     - +116.9 (base), +115.0 (ECO a), +115.4 (ECO b), +107.4 (compact)
     - 0
     - +6.9, +6.9, +6.5, +8.8
     - 0 (trial: 0)
     - 0 (trial: 0)
     - 12,250, 12,253, 12,286, 12,345
   * - r23
     - 2db51de
     - the base's routed layout (r22's) timed by the sign-off at 0.833 ns, no
       layout run (``r23_base_at_833.rst``)
     - -50.1 (95 endpoints)
     - -1,158
     - +6.9
     - 
     - 
     - 12,250
   * - r24
     - f6483c8
     - speed grade from the floorplan stage to GDS and views at 0.833 ns, whole
       sign-off (power and IR drop could not run at its clocks)
       (``r24_fast_layout.rst``)
     - +34.1
     - 0
     - +7.9
     - 0
     - 0
     - 12,427
   * - r25
     - f6483c8 with scan flops kept off LVT and SLVT (``r25_fast_hold.rst``)
     - global route of the speed grade
     - -17.7 after the tree
     - -89.9
     - 
     - 1 track (second global route)
     - 
     - 
   * - r26
     - f6483c8 with setup repair's last steps off (``r25_fast_hold.rst``)
     - speed grade to the final stage, flow's reports
     - +19.2 (flow)
     - 0
     - +7.9 (flow)
     - 0
     - 
     - 
   * - r27
     - c076acb (release 1.2)
     - empty build to GDS and hand-off views of the five levels, whole
       sign-off and own checks of each (one make signoff built every level;
       its three side-by-side sign-offs ran out of memory, and the rest were
       run two at a time on the same build; SIGNOFF PASS for the base, both
       ECO revisions and the compact derivative, SIGNOFF OPEN for the speed
       grade with power and IR drop open)
     - +116.9 (base), +115.0 (ECO a), +115.4 (ECO b), +107.4 (compact),
       +34.1 (speed grade, at 0.833 ns)
     - 0
     - +6.9, +6.9, +6.5, +8.8, +7.9
     - 0 (trial: 0)
     - 0 (trial: 0)
     - 12,250, 12,253, 12,286, 12,345, 12,427
   * - r28
     - 1fdac23 (release 1.2)
     - empty build to GDS and hand-off views of the five levels, whole
       sign-off and own checks of each, in one make signoff with two
       sign-offs side by side (2 h 42 min); SIGNOFF PASS for the base, both
       ECO revisions and the compact derivative, SIGNOFF OPEN for the speed
       grade with power and IR drop open; layouts byte for byte r27's
     - +116.9 (base), +115.0 (ECO a), +115.4 (ECO b), +107.4 (compact),
       +34.1 (speed grade, at 0.833 ns)
     - 0
     - +6.9, +6.9, +6.5, +8.8, +7.9
     - 0 (trial: 0)
     - 0 (trial: 0)
     - 12,250, 12,253, 12,286, 12,345, 12,427
   * - r29
     - 5a3ede5 on the layouts of r22 and r24 (``r29_hold_by_gate.rst``)
     - reading of the final layouts: hold paths into every scan flop at the
       fast corner by clock gate (``make link-report``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r30
     - f3effee with the base's clock gate cells held (``r29_hold_by_gate.rst``)
     - speed grade to the final stage, flow's reports; hold buffers 8,745
       against r24's 7,540
     - +23.8 (flow)
     - 0
     - +6.6 (flow)
     - 0
     - 0 (router)
     - 12,350
   * - r31
     - 83bba15 on run r24's layout (``r31_fast_power.rst``)
     - power and IR drop of the speed grade with ``clk_core`` at 0.833 ns and
       ``clk_ahb`` at 2.5 ns: 148.93 mW, 0.30% / 0.34%
     - 
     - 
     - 
     - 
     - 
     - 
   * - r32
     - 43d43bf and ce16864 (``r32_spares.rst``)
     - base, compact derivative and speed grade laid out again with spare
       groups to the final stage, flow's reports; the compact derivative's
       first layout overflowed one M6 track, then placed routability-driven
     - +60.4, +115.3, +21.0 (flow)
     - 0
     - +6.2, +8.0, +7.5 (flow)
     - 0
     - 0 (router)
     - 
   * - r33
     - ce16864 (``r33_fast_trunk.rst``)
     - speed grade with twin trunk buffers merged after the tree: hold
       buffers 7,135 against 7,540 without spares, 8,572 against 8,800 with
     - +21.0 (flow)
     - 0
     - +7.5 (flow)
     - 0
     - 0 (router)
     - 
   * - r34
     - fdf066f and e26e0ef (``r34_eco_c.rst``)
     - ECO c on the routed base: 15 spares, 36 nets routed alone, no cell
       added, removed, moved or resized; proofs, frozen and equivalence
       checks of the sign-off by themselves
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
   * - r35
     - e6198b8, release 1.3 attempted (``r35_release.rst``)
     - empty build to GDS and views of six levels, make signoff: PASS for the
       base, ECO b and the compact derivative, FAIL for ECO a (equiv) and
       ECO c (crossings), both fixed since; the speed grade's sign-off and
       the own checks cut off by the session's end
     - +54.9 (base), +55.1, +51.0, +54.1 (ECO a, b, c), +117.0 (compact)
     - 0
     - +7.0, +7.0, +5.6, +7.0, +7.9
     - 0
     - 0
     - 12,436 (base)
   * - r36
     - 8429e7a, release 1.3 (``r36_release.rst``)
     - empty build to GDS and views of six levels, make signoff in 3 h 46 min:
       SIGNOFF PASS for all six levels, every own check passing
     - +54.9 (base), +55.1, +51.0, +54.1 (ECO a, b, c), +117.0 (compact),
       +21.5 (speed grade at 0.833 ns)
     - 0
     - +7.0, +7.0, +5.6, +7.0, +7.9, +6.9
     - 0
     - 0
     - 12,436 (base)
   * - r37
     - a5a53df, hand-off SDC from each level's own constraints
       (``r37_handoff_sdc.rst``)
     - views and timing models of six levels rebuilt, constraints check
       (failing ECO b's earlier views, passing all six after), ECO b's whole
       sign-off: SIGNOFF PASS, own checks passing
     - +51.0 (ECO b)
     - 0
     - +5.6 (ECO b)
     - 0
     - 0
     - 12,471 (ECO b)
