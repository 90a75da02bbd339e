# Flat constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(HANDOFF_MODE)
set output_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# Load the final layout at every sign-off corner
# The reference pins that the mode files choose for the port delays depend
# on the clock arrivals, so each corner gets its own copy of sign-off's
# parasitics, and the pin chosen is the one nearest the mean at all three.
set corner_labels {slow SS typ TT fast FF}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TNR_FINAL_STEM).odb
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $output_dir/${design}_[dict get $corner_labels $scene].spef
}

# Read the committed mode file
set ::clock_tree_built 1
read_sdc constraints/mode_$mode.sdc

# Write it out flat
set sdc $output_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc
puts "handoff: wrote $sdc"
