# After the clock tree: register files onto the register tree, port budgets from the built tree,
# setup and hold repair at both corners

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Leaf nets below a clock net: nets of the same polarity, reached through the tree's buffers and
# inverters, that drive register clock pins. Returns {net driver_x driver_y} for each.
proc clock_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lreplace $pending end end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $name]} {
        incr registers
      } elseif {[regexp {^(BUF|HB)} $name]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $name]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
    if {$registers && !$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
        }
      }
    }
  }
  return $leaves
}

# Register files on the register tree
# A register file's two clock pins load a leaf like eighty flops, which slows that leaf's edge and
# makes its flops late. So each register file gets a clock buffer of its own, driven from the net
# that drives the nearest leaf buffer, at the depth of the leaves that clock the registers beside it.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set register_files [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]
set index 0
foreach inst_name $register_files {
  set inst [$block findInst $inst_name]
  set pins [lsearch -all -inline -exact -index 0 $::macro_clock_pins $inst_name]
  set net_name [lindex $pins 0 2]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "cts_repair: clock net $net_name of $inst_name is gone"
  }
  set leaves [clock_leaves $root]
  if {![llength $leaves]} {
    error "cts_repair: the tree of $net_name has no leaf with registers"
  }
  lassign [[$inst findITerm [lindex $pins 0 1]] getAvgXY] found pin_x pin_y
  set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {
    lassign $leaf net x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net
  }]] 0 1]
  set leaf_driver ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  # Below an inverting leaf driver the buffer hangs on the leaf itself, a buffer's delay later
  set parent $nearest
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_regfile_$index"]
  incr index
  set clock_net [odb::dbNet_create $block "clknet_[$buffer getName]"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 1]] connect $clock_net
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts_repair: %s on %s, driven from %s" $inst_name [$buffer getName] [$parent getName]]
}
global_connect
detailed_placement

# Port budgets
# Input and output delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts_repair: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts_repair: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
