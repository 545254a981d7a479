include = "signoff/eru.limits.toml"
design = "build/eco_c/src/design.json"

[vars]
layout = "build/eco_c/flow"

[files]
# The base's synthesized netlist with the recipe's gates: the resynthesized
# patched RTL restructures the key hash, whose registers the proof against
# the routed base's netlist then leaves undecided. That netlist is proved
# equal to the resynthesized patched RTL by make equivalence-eco_c.
synth = "build/eco_c/synth/eru.eco.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco_c/src/constraints/eru_func.sdc"]
vars = { ERU_CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["build/eco_c/src/constraints/eru_shift.sdc"]
vars = { ERU_CORE_PERIOD_PS = "1000" }

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_c/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco_c/src/tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# BASE LAYOUT
# The stage connects spare cells of the routed base and routes the changed
# nets alone, with every other wire held: no cell is added, removed, moved or
# resized, and the clock tree keeps its cells, places and sinks.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change on the base of release 1.3: the changed nets are routed on M2 and M3 with V1 and V2, whose vias land on M1 pads, and their removed wiring reached M4 to M6 with V3 to V5, so V6, M7 and every layer above stay as they are"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the chip's reset controller drives it asynchronously to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cmd_toggle_xing", "u_table.ack_toggle_xing", "u_table.ready_xing"]
reason = "table command handshake toggles and the core's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cmd_op_xing", "u_ahb.cmd_raw_xing", "u_ahb.cmd_way_xing", "u_ahb.cmd_index_xing", "u_ahb.cmd_wdata_xing", "u_ahb.cmd_wcheck_xing", "u_table.rdata_xing", "u_table.rcheck_xing"]
reason = "command fields and read data held stable from before their toggle flips until it is acknowledged"

[power]
mode = "func"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are supported, so the byte address bits are ignored, and a sequential transfer is handled as a non-sequential one"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eru_eco_c/eru_eco_c.lef"
built = "build/handoff/eru_eco_c/eru_eco_c.lef"

[[rebuilt]]
committed = "views/eru_eco_c/eru_eco_c.pins.csv"
built = "build/handoff/eru_eco_c/eru_eco_c.pins.csv"
