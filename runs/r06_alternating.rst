Run r06: alternating growth and shrink, second attempt planned
===============================================================

Alternating 72-byte upstream and 64-byte downstream frames should keep both
ports busy: per pair three segments go in and three come out, and the spill of
each grown frame lands in the empty first cycle of the stripped frame behind it.
The design of the first attempt (spill credits and a six-entry output queue)
moves 85.72 segments per 100 cycles on this traffic. This record gives what
limits it and the analysis of a second attempt, written before its RTL. The RTL
of the second attempt is not yet written, so no bench figure exists for it.

Attempt 1
---------

``make check-alternating`` on commit 9e9fd56 (RTL of 78faa13):

.. code-block:: text

   FIGURE alternating_rate_pct 85.72
   FIGURE cycles 8875

A cycle model of the ingress credits, the crossbar's spill and report registers
and the egress queue (``scripts/credit_model.py``, taken register by register
from ``eru_ingress``, ``eru_xbar`` and ``eru_egress``) gives the same 85.72, and
99.75 on a mix drawn like the bench's workload, where the bench measured 99.70.

The limit is the credit's hold time. A marked segment accepted at edge 0 reaches
the header builder's second register at edge 12, sets ``mark_pend`` at 13,
``s1_mark`` at 14 and ``s2_mark`` at 15, and is reported with the push of the
slot behind it at edge 16. The ingress registers the report (edge 17) and then
``credit_free_q`` (edge 18), so the credit can be taken again at edge 19. Three
credits held 19 cycles cover three pairs, and the next three pairs each get a
hole, so the pattern repeats every 21 cycles with 18 segments: 85.7. Yet no
spill ever collides on this traffic, and the queue's extra entries stay at 0.
The credits pay for a collision that the stripped frame behind the mark rules
out.

Why not a shorter loop or a deeper queue alone
-----------------------------------------------

Whether the frame behind a mark strips is known only when its context has been
read and corrected. An upstream frame with a key hit still goes to the host
unmodified, with shift 0, when its context is disabled or uncorrectable, and
the workload's contexts 7, 15 and 23 are disabled, so a release at the key
compare would be a guess. When the frames behind the marks miss, every pair
adds an extra entry, so the credits must still cover the worst case: their
count is the bound on extra entries, at most 4 for the latency limit of 20
(16 stages and 4 segments ahead). Letting the queue take spills and lowering
``in_ready`` at a fill level fails for the same reason: up to 13 marked
segments are in flight between ingress and crossbar, and each can add an entry.

With pairs every 3 cycles, 4 credits reach one segment per cycle only if a
credit comes back at most 12 cycles after its mark was accepted.

Attempt 2: the strip right behind a mark returns its credit
------------------------------------------------------------

A strip is the first segment of a multi-segment frame with a negative shift. It
emits nothing, so a spill from the slot right ahead of it is pushed alone and
can never make an extra entry. The credit of a mark that has a strip right
behind it is returned as soon as the strip is decided, and that mark is not
reported by the crossbar. Every other credited mark keeps its credit until the
crossbar reports it, as in attempt 1.

- Decision: in ``eru_ctx_lookup``, as the strip enters the correct stage (S11).
  The register ``credit_return`` is loaded at that ``advance`` edge with
  ``first & ~dir & key_hit & ~key_ecc_bad & ~too_short & ~fixed_bad & ~non_ip``
  of the capture stage, no uncorrectable word among the four, the corrected
  forward bit (context bit 10), the capture-stage slot not a last segment, and
  the slot ahead (``dly_slot``, entering the header) valid with ``spill_flag``
  set. It is cleared at every other edge, so it is a one-cycle pulse.
- Return: ``eru_ingress`` takes ``credit_return`` in the next cycle with no
  further register. A mark accepted at edge 0 has its strip accepted at edge 1,
  the strip enters S11 at edge 11, and the credit can be taken at edge 12.
- Report: ``eru_xbar`` drops the mark, ``s1_mark <= mark_pend & ~(in_valid &
  ~emit)``. A valid slot that does not emit is exactly a strip, and its shift
  is negative exactly when the context stage saw the conditions above.
- Credits: ``SPILL_CREDITS`` 4. The output queue grows to 7 entries so that
  ``advance`` stays high with ``out_ready`` high.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - registers
   * - ``credit_return``
     - ``eru_ctx_lookup``, loaded at the strip's edge into S11
     - ``eru_ingress``: credit count and ``credit_free``
     - 1, at the source
   * - capture-stage slot last segment (delay line, S10)
     - ``eru_delay``
     - ``eru_ctx_lookup``, D input of ``credit_return``
     - 0 (already a register)
   * - ``dly_slot`` valid and ``spill_flag`` (S11)
     - ``eru_delay``
     - ``eru_ctx_lookup``, D input of ``credit_return``
     - 0 (already a register)
   * - ``credit_spare_q``
     - ``eru_ingress``
     - ``credit_free = credit_free_q | (credit_return & credit_spare_q)``
     - 1, local

Invariant. The ingress keeps E + U at most 4 whenever it gives a credit, where
E is the queue's extra entries and U the credited marks in flight that are
neither reported nor returned. Then E never exceeds 4 with ``out_ready`` high:

- A frame that is not marked cannot spill at any shift of its direction, so
  every spill comes from a marked segment.
- An uncredited mark has a hole right behind it, and a returned mark has a
  strip right behind it. Neither slot emits, so either spill is pushed alone.
- So only marks counted in U can add an extra entry, one each, and the
  crossbar reports such a mark at the edge of the push that adds the entry. The
  report and ``queue_extra`` reach the ingress through one register each, so
  the ingress never sees the release without the entry.
- A return makes U smaller before the mark reaches the crossbar, but that mark
  adds no entry and is not reported, so it is not counted twice.
- The ingress sees E and U late. E only grows through a report, which lowers U
  in the same cycle, so a late view is never below the true sum.

Only the adjacent strip may return a credit. A strip further ahead finds no
spill to take and empties a queue cycle that may find the queue empty, and
a strip further behind comes after the spill has been pushed.

Latency. The queue holds at most 4 extra entries with ``out_ready`` high, so a
first segment leaves at most 16 + 4 = 20 cycles after acceptance. A stripped
frame's first output waits one more slot for its second segment, but its own
empty first cycle either took the spill of the mark ahead (then that mark held
a credit and E was at most 3) or removed an entry. ``advance`` stays high: a
double push needs a mark counted in U, so the queue then holds at most 3, and
3 + 2 + 2 = 7 entries of room are needed. After a stall by ``out_ready`` the
stage enable rule is unchanged and restarts with at most 4 extra entries.

Model figures
-------------

``python3 scripts/credit_model.py --design 1 --design 2`` (20,000 cycles per
pattern, 200 warm-up cycles not measured). The bound columns are over cycles
with ``out_ready`` high for 20 cycles. Every run kept the queue and latency
bounds.

.. list-table::
   :header-rows: 1

   * - pattern
     - attempt 1 rate
     - attempt 2 rate
     - extra entries, 1 / 2
     - latency, 1 / 2
   * - alternating 72/64
     - 85.72
     - 100.00
     - 0 / 0
     - 17 / 17
   * - mixed workload
     - 99.75
     - 99.91
     - 3 / 4
     - 19 / 20
   * - back-to-back 64-byte downstream
     - 100.00
     - 100.00
     - 3 / 4
     - 19 / 20
   * - alternating, upstream misses
     - 100.00
     - 100.00
     - 3 / 4
     - 19 / 20
   * - strips ahead of marks (two strips, three marks)
     - 88.89
     - 92.30
     - 2 / 2
     - 19 / 19
   * - 100-byte upstream marks behind strips
     - 80.33
     - 87.50
     - 0 / 0
     - 17 / 17
   * - random stress, seed 1
     - 86.77
     - 90.51
     - 3 / 4
     - 19 / 20
   * - mixed workload, ``out_ready`` low bursts
     - 90.31
     - 90.39
     - 3 / 4
     - 19 / 20

The rates are segments per 100 cycles, the larger of in and out. Traffic that
is bound by the output port (every downstream frame growing) reads 100 here.
The lower rates of the stress patterns come from marks that never spill, such
as 64-byte downstream frames to the host, which hold their credit until the
crossbar in both attempts. The specification asks the rate of the workload,
and these patterns are there to check the bounds.

The margin is none. With the strip decided one stage later (from the S11
registers) or with one more register before the ingress, the alternating rate
drops to 93.75 (model designs ``2-late`` and ``2-slow``). With three credits
it is 92.31.

The model was seen to fail: an accounting that returns a credit on every strip
wherever it is (design ``bad``) exceeds 4 extra entries and reaches a latency of
21 to 26 cycles on six of its twelve patterns and exits 1.
``make check-credit-model`` runs attempts 1 and 2 and requires that rejection.

.. code-block:: text

   misses and strips alternating  100.00 per 100 cycles, extra entries 5, first-segment latency 22
     BOUND EXCEEDED (4630): edge 50: 5 extra entries, over 4 credits

Timing
------

``credit_return`` is loaded from the context correction, which already feeds
the S11 registers. The added logic there is an AND of registered flags with the
uncorrectable flags and the corrected forward bit, about two gate levels. Its
output crosses the block to the ingress within one cycle and should enter the
ingress only as a select between precomputed next values of the credit count,
``credit_free_q`` and ``credit_spare_q``, and as one AND term into the take and
hole decisions (``spill_flag``, ``slot_hole_q``, ``in_ready_q``). The crossbar
change is one gate on the D input of ``s1_mark``. The seventh queue entry adds
about 540 flops and one term to the queue's read select. None of this is
placed yet.

Attempt 2 built
---------------

The RTL of attempt 2 followed the review of its plan (rows R5 to R13 of the
design review), and the testbench was changed from the plan by its own author.
Figures from the bench in the simulator and from the flow on the frozen outline
(commit 6bed0f4):

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 1
     - attempt 2
   * - alternating 72/64-byte frames, segments per 100 cycles
     - 85.72
     - 100.00
   * - mixed workload, segment rate
     - 99.70
     - 99.90
   * - mixed workload, lookup rate
     - 100.00
     - 100.00
   * - first-segment latency, worst, cycles
     - 19
     - 20
   * - synthesized cells, registers
     - 54,256, 18,098
     - 58,450, 18,640
   * - cell area after synthesis
     - 33,296.6 um2
     - 33,682.1 um2
   * - starting utilization at the floorplan stage
     - 45.96%
     - 46.52%

Most of the added cells are the seventh queue entry (542 flops) and its wider
read select. The starting utilization is now 0.02 points above the 46.5% that
the specification's 46% allows, and stays a listed miss, because the outline is
frozen and the entry is what keeps ``advance`` high under four credits.

The larger design left one M6 edge over the key SRAM band overflowed by one track
in global routing. M6 is the only horizontal layer over the band and no pins lie
there, so its global-route reserve went from 0.2 to 0.1, and the layout routed
with no overflow and no DRC. The flow's own figures on the routed layout were
setup +171.2 ps and hold -5.9 ps (its extraction). A sign-off timing run on that
layout (``--only slack,electrical,clocks,equiv``) passed setup and hold in the
functional mode and failed removal in shift mode by 2 to 9 ps at the reset
synchronizer's asynchronous release flops. That miss is taken up with the hold
repair work.

Not run
-------

- The model does not model table commands, forced holes or resets. The bench
  covers them (``test=tables`` under alternating traffic, ``test=reset_core``
  around a credit return).
