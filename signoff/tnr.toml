# Hungerford-TNR sign-off configuration

include = ["signoff/tnr.limits.toml", "signoff/tnr_common.toml"]
design = "$design"

[vars]
design = "design.json"
results = "build/tnr/results/asap7/tnr/base"
final = "7_eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# Status crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.vector_wait*", "u_scheduler.history_wait*", "u_output.frame_count_gray*", "u_output.frame_count[7]"]
to = ["u_registers.status_bit*.u_status_sync.stage1*", "u_registers.frame_count_bit*.u_frame_count_sync.stage1*"]
reason = "sticky status bits and the Gray-coded frame counter, one tnr_sync on each bit; synthesis merges the Gray count's top bit with the binary count's, so that bit leaves from u_output.frame_count[7]"
