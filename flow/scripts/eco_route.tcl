# ECO route of new and changed nets: procedures for eco_ghost_status.tcl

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
