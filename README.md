# Jarrah-ERU

Jarrah-ERU is the PPPoE encapsulation and decapsulation slice of the broadband
gateway: it strips the PPPoE/PPP header from upstream subscriber frames after a
hashed session lookup, inserts it into downstream frames from a context table,
and sends frames that cannot be rewritten to the host with a reason code. It is
one flat ASAP7 block at 1.0 GHz with a 512-bit segment bus in and out, 8 key and
4 context SRAM macros, and an AHB-Lite slave on a 400 MHz fabric clock for table
maintenance.

<img src="runs/placed.png" width="200" alt="placed block: datapath north, SRAM band south">

## Targets and results

Figures come from commit 085c949 (RTL with `SHIFT_SPAN` 16), runs r01 and r02 in
`runs/`, and the testbench runs of `signoff run --only lock,design,bench`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 ns, setup at SS with 5% OCV | +65 ps worst slack after placement, ideal clocks | r02 |
| fabric clock | 2.5 ns | +430 ps after placement | r02 |
| hold | 8 ps uncertainty, SS and FF | not measured (no clock tree yet) | |
| segment rate | at least 99.5 per 100 cycles | 99.70 (mixed workload) | bench `test=workload` |
| lookup rate | at least 99.5 per 100 cycles | 100.00 | bench `test=workload` |
| first-segment latency | at most 20 cycles | 19 | bench `test=workload` |
| alternating 72/64-byte traffic | one segment per cycle | 85.72 (listed miss) | `make check-alternating` |
| cells | about 50,000 | 54,256 synthesized; 60,294 placed plus 9,414 taps | r01, r02 |
| starting utilization | 46% | 47.6% after floorplan | r02 |
| SLVT cells | at most 28% | 1.5% | r02 |
| static IR drop | within 2% per rail | not measured by sign-off yet | |
| DRC, LVS, routing | clean | not run (placement only) | |

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
design review table, the reference model, the full RTL, the self-checking
testbench (eleven sign-off runs pass, with coverage and mutants), synthesis and
the shift span, constraints for both modes, and the flow through placement with
scan chains on the designed floorplan.

Open: clock trees, routing, GDS and the whole sign-off run; the hand-off views;
the RTL freeze and outline derivation; both ECOs. The alternating growth case and
everything else that is not met stand in `signoff/pending`. The design is not
signed off.

## Building

Required tools: the installed `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
plus OpenROAD, Verilator, Yosys and KLayout.

- `make test` is the test command that CI runs: sign-off's lock, design, bench,
  coverage and mutant checks, synthesis, floorplan and placement, equivalence of
  the placed netlist with the RTL, the early sign-off on the placed DEF, and the
  floorplan check with its bad-input cases.
- `make signoff` rebuilds the block and runs the whole sign-off.
- `make check-alternating` runs the alternating growth case.

Build results go to `build/`, which may be a link to a cache folder.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, SRAM simulation models and reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages and settings |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/`, `tests/` | own checks and their test cases |
| `doc/` | specification, plan and design review |
| `runs/` | run records and pictures |
