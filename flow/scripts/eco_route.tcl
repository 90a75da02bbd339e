# ECO route of new and changed nets

# List the shapes of a routed net, one entry a shape, in a fixed order
proc eco_route_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# List the drawn boxes of a routed net as {layer x_min y_min x_max y_max}
# A via gives one box on each of its layers.
proc eco_route_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes {}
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
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# List the signal pin and obstruction boxes of a placed cell as
# {layer x_min y_min x_max y_max}
# The supply pins are left out: they lie on the rows' rails, which the
# filler cells there carried before.
proc eco_route_cell_boxes {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "eco_route: [$inst getName] has orientation $orient"
  }
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  set boxes {}
  foreach box $shapes {
    if {[$box isVia]} {
      continue
    }
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y_min [$box yMin]
    set y_max [$box yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
    }
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + $x_min}] [expr {$y + $y_min}] \
      [expr {$x + $x_max}] [expr {$y + $y_max}]]
  }
  return $boxes
}

# Return the keys of the grid bins that a box touches
proc eco_route_bins {box bin} {
  lassign $box x_min y_min x_max y_max
  set keys {}
  for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
    for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
      lappend keys $x,$y
    }
  }
  return $keys
}

# Find the routed nets with a drawn box on the layer of one of the given
# boxes, within the distance of it
# Boxes are {layer x_min y_min x_max y_max} in database units; a layer of *
# matches every layer. Nets listed in skip are left out.
proc eco_route_nets_near {block boxes distance skip} {
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach box $boxes {
    lassign $box layer x_min y_min x_max y_max
    set area [list $layer [expr {$x_min - $distance}] [expr {$y_min - $distance}] \
      [expr {$x_max + $distance}] [expr {$y_max + $distance}]]
    foreach key [eco_route_bins [lrange $area 1 end] $bin] {
      dict lappend bins $key $area
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip $net]} {
      continue
    }
    set near 0
    foreach box [eco_route_boxes $net] {
      lassign $box layer x_min y_min x_max y_max
      foreach key [eco_route_bins [list $x_min $y_min $x_max $y_max] $bin] {
        if {![dict exists $bins $key]} {
          continue
        }
        foreach area [dict get $bins $key] {
          lassign $area area_layer area_x_min area_y_min area_x_max area_y_max
          if {($area_layer eq "*" || $area_layer eq $layer) && $x_min < $area_x_max && $x_max > $area_x_min
              && $y_min < $area_y_max && $y_max > $area_y_min} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

# Find the routed nets that the new cells block
# A new cell lies under wires routed before it was placed. A wire that
# overlaps one of its pin or obstruction shapes on the same layer, or comes
# closer than the kit's rules allow, cannot stay: the flip-flops' D, SE and
# SI pins are drawn on M2 across most of the cell. Those nets count as
# changed nets. The longest rule on M1, V1 and M2 reaches 31 nm (end to
# end), hence the default distance.
proc eco_route_blocked_nets {block insts {distance_um 0.032}} {
  set boxes {}
  foreach inst $insts {
    lappend boxes {*}[eco_route_cell_boxes $inst]
  }
  set own {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set own $net 1
      }
    }
  }
  set distance [expr {round($distance_um * [$block getDbUnitsPerMicron])}]
  return [eco_route_nets_near $block $boxes $distance $own]
}

# Hold a routed net as a special net
# The router then skips the net's pins in pin access and treats its shapes
# as fixed, which keeps the route to minutes. The wire is copied into
# special boxes and detached, because the router's write-back replaces the
# wire of every net, and the guides are set aside, because the router stops
# on a special net's guides (DRT-0218). The boxes are COREWIRE, since the
# router extends a box of shape type NONE by half its width at each end.
# Returns {wire guides}.
proc eco_route_hold {net} {
  set wire [$net getWire]
  set guides [eco_route_take_guides $net]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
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
  $wire detach
  $net setSpecial
  return [list $wire $guides]
}

# Take a net's guides off it and return them
proc eco_route_take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

# Give a net back its guides
proc eco_route_give_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set restored [odb::dbGuide_create $net $layer $via_layer \
      [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

# Give a held net back its wire and guides
proc eco_route_release {net wire guides} {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  $wire attach $net
  eco_route_give_guides $net $guides
}

# Route the given nets and leave every other net as it is
# Nets without wires are routed from their guides, and nets that keep their
# wires are repaired where the router finds markers. The free nets keep
# their wires as routed nets, so the router checks every rule against them,
# and lose their guides for the route, so it can never rip them up. Every
# other routed net is held as a special net: the router checks no corner
# spacing or end-of-line rule against those (runs E4, E6 and E8), which the
# check after the route covers. Returns a dict with the counts, the router's
# markers and the nets routed in the end, which include the nets of a cell
# cleared for DRT-1231.
proc eco_route_nets {block nets args} {
  set options [dict merge {-free {} -end_iter 10 -report ""} $args]
  set start [clock seconds]

  # Check the nets to route
  set route {}
  foreach net $nets {
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco_route: $net is not a signal net of the block"
    }
    if {![llength [$net getGuides]]} {
      error "eco_route: [$net getName] has no guides, run the global route first"
    }
    dict set route $net 1
  }
  if {![dict size $route]} {
    error "eco_route: no net to route"
  }
  set free {}
  foreach net [dict get $options -free] {
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      error "eco_route: free net $net is not a routed signal net"
    }
    if {![dict exists $route $net]} {
      dict set free $net 1
    }
  }

  set route_args [list -droute_end_iter [dict get $options -end_iter] -verbose 1]
  if {[dict get $options -report] ne ""} {
    lappend route_args -output_drc [dict get $options -report]
  }

  # Route, and clear the cell of a pin without access (DRT-1231)
  # The router stopped so on routed blocks, at pins that the ECO never
  # touched ('signoff help closing'). The nets of that pin's cell lose their
  # wires and join the nets to route, and the route runs again, at most five
  # times.
  set cleared {}
  for {set attempt 0} {1} {incr attempt} {
    # Hold the other nets and set the free nets' guides aside
    set held {}
    set free_guides {}
    set before {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $route $net]} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        if {[llength [$net getGuides]]} {
          error "eco_route: [$net getName] has guides but no wire, so the router would route it"
        }
        continue
      }
      if {[dict exists $free $net]} {
        dict set before $net [eco_route_shapes $net]
        dict set free_guides $net [eco_route_take_guides $net]
      } else {
        dict set held $net [eco_route_hold $net]
      }
    }
    puts "eco_route: [dict size $route] nets to route, [dict size $free_guides] free, [dict size $held] held"

    # Drop the stored access points
    # The router's write-back crashes in dbITerm::setAccessPoint on pins
    # that still carry access points from the full route.
    foreach access_point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $access_point
    }
    set hold_seconds [expr {[clock seconds] - $start}]

    set failed [catch {detailed_route {*}$route_args} message]

    # Release the held nets and give the free nets their guides
    dict for {net saved} $held {
      eco_route_release $net {*}$saved
    }
    dict for {net guides} $free_guides {
      eco_route_give_guides $net $guides
    }
    if {!$failed} {
      break
    }
    if {![regexp {DRT-1231\]? Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    if {$attempt >= 5} {
      error "eco_route: DRT-1231 at $pin_name after five rounds"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco_route: DRT-1231 names $pin_name, which is not in the block"
    }
    set added 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $route $net]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set route $net 1
      dict unset free $net
      lappend cleared [$net getName]
      incr added
    }
    puts "eco_route: DRT-1231 at $pin_name, $added nets of [$inst getName] cleared and added to the route"
  }
  set markers [detailed_route_num_drvs]
  eco_route_check_kept $before
  eco_route_check_wired [dict keys $route]

  set seconds [expr {[clock seconds] - $start}]
  puts "eco_route: $markers router markers, [dict size $route] nets routed in $seconds s\
    ($hold_seconds s to hold nets)"
  return [dict create nets [dict keys $route] held [dict size $held] free [dict size $free_guides] \
    markers $markers cleared $cleared seconds $seconds]
}

# Fail unless every net recorded as {net shapes} still has those shapes
proc eco_route_check_kept {recorded} {
  set changed {}
  dict for {net shapes} $recorded {
    if {[eco_route_shapes $net] ne $shapes} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed]} {
    error "eco_route: the wires of [llength $changed] nets that were not routed changed: [lrange $changed 0 9]"
  }
  puts "eco_route: [dict size $recorded] nets not routed kept their wires"
}

# Fail unless every given net has a wire
proc eco_route_check_wired {nets} {
  set unrouted {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "eco_route: no wire on [llength $unrouted] nets: [lrange $unrouted 0 9]"
  }
}

# Return boxes around the wires of the given nets, merged where they meet
# Boxes are {x_min y_min x_max y_max}, each a net's wire bounding box grown
# by the margin, so that a check in them sees every shape near the wires.
proc eco_route_check_boxes {block nets margin_um} {
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach net $nets {
    set x_min {}
    foreach box [eco_route_boxes $net] {
      lassign $box layer box_x_min box_y_min box_x_max box_y_max
      if {$x_min eq ""} {
        lassign [lrange $box 1 end] x_min y_min x_max y_max
      } else {
        set x_min [expr {min($x_min, $box_x_min)}]
        set y_min [expr {min($y_min, $box_y_min)}]
        set x_max [expr {max($x_max, $box_x_max)}]
        set y_max [expr {max($y_max, $box_y_max)}]
      }
    }
    if {$x_min ne ""} {
      lappend boxes [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
        [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
    }
  }

  # Merge boxes that overlap until none do
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      set index 0
      foreach other $result {
        lassign $other other_x_min other_y_min other_x_max other_y_max
        if {$x_min <= $other_x_max && $x_max >= $other_x_min && $y_min <= $other_y_max && $y_max >= $other_y_min} {
          lset result $index [list [expr {min($x_min, $other_x_min)}] [expr {min($y_min, $other_y_min)}] \
            [expr {max($x_max, $other_x_max)}] [expr {max($y_max, $other_y_max)}]]
          set merged 1
          break
        }
        incr index
      }
      if {$index == [llength $result]} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# Read a router check report and return the markers that name one of the
# given nets or cells, each as {type layer x_min y_min x_max y_max sources}
# in microns
proc eco_route_read_markers {report names} {
  if {![file exists $report]} {
    error "eco_route: no check report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n[^\n]*?bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set count 0
  foreach {all type sources x_min y_min x_max y_max layer} [regexp -all -inline $pattern $text] {
    incr count
    set names {}
    foreach source $sources {
      regexp {^(?:net|inst|iterm|bterm):(.*)$} $source -> name
      lappend names $name
    }
    foreach name $names {
      if {[dict exists $wanted $name]} {
        lappend markers [list [string trim $type] $layer $x_min $y_min $x_max $y_max $sources]
        break
      }
    }
  }
  if {$count != [regexp -all {violation type:} $text]} {
    error "eco_route: $report holds markers that could not be read"
  }
  return $markers
}
