# Hand-off view check

# Read the inputs from the environment
# HANDOFF_DIR is the folder of views and HANDOFF_SCRATCH a folder for the
# wrapper. HANDOFF_LEF, HANDOFF_LIMITS and HANDOFF_PINS replace the folder's
# LEF, the sign-off limits and the pin placement script, for the self-test.
set repository [file normalize [file join [file dirname [info script]] ..]]
set design tnr_top
set corners {SS TT FF}
set modes {func shift capture}

# Tally the results
set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-24s %s" $name $detail]
  }
}

# Run one check; an error inside it is a failure, never a skip
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "could not run: $message"
  }
}

# Print the tally and fail on any miss
proc finish {} {
  global passed failed
  puts "check_handoff: $passed passed, $failed failed"
  exit [expr {($failed > 0 || $passed == 0) ? 1 : 0}]
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc format_ps {seconds} {
  return [format %+.1f [expr {$seconds * 1e12}]]
}

# Locate the inputs
check inputs {
  foreach variable {HANDOFF_DIR HANDOFF_SCRATCH} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }
  set folder [file normalize $::env(HANDOFF_DIR)]
  set scratch [file normalize $::env(HANDOFF_SCRATCH)]
  set flow_home /opt/orfs/flow
  if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
  }
  set lef $folder/$design.lef
  if {[info exists ::env(HANDOFF_LEF)]} {
    set lef [file normalize $::env(HANDOFF_LEF)]
  }
  set limit_files [list $repository/signoff/tnr.limits.toml $repository/signoff/tnr.toml]
  if {[info exists ::env(HANDOFF_LIMITS)]} {
    set limit_files $::env(HANDOFF_LIMITS)
  }
  set pin_script $repository/flow/scripts/io_pins.tcl
  if {[info exists ::env(HANDOFF_PINS)]} {
    set pin_script $::env(HANDOFF_PINS)
  }
  set tech_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
  set driver_libs {}
  foreach corner $corners {
    dict set driver_libs $corner $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  }
  foreach path [concat [list $lef $pin_script $tech_lef] $limit_files [dict values $driver_libs]] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  file mkdir $scratch
  result 1 inputs "views in $folder, LEF [file tail $lef], limits [lmap path $limit_files {file tail $path}]"
}
if {$failed} {
  finish
}

# Files and manifest
# Every view must be in the folder and match the size and sha256 that the
# manifest gives for it.
set views [list $design.gds $design.lef $design.v ${design}_pg.v NOTES.txt]
foreach corner $corners {
  lappend views ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
  lappend views ${design}_$mode.sdc
}
check manifest {
  set manifest [read_text $folder/MANIFEST.json]
  set entries [regexp -all -inline {"file": "([^"]+)",\s*"bytes": (\d+),\s*"sha256": "([0-9a-f]{64})"} $manifest]
  set listed [regexp -all {"file":} $manifest]
  if {[llength $entries] / 4 != $listed} {
    error "parsed [expr {[llength $entries] / 4}] of $listed file entries in MANIFEST.json"
  }
  foreach field {commit run database_sha256} {
    if {![regexp "\"$field\": \"(\[^\"\]+)\"" $manifest -> value]} {
      error "MANIFEST.json has no $field"
    }
    set manifest_info($field) $value
  }
  set wrong {}
  set files {}
  foreach {all name size digest} $entries {
    dict set files $name 1
    set path $folder/$name
    if {![file exists $path]} {
      lappend wrong "$name missing"
      continue
    }
    if {[file size $path] != $size} {
      lappend wrong "$name has [file size $path] bytes, manifest $size"
      continue
    }
    if {[lindex [exec sha256sum $path] 0] ne $digest} {
      lappend wrong "$name sha256 differs"
    }
  }
  foreach name $views {
    if {![dict exists $files $name]} {
      lappend wrong "$name not in the manifest"
    }
  }
  result [expr {![llength $wrong]}] manifest \
    [expr {[llength $wrong] ? [join $wrong {, }] : "[dict size $files] files match, commit $manifest_info(commit), run $manifest_info(run)"}]
}

# Flat constraints
# Each SDC must be plain write_sdc output: known commands only, no source,
# no file path, and every pin that it names must be in the netlist.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_clock_latency set_clock_transition set_clock_groups set_clock_gating_check set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_load
  set_driving_cell set_input_transition set_case_analysis set_timing_derate set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_logic_zero set_logic_one set_units
}
set port_commands {create_clock set_input_delay set_output_delay set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path}
set constrained_ports {}
set derates {}
check sdc_flat {
  set netlist [read_text $folder/$design.v]
  set wrong {}
  set counts {}
  foreach mode $modes {
    set text [string map [list "\\\n" " "] [read_text $folder/${design}_$mode.sdc]]
    set commands 0
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set command [lindex [regexp -inline {^\S+} $line] 0]
      if {$command eq "source"} {
        lappend wrong "$mode: source"
        continue
      }
      if {$command ni $sdc_commands} {
        lappend wrong "$mode: unparsed '[string range $line 0 60]'"
        continue
      }
      if {[regexp {(^|[\s\{\[\"])(/|~|\./|\.\./)\S*|\S+\.(sdc|tcl|lib|v|spef)\M} $line path]} {
        lappend wrong "$mode: path [string trim $path]"
      }
      foreach {all name} [regexp -all -inline {get_pins \{([^\}]+)\}} $line] {
        set instance [file dirname $name]
        if {[string first "\\$instance " $netlist] < 0 && [string first " $instance " $netlist] < 0} {
          lappend wrong "$mode: pin $name not in $design.v"
        }
      }
      if {$mode eq "func" && [regexp {^set_timing_derate -(early|late) ([\d.]+)$} $line -> which factor]} {
        dict set derates $which $factor
      }
      if {$command in $port_commands} {
        foreach {all name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
          dict set constrained_ports $name $mode 1
        }
      }
      incr commands
    }
    lappend counts "$mode $commands"
  }
  if {![dict exists $derates early] || ![dict exists $derates late]} {
    lappend wrong "func: no global early and late derate"
  }
  result [expr {![llength $wrong]}] sdc_flat \
    [expr {[llength $wrong] ? [lrange $wrong 0 5] : "commands [join $counts {, }], no source, no path, every pin in the netlist"}]
}

# Read the expected pin edges and layers
# The pin placement script gives each group of ports its edge, and
# place_pins puts pins on the horizontal layer at the west and east edges
# and on the vertical layer at the north and south edges.
set pin_rules {}
check pin_rules {
  set text [string map [list "\\\n" " "] [read_text $pin_script]]
  set edges {top north bottom south left west right east}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match set_io_pin_constraint* $line]} {
      if {![regexp {\-region\s+(?:\[format\s+")?(top|bottom|left|right):} $line -> side]
          || ![regexp {\-pin_names\s+\[port_names\s+\{([^\}]+)\}\]} $line -> patterns]} {
        error "unparsed: $line"
      }
      lappend pin_rules [list $patterns [dict get $edges $side]]
    } elseif {[string match place_pins* $line]} {
      if {![regexp {\-hor_layers\s+(\S+)} $line -> horizontal_layer]
          || ![regexp {\-ver_layers\s+(\S+)} $line -> vertical_layer]} {
        error "unparsed: $line"
      }
    }
  }
  if {![llength $pin_rules] || ![info exists horizontal_layer]} {
    error "no set_io_pin_constraint or place_pins in $pin_script"
  }
  set edge_layers [dict create west $horizontal_layer east $horizontal_layer north $vertical_layer south $vertical_layer]
  result 1 pin_rules "[llength $pin_rules] groups from [file tail $pin_script], west and east on $horizontal_layer, north and south on $vertical_layer"
}

# Read the LEF
set master NULL
check lef_read {
  read_lef $tech_lef
  read_lef $lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no MACRO $design in [file tail $lef]"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  result 1 lef_read [format "%s, %.3f x %.3f um, %d pins" $design [expr {double($width) / $dbu}] \
    [expr {double($height) / $dbu}] [llength [$master getMTerms]]]
}
if {$master eq "NULL"} {
  finish
}

# Pins by edge and layer
set signal_pins {}
check pin_edges {
  set wrong {}
  set counts {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    lappend signal_pins $name
    set expected ""
    foreach rule $pin_rules {
      foreach pattern [lindex $rule 0] {
        if {[string match $pattern $name]} {
          set expected [lindex $rule 1]
        }
      }
      if {$expected ne ""} {
        break
      }
    }
    if {$expected eq ""} {
      lappend wrong "$name in no group"
      continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0} {
          set edge west
        } elseif {[$box xMax] == $width} {
          set edge east
        } elseif {[$box yMin] == 0} {
          set edge south
        } elseif {[$box yMax] == $height} {
          set edge north
        } else {
          set edge inside
        }
        if {$edge ne $expected || $layer ne [dict get $edge_layers $expected]} {
          lappend wrong "$name on $edge $layer, expected $expected [dict get $edge_layers $expected]"
        } else {
          dict incr counts $edge
        }
      }
    }
    if {!$shapes} {
      lappend wrong "$name has no shape"
    }
  }
  result [expr {[llength $signal_pins] && ![llength $wrong]}] pin_edges \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced: [lrange $wrong 0 4]" : "[llength $signal_pins] signal pins, [join [lmap {edge count} $counts {list $edge $count}] {, }]"}]
}

# Supply pins and obstructions
check supply_pins {
  set wrong {}
  set summary {}
  foreach {net_name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
      lappend wrong "no $net_name pin"
      continue
    }
    if {[$mterm getSigType] ne $type} {
      lappend wrong "$net_name is [$mterm getSigType]"
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    foreach layer {M8 M9} {
      if {![dict exists $layers $layer]} {
        lappend wrong "$net_name has no $layer shape"
      }
    }
    lappend summary "$net_name [join [lmap {layer count} $layers {list $layer $count}] {, }]"
  }
  result [expr {![llength $wrong]}] supply_pins [expr {[llength $wrong] ? $wrong : [join $summary {; }]}]
}

check obstructions {
  set layers {}
  foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend missing $layer
    }
  }
  result [expr {![llength $missing]}] obstructions \
    [expr {[llength $missing] ? "none on $missing" : "on M1 to M9"}]
}

# Wrapper with one block instance
set ports {}
check wrapper {
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {$direction ni {input output}} {
      error "$name is $direction"
    }
    dict set ports $name $direction
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set bus $name
      set bit -1
    }
    if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
      dict set buses $bus [list $direction $bit]
    }
  }
  set wrapper $scratch/handoff_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module handoff_wrapper ([join [dict keys $buses] {, }]);"
  dict for {bus value} $buses {
    lassign $value direction top
    puts $stream [expr {$top < 0 ? "  $direction $bus;" : "  $direction \[$top:0\] $bus;"}]
  }
  puts $stream "  $design u_block ("
  puts $stream [join [lmap bus [dict keys $buses] {format "    .%s(%s)" $bus $bus}] ",\n"]
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream
  result 1 wrapper "[file tail $wrapper] with [dict size $ports] ports in [dict size $buses] buses and scalars"
}

# Read the Liberty of each corner and link
set linked 0
check liberty_read {
  suppress_message STA 1212
  suppress_message ORD 2056
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $folder/${design}_$corner.lib
    read_liberty -corner $corner [dict get $driver_libs $corner]
  }
  read_verilog $wrapper
  link_design handoff_wrapper
  set wrong {}
  foreach corner $corners {
    set library [sta::find_liberty ${design}_$corner]
    if {$library eq "NULL" || [$library find_liberty_cell $design] eq "NULL"} {
      lappend wrong "no cell $design in ${design}_$corner.lib"
      continue
    }
    set cell [$library find_liberty_cell $design]
    set names {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend names [get_name [$members next]]
        }
        $members finish
      } else {
        lappend names [get_name $port]
      }
    }
    $iterator finish
    foreach name [dict keys $ports] {
      if {$name ni $names} {
        lappend wrong "$name not in ${design}_$corner.lib"
      }
    }
    foreach name $names {
      if {![dict exists $ports $name]} {
        lappend wrong "$name in ${design}_$corner.lib but not in the LEF"
      }
    }
  }
  set linked [expr {![llength $wrong]}]
  result $linked liberty_read [expr {[llength $wrong] ? [lrange $wrong 0 5] : "$corners, same [dict size $ports] pins as the LEF"}]
}
if {!$linked} {
  finish
}

# Timing arc or constraint on every port
# A port is covered by an arc of the Liberty (setup, hold, clock to output
# or clock tree) or by a clock, delay, case or exception in one of the flat
# SDC files.
set port_clocks {}
check port_coverage {
  set bare {}
  set by_sdc {}
  foreach name [dict keys $ports] {
    set pin [get_pins "u_block/$name"]
    set arcs 0
    foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
      set role [$edge role]
      if {$role eq "wire"} {
        continue
      }
      incr arcs
      if {$role in {setup hold "Reg Clk to Q"}} {
        set clock_pin [get_full_name [$edge from_pin]]
        dict set port_clocks $name [string range $clock_pin [string length u_block/] end]
      }
    }
    if {$arcs} {
      continue
    }
    if {[dict exists $constrained_ports $name]} {
      lappend by_sdc "$name ([join [dict keys [dict get $constrained_ports $name]] /])"
    } else {
      lappend bare $name
    }
  }
  result [expr {![llength $bare]}] port_coverage \
    [expr {[llength $bare] ? "no arc and no constraint: [lrange $bare 0 9]" : "[expr {[dict size $ports] - [llength $by_sdc]}] ports with an arc, constrained in the SDC only: [join $by_sdc {, }]"}]
}

# Read the sign-off budgets
# The functional entries of [[timing.port]] give each port group its budget
# outside the block (input_ns and output_ns, least and most), and
# [[timing.clock]] the period and uncertainty. Only those two tables are
# read, and a line in them that is not understood fails the check.
set port_budgets {}
set clock_limits {}
check budgets_read {
  set driver ""
  set load ""
  foreach path $limit_files {
    set table ""
    set entry {}
    foreach line [concat [split [read_text $path] \n] {[end]}] {
      set line [string trim [regsub {#.*$} $line ""]]
      if {$line eq ""} {
        continue
      }
      if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> next]} {
        if {$table eq "timing.port"} {
          lappend port_budgets $entry
        } elseif {$table eq "timing.clock"} {
          lappend clock_limits $entry
        }
        set table $next
        set entry {}
        continue
      }
      if {$table ni {timing.port timing.clock}} {
        continue
      }
      if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
        error "unparsed in [file tail $path] \[\[$table\]\]: $line"
      }
      if {[regexp {^\[(.*)\]$} $value -> items]} {
        set value [lmap item [split $items ,] {string trim [string trim $item] \"}]
      } elseif {[regexp {^"(.*)"$} $value -> text]} {
        set value $text
      } elseif {![string is double -strict $value] && $value ni {true false}} {
        error "unparsed value in [file tail $path]: $line"
      }
      dict set entry $key $value
    }
  }
  foreach entry $port_budgets {
    if {[dict exists $entry driver]} {
      set driver [dict get $entry driver]
    }
    if {[dict exists $entry load_ff]} {
      set load [dict get $entry load_ff]
    }
  }
  if {$driver eq "" || $load eq ""} {
    error "no port driver or load in the limits"
  }
  set functional [lmap entry $port_budgets {
    if {([dict exists $entry modes] && "func" ni [dict get $entry modes]) || ![dict exists $entry input_ns]} continue
    set entry
  }]
  result [expr {[llength $functional] > 0}] budgets_read \
    "[llength $functional] functional port groups, [llength $clock_limits] clock entries, driver $driver, load $load fF"
}
if {$failed} {
  finish
}

# Return the functional budget of a port: {input_min input_max output_min output_max}
proc port_budget {name} {
  global port_budgets
  foreach entry $port_budgets {
    if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} {
      continue
    }
    if {![dict exists $entry input_ns]} {
      continue
    }
    foreach pattern [dict get $entry name] {
      if {[string match $pattern $name]} {
        return [concat [dict get $entry input_ns] [dict get $entry output_ns]]
      }
    }
  }
  return {}
}

# Return {period hold_uncertainty setup_uncertainty} of a clock in func
proc clock_limit {name} {
  global clock_limits
  foreach entry $clock_limits {
    if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} {
      continue
    }
    if {$name in [dict get $entry name]} {
      return [concat [dict get $entry period_ns] [dict get $entry uncertainty_ns]]
    }
  }
  error "no func entry for clock $name in the limits"
}

# Read the mean register arrivals
# views.tcl writes each clock's mean arrival at the registers into the
# comment of each Liberty file, since the budgets count from it.
set arrivals {}
check arrivals {
  foreach corner $corners {
    set text [read_text $folder/${design}_$corner.lib]
    if {![regexp {comment\s*:\s*"mean clock arrival at the registers: ([^"]*)";} $text -> listed]} {
      error "no mean clock arrival in the comment of ${design}_$corner.lib"
    }
    foreach clock [lsort -unique [dict values $port_clocks]] {
      if {![regexp "(?:^|, )$clock (\[\\d.\]+) ps" $listed -> value]} {
        error "no mean arrival of $clock in ${design}_$corner.lib"
      }
      dict set arrivals $corner $clock $value
    }
  }
  result 1 arrivals [join [lmap corner $corners {format "%s %s" $corner [join [dict get $arrivals $corner] " "]}] "; "]
}

# Port budgets
# The rule: in the wrapper, with each clock propagated from its port (the
# Liberty arcs count from the block's clock pins), every port of a group
# must meet setup and hold at SS, TT and FF when the outside takes exactly
# the group's budget from the mean register arrival L of its clock. The
# outside register sees L late-derated where that is worse and
# early-derated where that is worse, with the global derates of the func
# SDC, as the flat constraints have it. Inputs get L late plus the larger
# budget value as -max and L early plus the smaller as -min. Outputs get
# the larger value minus L early as -max and the smaller minus L late as
# -min. Clock uncertainty, driver and load are the limits' own.
check budget_setup {
  if {![dict size $arrivals]} {
    error "no mean arrivals"
  }
  foreach clock [lsort -unique [dict values $port_clocks]] {
    lassign [clock_limit $clock] period hold_margin setup_margin
    create_clock -name $clock -period [expr {$period * 1000}] [get_ports $clock]
    set_propagated_clock [get_clocks $clock]
    set_clock_uncertainty -setup [expr {$setup_margin * 1000}] [get_clocks $clock]
    set_clock_uncertainty -hold [expr {$hold_margin * 1000}] [get_clocks $clock]
  }

  # Derate the block's arcs as sign-off derates its cells
  # The views carry no on-chip variation, and without it their inputs read
  # 14 to 70 ps better than flat timing.
  set_timing_derate -early [dict get $derates early]
  set_timing_derate -late [dict get $derates late]

  set timed {}
  set unbudgeted {}
  foreach {name direction} $ports {
    if {![dict exists $port_clocks $name]} {
      continue
    }
    set budget [port_budget $name]
    if {![llength $budget]} {
      lappend unbudgeted $name
      continue
    }
    if {$direction eq "input"} {
      set_driving_cell -lib_cell $driver [get_ports $name]
    } else {
      set_load $load [get_ports $name]
    }
    dict set timed $name [list $direction [dict get $port_clocks $name] {*}[lmap value $budget {expr {$value * 1000}}]]
  }
  result [expr {[dict size $timed] > 0}] budget_setup \
    "[dict size $timed] ports timed against their budgets; no budget (clock, reset): [join $unbudgeted {, }]"
}

if {$failed} {
  finish
}

# Set the outside delays of one corner
proc set_budgets {corner} {
  global timed arrivals derates
  dict for {name value} $timed {
    lassign $value direction clock input_min input_max output_min output_max
    set mean [dict get $arrivals $corner $clock]
    set early [expr {$mean * [dict get $derates early]}]
    set late [expr {$mean * [dict get $derates late]}]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$late + $input_max}] [get_ports $name]
      set_input_delay -clock $clock -min [expr {$early + $input_min}] [get_ports $name]
    } else {
      set_output_delay -clock $clock -max [expr {$output_max - $early}] [get_ports $name]
      set_output_delay -clock $clock -min [expr {$output_min - $late}] [get_ports $name]
    }
  }
}

foreach corner $corners {
  if {[catch {set_budgets $corner} message]} {
    result 0 "budget_$corner" "could not set the delays: $message"
    continue
  }
  foreach side {max min} {
    set kind [dict get {max setup min hold} $side]
    check "budget_${corner}_$kind" {
      set worst ""
      set missing {}
      set misses {}
      set groups {}
      dict for {name value} $timed {
        if {[lindex $value 0] eq "input"} {
          set paths [sta::find_timing_paths -from [get_ports $name] -path_delay $side -corner $corner \
            -group_path_count 1 -endpoint_path_count 1]
        } else {
          set paths [sta::find_timing_paths -to [get_ports $name] -path_delay $side -corner $corner \
            -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $paths]} {
          lappend missing $name
          continue
        }
        set slack [[lindex $paths 0] slack]
        set group [lindex [split $name _] 0]
        if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
          dict set groups $group [list $slack $name]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $name]
        }
        if {$slack < 0} {
          lappend misses "$name [format_ps $slack] ps"
        }
      }
      set detail [join [lmap {group value} $groups {format "%s %s" $group [format_ps [lindex $value 0]]}] ", "]
      if {[llength $misses]} {
        result 0 "budget_${corner}_$kind" "[llength $misses] ports miss: [lrange $misses 0 4]"
      } elseif {[llength $missing]} {
        result 0 "budget_${corner}_$kind" "no $kind path from or to [lrange $missing 0 4]"
      } else {
        result 1 "budget_${corner}_$kind" "worst [format_ps [lindex $worst 0]] ps at [lindex $worst 1]; by group (ps): $detail"
      }
    }
  }
}

finish
