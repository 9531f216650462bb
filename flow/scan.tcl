# Scan insertion by database edits. The floorplan sources this file while the flops lack their
# scan twins, and swaps them; the flow sources it again after the first global placement, and the
# chains are then stitched by location.

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the design has no port $name"
  }
  return [$bterm getNet]
}

# The clock port that a register's clock pin comes from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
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
      error "scan: [[$iterm getInst] getName] has an undriven clock"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: the clock of [[$iterm getInst] getName] comes from $master"
    }
  }
  error "scan: no clock port found for [[$iterm getInst] getName]"
}

set scan_enable [scan_net $block scan_en]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive]} {
    lappend plain_flops [list $inst $drive]
  }
}

if {[llength $plain_flops]} {
  # Swap
  # A swap keeps the instance's name, so equivalence and the constraints still find the register.
  set swapped 0
  foreach entry $plain_flops {
    lassign $entry inst drive
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"

  # The constraints dropped every exception on a swapped flop with the old instance; read again,
  # they find the twins by the same names.
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASR* $master]} {
      error "scan: [$inst getName] ($master) has no scan twin"
    }
  }
  return
}

# Stitch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isPlaced]} {
    error "scan: [$inst getName] is not placed, so the chains can't be stitched by location"
  }
}

# Spare flops join the chains, so they are made first.
source [file join [file dirname [info script]] spares.tcl]

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chain_count [llength $chains]
if {$chain_count == 0} {
  error "scan: the design has no scan_in ports"
}

set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set location [$inst getLocation]
  set record [list [$inst getName] {*}$location]
  switch [clock_source [$inst findITerm CLK]] {
    clk { lappend core_flops $record }
    reg_clk { lappend port_flops $record }
    default { error "scan: [$inst getName] is clocked from neither clk nor reg_clk" }
  }
}
set total [expr {[llength $core_flops] + [llength $port_flops]}]
puts "scan: [llength $core_flops] flops on clk, [llength $port_flops] on reg_clk, $chain_count chains"

# Chain lengths
# Every chain gets the same share; the chain that carries the reg_clk flops takes that many fewer
# clk flops. Strips run north and south, and each chain goes up the west half of its strip and
# comes down the east half, so that both its ends lie at the south edge with the scan pins.
set core_flops [lsort -integer -index 1 $core_flops]
set port_x 0
foreach flop $port_flops {
  set port_x [expr {$port_x + [lindex $flop 1]}]
}
set port_chain -1
if {[llength $port_flops]} {
  set port_x [expr {$port_x / [llength $port_flops]}]
  set before 0
  foreach flop $core_flops {
    if {[lindex $flop 1] >= $port_x} {
      break
    }
    incr before
  }
  set port_chain [expr {min($chain_count - 1, $before * $chain_count / [llength $core_flops])}]
}

set start 0
set chain_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
  if {$chain == $port_chain} {
    set length [expr {$length - [llength $port_flops]}]
  }
  set strip [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {[llength $strip] / 2}]
  set rising [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set falling [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [lmap flop [concat $rising $falling] { lindex $flop 0 }]
  lappend chain_flops $order
}
if {$start != [llength $core_flops]} {
  error "scan: $start of [llength $core_flops] clk flops went into chains"
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The chain's output net, made where an output pin drives nothing yet
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [scan_net $block "scan_in\[$chain\]"]
  set elements [lindex $chain_flops $chain]

  # reg_clk flops first, behind a lockup latch
  # The latch opens while reg_clk is low, so the first clk flop takes the last reg_clk flop's bit
  # half a cycle late, whatever the skew between the two trees.
  if {$chain == $port_chain} {
    set port_order [lmap flop [lsort -integer -index 2 [lsort -integer -index 1 $port_flops]] { lindex $flop 0 }]
    foreach name $port_order {
      set inst [$block findInst $name]
      connect_input $inst SI $previous
      set previous [output_net $block $inst QN]
    }
    set last [$block findInst [lindex $port_order end]]
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [output_net $block $latch Q]
  }

  foreach name $elements {
    set inst [$block findInst $name]
    connect_input $inst SI $previous
    set previous [output_net $block $inst QN]
  }

  # The port leaves its tie-off for the chain's last output, and the tie-off goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    set next "NULL"
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
  puts "scan: chain $chain has [expr {[llength $elements] + ($chain == $port_chain ? [llength $port_flops] : 0)}] flops"
}

# The spares and latches join the supply nets.
global_connect
