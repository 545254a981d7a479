include = ["signoff/eru.limits.toml", "build/eco_b/flow/frozen_except.toml"]
design = "build/eco_b/src/design.json"

[vars]
layout = "build/eco_b/flow"

[files]
# The base's synthesized netlist with the stage's cone copy: the resynthesized
# patched RTL restructures the key hash, whose registers the proof against
# the routed base's netlist then leaves undecided. That netlist is proved
# equal to the revision's synthesis by make equivalence-eco_b.
synth = "build/eco_b/synth/eru.eco.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco_b/src/constraints/eru_func.sdc"]
vars = { ERU_CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["build/eco_b/src/constraints/eru_shift.sdc"]
vars = { ERU_CORE_PERIOD_PS = "1000" }

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_b/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco_b/src/tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# BASE LAYOUT
# The ECO stage adds its cells (eco_b_*) in free sites, hangs the new flops on
# existing clock leaves and sweeps the gates that the copied cones replace. It
# lists them in build/eco_b/flow/frozen_except.toml, since their names come from
# the base's synthesis.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the listed cells are the length-mismatch count, compare, toggle and sticky flag that the revision adds, the new flops on their clock leaves and scan links, and the gates of the AHB read path that the copied cones replace"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_parser.length_toggle_xing"]
reason = "length-mismatch toggle into the clk_ahb side, each level held for eight core cycles"

[power]
mode = "func"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are supported, so the byte address bits are ignored, and a sequential transfer is handled as a non-sequential one"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eru_eco_b/eru_eco_b.lef"
built = "build/handoff/eru_eco_b/eru_eco_b.lef"

[[rebuilt]]
committed = "views/eru_eco_b/eru_eco_b.pins.csv"
built = "build/handoff/eru_eco_b/eru_eco_b.pins.csv"
