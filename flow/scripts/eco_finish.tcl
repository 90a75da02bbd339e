# ECO: fill the routed database that passed both checks, write the final
# files and extract them
# TNR_ECO_ROUTED names the routed database (STEM_route_ROUND), TNR_ECO_STEM
# the final files and TNR_ECO_START the start database.

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(TNR_ECO_STEM)
load_design $::env(TNR_ECO_ROUTED).odb $::env(TNR_ECO_START).sdc
source $::env(TNR_SCRIPTS)/stage_summary.tcl
set_propagated_clock [all_clocks]
set start [clock seconds]

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect

# Write the final files
set final $::env(RESULTS_DIR)/$stem
orfs_write_db $final.odb
write_def $final.def
write_verilog $final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(RESULTS_DIR)/$::env(TNR_ECO_START).sdc $final.sdc

# Extract the final parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $final.spef
}
set stream [open $::env(RESULTS_DIR)/${stem}_figures.txt]
set figures [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $figures] < 2} {
  error "eco_finish: ${stem}_figures.txt holds [llength $figures] lines, not 2 or more"
}
lappend figures "routed from $::env(TNR_ECO_ROUTED)"
tnr_stage_summary $::env(REPORTS_DIR)/${stem}_summary.rpt $figures
puts "eco_finish: [file tail $final] written and extracted in [expr {[clock seconds] - $start}] s"
