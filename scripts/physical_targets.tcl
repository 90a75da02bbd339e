# Physical targets at one corner

# Run from the repository root with TARGET_ODB, TARGET_SPEF and
# TARGET_CORNER (slow or fast) set. Every miss and every error ends in a
# line starting with FAIL, and the exit status is then non-zero.
set failures 0
proc result {status text} {
  global failures
  puts "physical_targets: $status $text"
  if {$status eq "FAIL"} {
    incr failures
  }
}

foreach name {TARGET_ODB TARGET_SPEF TARGET_CORNER} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "TARGET_CORNER"} {
    puts "physical_targets: FAIL $name is unset or names no file"
    exit 2
  }
}
set corner $::env(TARGET_CORNER)
set library_corner [dict get {slow SS fast FF} $corner]
puts "physical_targets: $::env(TARGET_ODB) at $corner ($library_corner), parasitics $::env(TARGET_SPEF)"

# Load the layout, the corner's libraries and the parasitics
read_db $::env(TARGET_ODB)
# Take the releases that the platform's corner lists name
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_[dict get $release $group].lib*]
    if {[llength $files] != 1} {
      puts "physical_targets: FAIL found [llength $files] $group $vt libraries for $library_corner"
      exit 2
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_spef $::env(TARGET_SPEF)
set ::clock_tree_built 1
read_sdc constraints/mode_func.sdc
source flow/scripts/clock_report.tcl

# Utilization and Vt mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0 || $core_area <= 0} {
  result FAIL "no cells or no core in the database"
  exit 2
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result INFO [format "utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= 35.0 ? "PASS" : "FAIL"}] [format "SLVT share %.1f%% of %d cells (limit 35%%)" $share $cells]

# Skew and insertion delay of each clock
# Each register's arrival is taken halfway between its early and late
# arrival, as the port budgets count it. The tree holds every register
# pair within 60 ps, twice the port registers' window.
set means {}
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [clock_register_pins $clock] {
    lappend arrivals [pin_arrival $pin mid]
  }
  if {![llength $arrivals]} {
    result FAIL "$clock reaches no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  dict set means $clock $mean
  if {$mean <= 0.0} {
    result FAIL "$clock has no built tree (mean arrival $mean ps)"
    continue
  }
  set skew [expr {$high - $low}]
  result [expr {$skew <= 60.0 ? "PASS" : "FAIL"}] \
    [format "%s %s: %d registers, insertion delay %.1f ps mean (%.1f to %.1f), skew %.1f ps (limit 60 ps)" \
    $clock $corner [llength $arrivals] $mean $low $high $skew]
}

# Port registers against the mean
set ports [port_register_pins]
foreach clock {clk pclk} {
  if {![dict exists $ports $clock] || ![dict exists $means $clock]} {
    result FAIL "$clock: no port registers found"
    continue
  }
  set worst 0.0
  set worst_pin ""
  set misses 0
  dict for {pin_name port} [dict get $ports $clock] {
    set offset [expr {[pin_arrival [get_pins $pin_name] mid] - [dict get $means $clock]}]
    if {abs($offset) > 30.0} {
      incr misses
      puts [format "physical_targets:   %+6.1f ps %s (%s)" $offset $pin_name $port]
    }
    if {$worst_pin eq "" || abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin_name
    }
  }
  result [expr {$misses ? "FAIL" : "PASS"}] [format "%s %s: %d port registers, %d beyond 30 ps of the mean, worst %+.1f ps at %s" \
    $clock $corner [dict size [dict get $ports $clock]] $misses $worst $worst_pin]
}

puts "physical_targets: $corner done, $failures failed"
exit [expr {$failures ? 1 : 0}]
