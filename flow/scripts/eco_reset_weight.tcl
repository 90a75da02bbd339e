# Reset-and-weight ECO on the ghost-status database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 8_ghost_status_base.odb 8_ghost_status_base.sdc
source $::env(TNR_SCRIPTS)/stage_summary.tcl
source $::env(TNR_SCRIPTS)/scan_common.tcl
source $::env(TNR_SCRIPTS)/eco_route.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_clock [clock seconds]
proc eco_lap {part} {
  set now [clock seconds]
  puts [format "eco_reset_weight: %s took %d s" $part [expr {$now - $::eco_clock}]]
  set ::eco_clock $now
}

# Read the start parasitics
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/8_ghost_status_base.spef
}
tnr_stage_summary $::env(REPORTS_DIR)/9_reset_weight_before.rpt {}

# Names with brackets are stored escaped, as the flow's netlist reader leaves them.
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc start_inst {name master_pattern} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco_reset_weight: cell $name is not in the start database"
  }
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    error "eco_reset_weight: cell $name is a [[$inst getMaster] getName], not $master_pattern"
  }
  return $inst
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_xy $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the chains
# Each chain is followed back from scan_out through buffers, inverters and
# the lockup latch. Returns {chain {registers from scan_in to scan_out}}.
proc chain_registers {block} {
  set chains {}
  set ::chain_latches {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set registers {}
    for {set step 0} {$step < 5000} {incr step} {
      set driver [scan_net_driver $net]
      if {$driver eq "NULL"} {
        error "eco_reset_weight: chain $chain is open at [$net getName]"
      }
      if {[string match *dbBTerm* $driver]} {
        break
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[scan_is_flop $master_name]} {
        set registers [linsert $registers 0 $inst]
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match DLL* $master_name]} {
        dict incr ::chain_latches $chain
        set net [[$inst findITerm D] getNet]
      } elseif {[scan_is_buffer $master_name]} {
        set net [[$inst findITerm A] getNet]
      } else {
        error "eco_reset_weight: chain $chain passes through $master_name [$inst getName]"
      }
    }
    dict set chains $chain $registers
  }
  return $chains
}

proc report_chains {block} {
  set lengths {}
  dict for {chain registers} [chain_registers $block] {
    set pclk 0
    foreach register $registers {
      if {[scan_clock_port [$register findITerm CLK]] eq "pclk"} {
        incr pclk
      }
    }
    set clk_count [expr {[llength $registers] - $pclk}]
    lappend lengths [llength $registers]
    set latches [expr {[dict exists $::chain_latches $chain] ? [dict get $::chain_latches $chain] : 0}]
    puts [format "scan_stitch: chain %d  %5d registers (pclk %d, clk %d, lockup latches %d)" \
      $chain [llength $registers] $pclk $clk_count $latches]
  }
  puts "scan_stitch: 8 chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  return $lengths
}

set chains [chain_registers $block]
dict for {chain registers} $chains {
  puts "eco_reset_weight: start chain $chain [llength $registers] registers"
}

# Cells and nets of the start that the change reads
# The select term of the access registers is the only reader of apb_sel, so
# gating the port's net with the inverted shadow_reset gives the patched
# respond exactly. Every flip-flop is an SDFH with only QN, whose D takes the
# true next state. Equivalence with the patched synthesis proves the result.
set select_net [[$block findBTerm apb_sel] getNet]
set select_loads [net_loads $select_net]
if {[llength $select_loads] == 1 && [string match BUF* [[[[lindex $select_loads 0] getInst] getMaster] getName]]} {
  set select_net [[[[lindex $select_loads 0] getInst] findITerm Y] getNet]
  set select_loads [net_loads $select_net]
}
if {![llength $select_loads]} {
  error "eco_reset_weight: [$select_net getName] has no load"
}
set shadow_reset [start_inst "u_registers.shadow_reset\$_DFF_P_" SDFH*]
set shadow_reset_n [[$shadow_reset findITerm QN] getNet]
puts "eco_reset_weight: apb_sel reaches [llength $select_loads] loads on [$select_net getName],\
  shadow_reset inverted on [$shadow_reset_n getName]"

set weight_registers {}
set weight_next {}
for {set bit 0} {$bit < 7} {incr bit} {
  set register [start_inst "u_pipeline.blend_weight\[$bit\]\$_SDFF_PP0_" SDFH*]
  lappend weight_registers $register
  lappend weight_next [[$register findITerm D] getNet]
}

# Follow every edit in the incremental global route
global_route -start_incremental

set new_cells {}
proc new_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco_reset_weight: cannot create $name ($master)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [escaped $name]]
  if {$net eq "NULL"} {
    error "eco_reset_weight: cannot create net $name"
  }
  return $net
}

# Gate the select with the inverted shadow_reset
# A transfer then waits until the cycle after the shadow bank is cleared.
lassign [centre [lmap iterm $select_loads {$iterm getInst}]] gate_x gate_y
set select_gate [new_cell eco_apb_select_gate AND2x2_ASAP7_75t_R $gate_x $gate_y]
set select_open [new_net eco_apb_select_open]
foreach iterm $select_loads {
  $iterm disconnect
  $iterm connect $select_open
}
[$select_gate findITerm A] connect $select_net
[$select_gate findITerm B] connect $shadow_reset_n
[$select_gate findITerm Y] connect $select_open
set changed [list $select_net $shadow_reset_n]

# Clamp the weight at 63
# The old next state is at most 64, so bit 6 set means exactly 64, and
# OR-ing bit 6 into bits 0 to 5 gives 63.
set top_next [lindex $weight_next 6]
for {set bit 0} {$bit < 6} {incr bit} {
  set register [lindex $weight_registers $bit]
  lassign [inst_xy $register] x y
  set clamp [new_cell "eco_blend_weight_clamp_$bit" OR2x2_ASAP7_75t_R $x $y]
  set clamped [new_net "eco_blend_weight_next_$bit"]
  [$register findITerm D] disconnect
  [$register findITerm D] connect $clamped
  [$clamp findITerm A] connect [lindex $weight_next $bit]
  [$clamp findITerm B] connect $top_next
  [$clamp findITerm Y] connect $clamped
  lappend changed [lindex $weight_next $bit]
}
lappend changed $top_next

# Tie the weight's top bit low
# The patched next state of bit 6 is 0 for every input, though synthesis
# keeps its gates and both flip-flops, so its D is tied and the old term
# feeds only the clamp above.
set top_register [lindex $weight_registers 6]
lassign [inst_xy $top_register] tie_x tie_y
set tie [new_cell eco_blend_weight_top_tie TIELOx1_ASAP7_75t_R $tie_x $tie_y]
set top_low [new_net eco_blend_weight_next_6]
[$top_register findITerm D] disconnect
[$top_register findITerm D] connect $top_low
[$tie findITerm L] connect $top_low
eco_lap "netlist change"

# Place the new cells in free sites
# Every cell of the start is locked while the placer legalises the new ones.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco_reset_weight: placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect
eco_lap "placement"

# Route the new and changed nets
set nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
foreach net $changed {
  if {![$net isSpecial]} {
    dict set nets $net 1
  }
}

# Route again the nets whose wires cross the new cells
# A wire on a layer of a new cell's pin or obstruction, within the kit's
# longest rule of it, would short or break a rule.
set blocked [eco_route_blocked_nets $block $new_cells]
foreach net $blocked {
  dict set nets $net 1
}
puts "eco_reset_weight: [llength $blocked] routed nets cross the new cells"
puts "eco_reset_weight: [dict size $nets] nets to route"
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_reset_weight.rpt
eco_lap "global route"

# Route against held wires: round 1
# Every other routed net is held as a special net, so no wire of the start
# moves. The router's check here and sign-off's routing check in the next
# step (eco_rounds.sh) judge the whole block, and a marker either finds is
# repaired in a route session of its own (eco_repair.tcl).
set route_nets [dict keys $nets]
eco_route_write_nets $::env(RESULTS_DIR)/9_reset_weight_nets.txt $route_nets
eco_route_held $block $route_nets {} $::env(REPORTS_DIR)/9_reset_weight_route_1.rpt
eco_lap "route round 1"
set new [eco_route_new_markers $block $::env(REPORTS_DIR)/9_reset_weight_check_0.rpt \
  $::env(REPORTS_DIR)/9_reset_weight_check_1.rpt]
eco_route_write_markers $::env(REPORTS_DIR)/9_reset_weight_markers_1.txt $new
puts "eco_reset_weight: round 1, [llength $new] new router-check markers"
eco_lap "check round 1"

# Report the chains as the stitch step does
report_chains $block

# Write the routed database of round 1 and the figures of the summary
orfs_write_db $::env(RESULTS_DIR)/9_reset_weight_route_1.odb
set stream [open $::env(RESULTS_DIR)/9_reset_weight_figures.txt w]
puts $stream "cells added [llength $new_cells]"
puts $stream "nets routed [dict size $nets]"
close $stream
eco_lap "writing"
