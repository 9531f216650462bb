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
# Each clock pin of a register file joins the nearest leaf of the tree that its clock net became, so
# that the register files are clocked with the registers that feed them and read them.
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "cts_repair: clock net $net_name of $inst_name/$pin_name is gone"
  }
  set leaves [clock_leaves $root]
  if {![llength $leaves]} {
    error "cts_repair: the tree of $net_name has no leaf with registers"
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {
    lassign $leaf net x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net
  }]] 0]
  lassign $nearest distance net
  $iterm connect $net
  puts [format "cts_repair: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$net getName] \
    [expr {double($distance) / $micron}]]
}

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
