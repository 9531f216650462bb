# Faults planted in the placed design, each of which check_floorplan.tcl must report; the lines of
# floorplan_faults.expected are what it must print.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A register file turned over
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM

# A cell inside the register file's keep-out
set box [$macro getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    continue
  }
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$box xMax] + $micron / 2}] [$box yMin]
    break
  }
}

# A lane on the west edge
place_pin -pin_name {lane_data[0]} -layer M4 -location {0 40} -pin_size {0.024 0.024}

# Chain 3 without its output
[$block findBTerm {scan_out[3]}] disconnect

# Signals allowed above M7
set ::env(MAX_ROUTING_LAYER) M8

source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
