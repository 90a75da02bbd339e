# Hungerford-TNR ghost-status ECO sign-off configuration

include = ["signoff/tnr.limits.toml", "signoff/tnr_common.toml"]
name = "tnr_ghost_status"
design = "$design"

[vars]
design = "eco/ghost_status/design.json"
base = "build/tnr/results/asap7/tnr/base"
results = "build/eco/ghost_status/tnr/results/asap7/tnr/base"
final = "8_ghost_status"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# Status crossings, with the saturation flag
[[crossing]]
scheme = "synchroniser"
from = [
  "u_scheduler.vector_wait*", "u_scheduler.history_wait*", "u_pipeline.u_ghost_state.saturated*",
  "u_output.frame_count_gray*", "u_output.frame_count[7]",
]
to = ["u_registers.status_bit*.u_status_sync.stage1*", "u_registers.frame_count_bit*.u_frame_count_sync.stage1*"]
reason = "sticky status bits and the Gray-coded frame counter, one tnr_sync on each bit; synthesis merges the Gray count's top bit with the binary count's, so that bit leaves from u_output.frame_count[7]"

# Frozen against the base database
[frozen]
start = "$base/7_eco.odb"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_pipeline.u_ghost_state.saturated$_SDFFE_PN0P_",
  "u_registers.status_bit[2].u_status_sync.stage1$_DFF_P_",
  "u_registers.status_bit[2].u_status_sync.data_out$_DFF_P_",
]
reason = "the ECO's three flip-flops are new sinks of the frozen clock tree: the saturation flag on a leaf of the integrator's gated clock, and the two synchroniser stages on the pclk leaf of the other STATUS synchronisers"

# ECO size, bounded in doc/spec.rst, section ECO: ghost saturation status
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 83
