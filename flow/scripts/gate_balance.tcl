# Gated branch latency

# Return {gate {pin ...}} for the registers of a clock, keyed by the clock
# gate that they hang from through buffers, or by "free" for registers that
# the port drives through buffers alone
proc gate_register_groups {clock} {
  set groups {}
  foreach pin [clock_register_pins $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set key ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [scan_net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      if {[string match *dbBTerm* $driver]} {
        set key free
        break
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set key [$inst getName]
        break
      }
      if {![scan_is_buffer $master_name]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$key ne ""} {
      dict lappend groups $key $pin
    }
  }
  return $groups
}

# Return the mean late arrival in ps of a list of pins
proc gate_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Put a pad buffer in front of a gate's clock pin
proc gate_add_pad {block gate master} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set index [llength [$block getInsts]]
  set pad [odb::dbInst_create $block $master "[$gate getName]_pad_$index"]
  $pad setLocation {*}[$gate getLocation]
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block "[$gate getName]_pad_clock_$index"]
  $pad_net setSigType CLOCK
  $clock_pin disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $clock_pin connect $pad_net
}

# Take the pad buffer next to a gate's clock pin out, if there is one
proc gate_remove_pad {block gate} {
  set clock_pin [$gate findITerm CLK]
  set pad_net [$clock_pin getNet]
  set pad [[scan_net_driver $pad_net] getInst]
  if {![string match *_pad_* [$pad getName]]} {
    return 0
  }
  set net [[$pad findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $clock_pin connect $net
  return 1
}

# Move each gated branch of a clock one step towards the latency of its
# ungated registers, and return the number of branches changed
# The tree builder balances each gated branch on its own and treats the
# gate as one sink above it, so branches land up to 68 ps apart (run G2).
# An early branch gets pad buffers ahead of its gate. A late one gets a
# feed buffer on an earlier net of the ungated tree within the radius,
# chosen by its estimated arrival at slope ps per um of new wire. A feed
# that lands later than the gate's old tap is undone, and pads take up
# what a feed overshoots. The caller updates the parasitics between calls.
proc balance_clock_gates {clock pad_name feed_name tolerance pad_delay radius slope} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pad_master [[ord::get_db] findMaster $pad_name]
  set feed_master [[ord::get_db] findMaster $feed_name]
  set feed_delay 25.0
  if {![info exists ::gate_balance_feeds]} {
    set ::gate_balance_feeds {}
  }
  set groups [gate_register_groups $clock]
  if {![dict exists $groups free]} {
    error "gate_balance: $clock has no ungated registers"
  }
  set target [gate_mean_arrival [dict get $groups free]]
  set worst 0.0
  set moves {}
  dict for {gate_name pins} $groups {
    if {$gate_name eq "free"} {
      continue
    }
    set error [expr {[gate_mean_arrival $pins] - $target}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
    if {abs($error) > $tolerance} {
      lappend moves [list $gate_name $error [llength $pins]]
    }
  }
  puts [format "gate_balance: %d gated branches of %s, ungated mean %.1f ps, worst %+.1f ps, %d to move" \
    [expr {[dict size $groups] - 1}] $clock $target $worst [llength $moves]]

  # List the ungated taps
  set taps {}
  foreach tap [port_clock_tree_nets $clock] {
    if {[lindex $tap 4] eq [list $clock 0]} {
      lappend taps $tap
    }
  }

  set changed 0
  foreach move $moves {
    lassign $move gate_name error count
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]

    # Pad an early gate
    if {$error < 0} {
      set pads [expr {round(-$error / $pad_delay)}]
      for {set pad 0} {$pad < $pads} {incr pad} {
        gate_add_pad $block $gate $pad_master
      }
      if {$pads} {
        incr changed
      }
      puts [format "gate_balance: %s %+.1f ps, %d registers, %d pads" $gate_name $error $count $pads]
      continue
    }
    if {$error > $pad_delay / 2 && [gate_remove_pad $block $gate]} {
      incr changed
      puts [format "gate_balance: %s %+.1f ps, one pad removed" $gate_name $error]
      continue
    }

    # Undo a feed that made its gate later
    if {[dict exists $::gate_balance_feeds $gate_name]} {
      lassign [dict get $::gate_balance_feeds $gate_name] old_net old_error
      if {$old_net ne "" && $error > $old_error} {
        set feed [$block findInst "${gate_name}_early_feed"]
        set feed_net [[$feed findITerm Y] getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
        $clock_pin connect [$block findNet $old_net]
        dict set ::gate_balance_feeds $gate_name [list "" $old_error]
        incr changed
        puts [format "gate_balance: %s %+.1f ps, feed undone (%+.1f ps before it)" $gate_name $error $old_error]
      }
      continue
    }

    # Hang a late gate on an earlier tap
    set pin [get_pins $gate_name/CLK]
    set wanted [expr {[get_property $pin arrival_max_rise] - $error}]
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {double($gate_x) / $dbu}]
    set gate_y [expr {double($gate_y) / $dbu}]
    set best ""
    set best_estimate -1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance > $radius} {
        continue
      }
      set estimate [expr {$arrival + $feed_delay + $slope * $distance}]
      if {$estimate <= $wanted && $estimate > $best_estimate} {
        set best_estimate $estimate
        set best $tap
      }
    }
    if {$best eq ""} {
      dict set ::gate_balance_feeds $gate_name [list "" $error]
      puts [format "gate_balance: %s %+.1f ps, no earlier tap within %.0f um" $gate_name $error $radius]
      continue
    }
    lassign $best net arrival x y
    set old_net [[$clock_pin getNet] getName]
    set feed [odb::dbInst_create $block $feed_master "${gate_name}_early_feed"]
    $feed setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block "${gate_name}_early_clock"]
    $feed_net setSigType CLOCK
    $clock_pin disconnect
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $feed_net
    $clock_pin connect $feed_net
    dict set ::gate_balance_feeds $gate_name [list $old_net $error]
    incr changed
    puts [format "gate_balance: %s %+.1f ps, %d registers, fed from %s (%.1f ps, est. %.1f for %.1f)" \
      $gate_name $error $count [$net getName] $arrival $best_estimate $wanted]
  }
  global_connect
  return $changed
}
