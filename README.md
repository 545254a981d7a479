# Jarrah-ERU

Jarrah-ERU is the PPPoE encapsulation and decapsulation slice of the broadband
gateway: it strips the PPPoE/PPP header from upstream subscriber frames after a
hashed session lookup, inserts it into downstream frames from a context table,
and sends frames that cannot be rewritten to the host with a reason code. It is
one flat ASAP7 block at 1.0 GHz with a 512-bit segment bus in and out, 8 key and
4 context SRAM macros, and an AHB-Lite slave on a 400 MHz fabric clock for table
maintenance.

<img src="runs/layout.png" width="200" alt="routed block: datapath north, SRAM band south">

*Routed first-cut layout of run r05: the 512-bit datapath in the north, the twelve SRAMs in the south band.*

## Targets and results

Sign-off figures come from run r05, the whole `signoff run` on the routed
first-cut layout (193 x 387 um core) of commit 56b3078 with the RTL frozen at
78faa13. The outline has since been frozen at 196.56 x 393.12 um (commit 07a5a0e,
run r04), where only the flow's own figures exist so far. Records are in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| core clock setup, SS, 5% OCV | 1.0 ns, 30 ps uncertainty | +99.7 ps worst slack | r05 |
| hold, FF | 8 ps uncertainty | +9.5 ps worst slack | r05 |
| shift mode, 10 ns | met | +623 ps setup, +9.5 ps hold | r05 |
| clock slew at registers, typical | at most 60 ps | 24.8 ps | r05 |
| port skew | at most 30 ps | 10.8 ps | r05 |
| static IR drop, SRAMs at 3 and 4 mW | within 2% per rail | 0.46% (estimate: typical SRAM views) | r05 |
| DRC, LVS, routing | clean | 0 violations; LVS by metal trace only | r05 |
| top routing layer | M7 | M7 | r05 |
| segment rate | at least 99.5 per 100 cycles | 99.70 (mixed workload) | bench `test=workload` |
| lookup rate | at least 99.5 per 100 cycles | 100.00 | bench `test=workload` |
| first-segment latency | at most 20 cycles | 19 | bench `test=workload` |
| alternating 72/64-byte traffic | one segment per cycle | 85.72 (listed miss) | `make check-alternating` |
| cells | about 50,000 | 54,244 synthesized; 69,245 placed | r05 |
| starting utilization | 46% | 47.6% first cut; 46.7% frozen outline | r02, r04 |
| SLVT cells | at most 28% | 0.5% | r05 layout, own check |
| coverage, lines and branches | at least 90% | 97.4%, 99.2% | r05 |
| mutants caught, all and control | at least 85%, 70% | 96.7%, 95.0% | r05 |

## Status

Closed: the specification (`doc/interface.rst`) and plan (`doc/plan.rst`) with
the design review table, the reference model, the full RTL (frozen), the
self-checking testbench with twelve runs, synthesis and the shift span (16),
constraints for both modes, the flow to GDS with scan chains, clock trees and
routing, equivalence of the placed netlist, the own checks (floorplan, scan
shift, four-state reset), and a whole sign-off run in which every check but
`record` passed.

Open, as listed in `signoff/pending`: the record of the sign-off figures, which
the next whole run on the frozen outline writes, and the alternating growth case.
The hand-off views are built by `make handoff` (`doc/handoff.rst`), so far
from the base layout only. The whole sign-off on the frozen outline and both
ECOs are still to come. The design is not signed off.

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
- `make signoff` rebuilds the block to GDS, runs the whole sign-off and then
  the own checks.
- `make check-alternating` runs the alternating growth case.
- `make handoff` builds the hand-off views of the base and both ECO revisions
  (`make handoff-eru` for the base alone), and `make views-eru` copies the
  abstract and pin order into `views/eru/`. `make check-abstract-test` shows
  the abstract's check rejecting damaged copies.
- `make eco_a` builds ECO revision a from the routed base: the patched sources
  in `build/eco_a/src`, their synthesis, and the changed layout with its GDS
  and picture in `build/eco_a/flow`. `make equivalence-eco_a` proves its final
  netlist equal to the patched RTL, and `make check-eco_a` runs the instance
  count, the scan shift simulation, the four-state reset check and the
  floorplan check on it. `make eco-count-test` shows the count rejecting a
  change over its budget.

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
| `doc/` | specification, plan, design review and hand-off views |
| `views/` | committed abstract and pin order of each revision (generated) |
| `runs/` | run records and pictures |
