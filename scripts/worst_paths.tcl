# Worst paths of the final netlist

proc fail {message} {
  puts "worst_paths: FAIL $message"
  exit 1
}

# Read the mode, corner and files from the environment
foreach name {PATHS_MODE PATHS_CORNER PATHS_NETLIST PATHS_SPEF PATHS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set netlist $::env(PATHS_NETLIST)
set spef $::env(PATHS_SPEF)
set report $::env(PATHS_REPORT)
set sdc_file constraints/mode_$mode.sdc
if {![dict exists {SS max FF min} $corner]} {
  fail "corner $corner is neither SS nor FF"
}
foreach file [list $netlist $spef $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}
puts "worst_paths: mode $mode at $corner, $netlist, $spef"

# Load the corner's libraries
# Take the releases that the platform's corner lists name
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set library_dir $flow_home/platforms/asap7/lib/NLDM
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $release $group].lib*]
    if {[llength $files] != 1} {
      fail "found [llength $files] $group $vt libraries for $corner"
    }
    lappend libraries [lindex $files 0]
  }
}
lappend libraries $library_dir/fakeram_256x64.lib

# Read sign-off's copy of a library where its run left one
# Its SEQ copies drop the ICG's when condition on CLK to GCLK. With the
# kit's files the timer loses the gated clk paths in the shift mode (on E2b,
# shift hold at FF read 12.6 ps against sign-off's 7.3 ps).
set copies ""
if {[info exists ::env(PATHS_LIBERTY_COPIES)]} {
  set copies $::env(PATHS_LIBERTY_COPIES)
}
foreach library $libraries {
  set copy $copies[file normalize [string map {.lib.gz .lib} $library]]
  if {$copies ne "" && [file isfile $copy]} {
    puts "worst_paths: reading sign-off's [file tail $copy]"
    set library $copy
  } elseif {![file isfile $library]} {
    fail "missing $library"
  }
  read_liberty $library
}

# Link the netlist and annotate it
read_verilog $netlist
link_design tnr_top
read_spef $spef

# Constrain the mode with the clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "worst_paths: constrained with $sdc_file"

# Find the worst paths
# Warning 1010 is the expected lack of a common period between clk and pclk.
suppress_msg 1010
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set count [expr {$mode eq "func" ? 10 : 1}]
set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack] 0 [expr {$count - 1}]]
if {[llength $ends] == 0} {
  fail "no $check path in mode $mode at $corner"
}
set worst [get_property [lindex $ends 0] slack]
puts [format "worst_paths: %s %s at %s, worst slack %.1f ps" $mode $check $corner $worst]

# List them, worst first
set output [open $report w]
puts $output [format "## %s %s at %s, worst slack %.1f ps" $mode $check $corner $worst]
if {$count > 1} {
  puts $output [format "%8s  %-6s %-6s %s" "slack" "from" "to" "endpoint <- startpoint"]
  foreach end $ends {
    set from [get_property $end startpoint_clock]
    set to [get_property $end endpoint_clock]
    puts $output [format "%8.1f  %-6s %-6s %s <- %s" [get_property $end slack] \
      [expr {$from eq "" ? "-" : [get_full_name $from]}] [expr {$to eq "" ? "-" : [get_full_name $to]}] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
  puts $output ""
}
close $output

# Report the worst in full
# The start pin keeps out the paths of other groups that end on the same pin.
set first [lindex $ends 0]
report_checks -path_delay $side -through [get_property $first startpoint] -to [get_property $first endpoint] \
  -format full -digits 1 >> $report
set source [open $report]
set text [read $source]
close $source
if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
  fail "$report holds no path"
}
puts "worst_paths: wrote $report"
