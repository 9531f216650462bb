# Faults planted in the floorplan before placement's repairs, each of which check_floorplan.tcl must
# report; the lines of floorplan_faults.expected are what it must print.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_2_place_iop.odb 2_floorplan.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# A die as high as it is wide
set die [$block getDieArea]
$block setDieArea [odb::Rect 0 0 [$die dx] [$die dx]]

# A netlist a fifth larger, in unplaced buffers
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set core [$block getCoreArea]
set count [expr {int(0.2 * [$core dx] * double([$core dy]) / $buffer_area)}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer planted_buffer_$index
}

source [file join [file dirname [info script]] .. .. scripts check_floorplan.tcl]
