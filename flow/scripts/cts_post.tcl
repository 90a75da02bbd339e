# Clock tree completion

source $::env(TNR_SCRIPTS)/scan_common.tcl
source $::env(TNR_SCRIPTS)/clock_report.tcl
source $::env(TNR_SCRIPTS)/stage_summary.tcl
source $::env(TNR_SCRIPTS)/clock_balance.tcl
source $::env(TNR_SCRIPTS)/port_clock.tcl
source $::env(TNR_SCRIPTS)/gate_balance.tcl

# Time ports against the built tree
# The port delays take a register near the mean arrival as their reference
# once the tree exists, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TNR_SDC)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/4_cts_worst_before_repair.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
  >> $::env(REPORTS_DIR)/4_cts_worst_before_repair.rpt

# Return the late arrival at a pin in ps
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Split clock nets whose sinks lie far apart
split_clock_nets clk $::env(TNR_CLOCK_SPLIT_SPREAD_PS) 4 2

# Build the gated branches of clk to a common latency
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set changed [balance_clock_gates clk $::env(TNR_SRAM_PAD_BUFFER) $::env(TNR_SRAM_CLOCK_BUFFER) \
    $::env(TNR_GATE_TOLERANCE_PS) $::env(TNR_GATE_PAD_PS) 100.0 0.3]
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement
balance_clock_gates clk $::env(TNR_SRAM_PAD_BUFFER) $::env(TNR_SRAM_CLOCK_BUFFER) 1e9 1e9 0.0 0.0

# Delay pclk to the arrival of clk
# Shift times both clocks together, so a pclk tree that arrives early fails
# hold on every pclk to clk path: the pclk tree arrived 106 ps before clk
# and missed hold by up to 91 ps (run signoff-first). pclk is delayed until
# its mean arrival is no earlier than clk's.
balance_clock_root pclk clk $::env(TNR_ROOT_DELAY_BUFFER) 0.0
global_connect

# Measure the registers of clk
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set register_sum [expr {$register_sum + [late_arrival $pin]}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]
set sram_lead $::env(TNR_SRAM_LEAD_PS)
set sram_target [expr {$register_mean - $sram_lead}]
puts [format "cts: clk registers %d, mean late arrival %.1f ps, SRAM target %.1f ps" \
  $register_count $register_mean $sram_target]

# Return 1 if a pin is driven from the clk port through buffers and
# inverters only. A net behind a clock gate must never take an SRAM gate.
proc ungated_clk {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {[$driver getName] eq "clk"}]
    }
    set inst [$driver getInst]
    if {![scan_is_buffer [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# List the ungated clk tree nets with their driver's place and arrival
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master_name]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![ungated_clk [$inst findITerm A]]} {
    continue
  }
  set arrival [late_arrival [get_pins [$inst getName]/Y]]
  lassign [$inst getLocation] x y
  lappend taps [list $net $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "cts: [llength $taps] ungated clk tree nets to hang the SRAM gates on"

# Buffer each SRAM clock pin
# The pin loads 25 fF, which the ICGx1 would drive with a slow edge.
set buffer_master [[ord::get_db] findMaster $::env(TNR_SRAM_CLOCK_BUFFER)]
foreach entry $::tnr_sram_gates {
  lassign $entry gate_name old_net_name sram_name
  set gate [$block findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "${gate_name}_sram_clock_buffer"]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set sram_clock [[$block findInst $sram_name] findITerm clk]
  $sram_clock disconnect
  set buffered_net [odb::dbNet_create $block "${gate_name}_sram_clock"]
  $buffered_net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $buffered_net
  $sram_clock connect $buffered_net
}
global_connect

# Hang each SRAM gate on the register tree ahead of its registers
# Each gate gets its own feed buffer at the tap that drives it, so that the
# tap net takes one more pin only. A first round on the nearest tap measures
# the delay from feed to SRAM, and the feed then moves to the latest tap
# within 150 um that still lands 10 ps ahead of the target, counting 0.3 ps
# a um for the change in wire. Pad buffers in front of the gate make up the
# rest in two more rounds. The root net spans the block and is left out.
proc nearest_taps {taps x y} {
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance <= 150.0 && [$net getName] ne "clknet_0_clk"} {
      lappend ranked [list $distance $tap]
    }
  }
  return [lsort -real -index 0 $ranked]
}

proc hang_feed {feed tap dbu} {
  lassign $tap net arrival x y
  set pin [$feed findITerm A]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  $feed setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

set pad_master [[ord::get_db] findMaster $::env(TNR_SRAM_PAD_BUFFER)]
set pad_delay 15.0
set feeds {}
set pads {}
foreach entry $::tnr_sram_gates {
  lassign $entry gate_name old_net_name sram_name
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] x y
  set candidates [nearest_taps $taps [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {![llength $candidates]} {
    error "cts: no ungated clk tree net within 150 um of $gate_name"
  }
  set feed [odb::dbInst_create $block $buffer_master "${gate_name}_feed"]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block "${gate_name}_feed_clock"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$gate findITerm CLK] connect $feed_net
  hang_feed $feed [lindex $candidates 0 1] $dbu
  dict set feeds $gate_name [list $feed $candidates [lindex $candidates 0 0]]
  dict set pads $gate_name 0
}
global_connect

foreach round {measure place correct correct} {
  estimate_parasitics -placement
  foreach entry $::tnr_sram_gates {
    lassign $entry gate_name old_net_name sram_name
    lassign [dict get $feeds $gate_name] feed candidates distance
    set gate [$block findInst $gate_name]
    set arrival [late_arrival [get_pins $sram_name/clk]]
    set error [expr {$arrival - $sram_target}]
    if {$round eq "correct"} {
      if {$error < -$pad_delay} {
        for {set pad 0} {$pad < round(-$error / $pad_delay)} {incr pad} {
          gate_add_pad $block $gate $pad_master
          dict incr pads $gate_name
        }
      } elseif {$error > $pad_delay && [gate_remove_pad $block $gate]} {
        dict incr pads $gate_name -1
      }
      continue
    }
    set feed_delay [expr {$arrival - [late_arrival [get_pins [$feed getName]/A]]}]
    if {$round eq "measure"} {
      set best {}
      set best_margin 1e9
      foreach candidate $candidates {
        lassign $candidate candidate_distance tap
        set estimate [expr {[lindex $tap 1] + $feed_delay + 0.3 * ($candidate_distance - $distance)}]
        set margin [expr {$sram_target - 10.0 - $estimate}]
        if {$margin >= 0 && $margin < $best_margin} {
          set best_margin $margin
          set best $candidate
        }
      }
      if {![llength $best]} {
        set best [lindex $candidates 0]
      }
      hang_feed $feed [lindex $best 1] $dbu
      dict set feeds $gate_name [list $feed $candidates [lindex $best 0]]
    } elseif {$error < -$pad_delay} {
      for {set pad 0} {$pad < round(-$error / $pad_delay)} {incr pad} {
        gate_add_pad $block $gate $pad_master
        dict incr pads $gate_name
      }
    }
  }
}
global_connect

estimate_parasitics -placement
foreach entry $::tnr_sram_gates {
  lassign $entry gate_name old_net_name sram_name
  lassign [dict get $feeds $gate_name] feed
  set arrival [late_arrival [get_pins $sram_name/clk]]
  set net [[$feed findITerm A] getNet]
  puts [format "cts: %-40s fed from %-24s %d pads, SRAM clock %.1f ps, %.1f ps before the registers" \
    $gate_name [$net getName] [dict get $pads $gate_name] $arrival [expr {$register_mean - $arrival}]]
}

# Bring the port registers of clk near the mean arrival
# Estimated wires put them within 30.5 ps, and extracted ones up to 48.1 ps
# (run signoff-first), so the estimate aims at TNR_PORT_CLOCK_TOLERANCE_PS:
# whole leaf buffers move first, then single registers.
set port_pins [dict keys [dict get [port_register_pins] clk]]
tune_port_leaves clk $port_pins $::env(TNR_PORT_CLOCK_TOLERANCE_PS) 60.0 0.2 3
tune_port_registers clk $port_pins $::env(TNR_PORT_CLOCK_TOLERANCE_PS) 100.0 0.2 4

# Keep repair off the tree
# Repair swapped four tree buffers to SLVT, the root among them, and moved
# the active bank's branch 21 ps earlier than the tree had built it (runs
# C3 to G2). Every later repair must leave the balanced tree as it is.
set protected 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|ICG)} $master_name]} {
    continue
  }
  set output [$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  $inst setDoNotTouch 1
  incr protected
}
puts "cts: $protected clock tree cells held from repair"

# Repair setup and hold at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
if {$::env(TNR_CTS_REPAIR)} {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Route clock wires at double spacing
# Double width is not in the width tables of M5 to M7 (0.024 or 0.12 um on
# M5, 0.032 or 0.16 um above), and the router then never clears the markers.
create_ndr -name tnr_clock \
  -width {M1:M9 *1} \
  -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}
assign_ndr -ndr tnr_clock -all_clocks

# Report the trees
tnr_clock_report $::env(REPORTS_DIR)/4_cts_clocks.rpt
tnr_stage_summary $::env(REPORTS_DIR)/4_cts_summary.rpt {}
