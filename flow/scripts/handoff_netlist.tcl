# Hand-off netlists

source $::env(SCRIPTS_DIR)/load.tcl
set output_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/$::env(TNR_FINAL_STEM).odb

# Write the logic netlist without taps, fillers and decaps, as the flow does
write_verilog -remove_cells [find_physical_only_masters] $output_dir/$design.v
puts "handoff: wrote $output_dir/$design.v"

# Write the netlist for LVS with every cell and the VDD and VSS pins
write_verilog -include_pwr_gnd $output_dir/${design}_pg.v
puts "handoff: wrote $output_dir/${design}_pg.v"
