# Routed ECO, second step: threshold-voltage swaps only
#
# Routing can leave a few setup misses of some ps and a late port register
# (run F2: -10.2 ps on three endpoints, one port register +45.8 ps).
# A cell of the same function and drive in another threshold flavour has the
# same outline and pins (ASAP7 _R, _L and _SL), so swapping it needs no new
# placement or wires, and the parasitics stay valid. Each round takes the
# worst setup paths at SS, swaps their combinational cells one flavour faster
# (R to L, L to SL), and times again. A swap that leaves hold below the ECO's
# hold margin at either corner is undone. The database is written back as
# 7_eco.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 7_eco.sdc
source $::env(TNR_SCRIPTS)/stage_summary.tcl
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/7_eco.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(TNR_ECO_SETUP_TARGET_PS)
set hold_floor $::env(TNR_ECO_HOLD_MARGIN_PS)

# Return the next faster flavour of a master, or NULL
proc faster_master {db master_name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master_name -> stem]} {
    return [$db findMaster ${stem}L]
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} {
    return [$db findMaster ${stem}SL]
  }
  return NULL
}

# Port registers more than TNR_ECO_PORT_LIMIT_PS after the mean clk arrival
# (run F2: u_core_reset.stage1 +45.8 ps at SS, alone at the west edge on a
# small leaf) get their leaf buffer and that buffer's driver swapped one
# flavour faster, which moves the leaf earlier without new wires.
source $::env(TNR_SCRIPTS)/scan_common.tcl
source $::env(TNR_SCRIPTS)/clock_report.tcl
proc eco_port_clock_swaps {db limit hold_floor} {
  set block [ord::get_db_block]
  set port_pins [dict keys [dict get [port_register_pins] clk]]
  set register_pins [clock_register_pins clk]
  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $register_pins]}]
  set clock_swaps {}
  foreach pin_name $port_pins {
    set offset [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $mean}]
    if {$offset <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    for {set level 0} {$level < 2} {incr level} {
      set driver [scan_net_driver $net]
      if {$driver eq "NULL" || [string match *BTerm* $driver]} {
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        break
      }
      set faster [faster_master $db [$master getName]]
      if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth] && ![dict exists $clock_swaps [$inst getName]]} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $faster
        $inst setDoNotTouch $held
        dict set clock_swaps [$inst getName] $master
      }
      set net [[$inst findITerm A] getNet]
    }
    puts [format "eco_vt: %s %+.1f ps from the mean, now %+.1f ps" $pin_name $offset [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $mean}]]
  }
  if {[dict size $clock_swaps]} {
    set hold [expr {min([scene_slack slow min], [scene_slack fast min])}]
    if {$hold < $hold_floor} {
      dict for {name master} $clock_swaps {
        set inst [$block findInst $name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
      }
      puts [format "eco_vt: clock swaps undone, hold would fall to %.1f ps" $hold]
    } else {
      puts "eco_vt: [dict size $clock_swaps] clock buffers swapped: [dict keys $clock_swaps]"
    }
  }
}
eco_port_clock_swaps $db $::env(TNR_ECO_PORT_LIMIT_PS) $hold_floor

set swaps 0
for {set round 0} {$round < 8} {incr round} {
  set setup [scene_slack slow max]
  set hold [expr {min([scene_slack slow min], [scene_slack fast min])}]
  puts [format "eco_vt: round %d, setup %.1f ps at SS, hold %.1f ps" $round $setup $hold]
  if {$setup >= $target} {
    break
  }
  set round_swaps {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $target -scenes slow] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set faster [faster_master $db [$master getName]]
      if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
        continue
      }
      $inst swapMaster $faster
      lappend round_swaps [list $inst $master]
    }
  }
  if {![llength $round_swaps]} {
    puts "eco_vt: no cell left to swap on the failing paths"
    break
  }

  # Undo the round's swaps if hold fell below the floor
  set hold [expr {min([scene_slack slow min], [scene_slack fast min])}]
  if {$hold < $hold_floor} {
    foreach swap $round_swaps {
      lassign $swap inst master
      $inst swapMaster $master
    }
    puts [format "eco_vt: round %d undone, hold would fall to %.1f ps" $round $hold]
    break
  }
  incr swaps [llength $round_swaps]
}
puts [format "eco_vt: %d cells swapped, setup %.1f ps at SS, hold %.1f ps" $swaps [scene_slack slow max] [expr {min([scene_slack slow min], [scene_slack fast min])}]]

# Give each net that shares its name with a cell a name of its own (the
# first step does this too), because a SPEF reader takes the net's node
# NAME:N for pin N of that cell and Yosys refuses the netlist
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set name [$net getName]
    $net rename "${name}_net"
    puts "eco_vt: net $name renamed ${name}_net"
  }
}

# Write the final files back
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/7_eco.spef
}
tnr_stage_summary $::env(REPORTS_DIR)/7_eco_summary.rpt {}
