# Holds the placed design and the flow's settings to the floorplan and scan targets: outline and
# utilization, keep-outs, macro orientation, pin sides, routing layers, scan chains. Every miss is
# reported, and any miss or anything that can't be read fails the run.

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "check_floorplan: FAIL $text"
}

# The starting utilization is read before placement's repairs, on the database that holds the
# synthesized cells, macros, spares and pins (FLOORPLAN_CHECK_STAGE=3_2_place_iop). Every other
# target is read on the placed design.
set stage 3_place
if {[info exists ::env(FLOORPLAN_CHECK_STAGE)]} {
  set stage $::env(FLOORPLAN_CHECK_STAGE)
}
set start_only [expr {$stage ne "3_place"}]
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $stage.odb 2_floorplan.sdc
  set block [ord::get_db_block]
}
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  upvar #0 micron micron
  expr {double($value) / $micron}
}

# Targets
# The outline's settings (flow/outline/) give the bounds of the starting utilization.
set aspect 1.5
set utilization_range $::env(OUTLINE_START_UTILIZATION)
set macro_keep_out 1.5
set pin_channel 8.0
set chain_count 16
set chain_spread 0.01
set signal_top_layer M7
set supply_top_layer M8
set edges {
  west   {egress_*}
  east   {lane_*}
  south  {reg_* scan_* clk rst_n}
  middle {clk reg_clk rst_n reg_rst_n}
}
set limits_file [file join [file dirname [info script]] .. signoff oberalp_tx.limits.toml]

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width / $die_height - $aspect) > 0.002 * $aspect} {
  fail [format "die is %.3f x %.3f um, not %.1f times as wide as high" $die_width $die_height $aspect]
}
set area 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "check_floorplan: die %.3f x %.3f um, %.0f um2, core %.0f um2, %d macros" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_area [llength $macros]]
if {![llength $macros]} {
  fail "the design holds no macro"
}

# Starting utilization: cells, macros, spares and their ties over the core, taps left out
if {$start_only} {
  set utilization [expr {$area / $core_area}]
  puts [format "check_floorplan: at %s, cells, macros and spares %.0f um2 (spares %.1f um2), starting utilization %.2f%%" \
    $stage $area $spare_area [expr {100.0 * $utilization}]]
  lassign $utilization_range low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "starting utilization %.2f%% lies outside %.1f%% to %.1f%%" \
      [expr {100.0 * $utilization}] [expr {100.0 * $low}] [expr {100.0 * $high}]]
  }
  if {$spare_area <= 0.0} {
    fail "no spare cell at $stage"
  }
  if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
  }
  puts "check_floorplan: passed at $stage"
  exit 0
}

# Macros: orientation, keep-outs and the channel on the pin side
# The register files' pins lie on their west edge in R0 and on their east edge in MY.
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro $name stands in $orient, not R0 or MY"
    continue
  }
  set box [$inst getBBox]
  set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set side [expr {$orient eq "R0" ? -1 : 1}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set gap [expr {$side > 0 ? [$other_box xMin] - $pin_x : $pin_x - [$other_box xMax]}]
    if {$gap >= 0 && [um $gap] < $pin_channel} {
      fail [format "macro %s has %.1f um before %s on its pin side" $name [um $gap] [$other getName]]
    }
  }
}
set keep_out [expr {round($macro_keep_out * $micron)}]
set keep_out_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_out_boxes [list [$macro getName] [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach entry $keep_out_boxes {
    lassign $entry macro a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      fail "cell [$inst getName] lies within $macro_keep_out um of macro $macro"
    }
  }
}

# Pins
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
    }
  }
  return {}
}
set layer_order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set middle_x [expr {$die_x1 / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shape [pin_box $bterm]
  if {![llength $shape]} {
    fail "port $name has no pin"
    continue
  }
  lassign $shape x0 y0 x1 y1 layer
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set top [expr {$supply ? $supply_top_layer : $signal_top_layer}]
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $top]} {
    fail "port $name has its pin on $layer, above $top"
  }
  if {$supply} {
    continue
  }
  set side ""
  if {$x0 <= 0} {
    set side west
  } elseif {$x1 >= $die_x1} {
    set side east
  } elseif {$y0 <= 0} {
    set side south
  } elseif {$y1 >= $die_y1} {
    set side north
  }
  set wanted ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {$wanted eq "" && $edge ne "middle" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no edge among the targets"
  } elseif {$side ne $wanted} {
    fail "port $name lies on the $side edge, not the $wanted"
  }
  if {[lsearch -exact [dict get $edges middle] $name] >= 0 && abs(($x0 + $x1) / 2 - $middle_x) > 10 * $micron} {
    fail [format "port %s lies %.1f um from the middle of the south edge" $name [um [expr {abs(($x0 + $x1) / 2 - $middle_x)}]]]
  }
}

# Routing layers of the flow and the specification's limit
if {[catch {open $limits_file} channel]} {
  fail "can't read $limits_file"
} else {
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $text -> limit_layer]} {
    fail "$limits_file gives no routing top_layer"
  } elseif {$limit_layer ne $signal_top_layer} {
    fail "the limits' top layer is $limit_layer, the check's $signal_top_layer"
  }
}
foreach variable {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($variable)]} {
    fail "the flow sets no $variable"
  }
}
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne $signal_top_layer} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), not $signal_top_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach wire_layer [lmap swire [$net getSWires] { lmap box [$swire getWires] { [$box getTechLayer] getName } }] {
    foreach layer $wire_layer {
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $signal_top_layer]} {
        fail "signal net [$net getName] has a special wire on $layer"
      }
    }
  }
}

# Scan chains
# A chain runs from scan_in[i] through scan flops and lockup latches to scan_out[i]. Repair may put
# buffers and inverters between two elements, also shared with functional loads, so each step
# follows buffers and inverters to the chain inputs behind them.
proc next_elements {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list $inst QN]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list $inst Q]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set chained {}
set lengths {}
set scan_enable_net [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$in getNet]
  set flops 0
  set last "its input"
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set next [next_elements $net]
    if {[llength $next] != 1} {
      fail "chain $chain has [llength $next] successors after $last"
      break
    }
    lassign [lindex $next 0] inst pin
    if {$inst eq "port"} {
      if {$pin ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $pin"
      }
      set ended 1
      break
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
      dict set chained [$inst getName] $chain
    }
    set last [$inst getName]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain ends at $last, which drives nothing"
      break
    }
  }
  if {!$ended} {
    continue
  }
  lappend lengths $flops
  if {[regexp -nocase {sync.*(first|stage_?0|\[0\])} $last]} {
    fail "chain $chain ends on $last, the first stage of a synchronizer"
  }
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "check_floorplan: $chain_count chains of $shortest to $longest flops"
  if {$longest - $shortest > max(1, $chain_spread * $longest)} {
    fail "chains range from $shortest to $longest flops"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
    set enable [[$inst findITerm SE] getNet]
    for {set depth 0} {$enable ne "NULL" && $enable ne $scan_enable_net && $depth < 32} {incr depth} {
      set driver ""
      foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set enable "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set enable [$iterm getNet]
        }
      }
    }
    if {$enable ne $scan_enable_net} {
      fail "scan flop [$inst getName] takes its scan enable from elsewhere than scan_en"
    }
  } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
    fail "flop [$inst getName] ($master) is no scan flop"
  }
}
# The scan enable's tree: no net in it drives more than the fanout below
set scan_enable_fanout 64
set nets [list $scan_enable_net]
set widest 0
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lreplace $nets end end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "check_floorplan: $scan_flops scan flops; the widest net of the scan enable's tree drives $widest pins"
if {$widest > $scan_enable_fanout} {
  fail "a net of the scan enable's tree drives $widest pins, over $scan_enable_fanout"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
