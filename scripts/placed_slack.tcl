# Setup slack at the slow corner on the placed design, before the clock tree: placement parasitics,
# ideal clocks and the functional constraints. A figure that can't be read fails the run.
set stage $::env(PLACED_STAGE)
set sdc $::env(PLACED_SDC)

proc fail {text} {
  puts "placed_slack: FAIL $text"
  exit 1
}

foreach file [list $::env(RESULTS_DIR)/$stage.odb $sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set scene [lindex $::env(CORNERS) 0]

if {![llength [all_clocks]]} {
  fail "$sdc defines no clock"
}

# Worst slack, total negative slack and failing ends
# An SDC whose clocks reach no register leaves the worst slack at the timer's infinity.
set worst [worst_slack -max -scene $scene]
set total [total_negative_slack -max -scene $scene]
if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e6} {
  fail "no setup slack at $scene (worst $worst, total $total)"
}
set failing [find_timing_paths -path_delay max -scenes $scene -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts [format "placed_slack: %s at %s: worst setup slack %.1f ps, total negative slack %.1f ps, %d ends failing" \
  $stage $scene $worst $total [llength $failing]]

# Worst paths and ends
set report $::env(REPORTS_DIR)/placed_slack_$stage.rpt
report_checks -path_delay max -scenes $scene -group_path_count 5 -format full -digits 1 > $report
report_checks -path_delay max -scenes $scene -group_path_count 200 -format end -digits 1 >> $report
puts "placed_slack: paths in $report"
