# Routed nets held as special nets during an ECO route

# Hold a routed net as a special net
# The router then skips the net's pins in pin access and treats its shapes
# as fixed, which keeps the route to minutes. The wire is copied into
# special boxes and detached, because the router's write-back replaces the
# wire of every net, and the guides are set aside, because the router stops
# on a special net's guides (DRT-0218). The boxes are COREWIRE, since the
# router extends a box of shape type NONE by half its width at each end.
# Returns {wire guides}.
proc eco_hold_net {net} {
  set wire [$net getWire]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides

  # Copy the shapes at their drawn size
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
