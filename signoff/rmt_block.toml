# The block's sign-off configuration at both speed grades: signoff/rmt.toml (1.125 GHz) and signoff/rmt_1g25.toml
# (1.25 GHz) include it with their limits, modes and port budgets.
design = "design.json"

# the flow's folder; another run's folder under build/ is judged with -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# hand-off views, written by make views from the final database
[[rebuilt]]
committed = "views/rmt.lef"
built = "build/views/rmt.lef"

[[rebuilt]]
committed = "views/rmt_*.lib"
built = "build/views/rmt_*.lib"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; test_mode only bypasses the reset synchronisers"

# Scan ports have no locked budget; in shift they take the APB budget, and each grade's file gives their func budgets.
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

