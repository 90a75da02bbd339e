# Hungerford-TNR reset-and-weight ECO sign-off configuration

include = ["signoff/tnr.limits.toml", "signoff/tnr_common.toml"]
name = "tnr_reset_weight"
design = "$design"

[vars]
design = "eco/reset_weight/design.json"
base = "build/eco/ghost_status/tnr/results/asap7/tnr/base"
results = "build/eco/reset_weight/tnr/results/asap7/tnr/base"
final = "9_reset_weight"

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

# Frozen against the ghost-status database
[frozen]
start = "$base/8_ghost_status.odb"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]

# ECO size, bounded in doc/spec.rst, section ECO: APB reset and blend weight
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
max = 17
