Design review
=============

The plan was reviewed against the requirements by reading it with concrete
cases: area and pin counts against the floorplan, timing budgets, clock and power
plans, and the design's own hazards. Each fault below has its failing case, the
fix now in the plan and the specification, and the test or run that covers it.
A second set of cases (R1 to R4) came from a later reading of the plan.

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
     - Spill credits and a six-entry output queue take spills into the free
       first cycles of shrinking frames; holes only when the credits are spent.
     - bench ``test=workload`` (99.70); the alternating case reaches 85.72 and is
       a listed miss (``make check-alternating``)
   * - R4
     - 2,048 sessions hashed at random leave about 20% without a way.
     - serious
     - Software picks a session ID whose bucket has a free way; the bucket bits
       depend on the session ID with rank 9, so every bucket is reachable.
     - bench ``test=model`` (every bucket reached by session ID alone) and
       ``test=tables`` (2,048 sessions placed so, all found)
