include = "signoff/rmt.limits.toml"
design = "eco/rmt_eco1.json"

# ECO 1 on release 1.0's final database: pin registers for the handshake outputs, buffers beside distant inputs
[vars]
flow = "build/eco/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new sinks of the clock tree: the pin registers and the reset flops behind the synchronizers
  "g_port[*].u_port.chk_ready$_SDFF_PP0_", "g_port[*].u_port.vrd_valid$_SDFF_PP0_", "u_engine/cmd_ready$_SDFF_PP0_",
  "u_engine/cmd_rsp_valid$_SDFF_PP0_", "u_walker_if/miss_valid$_SDFF_PP0_", "u_walker_if/fill_ready$_SDFF_PP0_",
  "u_fabric_if.fab_req_valid[*]$_SDFF_PP0_", "u_apb.apb_ready$_SDFF_PP0_", "u_reset_core.g_early.rst_n_held$_DFF_P_",
  "u_reset_apb.g_early.rst_n_held$_DFF_P_",
  # the register that synthesis of the patched RTL drops, whose place the response's pin register takes
  "u_engine/rsp_valid_q$_SDFF_PP0_",
  # the gates of register and reset that only drove a port, and the buffers and inverters that fed only them (removed)
  "_6463_", "place11826", "_6507_", "_6550_", "_6593_", "u_engine/_2051_", "u_walker_if/_2301_",
  "_6248_", "_6247_", "_6246_", "_6245_", "_6244_", "_6243_", "place12075",
  "_6241_", "_6240_", "place12073", "_6239_", "_6238_", "place12071", "_6237_",
  "_6236_", "_6235_", "_6234_", "_6233_", "_6232_", "_6230_", "_6229_",
  "_6228_", "_6227_", "_6226_", "_6225_", "_6224_", "_6653_", "_6635_",
  "_6634_"
]
reason = "ECO 1 adds a pin register for each handshake output and a reset flop behind two synchronizers, each a new sink on the leaf net of the register it follows; removes the engine's response register, which synthesis of the patched RTL drops; and removes the gates that ANDed a register with the reset for a port alone, with the buffers that fed only them. Every other cell keeps its place, and the clock tree keeps its cells and places."

[[macro]]
name = "fakeram_256x64"

# hand-off views of release 1.1, written by make eco1-views from the ECO's final database
[[rebuilt]]
committed = "views/eco1/rmt.lef"
built = "build/eco/views/rmt.lef"

[[rebuilt]]
committed = "views/eco1/rmt_*.lib"
built = "build/eco/views/rmt_*.lib"

[[rebuilt]]
committed = "views/eco1/min/rmt_*_min.lib"
built = "build/eco/views_min/rmt_*_min.lib"

[[mode]]
name = "func"
sdc = ["constraints/rmt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmt_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; test_mode only bypasses the reset synchronisers"

# The locked port budgets are for func; shift uses the tightest south budget on every functional port.
[[timing.port]]
name = ["chk*", "vrd*", "cmt*", "fab_*", "cmd_*", "miss_*", "fill_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Scan ports have no locked budget; they take the south budget, and the APB budget on chain 16's pclk.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the APB crossing: a four-phase request and acknowledge with held data
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr", "u_regs.ack_error", "u_regs.ack_rdata"]
reason = "held data of the handshake, stable from before its request or acknowledge rises until the other side has answered; loaded only after the synchronised request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is synchronised in every domain that it resets, on assertion and release"

# outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["miss_data"]
reason = "miss request bits 63 to 40 are zero by the interface"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the completer starts a transfer on apb_sel in either phase, so that an access whose setup phase fell inside a reset is still taken"
