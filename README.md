# Jarrah-ERU

Jarrah-ERU is the PPPoE encapsulation and decapsulation slice of the broadband
gateway: it strips the PPPoE/PPP header from upstream subscriber frames after a
hashed session lookup, inserts it into downstream frames from a context table,
and sends frames that cannot be rewritten to the host with a reason code. It is
one flat ASAP7 block at 1.0 GHz with a 512-bit segment bus in and out, 8 key and
4 context SRAM macros, and an AHB-Lite slave on a 400 MHz fabric clock for table
maintenance.

<img src="runs/layout.png" width="200" alt="routed block: datapath north, SRAM band south">

*Final layout of the base (run r09): the 512-bit datapath in the north, the twelve SRAMs in the south band, the process monitor's keep-out in the northeast corner.*

## Targets and results

Three revisions are built: the base `eru` and the two ECOs on its routed
database, `eru_eco_a` (MTU compare with inserted tags) and `eru_eco_b` (sticky
length-mismatch flag). The figures come from the whole sign-off runs that
`make signoff` makes, one for each revision, run one after another on builds
from the sources of commit 9b77588, the base's from an empty build folder (run
r09). Each revision's whole run passed every sign-off check (the base's
`record` only once its stale open item was dropped).

| target | specification | `eru` | `eru_eco_a` | `eru_eco_b` |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | every check passed but `record` (stale open item, since dropped; rechecked) | SIGNOFF PASS | SIGNOFF PASS |
| setup, `func`, SS / TT / FF | 1.0 ns, 30 ps uncertainty, 5% OCV | +100.2 / +224.6 / +272.8 ps | +100.2 / +224.2 / +272.2 ps | +100.1 / +224.6 / +273.1 ps |
| hold, `func`, SS / TT / FF | 8 ps uncertainty | +26.5 / +12.8 / +7.4 ps | +26.5 / +12.8 / +7.4 ps | +26.6 / +11.7 / +0.6 ps |
| setup and hold, `shift` (10 ns), worst corner | met | +641.7 ps, +7.4 ps | +641.7 ps, +7.4 ps | +641.7 ps, +0.6 ps |
| port skew, `clk_core` / `clk_ahb`, SS | at most 50 / 125 ps | 13.9 / 2.1 ps | 13.9 / 2.0 ps | 13.9 / 4.6 ps |
| port budgets (ingress 350, egress 500, AHB 1,250 ps) | no easier than specified | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) | passed (`sdc`, `slack`) |
| clock slew at registers, typical | at most 60 ps | 24.8 ps | 24.8 ps | 24.8 ps |
| static IR drop, VDD / VSS | within 2% per rail | 0.30% / 0.25% | 0.30% / 0.25% | 0.30% / 0.25% |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| top routing layer, keep-out | M7; 25 x 25 um, no M1 to M4 | M7; passed (own floorplan check, abstract check) | same base | same base |
| die area | frozen outline, at most 78,552 um2 | 78,550 um2 | 78,550 um2 | 78,550 um2 |
| cells | about 50,000 | 58,438 synthesized, 74,250 placed | 56,190 synthesized, 74,288 placed | 58,504 synthesized, 74,612 placed |
| starting utilization, floorplan stage | 46% (45.5 to 46.5) | 46.52% (open) | same base | same base |
| SLVT cells | at most 28% | 1.3% (final layout, own check) | 1.3% | 1.4% |
| segment rate, mixed workload | at least 99.5 per 100 cycles | 99.9 | 99.9 | 99.9 |
| alternating 72/64-byte frames | at least 99.5 per 100 cycles | 100.00 (`make check-alternating`) | not run | not run |
| lookup rate | at least 99.5 per 100 cycles | 100.0 | 100 | 100 |
| first-segment latency | at most 20 cycles | 20 | 20 | 20 |
| coverage, lines and branches | at least 90% | 97.5%, 99.3% | 97.5%, 99.3% | 97.6%, 99.3% |
| mutants caught, all and control | at least 85%, 70% | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% |
| power at the workload | | 131.8 mW (74.0 in SRAMs) | 131.8 mW | 131.9 mW |
| ECO instances added or moved | at most 500 | | 61 (23 removed, none resized) | 369 (7 removed, none resized) |
| ECO equivalence, final netlist to patched RTL | proved | | proved (`make equivalence-eco_a`) | proved (`make equivalence-eco_b`) |

The size check scales the locked planned size of 100,000 cells, so it accepts up
to 150,000 synthesized cells. Against the requirements' estimate of about 50,000
the base has 58,438: 54,244 with the first spill-credit design at the shift span
of 16 (run r01, the span in 16 to 32 nearest 50,000), and 4,194 more for the
seventh output-queue entry of the second (run r06). Hold buffers are 6,975 of the
base's cells (566 um2) after the chains were restitched by clock leaf (run r07).
Run records are in `runs/` (table in `runs/README.rst`), closure notes for each
revision in `doc/closure_*.rst`.

## Status

Closed:

- The specification, plan and design review, with the second review (rows R5 to
  R13) of the flow-control change of run r06.
- The RTL with the second spill-credit design: alternating 72/64-byte traffic
  at 100.00 segments per 100 cycles (85.72 before), the mixed workload at 99.9,
  latency 20 (run r06). The bench checks the credit returns at the ports and,
  in the simulator targets, through a probe.
- The base on the frozen outline: one whole sign-off from an empty build folder
  passed every check but `record`, which failed only on its stale open item and
  passed once that was dropped (runs r09, `doc/closure_eru.rst`). The own scan
  shift simulation, four-state reset check and alternating case passed.
- Hold repair cost: scan chains restitched by clock leaf after the tree (7,959
  to 6,646 hold buffers at run r07), and a fix stage on the routed layout that
  times hold and removal as sign-off does (run r09).
- Both ECO stages by script on the routed base: 61 and 369 instances added,
  none moved, final netlists proved equal to the patched RTL, scan shift and
  four-state reset checks passing (runs r08, r09).
- Hand-off views for the three revisions (`make handoff`, `doc/handoff.rst`),
  and the integration notes (`doc/integration.rst`).

Open:

- Starting utilization at the floorplan stage is 46.52% against 46% within half
  a point, after the seventh output-queue entry (`signoff/pending`,
  `starting_utilization`). The floorplan check, and so `make signoff`, fails on
  it for every revision.
- Release 1.0 is not named. Both ECO revisions passed their whole sign-off
  (SIGNOFF PASS, `doc/closure_eru_eco_a.rst`, `doc/closure_eru_eco_b.rst`), but
  the figures come from three runs, one for each revision, not from one
  `make signoff` from an empty build on a release commit, and `make signoff`
  fails on the open item above.
- Not checked: pin access to the abstract's pins from a top (most pin shapes lie
  under an obstruction of their own layer), the Liberty models against flat
  timing in a top, and the SRAMs, which have typical views only and no layout.

## Building

Required tools: the installed `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
plus OpenROAD, Verilator, Yosys and KLayout.

- `make test` is the test command that CI runs: sign-off's lock, design, bench,
  coverage and mutant checks, synthesis, floorplan and placement, equivalence of
  the placed netlist with the RTL, the early sign-off on the placed DEF, and the
  floorplan check, the scan shift simulation, the four-state reset check and
  the testbench's credit monitor, each with its bad-input cases. The credit
  monitor reads four signals inside the design through a probe
  (`tb/eru_credit_probe.sv`) that only the simulator targets in `tools/` bind,
  so it does not run in the sign-off bench, which treats the design as a black box.
- `make signoff` builds the base and both ECO revisions to GDS with their
  hand-off views, and runs the whole sign-off and the own checks on each
  (`make signoff-eru`, `signoff-eco_a`, `signoff-eco_b` for one revision).
  `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It fails while the open
  item below stands.
- `make check-alternating` runs the alternating 72/64-byte case.
- `make handoff` builds the hand-off views of the base and both ECO revisions
  (`make handoff-eru` for the base alone), and `make views-eru` copies the
  abstract and pin order into `views/eru/`. `make check-abstract-test` shows
  the abstract's check rejecting damaged copies.
- `make eco_a` builds ECO revision a from the routed base: the patched sources
  in `build/eco_a/src`, their synthesis, and the changed layout with its GDS
  and picture in `build/eco_a/flow`. `make equivalence-eco_a` proves its final
  netlist equal to the patched RTL, and `make check-eco_a` runs the instance
  count, the scan shift simulation, the four-state reset check and the
  floorplan check on it, and the same targets exist for `eco_b`.
  `make eco-count-test` shows the count rejecting a change over its budget.
- `make fix` mends the last hold and removal misses on the routed layout, and
  `make hold-report` counts the hold buffers by class.

Build results go to `build/`, which may be a link to a cache folder.
`make picture` makes `runs/layout.png` from the final layout (ImageMagick).

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, SRAM simulation models and reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages and settings |
| `eco/` | ECO revisions as patches to the frozen sources, and their make include |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/`, `tests/` | own checks and their test cases |
| `doc/` | specification, plan, design review, hand-off views, integration and closure notes |
| `views/` | committed abstract and pin order of each revision (generated) |
| `runs/` | run records and pictures |
