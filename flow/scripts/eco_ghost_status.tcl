# Ghost-status ECO on the routed base database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_base.odb 7_eco_base.sdc
source $::env(TNR_SCRIPTS)/stage_summary.tcl
source $::env(TNR_SCRIPTS)/scan_common.tcl
source $::env(TNR_SCRIPTS)/eco_route.tcl
source $::env(TNR_SCRIPTS)/clock_report.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_clock [clock seconds]
proc eco_lap {part} {
  set now [clock seconds]
  puts [format "eco_ghost: %s took %d s" $part [expr {$now - $::eco_clock}]]
  set ::eco_clock $now
}

# Read the base parasitics
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/7_eco_base.spef
}
tnr_stage_summary $::env(REPORTS_DIR)/8_ghost_status_before.rpt {}

# Return a net of the base, checking the master of its driver
proc base_net {name master} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_ghost: net $name is not in the base database"
  }
  set driver [scan_net_driver $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver] || [[[$driver getInst] getMaster] getName] ne $master} {
    error "eco_ghost: net $name is not driven by $master"
  }
  return $net
}

# Names with brackets are stored escaped, as the flow's netlist reader leaves them.
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc base_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco_ghost: cell $name is not in the base database"
  }
  return $inst
}

# Nets of the base that the change reads
# They were found by their function in the base netlist. Every ghost[i]
# next state is OA21(A1 = bit 16 of the sum, A2 = sum bit i, B = no clamp
# to 0 and no reset), and the STATUS word decode and the read load are the
# ones that bits 0 and 1 of the read data use. Equivalence with the patched
# synthesis proves the result.
set sum_bit16   [base_net _44803_ XNOR2x2_ASAP7_75t_SL]
set no_clamp    [base_net net6203 BUFx3_ASAP7_75t_L]
set core_run    [base_net net6978 BUFx5_ASAP7_75t_L]
set hit_status  [base_net _42976_ NOR2x1_ASAP7_75t_R]
set read_load   [base_net net6542 BUFx2_ASAP7_75t_L]
foreach bit {0 5 10 15} {
  set ghost [base_inst "u_pipeline.u_ghost_state.ghost\[$bit\]\$_SDFF_PP0_"]
  set next [[scan_net_driver [[$ghost findITerm D] getNet]] getInst]
  if {[[$next findITerm A1] getNet] ne $sum_bit16 || [[$next findITerm B] getNet] ne $no_clamp} {
    error "eco_ghost: ghost\[$bit\] does not select its clamp on $sum_bit16 and $no_clamp"
  }
}
set read_register [base_inst "u_registers.apb_rdata\[2\]\$_SDFF_PN0_"]
set read_next [[$read_register findITerm D] getNet]

# Pick the leaf of the integrator's gated clock nearest the mean clk arrival
# The gate's leaves carry only the integrator, so the flag sees every update
# and nothing else. A leaf near the mean moves neither the skew nor a port
# register.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $pin late]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "eco_ghost: no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

proc leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
    }
  }
  return $pins
}

set clk_mean [mean_arrival [clock_register_pins clk]]
set gate [base_inst u_pipeline.u_ghost_state.u_integrator_gate.u_icg]
set gated_root [[$gate findITerm GCLK] getNet]
set flag_leaf NULL
set best 1e9
set pending [list $gated_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$buffer getMaster] getName]]} {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  set pins [leaf_pins $net]
  if {![llength $pins]} {
    continue
  }
  set arrival [mean_arrival $pins]
  puts [format "eco_ghost: leaf %s, %d sinks, mean arrival %.1f ps (clk mean %.1f ps)" \
    [$net getName] [llength $pins] $arrival $clk_mean]
  if {abs($arrival - $clk_mean) < $best} {
    set best [expr {abs($arrival - $clk_mean)}]
    set flag_leaf $net
  }
}
if {$flag_leaf eq "NULL"} {
  error "eco_ghost: the integrator's gate has no leaf buffer"
}
set status_leaf [[[base_inst "u_registers.status_bit\[0\].u_status_sync.stage1\$_DFF_P_"] findITerm CLK] getNet]
puts "eco_ghost: flag on [$flag_leaf getName], synchroniser on [$status_leaf getName]"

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
        error "eco_ghost: chain $chain is open at [$net getName]"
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
        error "eco_ghost: chain $chain passes through $master_name [$inst getName]"
      }
    }
    dict set chains $chain $registers
  }
  return $chains
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains [chain_registers $block]
dict for {chain registers} $chains {
  puts "eco_ghost: base chain $chain [llength $registers] registers"
}

# Follow every edit in the incremental global route
global_route -start_incremental

# Create the cells
# Every flip-flop is an SDFH scan flip-flop with only QN, as the flow's swap
# leaves them, and an inverter gives the true output where logic reads it.
set new_cells {}
proc new_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco_ghost: cannot create $name ($master)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [escaped $name]]
  if {$net eq "NULL"} {
    error "eco_ghost: cannot create net $name"
  }
  return $net
}

# Place each group at the centre of the cells it joins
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

set ghost_cells {}
foreach iterm [$sum_bit16 getITerms] {
  lappend ghost_cells [$iterm getInst]
}
lassign [centre $ghost_cells] flag_x flag_y
set status_cells [list [base_inst "u_registers.status_bit\[0\].u_status_sync.stage1\$_DFF_P_"] \
  [base_inst "u_registers.status_bit\[1\].u_status_sync.stage1\$_DFF_P_"]]
lassign [centre $status_cells] sync_x sync_y
lassign [centre [list $read_register [[scan_net_driver $read_next] getInst]]] read_x read_y

set flag [new_cell "u_pipeline.u_ghost_state.saturated\$_SDFFE_PN0P_" SDFHx1_ASAP7_75t_R $flag_x $flag_y]
set flag_out [new_cell eco_ghost_saturated_inverter INVx2_ASAP7_75t_R $flag_x $flag_y]
set flag_next [new_cell eco_ghost_saturated_next AO22x1_ASAP7_75t_R $flag_x $flag_y]
set stage1 [new_cell "u_registers.status_bit\[2\].u_status_sync.stage1\$_DFF_P_" SDFHx1_ASAP7_75t_R $sync_x $sync_y]
set stage1_out [new_cell eco_status_stage1_inverter INVx1_ASAP7_75t_R $sync_x $sync_y]
set stage2 [new_cell "u_registers.status_bit\[2\].u_status_sync.data_out\$_DFF_P_" SDFHx1_ASAP7_75t_R $sync_x $sync_y]
set stage2_out [new_cell eco_status_synced_inverter INVx1_ASAP7_75t_R $sync_x $sync_y]
set read_term [new_cell eco_read_status_bit2 AO31x2_ASAP7_75t_R $read_x $read_y]

# Connect the saturation flag
# D = (flag & ~reset) | (bit 16 of the sum & no clamp to 0 & ~reset)
set ghost_saturated [new_net ghost_saturated]
set flag_qn [new_net eco_ghost_saturated_qn]
set flag_d [new_net eco_ghost_saturated_d]
[$flag findITerm CLK] connect $flag_leaf
[$flag findITerm D] connect $flag_d
[$flag findITerm QN] connect $flag_qn
[$flag_out findITerm A] connect $flag_qn
[$flag_out findITerm Y] connect $ghost_saturated
[$flag_next findITerm A1] connect $ghost_saturated
[$flag_next findITerm A2] connect $core_run
[$flag_next findITerm B1] connect $sum_bit16
[$flag_next findITerm B2] connect $no_clamp
[$flag_next findITerm Y] connect $flag_d

# Connect the synchroniser and the read term
set stage1_qn [new_net eco_status_stage1_qn]
set stage1_q [new_net "u_registers.status_bit\[2\].u_status_sync.stage1"]
set stage2_qn [new_net eco_status_synced_qn]
set synced [new_net "u_registers.status_synced\[2\]"]
set read_d [new_net eco_read_data2_d]
[$stage1 findITerm CLK] connect $status_leaf
[$stage1 findITerm D] connect $ghost_saturated
[$stage1 findITerm QN] connect $stage1_qn
[$stage1_out findITerm A] connect $stage1_qn
[$stage1_out findITerm Y] connect $stage1_q
[$stage2 findITerm CLK] connect $status_leaf
[$stage2 findITerm D] connect $stage1_q
[$stage2 findITerm QN] connect $stage2_qn
[$stage2_out findITerm A] connect $stage2_qn
[$stage2_out findITerm Y] connect $synced
[$read_term findITerm A1] connect $read_load
[$read_term findITerm A2] connect $hit_status
[$read_term findITerm A3] connect $synced
[$read_term findITerm B] connect $read_next
[$read_term findITerm Y] connect $read_d
[$read_register findITerm D] disconnect
[$read_register findITerm D] connect $read_d
set changed [list $flag_leaf $status_leaf $sum_bit16 $no_clamp $core_run $hit_status $read_load $read_next]

# Join the flip-flops to the chains
# The chains must stay within two registers of each other and may pass from
# pclk to clk only through a lockup latch, never back. The synchroniser pair
# must stay together, since its first stage may drive only the second, at D
# and at SI, so it goes between two pclk registers of chain 0 or 1. One
# register of that chain then moves to another chain, at a link of its own
# domain, and the flag joins a 1,089-register chain between two clk registers.

# Return 1 when register second takes its D from register first's output
proc paired {first second} {
  set output [[$first findITerm QN] getNet]
  set data [[$second findITerm D] getNet]
  if {$data eq $output} {
    return 1
  }
  set driver [scan_net_driver $data]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    return 0
  }
  set inst [$driver getInst]
  return [expr {[string match INV* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq $output}]
}

set flop_domains {}
dict for {inst info} [scan_flops $block] {
  dict set flop_domains $inst [dict get $info domain]
}
proc domain {inst} {
  return [dict get $::flop_domains $inst]
}
dict set flop_domains $flag clk
dict set flop_domains $stage1 pclk
dict set flop_domains $stage2 pclk

# Return {index x y} of each link of a chain whose two registers are of the
# domain and are no synchroniser pair
proc chain_links {registers link_domain} {
  set links {}
  for {set index 1} {$index < [llength $registers]} {incr index} {
    set register [lindex $registers $index]
    set previous [lindex $registers [expr {$index - 1}]]
    if {[domain $register] ne $link_domain || [domain $previous] ne $link_domain || [paired $previous $register]} {
      continue
    }
    lappend links [list $index {*}[inst_xy $register]]
  }
  return $links
}

# Return {chain index distance} of the link ahead of register index, both
# registers of the domain, nearest x y, or {} if none
proc nearest_link {chains candidates x y link_domain} {
  set best 1e18
  set found {}
  foreach chain $candidates {
    if {![dict exists $::link_cache $chain $link_domain]} {
      dict set ::link_cache $chain $link_domain [chain_links [dict get $chains $chain] $link_domain]
    }
    foreach link [dict get $::link_cache $chain $link_domain] {
      lassign $link index register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set found [list $chain $index $distance]
      }
    }
  }
  return $found
}

# Put inst into a chain ahead of register index, taking over that register's
# scan input. Returns the nets that change: the scan input taken over, the
# last register's output and the scan enable where a new flip-flop joins it.
# A moved register keeps its own scan enable, so that net stays as it is.
proc insert_ahead {chains_name chain index first last} {
  upvar $chains_name chains
  set registers [dict get $chains $chain]
  set next_register [lindex $registers $index]
  set previous_net [[$next_register findITerm SI] getNet]
  set se_net [[$next_register findITerm SE] getNet]
  [$next_register findITerm SI] disconnect
  [$first findITerm SI] connect $previous_net
  set changed [list $previous_net [[$last findITerm QN] getNet]]
  foreach inst [lsort -unique [list $first $last]] {
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      [$inst findITerm SE] connect $se_net
      if {[lsearch -exact $changed $se_net] < 0} {
        lappend changed $se_net
      }
    }
  }
  [$next_register findITerm SI] connect [[$last findITerm QN] getNet]
  set members [expr {$first eq $last ? [list $first] : [list $first $last]}]
  dict set chains $chain [linsert $registers $index {*}$members]
  set ::link_cache {}
  return $changed
}

# Join the synchroniser pair
set link_cache {}
lassign [nearest_link $chains {0 1} $sync_x $sync_y pclk] pair_chain pair_index distance
set next_name [[lindex [dict get $chains $pair_chain] $pair_index] getName]
[$stage2 findITerm SI] connect $stage1_qn
lappend changed {*}[insert_ahead chains $pair_chain $pair_index $stage1 $stage2]
puts [format "eco_ghost: synchroniser joins chain %d ahead of %s, %.1f um away" $pair_chain $next_name \
  [expr {$distance / double($dbu)}]]

# Move one register out of the pair's chain
# Chain 0 gives a pclk register to chain 1's pclk registers, chain 1 gives a
# clk register to a 1,089-register chain. Only a register whose output feeds
# the next scan input directly moves, so that no buffer is left without a load.
set short_chains {}
dict for {chain registers} $chains {
  if {[llength $registers] == 1089} {
    lappend short_chains $chain
  }
}
if {$pair_chain == 0} {
  set move_domain pclk
  set targets {1}
} else {
  set move_domain clk
  set targets $short_chains
}
set registers [dict get $chains $pair_chain]
set best 1e18
set move {}
for {set index 1} {$index < [llength $registers] - 1} {incr index} {
  set register [lindex $registers $index]
  set previous [lindex $registers [expr {$index - 1}]]
  set next_register [lindex $registers [expr {$index + 1}]]
  if {[domain $register] ne $move_domain || [domain $previous] ne $move_domain || [domain $next_register] ne $move_domain
      || [paired $previous $register] || [paired $register $next_register]
      || [[$next_register findITerm SI] getNet] ne [[$register findITerm QN] getNet]
      || [lsearch -exact $new_cells $register] >= 0} {
    continue
  }
  lassign [inst_xy $register] x y
  set link [nearest_link $chains $targets $x $y $move_domain]
  if {[llength $link] && [lindex $link 2] < $best} {
    set best [lindex $link 2]
    set move [list $index {*}$link]
  }
}
if {![llength $move]} {
  error "eco_ghost: no register of chain $pair_chain can move"
}
lassign $move move_index move_chain move_link
set register [lindex $registers $move_index]
set next_register [lindex $registers [expr {$move_index + 1}]]
set in_net [[$register findITerm SI] getNet]
[$next_register findITerm SI] disconnect
[$register findITerm SI] disconnect
[$next_register findITerm SI] connect $in_net
dict set chains $pair_chain [lreplace $registers $move_index $move_index]
set link_cache {}
lappend changed $in_net {*}[insert_ahead chains $move_chain $move_link $register $register]
puts [format "eco_ghost: %s moves from chain %d to chain %d, %.1f um from its new link" [$register getName] \
  $pair_chain $move_chain [expr {$best / double($dbu)}]]

# Join the flag
set flag_chains {}
dict for {chain registers} $chains {
  if {[llength $registers] == 1089} {
    lappend flag_chains $chain
  }
}
lassign [nearest_link $chains $flag_chains $flag_x $flag_y clk] flag_chain flag_index distance
set next_name [[lindex [dict get $chains $flag_chain] $flag_index] getName]
lappend changed {*}[insert_ahead chains $flag_chain $flag_index $flag $flag]
puts [format "eco_ghost: flag joins chain %d ahead of %s, %.1f um away" $flag_chain $next_name \
  [expr {$distance / double($dbu)}]]
eco_lap "netlist change"

# Place the new cells in free sites
# Every cell of the base is locked while the placer legalises the new ones.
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
  puts [format "eco_ghost: placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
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
  dict set nets $net 1
}

# Route again the nets whose wires cross the new cells
# The new cells stand where fillers stood, under wires routed before them, and
# the flip-flops carry pins on M2 across most of their width. A wire on a layer
# of a new cell's pin or obstruction, within the kit's longest rule of it,
# would short or break a rule, so its net is routed again (run GS3 left seven
# such shorts, which sign-off's LVS found).
set blocked [eco_route_blocked_nets $block $new_cells]
foreach net $blocked {
  dict set nets $net 1
}
puts "eco_ghost: [llength $blocked] routed nets cross the new cells"
puts "eco_ghost: [dict size $nets] nets to route"
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_ghost_status.rpt
eco_lap "global route"

# Route against held wires: round 1
# Every other routed net is held as a special net, so no wire of the base
# moves. The router does not check corner spacing or end-of-line rules
# against special shapes, so the whole block is checked afterwards with the
# router's check here and with sign-off's routing check in the next step
# (eco_ghost_rounds.sh). A marker either finds is repaired in a route
# session of its own (eco_ghost_repair.tcl): within one session the router
# takes up no obstruction created after its first call (runs GS6 and GS7).
set route_nets [dict keys $nets]
eco_route_write_nets $::env(RESULTS_DIR)/8_ghost_status_nets.txt $route_nets
eco_route_held $block $route_nets {} $::env(REPORTS_DIR)/8_ghost_status_route_1.rpt
eco_lap "route round 1"
set new [eco_route_new_markers $block $::env(REPORTS_DIR)/8_ghost_status_check_0.rpt \
  $::env(REPORTS_DIR)/8_ghost_status_check_1.rpt]
eco_route_write_markers $::env(REPORTS_DIR)/8_ghost_status_markers_1.txt $new
puts "eco_ghost: round 1, [llength $new] new router-check markers"
eco_lap "check round 1"

# Report the chains as the stitch step does
set chains [chain_registers $block]
set lengths {}
dict for {chain registers} $chains {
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

# Write the routed database of round 1 and the figures of the summary
orfs_write_db $::env(RESULTS_DIR)/8_ghost_status_route_1.odb
set stream [open $::env(RESULTS_DIR)/8_ghost_status_figures.txt w]
puts $stream "cells added [llength $new_cells]"
puts $stream "nets routed [dict size $nets]"
close $stream
eco_lap "writing"
