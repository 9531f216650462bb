# After global routing: detailed routing starts only from routes with no gcell edge over capacity

set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report

# The router writes the report only where some edge is over capacity
set overflow 0
if {[file exists $report]} {
  set channel [open $report]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$overflow} {
  error "route: $overflow gcell edges over capacity after global routing, in $report"
}
puts "route: no gcell edge over capacity after global routing"
