# ECO: one repair round of the route, in a session of its own
# TNR_ECO_ROUND is the round whose database is repaired, TNR_ECO_STEM names
# the ECO's files and TNR_ECO_START its start database. The markers come
# from the router's check (STEM_markers_ROUND.txt) or, when that
# found none, from sign-off's routing check of the same database. The nets
# of the change that a marker names are routed again, with every other net
# held, against obstructions at the markers of this and the earlier rounds.

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(TNR_ECO_ROUND)
if {![string is integer -strict $round] || $round < 1} {
  error "eco_repair: bad round '$round'"
}
set next [expr {$round + 1}]
set stem $::env(TNR_ECO_STEM)
load_design ${stem}_route_$round.odb $::env(TNR_ECO_START).sdc
source $::env(TNR_SCRIPTS)/eco_route.tcl
set block [ord::get_db_block]
set start [clock seconds]

# Markers of one round: the router's, else sign-off's
proc round_markers {k} {
  set markers [eco_route_load_markers $::env(REPORTS_DIR)/${::stem}_markers_$k.txt]
  set violations $::env(REPORTS_DIR)/${::stem}_routing_$k/routing/violations.txt
  if {![llength $markers] && [file exists $violations]} {
    set markers [eco_route_signoff_markers $violations]
  }
  return $markers
}

set markers [round_markers $round]
if {![llength $markers]} {
  error "eco_repair: round $round has no marker to repair"
}
set all {}
for {set k 1} {$k <= $round} {incr k} {
  lappend all {*}[round_markers $k]
}
foreach marker $markers {
  puts "eco_repair: round $round marker: [lindex $marker 0]"
}
set nets [eco_route_read_nets $block $::env(RESULTS_DIR)/${stem}_nets.txt]
set route [eco_route_named_nets $markers $nets]
if {![llength $route]} {
  error "eco_repair: the markers of round $round name no net of this change"
}
puts "eco_repair: round $next routes [join [lmap net $route {$net getName}] {, }]"
eco_route_held $block $route [eco_route_obstructions $block $all] \
  $::env(REPORTS_DIR)/${stem}_route_$next.rpt
puts "eco_repair: route round $next took [expr {[clock seconds] - $start}] s"

set new [eco_route_new_markers $block $::env(REPORTS_DIR)/${stem}_check_0.rpt \
  $::env(REPORTS_DIR)/${stem}_check_$next.rpt]
eco_route_write_markers $::env(REPORTS_DIR)/${stem}_markers_$next.txt $new
puts "eco_repair: round $next, [llength $new] new router-check markers"
orfs_write_db $::env(RESULTS_DIR)/${stem}_route_$next.odb
puts "eco_repair: round $next took [expr {[clock seconds] - $start}] s"
