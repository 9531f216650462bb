# Holds a layout after the clock tree to the targets that sign-off does not measure: the SLVT share
# of cells, utilization of the core, the cells that the layout steps add to the synthesized netlist
# and the hold buffers among them, insertion delay and skew at the port registers, and the outline's
# goal for port skew. Any miss, or
# anything that can't be read, fails the run. SYNTH_RESULTS names the synthesis results that give the
# synthesized cell count.

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "check_layout: FAIL $text"
}

if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_final"}]
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $stage.odb $stage.sdc
  set block [ord::get_db_block]
}
set micron [$block getDbUnitsPerMicron]
proc um2 {master} {
  upvar #0 micron micron
  expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

# Targets
set slvt_limit 0.35
set utilization_limit $::env(OUTLINE_FINAL_UTILIZATION)
set port_skew_limit $::env(OUTLINE_PORT_SKEW)
set insertion_limit 400.0
set added_limit 9000
set hold_limit 3000
set spread_limit 30.0
set interfaces {
  clk     {egress_* lane_*}
  reg_clk {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
}

# Threshold voltages
# Cells with a function count; taps, fill and decaps don't.
set flavours {L 0 R 0 SL 0}
set counted 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
    incr counted
  }
}
if {$counted == 0} {
  fail "no standard cell found"
} else {
  set slvt_share [expr {double([dict get $flavours SL]) / $counted}]
  puts [format "check_layout: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $counted \
    [expr {100.0 * [dict get $flavours L] / $counted}] [expr {100.0 * [dict get $flavours R] / $counted}] \
    [expr {100.0 * $slvt_share}]]
  if {$slvt_share > $slvt_limit} {
    fail [format "SLVT on %.1f%% of the cells, over %.0f%%" [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_limit}]]
  }
}

# Utilization of the core
# Cells, taps and macros over the core outline; fill is left out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set used [expr {$used + [um2 $master]}]
}
set utilization [expr {$used / $core_area}]
puts [format "check_layout: core %.0f um2, cells and macros %.0f um2, utilization %.1f%%" \
  $core_area $used [expr {100.0 * $utilization}]]
if {$utilization > $utilization_limit} {
  fail [format "utilization %.1f%% of the core, over %.0f%%" [expr {100.0 * $utilization}] [expr {100.0 * $utilization_limit}]]
}

# Cells that the layout steps add
# Placed cells leave out taps, fill and macros, as sign-off's cell count does; synthesis counts its
# macros among its cells. Hold buffers are the cells that hold repair names hold<N>.
set synthesized ""
if {![info exists ::env(SYNTH_RESULTS)] || ![file exists $::env(SYNTH_RESULTS)]} {
  fail "no synthesis results to count the synthesized cells (SYNTH_RESULTS)"
} else {
  set results [open $::env(SYNTH_RESULTS)]
  while {[gets $results line] >= 0} {
    regexp {^cells ([0-9]+)$} $line -> synthesized
  }
  close $results
  if {$synthesized eq ""} {
    fail "no cell count in $::env(SYNTH_RESULTS)"
  }
}
# Spare cells and their ties are the floorplan's plan, not the layout steps' growth, and count apart.
set placed 0
set macros 0
set spares 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match spare_* [$inst getName]]} {
    incr spares
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr placed
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_buffers
    }
  }
}
if {$synthesized ne ""} {
  set added [expr {$placed - ($synthesized - $macros)}]
  puts [format "check_layout: %d placed cells and %d spares, %d synthesized, %d added by the layout steps, %d of them hold buffers" \
    $placed $spares [expr {$synthesized - $macros}] $added $hold_buffers]
  if {$added > $added_limit} {
    fail "$added cells added by the layout steps, over $added_limit"
  }
}
if {$hold_buffers > $hold_limit} {
  fail "$hold_buffers hold buffers, over $hold_limit"
}

# Parasitics
# The final database is timed with its extracted parasitics, for each corner; earlier ones with the
# placement's estimate.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[info exists stage] && $stage eq "6_final"} {
  if {![file exists $spef]} {
    fail "no extracted parasitics in $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# Port registers
# Registers whose data comes from an input port, or that drive an output port, through logic alone.
proc port_registers {block patterns} {
  set found [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lreplace $forward end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lreplace $backward end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# The clock's arrival at a register pin, midway between early and late, from the rising edge
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Insertion delay and spread at the port registers, for each clock and corner
# The timer and the database escape bus indices differently, so names are compared without escapes.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [string map {\\ {}} [get_full_name $pin]] $pin
}
dict for {clock patterns} $interfaces {
  set registers [port_registers $block $patterns]
  if {![llength $registers]} {
    fail "$clock: no register on the ports $patterns"
    continue
  }
  foreach corner $::env(CORNERS) {
    set arrivals {}
    foreach name [lmap register $registers { string map {\\ {}} $register }] {
      if {![dict exists $clock_pins $name/CLK]} {
        fail "$clock: $name has no register clock pin CLK"
        continue
      }
      set arrival [clock_arrival [dict get $clock_pins $name/CLK] $clock $corner]
      if {$arrival eq ""} {
        fail "$clock: no arrival of $clock at $name/CLK at the $corner corner"
        continue
      }
      lappend arrivals [list $arrival $name]
    }
    if {![llength $arrivals]} {
      continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
    set spread [expr {$latest - $earliest}]
    puts [format "check_layout: %s at %s, %d port registers, insertion %.1f ps mean, %.1f to %.1f, spread %.1f ps" \
      $clock $corner [llength $arrivals] $mean $earliest $latest $spread]
    if {$latest > $insertion_limit} {
      fail [format "%s: insertion delay %.1f ps at %s (%s), over %.0f ps" $clock $latest $last $corner $insertion_limit]
    }
    if {$spread > $spread_limit} {
      fail [format "%s: port registers spread %.1f ps at %s, from %s to %s, over %.0f ps" \
        $clock $spread $corner $first $last $spread_limit]
    }
  }
}

# Port skew of clk
# In the functional mode nearly every register of clk lies on a port path, so sign-off's port skew is
# the widest distance of any register's clock arrival from the mean of all. The outline sets the goal.
set clock_pins [lsearch -all -inline [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] { get_full_name $pin }] */CLK]
if {![llength $clock_pins]} {
  fail "clk: no register clock pin"
}
foreach corner $::env(CORNERS) {
  set arrivals {}
  foreach name $clock_pins {
    set arrival [clock_arrival [get_pins $name] clk $corner]
    if {$arrival eq ""} {
      fail "clk: no arrival at $name at the $corner corner"
      break
    }
    lappend arrivals [list $arrival $name]
  }
  if {[llength $arrivals] != [llength $clock_pins]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set skew [expr {max($latest - $mean, $mean - $earliest)}]
  set far [expr {$latest - $mean >= $mean - $earliest ? $last : $first}]
  puts [format "check_layout: clk at %s, %d registers, mean %.1f ps, %.1f to %.1f, port skew %.1f ps at %s" \
    $corner [llength $arrivals] $mean $earliest $latest $skew $far]
  if {$skew > $port_skew_limit} {
    fail [format "clk: port skew %.1f ps at %s (%s), over %.1f ps" $skew $corner $far $port_skew_limit]
  }
}

if {[llength $failures]} {
  puts "check_layout: [llength $failures] failures"
  exit 1
}
puts "check_layout: passed"
