# Holds the placed design to what CI requires of the flow: every endpoint constrained, every
# constraint of each mode matching an object, every macro legal, every supply pin connected and SLVT
# on at most 35% of the cells; it also prints the placed timing. Run in the flow's environment after
# placement; any miss, or anything that can't be read, fails.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "check_flow: FAIL $text"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Endpoints, ports and clocks
with_output_to_variable report { check_setup -verbose }
if {[regexp -line {^Warning: There (is|are) .*} $report]} {
  fail "check_setup:\n$report"
}

# Timing at placement, for the record
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "check_flow: the parity loop's worst path"
report_checks -path_delay max -corner slow -to [get_cells u_rs_encoder.remainder*] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# Threshold voltages: SLVT on at most 35% of the cells
set slvt_limit 0.35
set flavours {L 0 R 0 SL 0}
set counted 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavours $flavour
    incr counted
  }
}
puts [format "check_flow: cells %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $counted \
  [expr {100.0 * [dict get $flavours L] / $counted}] [expr {100.0 * [dict get $flavours R] / $counted}] \
  [expr {100.0 * [dict get $flavours SL] / $counted}]]
if {[dict get $flavours SL] > $slvt_limit * $counted} {
  fail [format "SLVT on %.1f%% of the cells, over %.0f%%" [expr {100.0 * [dict get $flavours SL] / $counted}] [expr {100 * $slvt_limit}]]
}

# Constraints of each mode, read afresh on the placed design
# A query that finds nothing stops the read, so a constraint that matches nothing fails the check.
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [format {
    set found [checked_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
foreach sdc $::env(CHECK_SDC_FILES) {
  if {[catch {read_sdc $sdc} message]} {
    fail "[file tail $sdc]: $message"
  }
}
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}

# Macros: placed and fixed, inside the core, clear of each other, in R0 or MY
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  fail "the design holds no macro"
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# Supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures"
  exit 1
}
puts "check_flow: passed"
