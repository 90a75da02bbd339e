# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Start from the routed design, or from the ECO's own result when only the
# nets that the router check named are routed again
set reroute_file ""
if {[info exists ::env(TNR_ECO_REROUTE_FILE)]} {
  set reroute_file $::env(TNR_ECO_REROUTE_FILE)
}
if {$reroute_file eq ""} {
  load_design 6_final.odb 6_final.sdc
} else {
  load_design 7_eco.odb 7_eco.sdc
}
source $::env(TNR_SCRIPTS)/stage_summary.tcl
source $::env(TNR_SCRIPTS)/scan_common.tcl
source $::env(TNR_SCRIPTS)/clock_report.tcl
set_propagated_clock [all_clocks]

# Print the wall time of each part
set eco_clock [clock seconds]
proc eco_lap {part} {
  set now [clock seconds]
  puts [format "eco: %s took %d s" $part [expr {$now - $::eco_clock}]]
  set ::eco_clock $now
}

# Move the leaf of a late port register one level up its tree
# A port register must lie within 5% of the period (44.45 ps) of the mean
# clock arrival at every corner. A register alone at the block's edge can
# sit on a small leaf fed by a long wire (run F2: u_core_reset.stage1, first
# flop of chain 4, +45.8 ps at SS after extraction). Its leaf buffer then
# takes its input from the net that feeds its parent buffer instead, which
# skips one buffer of the same tree, gate and polarity. Only a leaf of at
# most eight register pins moves. Returns the nets that need new wires.
proc eco_port_leaves {clock limit} {
  set ports [dict keys [dict get [port_register_pins] $clock]]
  set pins [clock_register_pins $clock]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set nets {}
  set seen {}
  foreach pin_name $ports {
    set offset [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $mean}]
    if {$offset <= $limit} {
      continue
    }
    set leaf [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {[dict exists $seen [$leaf getName]]} {
      continue
    }
    dict set seen [$leaf getName] 1
    set driver [scan_net_driver $leaf]
    if {$driver eq "NULL" || [string match *BTerm* $driver]} {
      continue
    }
    set leaf_buffer [$driver getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    set pure [expr {[llength [$leaf getITerms]] <= 9}]
    foreach iterm [$leaf getITerms] {
      if {[$iterm getInst] ne $leaf_buffer && [scan_is_buffer [[[$iterm getInst] getMaster] getName]]} {
        set pure 0
      }
    }
    set input [$leaf_buffer findITerm A]
    set parent [$input getNet]
    set parent_driver [scan_net_driver $parent]
    if {!$pure || $parent_driver eq "NULL" || [string match *BTerm* $parent_driver]} {
      continue
    }
    set parent_buffer [$parent_driver getInst]
    if {![string match BUF* [[$parent_buffer getMaster] getName]]} {
      continue
    }
    set grandparent [[$parent_buffer findITerm A] getNet]
    set held [$leaf_buffer isDoNotTouch]
    $leaf_buffer setDoNotTouch 0
    $input disconnect
    $input connect $grandparent
    $leaf_buffer setDoNotTouch $held
    lappend nets $parent $grandparent
    puts [format "eco: %s %+.1f ps from the mean, leaf %s moved from %s to %s" \
      $pin_name $offset [$leaf_buffer getName] [$parent getName] [$grandparent getName]]
  }
  return $nets
}

# Hold every routed net outside the reroute set as a special net
# The router takes every routed net as work and opens each window of the die
# for it (run E2: 27 minutes for the first pass). Special nets are fixed
# shapes to it, and their pins get no pin access. A held wire is copied into
# special boxes and detached, because the router's write-back destroys the
# wire of every net, and its guides are set aside, because the router stops
# on them (DRT-0218). Returns a dict of held net to {wire guides}.
proc eco_hold_nets {block reroute margin} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]

  # Find the area around each rerouted net
  # The router misses spacing rules against held shapes: a rerouted M2 wire
  # came within the corner spacing of a held one with no marker from the
  # router (run E4, one Corner_Spacing/M2 marker at sign-off). Nets whose
  # guides come within the margin of a rerouted net's guides stay routed
  # nets, so the router checks the new wires against them and can move them.
  # Each guide gives its own area, binned on a 10 um grid, so that a long
  # clock net frees only its neighbours and not every net in its bounding
  # box (run E6: 24,548 nets free and 30 minutes of routing).
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach net [dict keys $reroute] {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set area [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
        [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
      foreach key [eco_bins $area $bin] {
        dict lappend bins $key $area
      }
    }
  }

  set held {}
  set near 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $reroute $net]} {
      continue
    }
    set inside 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set x_min [$rect xMin]
      set y_min [$rect yMin]
      set x_max [$rect xMax]
      set y_max [$rect yMax]
      foreach key [eco_bins [list $x_min $y_min $x_max $y_max] $bin] {
        if {![dict exists $bins $key]} {
          continue
        }
        foreach area [dict get $bins $key] {
          lassign $area area_x_min area_y_min area_x_max area_y_max
          if {$x_min <= $area_x_max && $x_max >= $area_x_min && $y_min <= $area_y_max && $y_max >= $area_y_min} {
            set inside 1
            break
          }
        }
        if {$inside} {
          break
        }
      }
      if {$inside} {
        break
      }
    }
    if {$inside} {
      incr near
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }

    # Copy the shapes at their drawn size
    # The router extends a special box of shape type NONE by half its width
    # at each end, so the boxes are marked COREWIRE to keep them exact.
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special_wire $via $x $y COREWIRE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
        }
      }
    }

    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held $net [list $wire $guides]
  }
  puts "eco: $near routed nets near the rerouted ones left free"
  return $held
}

# Return the keys of the grid bins that a box touches
proc eco_bins {box bin} {
  lassign $box x_min y_min x_max y_max
  set keys {}
  for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
    for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
      lappend keys $x,$y
    }
  }
  return $keys
}

# Give a held net back its wire and guides
proc eco_release_net {net wire guides} {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer \
      [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

# Route the nets that lost their wires, with the others held
proc eco_route {block nets label} {
  # Hold the other nets
  set held [eco_hold_nets $block $nets [expr {round(2.0 * [$block getDbUnitsPerMicron])}]]
  puts "eco: [dict size $held] routed nets held as special nets"

  # Drop the stored access points
  # The router's write-back crashes in dbITerm::setAccessPoint on held pins
  # that still carry access points from the full route.
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  eco_lap "holding nets"
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc_$label.rpt -verbose 1]

  # Route, and clear a pin that the router finds without access (DRT-1231).
  # It stopped so on routed blocks, at pins that the ECO never touched: the
  # nets on that pin's cell are released and lose their wires, and the route
  # runs again. After five such rounds every signal net is rerouted from its
  # guide.
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    if {![regexp {DRT-1231\]? Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    if {$attempt < 5} {
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin_name, which is not in the block"
      }
      set cleared 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[dict exists $held $net]} {
          eco_release_net $net {*}[dict get $held $net]
          dict unset held $net
        }
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      puts "eco: DRT-1231 at $pin_name, $cleared nets of [$inst getName] rerouted"
    } else {
      puts "eco: DRT-1231 at $pin_name after five rounds, rerouting every signal net"
      dict for {net saved} $held {
        eco_release_net $net {*}$saved
      }
      set held {}
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route {*}$route_args
      break
    }
  }
  puts "eco: [detailed_route_num_drvs] router markers"
  eco_lap "detailed route"

  # Release the held nets
  dict for {net saved} $held {
    eco_release_net $net {*}$saved
  }
  eco_lap "releasing nets"
}

set block [ord::get_db_block]
if {$reroute_file ne ""} {
  # Route the named nets again
  set nets {}
  set stream [open $reroute_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco: $name in $reroute_file is not a signal net of the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set nets $net 1
  }
  close $stream
  puts "eco: [dict size $nets] nets from $reroute_file to reroute"
  if {![dict size $nets]} {
    error "eco: $reroute_file names no net"
  }
  eco_route $block $nets repair
} else {
  # Read parasitics, signoff's where a run left them
  foreach {scene signoff_corner} {slow SS fast FF} {
    set spef $::env(TNR_ECO_SPEF_DIR)/$signoff_corner.spef
    if {![file exists $spef]} {
      set spef $::env(RESULTS_DIR)/6_final.spef
    }
    puts "eco: $scene parasitics from $spef"
    read_spef -corner $scene $spef
  }
  tnr_stage_summary $::env(REPORTS_DIR)/7_eco_before.rpt {}
  eco_lap "reading parasitics"

  # Find what violates
  set setup [expr {min([scene_slack slow max], [scene_slack fast max])}]
  set hold [expr {min([scene_slack slow min], [scene_slack fast min])}]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup $hold $slew $capacitance]

  set block [ord::get_db_block]
  set clock_nets [eco_port_leaves clk $::env(TNR_ECO_PORT_LIMIT_PS)]
  if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0 && ![llength $clock_nets]} {
    puts "eco: nothing violates, the routed design is written unchanged"
  } else {
    # Record the cells as they stand
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair on the routed parasitics
    # The earlier stages keep margins for routing to spend. Here the wires are
    # final, so repair aims at the limits themselves and a few ps of hold, and
    # touches as few nets as it can, but takes every failing endpoint.
    set ::env(SLEW_MARGIN) 0
    set ::env(CAP_MARGIN) 0
    set ::env(HOLD_SLACK_MARGIN) $::env(TNR_ECO_HOLD_MARGIN_PS)
    set ::env(TNS_END_PERCENT) 100
    remove_fillers
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design_helper
    repair_timing_helper
    eco_lap "repair"

    # Place only new and resized cells
    set touched {}
    set added 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
      } else {
        lappend touched $inst
        if {![dict exists $before $name]} {
          incr added
        }
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
      }
    }
    puts "eco: [llength $touched] cells added or resized ($added added)"
    eco_lap "placement"

    # Reroute the nets of the touched cells
    set nets {}
    foreach net $clock_nets {
      dict set nets $net 1
    }
    foreach inst $touched {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $net 1
        }
      }
    }
    foreach net [dict keys $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: [dict size $nets] nets to reroute"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    eco_lap "global route"

    eco_route $block $nets route

    # Fill and connect
    filler_placement $::env(FILL_CELLS)
    global_connect
  }
}

# Give each net that shares its name with a cell a name of its own, because
# a SPEF reader takes the net's node NAME:N for pin N of that cell
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set name [$net getName]
    $net rename "${name}_net"
    puts "eco: net $name renamed ${name}_net"
  }
}

# Write the final files
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/7_eco.sdc
eco_lap "writing"

# Extract the final parasitics
# Extraction drops the router's patches, so it comes after the writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/7_eco.spef
}
eco_lap "extraction"
tnr_stage_summary $::env(REPORTS_DIR)/7_eco_summary.rpt {}
