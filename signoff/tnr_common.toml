# Hungerford-TNR sign-off settings shared by the base and the ECO

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mode_capture.sdc"]

# Scan port budgets in the functional mode
# The flow times the shift paths at the core period, so the scan ports get a
# budget like the north edge's.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Port budgets in the test modes
# The tester drives and samples every port against the 10 ns test clock,
# with half the period each way.
[[timing.port]]
name = ["raw_*", "mv_*", "hist_*", "fused_*", "apb_*", "scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SRAM, with the kit's LEF and Liberty and the testbench's model
[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin after floorplan and stitches eight chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from the pclk domain to the clk domain"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are addressed by 32-bit word, so the byte offset in the two low address bits is not decoded"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.stage1*", "u_apb_reset.stage1*"]
modes = ["func"]
reason = "each reset enters through its own two-flop reset synchroniser (u_core_reset, u_apb_reset), with a synchronous reset beyond it"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronisers are scan flip-flops that the tester loads and captures like any other"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.commit_request*"]
to = ["u_active.u_commit_request_sync.stage1*"]
reason = "commit request from pclk to clk, four-phase with the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_active.commit_ack*"]
to = ["u_registers.u_commit_ack_sync.stage1*"]
reason = "commit acknowledge from clk to pclk"

# Chain 0 ends on a pclk register, and constraints/scan_ports.sdc times
# scan_out[0] against pclk, so that path is no crossing.

[[crossing]]
scheme = "qualified"
from = [
  "u_registers.shadow_hist_enable*", "u_registers.shadow_frame_height*", "u_registers.shadow_hidden_shift*",
  "u_registers.shadow_coef_shift*", "u_registers.shadow_blend_shift*", "u_registers.shadow_ghost_shift*",
  "u_registers.shadow_ghost_gain*", "u_registers.shadow_ghost_leak*",
  "u_registers.w1_word*", "u_registers.w2_word*", "u_registers.b1_word*", "u_registers.b2_word*",
]
gated_by = ["u_active.u_bank_gate.u_icg"]
reason = "the shadow bank is frozen while the commit request is pending and is copied to the active bank in one clock, through u_active.u_bank_gate, which the synchronised request enables"

# Power
# Feed points stand for the chip grid above the block: a 43.2 um by 40 um
# array on every other M9 strap of each supply, at the straps' centres. The
# M9 straps start 5 um in from the core's west edge at a 21.6 um pitch, so
# the points stay on them while the outline is only resized.
[power]
mode = "func"
sources.VDD = [
  ["M9", 17.96, 20.0], ["M9", 61.16, 20.0], ["M9", 104.36, 20.0], ["M9", 147.56, 20.0],
  ["M9", 190.76, 20.0], ["M9", 233.96, 20.0], ["M9", 277.16, 20.0], ["M9", 320.36, 20.0],
  ["M9", 17.96, 60.0], ["M9", 61.16, 60.0], ["M9", 104.36, 60.0], ["M9", 147.56, 60.0],
  ["M9", 190.76, 60.0], ["M9", 233.96, 60.0], ["M9", 277.16, 60.0], ["M9", 320.36, 60.0],
]
sources.VSS = [
  ["M9", 7.16, 20.0], ["M9", 50.36, 20.0], ["M9", 93.56, 20.0], ["M9", 136.76, 20.0],
  ["M9", 179.96, 20.0], ["M9", 223.16, 20.0], ["M9", 266.36, 20.0], ["M9", 309.56, 20.0],
  ["M9", 7.16, 60.0], ["M9", 50.36, 60.0], ["M9", 93.56, 60.0], ["M9", 136.76, 60.0],
  ["M9", 179.96, 60.0], ["M9", 223.16, 60.0], ["M9", 266.36, 60.0], ["M9", 309.56, 60.0],
]
