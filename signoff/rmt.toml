include = "signoff/rmt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"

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
