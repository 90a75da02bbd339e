# Timing views

source $::env(SCRIPTS_DIR)/load.tcl

# Take one corner
# With several loaded, the fast view would take the slow clock-to-output.
# read_liberty.tcl unsets its own loop variable "corner", so this one is
# view_corner.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: CORNERS must name one corner, not '$view_corner'"
}

# Choose inputs and outputs
set output_dir $::env(RESULTS_DIR)
if {[info exists ::env(TNR_VIEWS_DIR)]} {
  set output_dir $::env(TNR_VIEWS_DIR)
}
set label $view_corner
if {[info exists ::env(TNR_VIEWS_LABEL)]} {
  set label $::env(TNR_VIEWS_LABEL)
}
set spef $::env(RESULTS_DIR)/$::env(TNR_FINAL_STEM).spef
if {[info exists ::env(TNR_VIEWS_SPEF)]} {
  set spef $::env(TNR_VIEWS_SPEF)
}
file mkdir $output_dir
puts "views: corner $view_corner, parasitics $spef"

# Load the final layout in the functional mode
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TNR_FINAL_STEM).odb
read_spef $spef
set ::clock_tree_built 1

# Read the constraints without port drivers and loads
# write_timing_model keeps a port's driving cell in its arcs (clk included)
# and the output load in each clock-to-output delay, and the top adds its
# own again. set_drive 0 and set_load 0 do not undo them in OpenSTA, so both
# commands are skipped while the constraints are read.
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} {}
}
read_sdc constraints/mode_func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}
set_clock_latency -source 0 [all_clocks]

# Measure the mean register arrival of each clock
# The port budgets count from it, and the Liberty has only the earliest and
# latest arrivals (its clock tree paths), so the mean goes into the
# library's comment.
set arrivals {}
foreach clock {clk pclk} {
  lappend arrivals [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts "views: mean register arrival [join $arrivals {, }]"

# Write the model
set library $output_dir/$::env(DESIGN_NAME)_$label.lib
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$label $library

# Turn the supplies into pg_pins
# write_timing_model gives VDD and VSS as plain inputs of no capacitance,
# which a top would take for unconnected data pins.
set stream [open $library]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> voltage]} {
  error "views: no nom_voltage in $library"
}
set supplies 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  incr supplies [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text \
    "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}" text]
}
if {$supplies != 2 || ![regsub {(nom_voltage\s*:\s*[\d.]+;)} $text \
    "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]} {
  error "views: cannot make VDD and VSS pg_pins in $library"
}

# Record the mean arrivals
if {![regsub {comment\s*:\s*"";} $text \
    "comment : \"mean clock arrival at the registers: [join $arrivals {, }]\";" text]} {
  error "views: no empty comment in $library"
}
set stream [open $library w]
puts -nonewline $stream $text
close $stream
puts "views: wrote $library"

# Write the abstract with the M8 straps in the supply pins
# The grid makes block pins on M9 only, so write_abstract_lef would give
# VDD and VSS no M8 shapes. The pins are added in this session alone and the
# database is never written back.
if {$view_corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
      error "views: no $net_name net or pin in the block"
    }
    set pin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    $pin setPlacementStatus FIRM
    puts "views: $net_name pin takes $straps M8 straps"
    if {$straps == 0} {
      error "views: $net_name has no M8 straps"
    }
  }

  write_abstract_lef -bloat_occupied_layers $output_dir/$::env(DESIGN_NAME).lef
  puts "views: wrote $output_dir/$::env(DESIGN_NAME).lef"
}
