# The parity loop's setup slack at the slow corner on the placed design, with placement parasitics and
# ideal clocks: remainder registers to remainder registers, and the context store's select registers
# into the loop, then the cells and their area. A group that finds no register fails the run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]

proc plain {name} {
  string map {\\ {}} $name
}
set groups {
  remainder {^u_rs_encoder\.remainder\[}
  selects   {^u_context_store\.(parity|residue)_select_(feedback|bypass|context)[\[$]}
}
set cells [dict create]
foreach cell [all_registers -cells] {
  dict for {group pattern} $groups {
    if {[regexp $pattern [plain [get_full_name $cell]]]} {
      dict lappend cells $group $cell
    }
  }
}
set failed 0
dict for {group pattern} $groups {
  if {![dict exists $cells $group]} {
    puts "placed_loop: FAIL no register matches $pattern"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
foreach {title from} {"remainder to remainder" remainder "selects to remainder" selects} {
  set paths [find_timing_paths -path_delay max -scenes $corner -from [dict get $cells $from] \
    -to [dict get $cells remainder] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "placed_loop: FAIL no path $title"
    exit 1
  }
  puts [format "placed_loop: %-24s %7.1f ps at %s" $title [get_property [lindex $paths 0] slack] $corner]
}
set count 0
set area 0.0
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [$master isBlock]} {
    continue
  }
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "placed_loop: %d placed cells without taps and macros, %.0f um2" $count $area]
