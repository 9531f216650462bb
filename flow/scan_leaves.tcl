# Scan chains stitched again once the clock tree stands, leaf by leaf. The first stitch, after the
# first global placement, follows location alone, so that a hop often joins flops of two clock leaves;
# the skew between them then has to be padded with hold buffers on the scan input. Here each chain
# takes whole leaves where it can, so that a hop crosses leaves only where one leaf ends and the next
# begins. Every chain keeps its length and its ports, the reg_clk flops keep their place ahead of the
# lockup latch, and no chain ends on a synchronizer's first stage.
# Sourced by cts_repair.tcl before timing repair; fails on a design it can't read as stitched.

set block [ord::get_db_block]

proc scan_leaves_fail {text} {
  error "scan_leaves: $text"
}

# The clock port that a register's clock pin comes from, through buffers, inverters and clock gates
proc scan_leaves_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      scan_leaves_fail "[[$iterm getInst] getName] has an unconnected clock"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      scan_leaves_fail "[[$iterm getInst] getName] has an undriven clock"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      scan_leaves_fail "the clock of [[$iterm getInst] getName] comes from $master"
    }
  }
  scan_leaves_fail "no clock port found for [[$iterm getInst] getName]"
}

# Ports and the lockup latch
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    scan_leaves_fail "scan_in\[$chain_count\] has no scan_out"
  }
  incr chain_count
}
if {$chain_count == 0} {
  scan_leaves_fail "the design has no scan_in ports"
}
set port_chain -1
set latch "NULL"
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> index]} {
    if {$latch ne "NULL"} {
      scan_leaves_fail "more than one lockup latch"
    }
    set latch $inst
    set port_chain $index
  }
}

# Flops by clock
set core_flops {}
set port_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  switch [scan_leaves_source [$inst findITerm CLK]] {
    clk {
      lassign [$inst getLocation] x y
      lappend core_flops [list [$inst getName] $x $y [$clock getName]]
    }
    reg_clk { incr port_count }
    default { scan_leaves_fail "[$inst getName] is clocked from neither clk nor reg_clk" }
  }
}
if {$port_count && $latch eq "NULL"} {
  scan_leaves_fail "$port_count reg_clk flops but no lockup latch"
}
set total [expr {[llength $core_flops] + $port_count}]

# Chain lengths, as the first stitch gave them
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
  if {$chain == $port_chain} {
    set length [expr {$length - $port_count}]
  }
  lappend lengths $length
}

# Leaves, west to east by their flops' mean x. Each flop keeps its leaf's x, so that a leaf stays
# whole inside a chain unless the chain's length ends within it.
set leaf_x [dict create]
set leaf_count [dict create]
foreach flop $core_flops {
  lassign $flop name x y leaf
  dict incr leaf_count $leaf
  dict set leaf_x $leaf [expr {([dict exists $leaf_x $leaf] ? [dict get $leaf_x $leaf] : 0.0) + $x}]
}
dict for {leaf sum} $leaf_x {
  dict set leaf_x $leaf [expr {$sum / [dict get $leaf_count $leaf]}]
}
set keyed {}
foreach flop $core_flops {
  lassign $flop name x y leaf
  lappend keyed [list $name $x $y $leaf [dict get $leaf_x $leaf]]
}
# By leaf x, then leaf, then x within a leaf
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -index 3 $keyed]
set keyed [lsort -real -index 4 $keyed]

# Each chain goes up the west half of its flops and comes down the east half, leaf after leaf, so
# that both its ends lie at the south edge with the scan pins.
proc scan_leaves_half {flops decreasing} {
  set leaf_y [dict create]
  set leaf_n [dict create]
  foreach flop $flops {
    lassign $flop name x y leaf
    dict incr leaf_n $leaf
    dict set leaf_y $leaf [expr {([dict exists $leaf_y $leaf] ? [dict get $leaf_y $leaf] : 0.0) + $y}]
  }
  set order {}
  foreach flop $flops {
    lassign $flop name x y leaf
    lappend order [list $name $y [expr {[dict get $leaf_y $leaf] / [dict get $leaf_n $leaf]}] $leaf]
  }
  set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set order [lsort -integer $direction -index 1 $order]
  set order [lsort -index 3 $order]
  set order [lsort -real $direction -index 2 $order]
  return [lmap flop $order { lindex $flop 0 }]
}

set start 0
set chain_flops {}
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  set strip [lrange $keyed $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {[llength $strip] / 2}]
  set order [concat [scan_leaves_half [lrange $strip 0 [expr {$half - 1}]] 0] \
    [scan_leaves_half [lrange $strip $half end] 1]]
  # No chain ends on a synchronizer's first stage
  if {[regexp {_sync\.first} [lindex $order end]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend chain_flops $order
}
if {$start != [llength $core_flops]} {
  scan_leaves_fail "$start of [llength $core_flops] clk flops went into chains"
}

# The port buffer that the flow put on a scan port's net, or "" where it has none
proc scan_leaves_port_buffer {net direction} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set is_output [$iterm isOutputSignal]
    if {[regexp "^${direction}\[0-9\]+\$" [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
        && (($direction eq "output") == $is_output)} {
      return $inst
    }
  }
  return ""
}

# The net that a chain starts from: behind the scan_in port's buffer where it has one
proc scan_leaves_port_in {block name} {
  set net [[$block findBTerm $name] getNet]
  set buffer [scan_leaves_port_buffer $net input]
  if {$buffer ne ""} {
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

proc scan_leaves_output {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch
set old_scan_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $port_chain} {
    set previous [[$latch findITerm Q] getNet]
  } else {
    set previous [scan_leaves_port_in $block "scan_in\[$chain\]"]
  }
  set leaf ""
  foreach name [lindex $chain_flops $chain] {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_scan_nets [[$si getNet] getName]
      $si disconnect
    }
    $si connect $previous
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne "" && $clock ne $leaf} {
      incr crossings
    }
    set leaf $clock
    set previous [scan_leaves_output $block $inst QN]
  }
  # Into the port's buffer where it has one, else into the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_buffer [scan_leaves_port_buffer [$port getNet] output]
  if {$port_buffer ne ""} {
    set input [$port_buffer findITerm A]
    lappend old_scan_nets [[$input getNet] getName]
    $input disconnect
    $input connect $previous
  } else {
    if {[$port getNet] ne "NULL"} {
      lappend old_scan_nets [[$port getNet] getName]
      $port disconnect
    }
    $port connect $previous
  }
}

# Buffers that served only the old scan paths, and nets left without loads
set removed 0
set pending [lsort -unique $old_scan_nets]
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        lappend next [$input getName]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  set pending [lsort -unique $next]
}

puts "scan_leaves: [llength $core_flops] clk flops in [dict size $leaf_count] leaves, $chain_count chains;\
  $crossings hops cross from one leaf to another; $removed buffers of the old scan paths removed"
