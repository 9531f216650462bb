# Faults planted in the design after the clock tree, each of which check_layout.tcl must report; the
# lines of layout_faults.expected are what it must print.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Every LVT cell in SLVT
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && ![$inst isDoNotTouch]} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  }
}

# A sixth of the core taken by extra cells, named as hold repair names its buffers: over the limits
# of added cells and of hold buffers too
set core [$block getCoreArea]
set master [$db findMaster BUFx16f_ASAP7_75t_R]
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(double([$core dx]) * [$core dy] / 6.0 / $cell_area) + 1}]
for {set k 0} {$k < $count} {incr k} {
  set inst [odb::dbInst_create $block $master "hold[expr {900000000 + $k}]"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

# A lane register clocked straight from the clock port
set net [[$block findBTerm {lane_data[0]}] getNet]
set register ""
for {set depth 0} {$depth < 16} {incr depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      break
    }
  }
}
if {$register eq ""} {
  error "layout_faults: no register found behind lane_data\[0\]"
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]

# 150 ps more insertion delay on clk
set_clock_latency -source 150 [get_clocks clk]

source [file join [file dirname [info script]] .. .. scripts check_layout.tcl]
