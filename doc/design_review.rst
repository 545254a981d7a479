Design review
=============

The plan was reviewed against the requirements by reading it with concrete
cases: area and pin counts against the floorplan, timing budgets, clock and power
plans, and the design's own hazards. Each fault below has its failing case, the
fix now in the plan and the specification, and the test or run that covers it.
A second set of cases (R1 to R4) came from a later reading of the plan.

A third set (R5 to R13) came from a review of the flow-control plan of run r06,
written before its RTL. In that plan a strip right behind a credited mark
returns the mark's credit at the context stage, and there are four credits and a
seven-entry output queue. We worked the cases below through the plan and the
present RTL cycle by cycle, and ran the cycle model of run r06 with forced holes
and source pauses added locally. Those additions are not in the repository, so
every result they gave is also listed as a bench test. Where the fix column says
"to be fixed in the RTL", the change is not made yet, and the named bench test
must show it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Back-to-back 64-byte downstream frames each leave as two segments; with the
       crossbar stalling the stages ahead of it, a first segment waits 27 cycles or
       more.
     - serious
     - Growth is paid at admission with spill credits and holes; nothing queues
       ahead of the crossbar.
     - bench ``test=workload`` (``first_latency_cycles``, back-to-back 64-byte
       downstream frames)
   * - DR2
     - The PPPoE length and the MTU verdict had no source before the last
       segment, and a padded frame got the wrong length.
     - serious
     - The parser takes the L3 length from the first segment; the byte count is
       kept for the truncation check only.
     - bench ``test=exceptions`` (maximum-length IPv4 and IPv6, padded short
       frames)
   * - DR3
     - A one-cycle ``in_ready`` low after a growth stall freed no SRAM slot, so a
       table write met a lookup on a single-port macro.
     - serious
     - The ingress makes holes itself and table commands ride them.
     - bench ``test=tables``
   * - DR4
     - Peer MAC, session and two full tags fill 128 bits, leaving no room for MTU
       and action.
     - serious
     - One TPID bit per tag and a tag count; 118 bits used.
     - bench ``test=exceptions`` (two tags of each TPID, MTU 9,216)
   * - DR5
     - Tables are random after power-up; a lookup into unwritten ways fails ECC
       about 92% of the time.
     - serious
     - Initialization writes the zero codeword to every word after each core
       reset, with ``in_ready`` low and commands refused.
     - sign-off's gate-level runs from random starts (run r05); bench
       ``test=exceptions`` (unprovisioned session)
   * - DR6
     - A stall right after an SRAM read lost the read or overwrote the previous
       frame's word.
     - serious
     - Two-entry capture buffer loaded in the cycle after each read.
     - bench ``test=stalls``
   * - DR7
     - With ``out_ready`` low, a minimum-length core reset saw no clock edge in the
       gated stages and stale segments left afterwards.
     - serious
     - The synchronized reset forces every clock gate open.
     - bench ``test=reset_core`` (reset with ``out_ready`` low)
   * - DR8
     - A core reset in mid-command cleared both toggles; the AHB side answered
       OKAY for a write never done.
     - serious
     - Commands are posted and end through status; a core reset marks a pending
       command aborted; ``ahb_hresetn`` is used directly.
     - bench ``test=reset_core``, ``test=reset_ahb``, ``test=reset_both``
   * - DR9
     - A frame read key A pointing to context 5, then stalled; software deleted A
       and rewrote context 5, and the frame left with another session's tags.
     - serious
     - Commands use only holes that move in order with the frames.
     - bench ``test=tables`` (that sequence)
   * - DR10
     - SRAMs clocked late against their input registers needed about 6,900 hold
       buffers at the fast corner.
     - serious
     - SRAM clocks about 40 ps early.
     - run r05 (SRAM clocks lead by 27 to 55 ps at SS; no hold buffer on an SRAM
       input at FF)
   * - DR11
     - The first-cut cell area (7,000 um2) was too low for 12,000 datapath flops.
     - minor
     - Plan on 9,000 to 9,500 um2 and a core near 193 x 387 um.
     - run r01 (54,256 cells, about 8,500 um2 of standard cells at span 16)
   * - DR12
     - A 20-byte upstream frame has its PPP protocol past its end; a frame under
       8 bytes wraps ``out_empty``.
     - minor
     - Required-length check with its own reason code.
     - bench ``test=exceptions``
   * - R1
     - A key write is pending and ``ahb_hresetn`` falls while the core runs; the
       cleared AHB fields could reach the key SRAM with fresh check bits.
     - serious
     - The AHB-side crossing registers and synchronizers are reset only by the
       core reset; the core copies the fields when the toggle arrives and
       finishes both writes.
     - bench ``test=reset_ahb`` (an AHB reset in every ``clk_ahb`` cycle of a
       pending command, with read-back)
   * - R2
     - The reset synchronizers assert asynchronously into running logic; a
       response flop and a status flop could see the core reset in different
       cycles.
     - serious
     - Two plain flops follow each reset synchronizer, so assertion is clocked
       too; the minimum core reset counts their cycles.
     - bench ``test=reset_core`` (reset falling just before the address and data
       edges of a command write); the netlist structure in sign-off's crossing
       check
   * - R3
     - Fixed growth holes keep mixed traffic below 99.5 segments per 100 cycles,
       and alternating 72-byte upstream and 64-byte downstream frames at 75.
     - serious
     - Spill credits and an output queue take spills into the free first
       cycles of shrinking frames; holes only when the credits are spent. A
       strip right behind a credited mark returns its credit from the context
       stage, with four credits and a seven-entry queue (run r06).
     - bench ``test=workload`` (99.90); the alternating case reaches 100.00
       (``make check-alternating``; 85.72 with the first design)
   * - R4
     - 2,048 sessions hashed at random leave about 20% without a way.
     - serious
     - Software picks a session ID whose bucket has a free way; the bucket bits
       depend on the session ID with rank 9, so every bucket is reachable.
     - bench ``test=model`` (every bucket reached by session ID alone) and
       ``test=tables`` (2,048 sessions placed so, all found)
   * - R5
     - ``out_ready`` falls so that ``advance`` is low while a strip waits in the
       capture stage behind a credited mark in the correct stage, or in the
       cycles right after the strip has entered the correct stage. If
       ``credit_return`` is held behind the stage clock gate, as the other
       context-stage registers are, it stays high through the stall. If its D
       input omits ``advance``, it is set in every stalled cycle. Either way one
       mark returns several credits, the count drops below the marks in flight,
       and a fifth credited mark pushes the queue past 4 extra entries (latency
       21 or more).
     - serious
     - To be fixed in the RTL. ``credit_return`` is an ungated flop clocked
       every cycle, with D = ``advance`` and the strip condition and a
       synchronous clear, as ``spill_pass`` and ``cmd_done`` are built. The
       ingress credit registers, ``credit_spare_q`` included, stay ungated.
       One pulse is made per strip, at the advance edge at which it enters the
       correct stage.
     - bench ``test=holes``: alternating 72-byte upstream and 64-byte downstream
       frames with ``out_ready`` low for 1 to 8 cycles, starting at each edge
       from the mark entering the capture stage to the strip leaving the correct
       stage, then five marks. ``check_recovery`` must hold the latency at 20,
       and a count of returns must equal the count of dropped reports.
   * - R6
     - The present credit count (``credits_used``, ``credits_kept``) is 2 bits
       wide. With ``SPILL_CREDITS`` at 4 the fourth take wraps it to 0 without a
       width warning, because both operands are 2 bits, and four more marks are
       credited. Separately, ``credit_take``, ``arrival.spill_flag`` and
       ``arrival_hole`` each read ``credit_free_q`` now. If one of them misses
       the return term, a mark is counted but never flagged, so its credit leaks
       for good. Or it is flagged but not counted, and its later return or report
       drives the count below zero.
     - serious
     - To be fixed in the RTL. The count and its kept value are 3 bits wide. One
       net, ``credit_free = credit_free_q | (credit_return & credit_spare_q)``,
       drives the take, the slot's and the skid entry's ``spill_flag``, the hole
       after an uncredited mark (``slot_hole_next``, ``skid_hole_q``) and the
       ``in_ready`` register.
     - bench ``test=holes`` (six 64-byte downstream frames from an empty pipeline
       with ``in_ready`` low right after the fifth only, and back-to-back 64-byte
       downstream frames at latency 20); bench ``test=alternating`` (100 per 100
       cycles, with a mark arriving in every return cycle)
   * - R7
     - The strip is decided three times: in ``eru_ctx_lookup`` from the flags, the
       uncorrectable words and the corrected forward bit, in the header builder as
       an upstream frame without a reason, and in the crossbar as a valid slot
       that does not emit. Today the three agree: ``too_short`` applies only to
       one-segment frames, the MTU only to downstream frames, and a rewritten
       upstream shift is -8 to -16, never 0. A later change to the outcome rules
       that is made in one place only would release a credit twice (return and
       report) or never.
     - minor
     - To be fixed in the RTL. The rewritten-upstream condition is one function
       used by both the context stage and the header builder, with the corrected
       forward bit and every uncorrectable word, never a raw word. A simulation
       assertion requires that each ``credit_return`` is followed, three advance
       edges later, by exactly one dropped report at the crossbar, and that each
       dropped report had a return.
     - bench ``test=exceptions`` and ``test=ecc``: a two-segment upstream frame
       right behind a credited mark for each outcome (rewritten with tags kept and
       dropped, unknown session, key word uncorrectable, each context word
       uncorrectable, a corrected error on the forward bit either way, disabled,
       fixed field, not IP), and a one-segment upstream frame and a downstream
       frame with shift 0 behind marks, which return nothing
   * - R8
     - A core reset falls while marks are in flight and a ``credit_return`` pulse
       is due. The plan gives no reset for ``credit_return`` or
       ``credit_spare_q``. The pulse clears by itself only because ``advance``
       is reset at the same edge, and the ingress count is reset at that edge
       too.
     - minor
     - To be fixed in the RTL. Both flops take the synchronous core reset as
       control state. After reset the count is 0. No return can fire during
       initialization, because the pipeline's valid and ``first`` bits are
       cleared.
     - bench ``test=reset_core``: the reset falling at each cycle from 2 before to
       3 after a return, then after initialization five marks with ``in_ready``
       low right after the fifth only
   * - R9
     - The specification says that a credit returns after 12 cycles when the
       segment right behind the marked one starts a rewritten upstream frame of
       more than one segment. After a one-cycle pause of the source, or a command
       hole between the two, the design keeps the credit until the crossbar
       (19 cycles), so ``in_ready`` falls where that sentence says it does not.
     - minor
     - To be fixed in the specification (Throughput and latency): the return needs
       the segment to be accepted next with no idle cycle of the source and no
       command hole between the two.
     - bench ``test=holes``: a burst with a one-cycle pause between a mark and a
       strip, and ``test=tables`` with a command hole there, each with the credit
       held until the crossbar
   * - R10
     - The bench still budgets 16 + 3 cycles and 3 credits. It ends its short
       bursts 13 cycles after the first mark and predicts ``in_ready`` by
       counting marks only. After the change a credit can return at edge 12, so
       the bursts and the predictor no longer test what they claim.
     - minor
     - To be fixed in the bench together with the RTL. ``SPILL_CREDITS`` becomes
       4, the credit hold 12, and the predictor credits a return for each
       rewritten multi-segment upstream frame accepted right behind a credited
       mark.
     - bench ``test=holes`` (bursts and ``check_holes``); ``test=workload``
       (``first_latency_cycles`` at most 20)
   * - R11
     - Holes in the new accounting: forced holes after every strip, after every
       mark, every 16 or 17 cycles and at random (5%), and random source pauses
       (10%) anywhere but between an upstream frame's first two segments, with
       and without ``out_ready`` bursts. In the locally extended
       model the queue kept at most 4 extra entries, the latency stayed at or
       below 20, and ``advance`` stayed high once ``out_ready`` had been high for
       20 cycles. A hole between a strip and its second segment is absorbed,
       because every empty slot drains an entry. A source pause there gives 21,
       which the specification allows. No return fires for a hole or for a
       command hole, because both have ``first`` low. With no spill holes left
       on alternating traffic, commands ride forced holes only.
     - note
     - None in the plan. The ``credit_return`` condition reads the valid bit of
       the slot ahead, because a hole's ``spill_flag`` is not cleared.
     - bench ``test=tables``: commands during alternating 72/64 traffic at full
       rate, each ending within 64 ``clk_core`` plus 8 ``clk_ahb`` cycles, with
       the latency at most 20
   * - R12
     - The context capture buffers have no reset, so after a core reset the
       context words are unknown until the first context read. After
       initialization every upstream frame misses its key, so the return
       condition sees unknown words that only ``key_hit`` = 0 masks. In a netlist
       an unknown return would enter the credit count, which feeds back on
       itself, and then ``in_ready``.
     - note
     - The condition ANDs ``first`` and ``key_hit`` with the word terms. The
       gate-level runs must show ``in_ready`` known.
     - the X-check bench extended to send multi-segment upstream frames that miss,
       behind marks, right after initialization, with ``in_ready`` and
       ``out_valid`` required known
   * - R13
     - The seventh queue entry adds 536 scan flops (about 195 um2 at 0.3645 um2
       each) and one more way in the read and write selects, about 0.35 to 0.45
       points of starting utilization. The floorplan stage reads 45.96% on the
       frozen outline, and the window ends at 46.5%. The ``credit_return`` path
       runs from the context stage beside the macro band to the ingress on the
       west edge in one cycle. The model shows no rate margin on it (93.75 with
       one more register).
     - note
     - None yet. Synthesize and run the floorplan-stage check before layout. The
       window and the outline stay as they are.
     - the flow's floorplan utilization check (45.5 to 46.5%); the placed timing
       of the paths from ``credit_return`` to the ingress registers

Compact derivative
------------------

The plan's section on the compact derivative was first read against the
requirements, the base's run records and the flow's settings (CD1 to CD3, whose
fixes the plan took before it was written down here). Once written, the section
was read by one reviewer who had no part in it and had only the requirements and
the plan, hunting faults against the budgets (CD4 to CD7). Its arithmetic on the
outline, utilization, macro width and track counts was found correct.

The derivative's starting utilization is its own target, 54.75% within half a
point, and not the base's 46%. The same cells and macros at 46% need a die of
about 79,200 um2, larger than the base's, so a derivative that keeps 46% cannot
exist within its area goal. The base keeps 46%.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CD1
     - A core of about 180 x 363 um leaves 31.8 um for the four channels, so a
       key channel is 7.9 um (about 176 M3 tracks at a 0.2 adjustment) against
       about 340 nets crossing where the lower and upper key macros meet. The
       base's 16.2 um channels already needed the M3 adjustment at 0.2 and M6 at
       0.1.
     - serious
     - The outline is sized from the channels: the widest shape that the area
       goal and an aspect of 1.8 allow, a core of 190.404 x 344.52 um with
       42.2 um for the channels.
     - the band's global route at the frozen netlist with each channel's count
       (``make compact-band``, run r14); the derivative's global route with no
       overflow (runs r16 and r21)
   * - CD2
     - Cells of about 10,790 um2 and macros of 24,784 um2 fill 54.8% of the
       widest allowed core less the keep-out, so the die goal and 46% cannot
       both hold.
     - serious
     - The derivative's starting utilization is its own target, derived for its
       outline (54.75%) and held within half a point. The base keeps 46%.
     - ``check-floorplan-compact`` in CI and in ``make signoff``, and the bad case
       ``floorplan_compact_utilization``
   * - CD3
     - Each key macro has 128 write pins, of which 20 are tied low, so a key
       channel serves 988 connected pins, not 908.
     - minor
     - The channels are sized from 988 pins, with the 80 tie cells of each key
       channel in its rows.
     - the band's global route (run r14)
   * - CD4
     - The band takes the whole core width, so channels can only trade width.
       The key channels at 14.4 um kept 16 spare M3 tracks of 320 at the meeting
       line, and no run had routed a 6.7 um context channel.
     - serious
     - The band's global route counts all four channels on M3, M5 and M7. Key
       channels of 14.4 and 15.1 um overflowed by one track beside way 2's pins
       after repair (runs r15, r19, r20), so the key channels keep the base's
       16.3 um and the context channels, which carry at most 85 upright nets,
       are 4.8 um; M3 keeps a reserve of 0.15 (run r21). The pass line is global
       routing without overflow and detailed routing without violations, since
       the count takes every global-route cell that touches a channel and so
       reads high.
     - runs r15, r19 to r21; ``make compact-band`` on every derivative build
   * - CD5
     - The plan did not say which netlist the derivative carries. It carries
       neither ECO, and the ECO stages cannot run on it, since they work on the
       base's routed layout.
     - serious
     - The derivative is the base's synthesized netlist, the function of
       release 1.0.1 without ECO a or b. ECOs of the derivative are not part of
       this release.
     - the sign-off's equivalence of the derivative's layout netlist with the
       synthesized netlist, and its bench on the netlist
   * - CD6
     - The macros' x origins are off the 0.054 um site grid, and the reviewer
       took the upper key macros to be 0.008 um off the M4 tracks.
     - minor
     - No change. As in the base, the macros stand on the manufacturing grid,
       and the rows are cut around them with a halo, so no cell meets a macro
       edge. The upper key macros stand 84.192 um above the lower ones (84 um
       and four M4 pitches), so their pins are on the M4 tracks.
     - the flow's macro check at each stage; the sign-off's placement check
   * - CD7
     - The side pitch is not a whole number of M4 tracks, so pins snapped to
       the tracks are 5 or 6 tracks apart (0.240 or 0.288 um), not "more than
       five". The plan also counted 537 side slots for 540.
     - minor
     - The plan gives 540 slots (26 control, 512 data, 2 for ``clk_core`` and
       ``rst_core_n``) at 0.273 um on average, with pins on M4 tracks 5 or 6
       tracks apart, at the same heights on both edges.
     - the pin order view and the routing trial of the derivative's abstract

Speed grade
-----------

The plan's section on the speed grade was first read against the requirements
and the rest of the plan, and the budgets were recomputed at 0.833 ns (FG1 to
FG4, whose fixes the plan took before it was written down here). Once written,
the section was read by one reviewer who had no part in it and had only the
requirements and the plan, hunting faults against the budgets (FG5 to FG14).
The reviewer recomputed the port budgets (453, 303, 1,175 and 250 ps), the
port-skew window (41.7 ps), the lost 167 ps against -50.1 ps in run r23, the
starting utilization (46.41%), the room for a new synthesis (about 70 um2), the
die area and the latency count, and found them correct.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FG1
     - The base starts at 46.41%, with about 10,790 um2 of cells in a core of
       76,647 um2 less the keep-out, so 46.5% leaves only about 70 um2. A
       netlist synthesized for 0.833 ns that grows by 5% starts near 47.1%, and
       a check held to a figure derived from that netlist would pass it.
     - serious
     - The speed grade is held to the slice's 46% within half a point, starts
       from the base's netlist, and gets its speed from the threshold mix and
       from sizing in the repairs after placement.
     - ``check-floorplan-fast`` in CI and in ``make signoff`` (46.41%)
   * - FG2
     - The plan quoted the key compare's slack from the derivative (+107.4 ps)
       as the base's (+116.9 ps).
     - minor
     - Every figure names its level and run, and the closure starts by timing
       the base's routed layout at 0.833 ns, with the failing paths listed by
       group.
     - run r23
   * - FG3
     - 833 - 500 - 30 = 303 ps is the whole egress input budget from the mean
       clock arrival to the capture of ``out_ready`` in ``u_egress.read_sel``.
       Logic sized to 303 ps fails by 20 ps or more, since the register's
       setup, its clock's early derate and its offset from the mean come out of
       it.
     - minor
     - The plan states what the budget includes.
     - the egress group in run r23 and in the closure runs
   * - FG4
     - The bench measures a first-segment latency of 20 cycles, which is also
       the cap, so a patch cannot add a stage.
     - minor
     - An RTL patch, if one is needed, keeps the measured latency at 20 cycles.
       None was needed.
     - the locked testbench's latency goal in the speed grade's sign-off
   * - FG5
     - The port-skew window of 41.7 ps less the base's 18.2 ps leaves 23.5 ps
       for moving the port registers' clocks, against misses of 50.1 and
       46.4 ps. The egress launch registers, which stay early, are port
       registers too.
     - serious
     - Clock moves are capped at the room that the window leaves, and the rest
       must come from sizing and threshold. The layout at 0.833 ns closed
       without moving any port register by hand.
     - the sign-off's port-skew check at 41.7 ps
   * - FG6
     - Moving a capture clock later costs as much hold at FF, where the base
       has 6.9 ps, and faster cells on the port cones shorten their short
       branches too.
     - serious
     - The plan gives the ports' minimum delay (0 at the mean arrival), a
       clock may move only where hold at FF keeps the move plus 8 ps, and hold
       is repaired and checked at FF after every stage. Hold buffers are
       counted by class in every run.
     - the sign-off's hold check at FF; the hold report of each run; run r29
       (``make link-report``) places the speed grade's extra hold buffers on
       paths between registers behind different clock gates
   * - FG7
     - The plan did not say which function the speed grade carries. ECO a and
       b work on the base's routed layout and cannot run on a new one, so the
       speed grade is not a drop-in for the ECO revisions.
     - serious
     - The plan and the integration notes state that the speed grade has the
       base's function, that of release 1.0.1 without ECO a or b.
     - the sign-off's equivalence of the speed grade's layout netlist with the
       synthesized netlist, and its bench on the netlist
   * - FG8
     - The register-to-register budget of 803 ps left out the setup, skew and
       derate, and the egress figure of 223 ps was read as leaving out the
       early derate.
     - minor
     - The plan lists what each budget holds, and states that the 54 ps offset
       is measured on the derated clock path.
     - the closure runs' worst paths
   * - FG9
     - The groups added up to 94 of the 95 failing endpoints, and the SRAM
       inputs and the scan ports were missing.
     - minor
     - The table adds the endpoint within ``u_table`` (-1.4 ps), the key SRAMs'
       address pins (+37.3 ps) and the scan ports in ``func`` (+259.7 ps). The
       clock gates' enables from ``out_ready`` are among the 12 egress
       endpoints. ``scan_en`` is held at 0 in ``func`` and timed in ``shift``.
     - run r23
   * - FG10
     - The figures through the SRAMs rest on typical-only views, and hold into
       and out of them at FF has no model of that corner.
     - minor
     - The plan marks them as estimates.
     - not covered: no SRAM model of the slow or fast corner exists
   * - FG11
     - The crossbar's first to second stage has +2.3 ps in the base at
       0.833 ns and was not a hot spot, though a new placement can lose that.
     - minor
     - The plan lists it as a hot spot, and notes that no stage can be added.
     - the closure runs' worst paths by group
   * - FG12
     - The minimum reset is given in cycles of each clock. An integrator who
       counts only 16 core cycles at 0.833 ns (13.3 ns) would fall short of
       the 8 AHB cycles (20 ns).
     - minor
     - The integration notes give the minimum in nanoseconds for each grade:
       both counts must hold, so 20 ns at the AHB's 2.5 ns clock.
     - not tested at the speed grade's clock: the bench is cycle-based
   * - FG13
     - The synchronizers into ``clk_core`` lose 167 ps of resolution time, so
       their MTBF falls.
     - minor
     - Listed as open. The kit's Liberty gives no resolution time constant.
     - not covered
   * - FG14
     - The basis of the power and IR-drop estimates was unstated: the
       sign-off takes the SRAMs at the specification's fixed powers, not at the
       measured 74.1 mW.
     - minor
     - The plan states the basis, and the figures come from the sign-off's
       power and IR checks on the speed grade's layout.
     - the sign-off's power and IR checks

Spare cells and ECO c
---------------------

The plan's section on spare cells and the metal-only ECO c was first read
against the requirements with the failing cases SP1 to SP4, whose fixes it
took before it was written down here. Once written, the section was read by
one reviewer who had no part in it and had only the requirements and the plan,
hunting faults at limits, errors and mode changes (SP5 to SP18). The reviewer
recomputed the group's width and area (5.508 um, 1.487 um2), the counts and
areas of every level (1,027 cells and 117.5 um2, 819 and 93.7 um2, both under
0.2% of the core less the keep-out), both grids and their worst distance from
a point (24.78 and 22.92 um), the context channels' groups, the RVT share of
the flops and the speed grade's power estimate, and found them correct.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP1
     - The synchronized core reset forces every clock gate open, so a stage
       loads during reset even with ``out_ready`` low. A spare flop on an
       ungated leaf whose hold mux takes the stage enable alone keeps its old
       value (or X from power-up) through that reset while its neighbours
       load, and the netlist differs from the patched RTL in next state.
     - serious
     - The hold mux takes the same enable net as the stage's clock gates,
       reset term included, and the patched RTL writes the bit as a data bit
       of that gated stage, without reset.
     - ECO c's equivalence proof, and the patched testbench's reset in
       mid-traffic with ``out_ready`` low (``test=reset_core``)
   * - SP2
     - A context written today with forward 0 sends its upstream frames to
       the host with reason 7 and ``out_ctx`` 0. After ECO c the same frames
       carry the matching key's context index.
     - minor
     - The plan and the interface specification state this change for
       disabled sessions.
     - the patched testbench's disabled-session cases (``test=exceptions``,
       ``test=model``), checking the index
   * - SP3
     - Groups go only into channels with routing margin, and the base's key
       channels have none, so registers there are far from a spare. A reach
       of 28 um cannot be claimed for every site.
     - minor
     - The reach is stated as 28 um of wire in the datapath, and each area
       without spares is listed with its reach.
     - the own spare check on every level's final layout
   * - SP4
     - ECO a and ECO b add cells to the base's layers, and ECO c is routed
       against the base's wires, so a stepping that carries ECO b has no
       metal-only trap change.
     - minor
     - ECO c applies to wafers of ``eru``. Its script finds spares by query
       and can run on another revision's database, without sign-off here.
     - the integration notes
   * - SP5
     - The requirements count every cell toward the function and name two
       ECOs. The spares (1,027 cells in the base) serve no function, and ECO c
       changes what software sees on ``out_ctx``.
     - serious
     - Spares and ECO c are stated as additions of release 1.3 to the
       requirements. Spares are counted apart from the function's cells and
       kept out of the size estimate, and the interface specification's patch
       states the software-visible change.
     - not covered by a test: a question of scope
   * - SP6
     - The grid leaves 0.22 um between the worst point distance plus a
       group's 3 um spread (27.78 um) and the 28 um reach. A group displaced
       further by legalization at the west edge would put a site out of reach.
     - serious
     - The reach is judged on the final layout, with every group's real
       cell positions, and a site out of reach fails the level. The measured
       worst is 26.41 um in the base and the speed grade and 23.98 um in the
       compact derivative.
     - ``make check-spares`` and its derivatives' targets, in
       ``make signoff``
   * - SP7
     - The key channels' reach (127.3 and 77.7 um) is a straight Manhattan
       distance through the macros. A wire on M2 and M3 must go around them,
       about 185 um.
     - minor
     - The plan states the reach as a distance that ignores the macros and
       gives the path around them. The key channels stay without spares.
     - not covered: the check does not route around macros
   * - SP8
     - "One group per 40 um" of a 167.94 um channel reads as five groups,
       and the reason for the key channels cited an M6 reserve the table does
       not show.
     - minor
     - One group for each whole 40 um, so four at 41.985 um. The reason names
       the M3 reserve and the band's crossing nets on M6.
     - ``make check-spares`` (24.68 um in each context channel)
   * - SP9
     - With the spares counted, the base's utilization would be 46.56%,
       outside 46% +- 0.5.
     - minor
     - Starting utilization is the floorplan stage's figure, before the
       spares are inserted, as the specification defines it. The floorplan
       check reports the spares' cells and area beside it.
     - ``make check-floorplan`` (46.41%, spares apart)
   * - SP10
     - A fixed instance is not moved by the legalizer, so "fixed through the
       timing-driven placement and legalized with the rest" is contradictory.
     - minor
     - The spares are locked through the timing-driven placement and set back
       to placed before detailed placement, which legalizes them.
     - the placement stage's legality check
   * - SP11
     - Spares change the base's placement, tree and scan chains, which
       release 1.2 froze for ECO a and ECO b.
     - serious
     - Release 1.3 is a new base: every level is laid out again and signed
       off, and the ECO a and ECO b stages run again on the new base, whose
       routed layout their frozen tables start from.
     - the release run's ``make signoff`` of all six levels
   * - SP12
     - On ``eru_eco_c`` the used spares are no longer tied, and their groups
       lack those cells, so the spare check would fail by construction.
     - minor
     - The ECO stage lists the spares it used. On ``eru_eco_c`` the check
       takes that list, holds the unused spares to every rule and reports the
       used ones.
     - the spare check on ``eru_eco_c``
   * - SP13
     - The patched RTL clocks the trap bit through the stage's clock gate; the
       netlist clocks it on an ungated leaf with a hold mux, and the spare
       flop has only an inverted output.
     - serious
     - The hold mux takes the clock gates' enable net (SP1), which the
       equivalence check proves against a clock gate taken as an enable.
     - the sign-off's equivalence of ``eru_eco_c`` with the patched
       synthesis and the own proof against the patched RTL
   * - SP14
     - A net that gains a sink loses its old wiring and is routed again on M2
       and M3 alone, which changes its timing and can pull M4 to M7 into the
       changed masks.
     - serious
     - The stage takes its inputs from nets close to the spares, the changed
       masks are listed from both the new and the removed wiring, and the
       level is timed at every corner by its sign-off.
     - ECO c's mask list and sign-off
   * - SP15
     - ECO c has no timing budget, and a metal-only change cannot resize.
     - minor
     - The ECO gates are the nearest free spares, and the level must pass the
       base's timing limits at SS and FF.
     - the sign-off of ``eru_eco_c``
   * - SP16
     - "Wafers of ``eru``" includes wafers of releases 1.0 to 1.2, which
       have no spares.
     - serious
     - ECO c applies to the base layers of release 1.3 alone.
     - the sign-off's frozen base layers, started from release 1.3's routed
       base
   * - SP17
     - Software cannot tell whether a part carries ECO c. A trap bit set on a
       part without it forwards the session, and reason 7's ``out_ctx`` means
       0 on one part and the index on the other.
     - serious
     - The slice has no identification register of its own. The integration
       notes require the chip's stepping identification, outside the slice,
       to change with the ECO c masks, and software to write the trap bit only
       on steppings that carry it.
     - not covered in the slice: the integration notes
   * - SP18
     - The speed grade's measured 148.9 mW does not follow from the plan's
       basis, which scaled the cells alone (about 141.8 mW).
     - minor
     - The SRAMs' Liberty power also scales with the clock (34.0 to 40.5 mW);
       only the 40 mW that the specification adds for the SRAMs is fixed. The
       run record gives the split.
     - run r31
