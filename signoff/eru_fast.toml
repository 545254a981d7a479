include = "signoff/eru_fast.limits.toml"
design = "design.json"

[vars]
layout = "build/eru_fast/flow"

[files]
synth = "build/synth/eru.synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eru_func.sdc"]
vars = { ERU_CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/eru_shift.sdc"]
vars = { ERU_CORE_PERIOD_PS = "833" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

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
# clk_core at the speed grade's period, clk_ahb at its own 2.5 ns
workload = "test=workload +period_ns=0.833 +ahb_period_ns=2.5"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are supported, so the byte address bits are ignored, and a sequential transfer is handled as a non-sequential one"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eru_fast/eru_fast.lef"
built = "build/handoff/eru_fast/eru_fast.lef"

[[rebuilt]]
committed = "views/eru_fast/eru_fast.pins.csv"
built = "build/handoff/eru_fast/eru_fast.pins.csv"
