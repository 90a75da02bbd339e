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

# Write the names of the nets that the ECO may route, one a line
proc eco_route_write_nets {file_name nets} {
  set stream [open $file_name w]
  foreach net $nets {
    puts $stream [$net getName]
  }
  close $stream
}

# Read the nets that eco_route_write_nets wrote
proc eco_route_read_nets {block file_name} {
  if {![file exists $file_name]} {
    error "eco_route: no net list $file_name"
  }
  set stream [open $file_name]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: net $name of $file_name is not in the database"
    }
    lappend nets $net
  }
  if {![llength $nets]} {
    error "eco_route: $file_name lists no net"
  }
  return $nets
}

# Route the given nets while every other routed net is held
# Their wires are destroyed first. Each obstruction is
# {tech_layer x_min y_min x_max y_max}; it exists for this route only, so
# that no later check sees it. The router's own markers go to report.
proc eco_route_held {block nets obstructions report} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set routed {}
  foreach net $nets {
    dict set routed $net 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed $net]} {
      continue
    }
    dict set held $net [eco_route_hold $net]
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  puts "eco_route: routing [llength $nets] nets, [dict size $held] held, [llength $obstructions] obstructions"
  set placed {}
  foreach obstruction $obstructions {
    lassign $obstruction tech_layer x_min y_min x_max y_max
    lappend placed [odb::dbObstruction_create $block $tech_layer $x_min $y_min $x_max $y_max]
  }
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  foreach obstruction $placed {
    odb::dbObstruction_destroy $obstruction
  }
  dict for {net saved} $held {
    eco_route_release $net {*}$saved
  }
  if {$failed} {
    error $message
  }
}

# Read a router check report as markers
# A marker is {text layer x_min y_min x_max y_max sources}, in microns, with
# sources as the report gives them ("net:NAME ...").
proc eco_route_read_markers {file_name} {
  if {![file exists $file_name]} {
    error "eco_route: no router check report $file_name"
  }
  set stream [open $file_name]
  set text [read $stream]
  close $stream
  set markers {}
  foreach entry [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
      $entry -> x1 y1 x2 y2 layer]} {
      error "eco_route: unparsed marker in $file_name: [string range $entry 0 200]"
    }
    set sources {}
    regexp {srcs:([^\n]*)} $entry -> sources
    lappend markers [list [join [split [string trim $entry]] " "] $layer $x1 $y1 $x2 $y2 $sources]
  }
  return $markers
}

# Check the whole block with the router's check, every net as routed, and
# return the markers that the base's report does not hold
proc eco_route_new_markers {block base_report report} {
  set before {}
  foreach marker [eco_route_read_markers $base_report] {
    dict set before [lindex $marker 0] 1
  }
  file delete $report
  drt::check_drc -output_file $report
  set new {}
  foreach marker [eco_route_read_markers $report] {
    if {![dict exists $before [lindex $marker 0]]} {
      lappend new $marker
    }
  }
  puts "eco_route: [dict size $before] router-check markers in the base, [llength $new] new"
  return $new
}

# Write markers, one Tcl list a line; read them back
proc eco_route_write_markers {file_name markers} {
  set stream [open $file_name w]
  foreach marker $markers {
    puts $stream [list {*}$marker]
  }
  close $stream
}

proc eco_route_load_markers {file_name} {
  if {![file exists $file_name]} {
    error "eco_route: no marker file $file_name"
  }
  set stream [open $file_name]
  set markers {}
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} count] || $count != 7} {
      error "eco_route: unparsed line in $file_name: $line"
    }
    lappend markers $line
  }
  close $stream
  return $markers
}

# Read sign-off's routing violations as markers
# Each line reads "Rule/Layer: NET_A and NET_B at X Y um"; the point is the
# centre of the gap between the two shapes.
proc eco_route_signoff_markers {file_name} {
  if {![file exists $file_name]} {
    error "eco_route: no sign-off violation list $file_name"
  }
  set stream [open $file_name]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set markers {}
  foreach line $lines {
    if {![regexp {^(.+)/(\S+): (\S+) and (\S+) at ([-0-9.]+) ([-0-9.]+) um$} $line -> rule layer first second x y]} {
      error "eco_route: unparsed line in $file_name: $line"
    }
    lappend markers [list "signoff: $line" $layer $x $y $x $y "net:$first net:$second"]
  }
  if {![llength $markers]} {
    error "eco_route: $file_name holds no marker"
  }
  return $markers
}

# Obstructions for markers
# A router marker gives a box, grown by 50 nm on its layer. Sign-off gives a
# point (in run GS4 the centre of the 26 by 18 nm gap between two corners),
# grown by 32 nm on its layer and on the cut layers below and above it. An
# obstruction on the metal alone did not move the pin access via that made
# GS6's marker; with the cut layers obstructed too, the via moved two tracks
# away (run X2).
proc eco_route_obstructions {block markers} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[$block getDataBase] getTech]
  set obstructions {}
  foreach marker $markers {
    lassign $marker text layer x1 y1 x2 y2 sources
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "eco_route: marker on unknown layer $layer: $text"
    }
    set layers [list $tech_layer]
    set margin [expr {round(0.05 * $dbu)}]
    if {[string match "signoff:*" $text]} {
      set margin [expr {round(0.032 * $dbu)}]
      foreach cut [list [$tech_layer getLowerLayer] [$tech_layer getUpperLayer]] {
        if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
          lappend layers $cut
        }
      }
    }
    foreach obstructed $layers {
      lappend obstructions [list $obstructed \
        [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
        [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    }
  }
  return $obstructions
}

# Return the nets among the given ones that a marker names
proc eco_route_named_nets {markers nets} {
  set named {}
  foreach marker $markers {
    set sources "[lindex $marker 6] "
    foreach net $nets {
      set name [$net getName]
      if {([string first "net:$name " $sources] >= 0
           || [string first "net:[string map {\\ {}} $name] " $sources] >= 0)
          && [lsearch -exact $named $net] < 0} {
        lappend named $net
      }
    }
  }
  return $named
}
