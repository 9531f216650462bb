# After the clock tree: register files onto the register tree, scan chains by clock leaf, port
# budgets from the built tree, setup and hold repair at both corners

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
# Only where cts.tcl took their clock pins off the clock net (OUTLINE_MACRO_CLOCKS). A register
# file's two clock pins load a leaf like eighty flops, which slows that leaf's edge and makes its
# flops late. So each register file gets clock buffers of its own. The read clock's buffer
# is driven from the net that drives the nearest leaf buffer, at the depth of the leaves that clock
# the registers beside it, so the read address keeps its setup time. The write clock's buffer is
# driven from one level higher up. The register files ask 50 ps of hold at their write inputs, and
# at the leaves' depth their write clock came some 40 ps after the flops that launch into them at the
# fast corner, which took up to five hold buffers on a write data pin (655 hold buffers on the write
# inputs in release 1.1). One level up, the write inputs kept 82 ps or more of setup slack at the slow
# corner in the first layouts built so, and took 158 to 173 hold buffers.
if {$::env(OUTLINE_MACRO_CLOCKS) eq "after_tree"} {
  set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  set register_files [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]

  # The net that drives a clock buffer's input, or the net itself where its driver is no buffer
  proc tree_parent {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
        if {$parent ne "NULL"} {
          return $parent
        }
      }
    }
    return $net
  }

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
    set read_parent $nearest
    if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
      set read_parent [[$leaf_driver findITerm A] getNet]
    }
    set write_parent [tree_parent $read_parent]
    set read_pins [lsearch -all -inline -exact -index 1 $pins rclk]
    set write_pins [lsearch -all -inline -exact -index 1 $pins wclk]
    if {[llength $read_pins] != 1 || [llength $write_pins] != 1 || [llength $pins] != 2} {
      error "cts_repair: $inst_name has clock pins [lmap entry $pins {lindex $entry 1}], not rclk and wclk"
    }

    foreach {parent pin_entry} [list $read_parent [lindex $read_pins 0] $write_parent [lindex $write_pins 0]] {
      set buffer [odb::dbInst_create $block $buffer_master "clkbuf_regfile_$index"]
      incr index
      set clock_net [odb::dbNet_create $block "clknet_[$buffer getName]"]
      $clock_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $clock_net
      set iterm [$inst findITerm [lindex $pin_entry 1]]
      $iterm connect $clock_net
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      puts [format "cts_repair: %s %s on %s, driven from %s" $inst_name [lindex $pin_entry 1] \
        [$buffer getName] [$parent getName]]
    }
  }
  global_connect
  detailed_placement
}

# Scan chains stitched again by clock leaf, before any hold repair sees the scan paths
source [file join [file dirname [info script]] scan_leaves.tcl]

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
