# Jarrah-ERU

Jarrah-ERU is the PPPoE encapsulation and decapsulation slice of the broadband
gateway: it strips the PPPoE/PPP header from upstream subscriber frames after a
hashed session lookup, inserts it into downstream frames from a context table,
and sends frames that cannot be rewritten to the host with a reason code. It is
one flat ASAP7 block at 1.0 GHz with a 512-bit segment bus in and out, 8 key and
4 context SRAM macros, and an AHB-Lite slave on a 400 MHz fabric clock for table
maintenance. It comes in six levels: the base `eru` (198.72 x 395.28 um), with
three ECO revisions, the compact derivative `eru_compact` (192.564 x 346.68 um,
85% of the base's area) for denser chips, and the speed grade `eru_fast`, the
base's outline and pins laid out for a 1.2 GHz core clock. The ECO revisions
`eru_eco_a` and `eru_eco_b` add cells on the routed base; `eru_eco_c` (a trap
bit for inspecting a session's frames) is made in metal and via layers alone
on the base's spare cells. From release 1.3 every level carries spare cell
groups for such late changes. The derivatives have the base's function, ports
and port budgets, and each has its own cell name in its hand-off views.

<img src="runs/layout.png" width="200" alt="base: datapath north, SRAM band south"> <img src="runs/layout_eru_compact.png" width="194" alt="compact derivative on a shorter die"> <img src="runs/layout_eru_fast.png" width="200" alt="speed grade in the base's outline">

*Final layouts of the base, the compact derivative and the speed grade with their spare groups (release 1.3, commit 8429e7a, as built in runs r35 and r36): the 512-bit datapath in the north, the twelve SRAMs in the south band, the process monitor's keep-out in the northeast corner. The derivative has the same arrangement on a shorter die with narrower context channels. The speed grade's differs from the base's only in its cells' sizes, thresholds and places. ECO c's 36 changed nets do not show at this scale.*

## Release 1.3

Release 1.3 is commit 8429e7a. It adds spare cell groups to every level and
the metal-only revision `eru_eco_c`, and judges the speed grade's power at
1.2 GHz (`doc/plan.rst`, section on spare cells and ECO c; review rows SP1 to
SP18 in `doc/design_review.rst`). On it, one
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a fresh
clone (run r36, `runs/r36_release.rst`), with two sign-offs side by side,
built all six levels to GDS with their hand-off views and judged them in
3 h 46 min without a stop: SIGNOFF PASS for `eru`, `eru_eco_a`, `eru_eco_b`,
`eru_eco_c`, `eru_compact` and `eru_fast`, and every own check passing (spare
checks, scan shift, four-state reset, floorplan, hold-buffer counts, ECO
instance counts and proofs, model comparisons, routing trials, rename and
drop-in checks). The figures under "Targets and results" are run r36's. An
earlier attempt on e6198b8 (run r35) failed ECO a's equivalence and ECO c's
crossing list; both were fixed (101b6ef, 7bfa3f5) before the release commit.

Release 1.3's hand-off SDC files of `eru_eco_b` were written from the base's
constraints, so they lacked the crossing bound and hold exception that the
revision's constraints patch gives its length toggle. From commit a5a53df
every level's SDC files and model constraints are written from the
constraints that its sign-off reads, `make check-sdc` compares their
exceptions, and ECO b's views and sign-off were built again on a5a53df with
the same verdict and figures (run r37, `runs/r37_handoff_sdc.rst`). No layout
changed. The other commits after 8429e7a change only documents and run
records.

Each level against release 1.2 (run r28), from the sign-offs of runs r28 and
r36 and the own hold-buffer count; placed cells are the sign-off's count,
spares included, and global-route overflow is 0 in every level of both
releases (flow reports; the compact derivative with routability-driven
placement since run r32):

| level | setup SS, 1.2 / 1.3 | hold FF, 1.2 / 1.3 | hold buffers, 1.2 / 1.3 | placed cells, 1.2 / 1.3 | spares (groups, cells, area) |
|---|---|---|---|---|---|
| `eru` | +116.9 / +54.9 ps | +6.9 / +7.0 ps | 6,019 / 6,976 | 70,560 / 72,503 | 79, 1,027, 117.5 um2 |
| `eru_eco_a` | +115.0 / +55.1 ps | +6.9 / +7.0 ps | | 70,601 / 72,544 | the base's |
| `eru_eco_b` | +115.4 / +51.0 ps | +6.5 / +5.6 ps | | 70,873 / 72,805 | the base's |
| `eru_eco_c` | new / +54.1 ps | new / +7.0 ps | new / 6,976 | new / 72,503 | the base's, 15 used |
| `eru_compact` | +107.4 / +117.0 ps | +8.8 / +7.9 ps | 6,820 / 6,924 | 71,296 / 71,826 | 63, 819, 93.7 um2 |
| `eru_fast` (0.833 ns) | +34.1 / +21.5 ps | +7.9 / +6.9 ps | 7,540 / 8,572 | 72,336 / 74,363 | 79, 1,027, 117.5 um2 |

## Release 1.2

Release 1.2 is commit 1fdac23. It adds the speed grade `eru_fast`: the base's
synthesized netlist, outline, pins, macro band and keep-out, laid out for a
core period of 0.833 ns (`doc/plan.rst`, `doc/closure_eru_fast.rst`). Its
views and the compact derivative's now carry their own cell names
(`eru_fast`, `eru_compact`), and the constraints of every level take the core
period from one variable. The base, both ECO revisions and the compact
derivative are those of release 1.1. On it, one
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a fresh
clone (run r28, `runs/r28_release.rst`), with two sign-offs side by side, built
all five levels to GDS with their hand-off views, byte for byte the layouts of
runs r22 and r24, and judged them in 2 h 42 min without a stop: SIGNOFF PASS
for `eru`, `eru_eco_a`, `eru_eco_b` and `eru_compact`, SIGNOFF OPEN for
`eru_fast` with power and IR drop listed, and every own check passing. Run r27
on the earlier commit c076acb built the same layouts and gave the same
verdicts, but its three sign-offs side by side ran out of memory and were
finished two at a time by hand; `make signoff` has run two at a time since
commit 86e7c7e. Release 1.2's figures are in `runs/r28_release.rst` and its
comparison with release 1.3 above. Later commits add the scan link report
(`make link-report`, runs r29 and r30), the run-record excerpt script and
documents, and move the layout tool's own options out of the stage scripts
into `tools/layout.tcl`, after which the five levels' layouts and views were
rebuilt byte for byte as in run r28 (without a new sign-off), and run CI's
checks side by side.

In release 1.2 the speed grade was not signed off: its power and static IR
drop at 1.2 GHz could not be judged, because the testbench could not run
`clk_core` at 0.833 ns with `clk_ahb` at 2.5 ns (run r24). Release 1.3 judges
both and signs it off.

Release 1.1 was commit 5fd3833 (run r22), which added the compact derivative;
release 1.0.1 was commit f2a7df0 (run r13), and release 1.0 commit dbc6373
(run r11). The base levels' layouts are the same byte for byte in all four
releases.

## Targets and results

Six levels are built: the base `eru`, the three ECOs on its routed database,
`eru_eco_a` (MTU compare with inserted tags), `eru_eco_b` (sticky
length-mismatch flag) and `eru_eco_c` (trap bit, in metal and via layers on
spare cells), the compact derivative `eru_compact` and the speed grade
`eru_fast`. Figures are release 1.3's, from run r36 on commit 8429e7a, unless
a row names another run.

| target | specification | `eru` | `eru_eco_a` | `eru_eco_b` | `eru_eco_c` | `eru_compact` | `eru_fast` |
|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup, `func`, SS / TT / FF | 1.0 ns (speed grade 0.833 ns), 30 ps uncertainty, 5% OCV | +54.9 / +203.7 / +256.7 ps | +55.1 / +203.6 / +256.2 ps | +51.0 / +203.7 / +255.6 ps | +54.1 / +203.8 / +256.9 ps | +117.0 / +214.1 / +262.6 ps | +21.5 / +95.7 / +136.4 ps at 0.833 ns |
| hold, `func`, SS / TT / FF | 8 ps uncertainty | +28.1 / +17.4 / +7.0 ps | +28.2 / +17.4 / +7.0 ps | +27.8 / +17.4 / +5.6 ps | +28.1 / +17.4 / +7.0 ps | +32.2 / +19.3 / +7.9 ps | +26.5 / +16.1 / +6.9 ps |
| setup and hold, `shift` (10 ns), worst corner | met | +664.7 ps, +7.0 ps | +664.7 ps, +7.0 ps | +664.7 ps, +5.6 ps | +664.7 ps, +7.0 ps | +624.1 ps, +7.9 ps | +512.2 ps, +6.9 ps |
| port skew, `clk_core` / `clk_ahb`, SS | at most 5% of the period: 50 (speed grade 41.7) / 125 ps | 21.3 / 2.0 ps | 21.3 / 2.0 ps | 21.4 / 2.8 ps | 21.3 / 2.0 ps | 17.5 / 2.0 ps | 21.9 / 5.2 ps |
| port budgets (ingress 350, egress 500, AHB 1,250 ps) | no easier than specified | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) |
| clock slew at registers, typical | at most 60 ps | 25.8 ps | 25.8 ps | 25.9 ps | 25.8 ps | 25.8 ps | 26.2 ps |
| static IR drop, VDD / VSS | within 2% per rail | 0.32% / 0.42% | 0.32% / 0.42% | 0.32% / 0.42% | 0.32% / 0.42% | 0.30% / 0.27% | 0.39% / 0.39% (workload at 1.2 GHz) |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| top routing layer, keep-out | M7; 25 x 25 um, no M1 to M4 | M7; passed (own floorplan check, abstract check) | same base | same base | same base | M7; passed (own floorplan check, abstract check) | M7; passed (own floorplan check, abstract check) |
| die area | base and speed grade: frozen outline, at most 78,552 um2; derivative: at most 66,767 um2 | 78,550 um2 | 78,550 um2 | 78,550 um2 | 78,550 um2 | 66,758 um2 (192.564 x 346.68 um) | 78,550 um2 (the base's outline) |
| aspect, height to width | about 2; derivative 1.8 to 2.2 | 1.989 | same base | same base | same base | 1.800 | 1.989 |
| cells (sign-off's count; placed includes the spares) | about 50,000 | 55,257 synthesized, 72,503 placed | 55,314 synthesized, 72,544 placed | 55,560 synthesized, 72,805 placed | 55,272 in the recipe netlist, 72,503 placed | 55,257 synthesized, 71,826 placed | 55,257 synthesized, 74,363 placed |
| starting utilization, floorplan stage (spares apart) | base and speed grade 46% (45.5 to 46.5); derivative its own 54.75% (54.25 to 55.25) | 46.41% | same base | same base | same base | 54.69% | 46.41% |
| SLVT cells (own check, spares apart) | at most 28% | 0.8% (placed) | 1.7% (final layout) | 1.8% (final layout) | 1.7% (final layout) | 2.0% (placed) | 4.4% (placed) |
| segment rate, mixed workload: frames of 64 to 1,518 bytes of uniform length, half upstream and half downstream, 0 to 2 tags, 85% on installed sessions and contexts, `out_ready` held high, no source pauses | at least 99.5 per 100 cycles | 99.9 | 99.9 | 99.9 | 99.9 | 99.9 | 99.9 (at the base's clocks) |
| alternating 72/64-byte frames | at least 99.5 per 100 cycles | 100.00 (`make check-alternating`) | not run | not run | not run | not run (same RTL as the base) | not run (same RTL as the base) |
| lookup rate | at least 99.5 per 100 cycles | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 |
| first-segment latency | at most 20 cycles | 20 | 20 | 20 | 20 | 20 | 20 |
| coverage, lines and branches | at least 90% | 97.5%, 99.3% | 97.5%, 99.3% | 97.6%, 99.3% | 97.5%, 99.3% | 97.5%, 99.3% | 97.5%, 99.3% |
| mutants caught, all and control | at least 85%, 70% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% |
| power at the workload | | 131.1 mW (74.1 in SRAMs) | 131.1 mW | 131.2 mW | 131.1 mW | 130.5 mW (74.1 in SRAMs) | 149.6 mW at 1.2 GHz (80.5 in SRAMs) |
| ECO instances added or moved | at most 500; ECO c none | | 57 (16 removed, none resized) | 310 (8 removed, none resized) | 0 (none removed or resized) | | |
| ECO equivalence, final netlist to patched RTL | proved | | proved (`make equivalence-eco_a`) | proved (`make equivalence-eco_b`) | proved through the recipe netlist: sign-off's `equiv` (final netlist to recipe netlist), `make equivalence-eco_c` (recipe netlist to the revision's synthesis, that to the patched RTL) | | |
| masks changed | | | | | V1, M2, V2, M3 (new wiring, M1 pads under its vias); V3 to M6 on the removed wiring of a few nets; V6 and above kept | | |
| timing models against flat timing, every port | within 2 ps (own check) | 1.3 / 0.6 ps (slow / fast) | 1.3 / 0.6 ps | 1.3 / 0.6 ps | 1.3 / 0.6 ps | 1.2 / 0.6 ps | 1.3 / 0.6 ps |
| routing trial of the abstract at a top (own check) | every pin reached, every net routed, no violation | 1,248 pins with access, 1,248 of 1,248 nets routed, 0 violations | same | same | same | 1,248 pins with access, 1,248 of 1,248 nets routed, 0 violations | 1,248 pins with access, 1,248 of 1,248 nets routed, 0 violations |
| hand-off SDC exceptions against the constraints that the level's sign-off reads (own check, run r37) | the same | equal, 8 in `func`, 6 in `shift` | equal | equal, ECO b's patch included | equal | equal | equal |
| cell name in the views | derivatives their own | `eru` | `eru` | `eru` | `eru` | `eru_compact` (rename check passed) | `eru_fast` (rename check passed) |
| drop-in for the base: abstract size, pin shapes, pin order (own check) | equal to the base's | | | | | | equal (`make check-dropin-fast`) |
| hold buffers (own count) | | 6,976 (9.8% of the cells without spares) | | | 6,976 (none added) | 6,924 | 8,572 (11.7%) |
| spare groups, cells, area (own check) | | 79, 1,027, 117.5 um2 | the base's | the base's | the base's, 15 used | 63, 819, 93.7 um2 | 79, 1,027, 117.5 um2 |
| spare reach (own check) | | datapath 26.4 um; key channels 127.3 / 77.7 um through the macros | the base's | the base's | the base's | datapath 24.2 um; channels about 190 um | datapath 26.4 um |
| global-route overflow (flow), router violations | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 (changed nets alone) | 0, 0 (routability-driven placement) | 0, 0 |

The size check scales the locked planned size of 100,000 cells, so it accepts up
to 150,000 synthesized cells. Against the requirements' estimate of about 50,000
the base has 55,257: 54,244 with the first spill-credit design at the shift span
of 16 (run r01, the span in 16 to 32 nearest 50,000), 4,194 more for the
seventh output-queue entry of the second (run r06), and 3,181 fewer after
synthesis at high effort (run r10). Spare cells are no part of that count.
Hold buffers are 6,976 of the base's cells (570.6 um2; 108 of them on the
spare flops' scan links), and 8,572 of the speed grade's (706.7 um2). The
model comparison and the routing trial are described in
`doc/handoff.rst`. Run records are in `runs/` (table in
`runs/README.rst`), closure notes for each revision in `doc/closure_*.rst`.

## Status

Closed:

- The specification, plan and design review, with the second review (rows R5 to
  R13) of the flow-control change of run r06.
- The RTL with the second spill-credit design: alternating 72/64-byte traffic
  at 100.00 segments per 100 cycles (85.72 before), the mixed workload at 99.9,
  latency 20 (run r06). The bench checks the credit returns at the ports and,
  in the simulator targets, through a probe.
- Starting utilization: 46.41% at the floorplan stage, within 46% +- 0.5, after
  synthesis at high effort took 87 um2 off the 46.52% of run r09 (run r10).
  `signoff/pending` is empty.
- Hold repair cost: scan chains restitched by clock leaf after the tree (run
  r07), and a fix stage on the routed layout that times hold and removal as
  sign-off does, now run on each ECO revision's layout too (runs r09, r10).
- Both ECO stages by script on the routed base, within the 500-instance budget,
  final netlists proved equal to the patched RTL, scan shift, four-state reset
  and floorplan checks passing.
- Hand-off views for the three revisions (`make handoff`, `doc/handoff.rst`),
  with the timing models compared port by port with flat timing, and the
  integration notes (`doc/integration.rst`).
- Release 1.0: one `make signoff` from an empty build on dbc6373, SIGNOFF PASS
  and own checks passing for all three revisions (run r11).
- Abstracts that a top can route to: a window around every signal pin keeps
  its layer free of obstructions within 0.072 um, and the routing trial at a
  top reaches all 1,248 pins of each revision with no violation (runs r12,
  r13). Release 1.0's abstracts failed it.
- Release 1.0.1: one `make signoff` from an empty build on f2a7df0, SIGNOFF
  PASS and every own check passing for all three revisions, the routing
  trial, ECO equivalence and model comparison included (run r13).
- The compact derivative `eru_compact`: plan and review (rows CD1 to CD7 in
  `doc/design_review.rst`), the band's global route before the outline was
  fixed (run r14), key channels at the base's width after narrower ones
  overflowed (runs r15, r19 to r21), side pin guards that keep other nets out
  of the pin windows (runs r17, r18), its views, and its sign-off with every
  own check in CI's share (placement, early sign-off, floorplan check) and in
  `make signoff`.
- Release 1.1: one `make signoff` from an empty build on 5fd3833, SIGNOFF PASS
  and every own check passing for all four levels (run r22).
- The routing trial fails on a single open net among routed ones: two routed
  trials with one net damaged (a wire removed, a top pin moved off its wire)
  are rejected for that net alone in `make test`.
- One set of constraints for every level: the core period comes from a
  variable that the sign-off passes for each mode and the flow sets from its
  settings, with the crossing and reset bounds and the scan ports' budgets
  derived from it. At 1000 ps the base's effective constraints are byte for
  byte release 1.1's and its timing unchanged (run r23).
- The derivatives' views carry their own cell names, set at hand-off and shown
  equal to the layout's views apart from the name by a rename check with
  eight damaged cases (`doc/handoff.rst`).
- The speed grade `eru_fast`: plan and review (rows FG1 to FG14), the base
  timed at 0.833 ns as the list to close (run r23), its layout at 0.833 ns with
  every timing group met by sizing and threshold alone, without an RTL patch
  (run r24), its views, a drop-in check against the base's abstract and pin
  order, its own checks, and its placement, early sign-off and floorplan check
  in CI.
- Release 1.2 on 1fdac23 (run r28): the five levels built from an empty build
  and judged by one uninterrupted `make signoff` with two sign-offs side by
  side, in 2 h 42 min. SIGNOFF PASS for four levels, SIGNOFF OPEN for the speed
  grade (power and IR drop listed), every own check passing. Run r27 on
  c076acb had to finish its sign-offs by hand after three side by side ran out
  of memory.
- The speed grade's power and static IR drop at 1.2 GHz: the testbench's
  option for the fabric clock's period alone runs the workload with
  `clk_core` at 0.833 ns and `clk_ahb` at 2.5 ns, 148.93 mW and 0.30% /
  0.34% on run r24's layout (run r31). `signoff/pending` is empty again.
- Every Tcl script outside `tools/`, procedures and hand-off scripts
  included, keeps to OpenROAD's commands and options; the layout tool's own
  wire-shape iterator and trial routing options moved into the layout hook
  in `tools/` (commits ee995ce, 60810c1), and the base's tree, final stage and
  views were rebuilt byte for byte.
- Spare cells and the metal-only ECO c: plan and review (rows SP1 to SP18 in
  `doc/design_review.rst`), spare groups in every level with the own spare
  check (run r32), and `eru_eco_c` made on the routed base in metal and via
  layers alone, with no cell added, removed, moved or resized, its recipe
  netlist proved equal to the patched RTL's synthesis and that to the patched
  RTL (run r34).
- The speed grade's hold buffers: the cause found in run r29 was read again at
  the tree's top (twin trunk buffers at the root, less reconvergence credit),
  and merging them took 228 of 8,800 hold buffers off on the layout with
  spares at the same setup (run r33); the merge is kept.
- Release 1.3 on 8429e7a (run r36): the six levels built from an empty build
  and judged by one uninterrupted `make signoff` with two sign-offs side by
  side, in 3 h 46 min: SIGNOFF PASS for all six levels, every own check
  passing. The speed grade is signed off for the first time, with its power
  (149.6 mW) and IR drop (0.39%) judged at 1.2 GHz.
- Hand-off SDC files and model constraints of each level from the constraints
  that its sign-off reads, an ECO revision's patched copy included, with
  `make check-sdc` in every level's own checks and its bad case (ECO b's
  earlier functional file) in `make test`; ECO b's views rebuilt and its
  sign-off passed again (run r37 on a5a53df).
- The specification's stall bound counted from named edges: the stall ends by
  the eighth edge after `out_ready` is high again, and spills credited before
  it can lower `in_ready` for single cycles up to the 21st edge after the last
  `out_ready` low, derived in the plan (section on recovery after a stall).
  Queued segments count against the spill credits, and the command bound under
  stalls, resets, reserved and ignored bits, reason 6, READY after
  initialization, a stopped `clk_ahb` and STATUS clears are specified
  (commit 946899d, documents only).

Open:

- The speed grade has 8,572 hold buffers against the base's 6,976 (both with
  spares). The trunk merge of run r33 removed part of the growth, and the
  rest is not explained. Its hold margin at FF is small (see the table), and
  the MTBF of its synchronizers at 1.2 GHz is not computed. Its simulations
  run at the base's clocks except the power workload.
- ECO c removes the old wiring of each changed net, so besides V1 to M3 it
  changes M4 to M6 and their vias on a few nets; keeping the old wiring and
  routing only the new branches was not done (review row SP14). It is signed
  off on the base alone. The slice has no identification register, so
  software must learn from the chip's stepping identification whether a part
  carries it (SP17). The key channels' spare reach is a straight distance
  through the macros; a wire around them is about 185 um (SP7).
- The direct proof of ECO c's final netlist against its patched RTL is
  undecided with the project's equivalence job, which does not pair the trap
  flop's hold mux with the RTL's gated register; the chain through the
  recipe netlist and the revision's synthesis stands in for it (run r34).
- The spare groups cost the base's worst setup path at SS (the ingress
  group) 62 ps: +54.9 ps against +116.9 ps in release 1.2. It meets the
  target; the placement was not worked on for it. ECO b's hold at FF is
  +5.6 ps.
- The equivalence job that lists an ECO revision's changed points can stop
  early with an incomplete list (seen once, run r35's first start); the step
  refuses such a list and runs the job up to three times (commit e6198b8).
  This is a workaround; the cause is not known.
- Not checked: timing of the block inside a top with its own clock tree (the
  models match the block's own timing), pin access other than straight from
  the pin's edge on its own layer (the routing trial's way in), and the SRAMs,
  which have typical views only and no layout. Both SPEF corners rest on the
  kit's one set of extraction rules.
- Hold at the fast corner has 5.6 to 7.9 ps of margin; flat timing inside a top
  can read a few picoseconds worse than the block alone.
- The route stage's hold repair still pads input ports (1,884 of the base's
  6,976 hold buffers in release 1.3).
- The derivative's key channels route with little margin: the same placement
  with M5's global-route reserve also lowered overflowed by one track (run
  r21), and with the spare groups its first placement left one M6 track over
  where the key macros meet until placement was made routability-driven (run
  r32). The build repeats exactly, but a change of netlist or placement must
  be judged again at global route.
- No ECO revision exists on the derivative's outline or on the speed grade's
  layout.
- The testbench's stall recovery check fails an `in_ready` low more than 20
  edges after the last `out_ready` low, unless it comes right after a marked
  segment. The specification allows up to the 21st edge, for the hole of a
  marked segment taken into the skid entry in the cycle that an earlier
  credited spill holds the pipeline, which comes two edges after that
  segment. A probe simulation outside the testbench saw such lows at the 21st
  edge; the bench's own tests have not met one. The check was not changed.
- The reset bound's pattern `u_core_reset.release_*` also matches the tie cell
  that the layout adds under each reset synchronizer, so the delivered SDC
  files name those two cells in it. The bound has no path to them, and it was
  left as it is.

## Building

Required tools: the installed `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
plus OpenROAD, Verilator, Yosys and KLayout.

- `make test` is the test command that CI runs: sign-off's lock, design, bench,
  coverage and mutant checks, synthesis, floorplan and placement, equivalence of
  the placed netlist with the RTL, the early sign-off on the placed DEF, and the
  floorplan check, the scan shift simulation, the four-state reset check,
  the testbench's credit monitor and the routing trial of the committed
  abstract and the speed grade's drop-in check on its committed views, each
  with its bad-input cases (the scan link report's too), and the floorplan
  and placement, early sign-off and floorplan check of the compact derivative
  and of the speed grade, the spare check's and ECO c recipe's bad cases, all
  on layouts with their spare groups, and the delivered-constraints check's
  bad case on ECO b's synthesis. Once the base is placed, the function
  checks, the base's checks, the two derivatives and that case run side by
  side.
  `.ci/run` on a fresh clone of 9cb7f2b with an empty HOME took 621 s, and
  504 s on 6b69124, before the constraints check's case added ECO b's
  synthesis; on 5537f07, before the spares, 587 s (at most 9.7 GB of memory
  in use). The credit monitor reads four signals inside the design through a probe
  (`tb/eru_credit_probe.sv`) that only the simulator targets in `tools/` bind,
  so it does not run in the sign-off bench, which treats the design as a black box.
- `make signoff` builds the base, the three ECO revisions, the compact
  derivative and the speed grade to GDS with their hand-off views, two steps
  at a time, then runs the whole sign-off on two levels at a time
  (`SIGNOFF_JOBS`, with `SIGNOFF_CORES` cores each), and then the own checks
  of each level (`make signoff-eru`, `signoff-eru_eco_a`, `signoff-eru_eco_b`,
  `signoff-eru_eco_c`, `signoff-eru_compact`, `signoff-eru_fast` for one
  level). From an empty build folder it took 3 h 46 min on this machine
  (run r36). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It also runs each ECO
  revision's equivalence, and every level's model comparison, routing trial
  and constraints check.
- `make check-alternating` runs the alternating 72/64-byte case.
- `make check-spares` holds the base's final layout to the spare plan (count
  of each kind, reach, tied inputs, open outputs, flops on free clock leaves
  and chains), `make check-spares-compact` and `make check-spares-fast` the
  derivatives', and `make check-spares-test` shows it rejecting twelve
  damaged layouts or netlists and two damaged lists of used spares.
- `make eco_c` makes the metal-only ECO c on the routed base: the recipe
  `eco/eco_c/spares.tsv` on spare cells (`flow/eco_c.tcl`), the changed nets
  routed alone with every other wire held and spliced back
  (`flow/eco_route.tcl`). `make check-eco_c` runs its own checks (no cell
  added, removed, moved or resized, the spare check with the used spares,
  scan shift, four-state reset, floorplan), `make equivalence-eco_c` its
  proofs, and `make eco-c-recipe-test` shows the recipe's reader rejecting a
  net the base lacks and a load on another net.
- `make check-models` compares each revision's timing models with its flat
  timing, port by port, and `make check-models-test` shows it rejecting the
  slow model in place of the fast one.
- `make check-sdc` holds each level's delivered SDC files to the constraints
  that its sign-off configuration reads (for an ECO revision its patched
  copy): false and multicycle paths, delays, case analysis, clock groups and
  disabled arcs must be the same. `make check-sdc-test` shows it rejecting
  ECO b's functional SDC as it was built from the base's constraints.
- `make handoff` builds the hand-off views of every level
  (`make handoff-eru` for the base alone), each level's SDC files and model
  constraints from the constraints that its sign-off reads, and
  `make views-eru` copies the abstract and pin order into `views/eru/`.
  `make check-abstract-test` shows the abstract's check rejecting damaged
  copies.
- `make check-trial` routes each level's abstract in a trial top, and
  `make check-trial-test` shows the trial passing the committed base abstract
  and failing two damaged copies and two routed trials with one net damaged.
- `make eco_a` builds ECO revision a from the routed base: the patched sources
  in `build/eco_a/src`, their synthesis, and the changed layout with its GDS
  and picture in `build/eco_a/flow`. `make equivalence-eco_a` proves its final
  netlist equal to the patched RTL, and `make check-eco_a` runs the instance
  count, the scan shift simulation, the four-state reset check and the
  floorplan check on it, and the same targets exist for `eco_b`.
  `make eco-count-test` shows the count rejecting a change over its budget.
- `make fix` mends the last hold and removal misses on the routed layout, and
  `make hold-report` counts the hold buffers by class. `make link-report`
  times the hold path into every scan flop of the base, the compact
  derivative and the speed grade at the fast corner and reports the hold
  buffers and the parts of the hold checks by how the two registers are
  clocked (same leaf, same clock gate, other gates); `make link-report-test`
  shows it rejecting damaged inputs.
- `make compact` builds the compact derivative to GDS in `build/eru_compact/flow`
  from the base's synthesized netlist, with `flow/settings_eru_compact.tcl`
  read after the base's settings. `make compact-band` counts the nets that
  cross each SRAM channel at global route, `make check-floorplan-compact` and
  `make hold-report-compact` run the floorplan check and the hold-buffer count
  on it, and `make handoff-eru_compact` builds its views.
- `make fast` builds the speed grade to GDS in `build/eru_fast/flow` from the
  base's synthesized netlist, with `flow/settings_eru_fast.tcl` (core period
  833 ps) read after the base's settings. `make check-floorplan-fast`,
  `make hold-report-fast` and `make check-dropin-fast` run its floorplan
  check, hold-buffer count and drop-in check, and `make handoff-eru_fast`
  builds its views. `make check-rename-test` shows the rename check rejecting
  damaged views of the compact derivative.

Build results go to `build/`, which may be a link to a cache folder.
`make picture` makes `runs/layout.png` and the derivatives' pictures
`runs/layout_eru_compact.png` and `runs/layout_eru_fast.png` from the final
layouts (ImageMagick).

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, SRAM simulation models and reference model |
| `constraints/` | SDC for the `func` and `shift` modes, with the core period of each level |
| `flow/` | layout stages, the base's settings and each derivative's |
| `eco/` | ECO revisions as patches to the frozen sources, and their make include |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/`, `tests/` | own checks and their test cases |
| `doc/` | specification, plan, design review, hand-off views, integration and closure notes |
| `views/` | committed abstract and pin order of each level (generated) |
| `runs/` | run records and pictures |
