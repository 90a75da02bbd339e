# Router check of a routed database

read_db $::env(TNR_ECO_CHECK_ODB)
set report $::env(TNR_ECO_CHECK_REPORT)
file delete $report

# Check the whole block with every net as routed
set start [clock seconds]
drt::check_drc -output_file $report
if {![file exists $report]} {
  error "eco_check: the router check wrote no report"
}
puts "eco_check: [file tail $::env(TNR_ECO_CHECK_ODB)] checked in [expr {[clock seconds] - $start}] s, report $report"
