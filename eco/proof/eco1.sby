[tasks]
reset_sync
port
engine gated
walker_if
fabric_if
apb
reset_sync_capture
port_capture
engine_capture gated
walker_if_capture
fabric_if_capture
apb_capture

# the engine's command bank sits behind a clock gate, so its tasks step both clock edges
[options]
mode prove
timeout 240
gated: multiclock on

[engines]
abc pdr

[script]
reset_sync: read_slang frozen/frozen_rmt_sync.sv frozen/frozen_rmt_reset_sync.sv patched/rmt_sync.sv patched/rmt_reset_sync.sv reset_sync_miter.sv --top reset_sync_miter
port: read_slang frozen/frozen_rmt_port.sv patched/rmt_port.sv port_miter.sv --top port_miter
engine: read_slang frozen/frozen_rmt_clock_gate.sv frozen/frozen_rmt_engine.sv patched/rmt_clock_gate.sv patched/rmt_engine.sv engine_miter.sv --top engine_miter
walker_if: read_slang frozen/frozen_rmt_walker_if.sv patched/rmt_walker_if.sv walker_if_miter.sv --top walker_if_miter
fabric_if: read_slang frozen/frozen_rmt_fabric_if.sv patched/rmt_fabric_if.sv fabric_if_miter.sv --top fabric_if_miter
apb: read_slang frozen/frozen_rmt_sync.sv frozen/frozen_rmt_apb.sv patched/rmt_sync.sv patched/rmt_apb.sv apb_miter.sv --top apb_miter
reset_sync_capture: read_slang patched/rmt_sync.sv patched/rmt_reset_sync.sv reset_sync_capture.sv --top reset_sync_capture
port_capture: read_slang frozen/frozen_rmt_port.sv patched/rmt_sync.sv patched/rmt_reset_sync.sv patched/rmt_port.sv port_capture.sv --top port_capture
engine_capture: read_slang frozen/frozen_rmt_clock_gate.sv frozen/frozen_rmt_engine.sv patched/rmt_sync.sv patched/rmt_reset_sync.sv patched/rmt_clock_gate.sv patched/rmt_engine.sv engine_capture.sv --top engine_capture
walker_if_capture: read_slang frozen/frozen_rmt_walker_if.sv patched/rmt_sync.sv patched/rmt_reset_sync.sv patched/rmt_walker_if.sv walker_if_capture.sv --top walker_if_capture
fabric_if_capture: read_slang patched/rmt_sync.sv patched/rmt_reset_sync.sv patched/rmt_fabric_if.sv fabric_if_capture.sv --top fabric_if_capture
apb_capture: read_slang patched/rmt_sync.sv patched/rmt_reset_sync.sv patched/rmt_apb.sv apb_capture.sv --top apb_capture
prep

[files]
frozen
patched
reset_sync_miter.sv
port_miter.sv
engine_miter.sv
walker_if_miter.sv
fabric_if_miter.sv
apb_miter.sv
reset_sync_capture.sv
port_capture.sv
engine_capture.sv
walker_if_capture.sv
fabric_if_capture.sv
apb_capture.sv
