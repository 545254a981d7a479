# Jarrah-ERU

Jarrah-ERU is the PPPoE encapsulation and decapsulation slice of the broadband
gateway: it strips the PPPoE/PPP header from upstream subscriber frames after a
hashed session lookup, inserts it into downstream frames from a context table,
and sends frames that cannot be rewritten to the host with a reason code. It is
one flat ASAP7 block at 1.0 GHz with a 512-bit segment bus in and out, 8 key and
4 context SRAM macros, and an AHB-Lite slave on a 400 MHz fabric clock for table
maintenance. It comes in two outlines: the base `eru` (198.72 x 395.28 um), with
two ECO revisions, and the compact derivative `eru_compact` (192.564 x 346.68 um,
85% of the base's area) for denser chips, with the same function, ports and
timing budgets.

<img src="runs/layout.png" width="200" alt="routed block: datapath north, SRAM band south">

*Final layout of the base (run r11; runs r13 and r22 gave the same layout): the 512-bit datapath in the north, the twelve SRAMs in the south band, the process monitor's keep-out in the northeast corner. The compact derivative has the same arrangement on a shorter die.*

## Release 1.1

Release 1.1 is commit 5fd3833. It adds the compact derivative `eru_compact`:
the base's synthesized netlist, constraints and scan on a 192.564 x 346.68 um
die (66,758 um2, 85% of the base's), with its own floorplan, macro band
channels, side pin guards and starting utilization of 54.75% (`doc/plan.rst`,
`doc/closure_eru_compact.rst`). The base and both ECO revisions are those of
release 1.0.1. On it, one `make signoff SIGNOFF_FLAGS=--record` from an empty
build folder in a fresh clone (run r22, `runs/r22_release.rst`) built all four
levels to GDS with their hand-off views and gave SIGNOFF PASS for each, with
every own check passing (exit 0 after 3 h 20 min). All figures below come from
that run, unless a row names another. Later commits change only documents and
run records.

Release 1.0.1 was commit f2a7df0 (run r13), which renewed the abstracts so that
a top can route to every signal pin; release 1.0 was commit dbc6373 (run r11).
The base levels' layouts are the same byte for byte in all three releases.

## Targets and results

Four levels are built: the base `eru`, the two ECOs on its routed database,
`eru_eco_a` (MTU compare with inserted tags) and `eru_eco_b` (sticky
length-mismatch flag), and the compact derivative `eru_compact`.

| target | specification | `eru` | `eru_eco_a` | `eru_eco_b` | `eru_compact` |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup, `func`, SS / TT / FF | 1.0 ns, 30 ps uncertainty, 5% OCV | +116.9 / +211.6 / +262.1 ps | +115.0 / +212.0 / +261.9 ps | +115.4 / +211.6 / +261.5 ps | +107.4 / +214.8 / +271.5 ps |
| hold, `func`, SS / TT / FF | 8 ps uncertainty | +29.5 / +18.4 / +6.9 ps | +29.5 / +18.4 / +6.9 ps | +29.5 / +16.6 / +6.5 ps | +34.6 / +21.8 / +8.8 ps |
| setup and hold, `shift` (10 ns), worst corner | met | +667.3 ps, +6.9 ps | +667.7 ps, +6.9 ps | +667.3 ps, +6.5 ps | +712.6 ps, +8.8 ps |
| port skew, `clk_core` / `clk_ahb`, SS | at most 50 / 125 ps | 18.2 / 2.0 ps | 18.2 / 2.0 ps | 18.2 / 8.5 ps | 13.6 / 1.6 ps |
| port budgets (ingress 350, egress 500, AHB 1,250 ps) | no easier than specified | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) |
| clock slew at registers, typical | at most 60 ps | 26.2 ps | 26.2 ps | 38.8 ps | 25.1 ps |
| static IR drop, VDD / VSS | within 2% per rail | 0.34% / 0.32% | 0.34% / 0.32% | 0.34% / 0.32% | 0.26% / 0.30% |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| top routing layer, keep-out | M7; 25 x 25 um, no M1 to M4 | M7; passed (own floorplan check, abstract check) | same base | same base | M7; passed (own floorplan check, abstract check) |
| die area | base: frozen outline, at most 78,552 um2; derivative: at most 66,767 um2 | 78,550 um2 | 78,550 um2 | 78,550 um2 | 66,758 um2 (192.564 x 346.68 um) |
| aspect, height to width | about 2; derivative 1.8 to 2.2 | 1.989 | same base | same base | 1.800 |
| cells | about 50,000 | 55,257 synthesized, 70,560 placed | 55,386 synthesized, 70,601 placed | 55,343 synthesized, 70,873 placed | 55,257 synthesized, 71,296 placed |
| starting utilization, floorplan stage | base 46% (45.5 to 46.5); derivative its own 54.75% (54.25 to 55.25) | 46.41% | same base | same base | 54.69% |
| SLVT cells | at most 28% | 1.5% (placed, own check) | 1.7% (final layout, own check) | 1.8% (final layout, own check) | 1.1% (placed, own check) |
| segment rate, mixed workload | at least 99.5 per 100 cycles | 99.9 | 99.9 | 99.9 | 99.9 |
| alternating 72/64-byte frames | at least 99.5 per 100 cycles | 100.00 (`make check-alternating`) | not run | not run | not run (same RTL as the base) |
| lookup rate | at least 99.5 per 100 cycles | 100.0 | 100.0 | 100.0 | 100.0 |
| first-segment latency | at most 20 cycles | 20 | 20 | 20 | 20 |
| coverage, lines and branches | at least 90% | 97.5%, 99.3% | 97.5%, 99.3% | 97.6%, 99.3% | 97.5%, 99.3% |
| mutants caught, all and control | at least 85%, 70% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% |
| power at the workload | | 130.5 mW (74.1 in SRAMs) | 130.5 mW | 130.6 mW | 130.3 mW (74.1 in SRAMs) |
| ECO instances added or moved | at most 500 | | 57 (16 removed, none resized) | 322 (9 removed, none resized) | |
| ECO equivalence, final netlist to patched RTL | proved | | proved (`make equivalence-eco_a`) | proved (`make equivalence-eco_b`) | |
| timing models against flat timing, every port | within 2 ps (own check) | 1.2 / 0.6 ps (slow / fast) | 1.2 / 0.6 ps | 1.3 / 0.6 ps | 1.4 / 0.6 ps |
| routing trial of the abstract at a top (own check) | every pin reached, every net routed, no violation | 1,248 pins with access, 1,248 of 1,248 nets routed, 0 violations | same | same | 1,248 pins with access, 1,248 of 1,248 nets routed, 0 violations |

The size check scales the locked planned size of 100,000 cells, so it accepts up
to 150,000 synthesized cells. Against the requirements' estimate of about 50,000
the base has 55,257: 54,244 with the first spill-credit design at the shift span
of 16 (run r01, the span in 16 to 32 nearest 50,000), 4,194 more for the
seventh output-queue entry of the second (run r06), and 3,181 fewer after
synthesis at high effort (run r10). Hold buffers are 6,019 of the base's cells
(488 um2). The model comparison and the routing trial are described in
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

Open:

- Not checked: timing of the block inside a top with its own clock tree (the
  models match the block's own timing), pin access other than straight from
  the pin's edge on its own layer (the routing trial's way in), and the SRAMs,
  which have typical views only and no layout. Both SPEF corners rest on the
  kit's one set of extraction rules.
- Hold at the fast corner has 6.5 to 8.8 ps of margin; flat timing inside a top
  can read a few picoseconds worse than the block alone.
- The route stage's hold repair still pads input ports (1,920 of the 6,019
  hold buffers).
- The derivative's key channels route with little margin: the same placement
  with M5's global-route reserve also lowered overflowed by one track (run
  r21). The build repeats exactly, but a change of netlist or placement must be
  judged again at global route.
- The derivative has 6,820 hold buffers against the base's 6,019, 2,191 of them
  on port-input paths. Its views cannot be mixed with the base's, since both
  abstracts name the macro `eru`, and no ECO revision exists on its outline.

## Building

Required tools: the installed `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
plus OpenROAD, Verilator, Yosys and KLayout.

- `make test` is the test command that CI runs: sign-off's lock, design, bench,
  coverage and mutant checks, synthesis, floorplan and placement, equivalence of
  the placed netlist with the RTL, the early sign-off on the placed DEF, and the
  floorplan check, the scan shift simulation, the four-state reset check,
  the testbench's credit monitor and the routing trial of the committed
  abstract, each with its bad-input cases, then the compact derivative's
  floorplan and placement, its early sign-off and its floorplan check. The credit
  monitor reads four signals inside the design through a probe
  (`tb/eru_credit_probe.sv`) that only the simulator targets in `tools/` bind,
  so it does not run in the sign-off bench, which treats the design as a black box.
- `make signoff` builds the base, both ECO revisions and the compact
  derivative to GDS with their hand-off views, and runs the whole sign-off and
  the own checks on each (`make signoff-eru`, `signoff-eco_a`, `signoff-eco_b`,
  `signoff-eru_compact` for one level).
  `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It also runs each ECO
  revision's equivalence, and every revision's model comparison and routing
  trial.
- `make check-alternating` runs the alternating 72/64-byte case.
- `make check-models` compares each revision's timing models with its flat
  timing, port by port, and `make check-models-test` shows it rejecting the
  slow model in place of the fast one.
- `make handoff` builds the hand-off views of the base and both ECO revisions
  (`make handoff-eru` for the base alone), and `make views-eru` copies the
  abstract and pin order into `views/eru/`. `make check-abstract-test` shows
  the abstract's check rejecting damaged copies.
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
  `make hold-report` counts the hold buffers by class.
- `make compact` builds the compact derivative to GDS in `build/eru_compact/flow`
  from the base's synthesized netlist, with `flow/settings_eru_compact.tcl`
  read after the base's settings. `make compact-band` counts the nets that
  cross each SRAM channel at global route, `make check-floorplan-compact` and
  `make hold-report-compact` run the floorplan check and the hold-buffer count
  on it, and `make handoff-eru_compact` builds its views.

Build results go to `build/`, which may be a link to a cache folder.
`make picture` makes `runs/layout.png` from the final layout (ImageMagick).

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, SRAM simulation models and reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages, the base's settings and the compact derivative's |
| `eco/` | ECO revisions as patches to the frozen sources, and their make include |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/`, `tests/` | own checks and their test cases |
| `doc/` | specification, plan, design review, hand-off views, integration and closure notes |
| `views/` | committed abstract and pin order of each level (generated) |
| `runs/` | run records and pictures |
