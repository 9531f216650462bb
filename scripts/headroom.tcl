# Timing, clear loads and free sites around the registers that the restart clears will touch, in the
# final layout at both corners. A group that finds no register, or a figure that can't be read, fails.

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "headroom: FAIL $text"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  fail "no extracted parasitics in $spef"
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set setup_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]

# Register groups
# Names are matched without the escapes, which the timer and the database write differently.
set groups {
  remainder {^u_rs_encoder\.remainder\[}
  calendar  {^u_slot_calendar\.(slot|position|marker|following|half)\[}
  pointers  {^u_distributor\.lane_fifo\[[0-9]+\]\.(write_unit|read_half|level)\[}
  selects   {^u_context_store\.(parity|residue)_select_(feedback|bypass|context)[\[$]}
}
proc plain {name} {
  string map {\\ {}} $name
}

set group_cells [dict create]
set group_data [dict create]
set group_clocks [dict create]
foreach cell [all_registers -cells] {
  set name [plain [get_full_name $cell]]
  dict for {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend group_cells $group $cell
    }
  }
}
foreach pin [all_registers -data_pins] {
  set name [plain [get_full_name $pin]]
  dict for {group pattern} $groups {
    if {[regexp $pattern $name] && [string match */D $name]} {
      dict lappend group_data $group $pin
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set name [plain [get_full_name $pin]]
  dict for {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend group_clocks $group $pin
    }
  }
}
dict for {group pattern} $groups {
  foreach kind {group_cells group_data group_clocks} {
    if {![dict exists [set $kind] $group]} {
      fail "$group: no register matches $pattern ($kind)"
      dict set $kind $group {}
    }
  }
  puts [format "headroom: group %-9s %4d registers, %4d data pins" $group \
    [llength [dict get $group_cells $group]] [llength [dict get $group_data $group]]]
}

# Worst slack of the paths between two pin sets, or "" where no path is found
proc worst_slack {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
    -endpoint_path_count 1 -slack_max 1e30 {*}$args]
  set worst ""
  set where ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[plain [get_full_name [get_property $path startpoint]]] -> [plain [get_full_name [get_property $path endpoint]]]"
    }
  }
  list $worst $where
}

proc report_slack {label delay scene args} {
  lassign [worst_slack $delay $scene {*}$args] slack where
  if {$slack eq ""} {
    fail "$label: no $delay path at $scene"
    return
  }
  puts [format "headroom: %-28s %-5s %-4s %8.1f  %s" $label $scene $delay $slack $where]
}

# Parity loop
# Remainder to remainder through the select gates and the fold
report_slack "parity loop" max $setup_corner \
  -from [dict get $group_clocks remainder] -to [dict get $group_data remainder]

# Slack into and out of each group
foreach group {calendar pointers selects} {
  set data [dict get $group_data $group]
  set clocks [dict get $group_clocks $group]
  if {![llength $data]} {
    continue
  }
  report_slack "$group, into" max $setup_corner -to $data
  report_slack "$group, into" min $hold_corner -to $data
  report_slack "$group, out of" max $setup_corner -from $clocks
  report_slack "$group, out of" min $hold_corner -from $clocks
}

# Database side of the groups
set group_insts [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [plain [$inst getName]]
  dict for {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend group_insts $group $inst
    }
  }
}

# Fan-in of the data pins, three gates deep, so that a clear load can be placed in a group, or else in
# the unit of the registers it feeds
foreach group {calendar pointers selects} {
  if {![dict exists $group_insts $group]} {
    fail "$group: no register found in the database"
  }
}
set unit_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(u_[a-z_]+)\.} [plain [$inst getName]] -> unit]} {
    dict lappend unit_registers $unit $inst
  }
}
set cone_owner [dict create]
foreach group [concat {calendar pointers selects} [dict keys $unit_registers]] {
  if {[dict exists $group_insts $group]} {
    set registers [dict get $group_insts $group]
  } elseif {[dict exists $unit_registers $group]} {
    set registers [dict get $unit_registers $group]
  } else {
    continue
  }
  set front {}
  foreach inst $registers {
    if {![dict exists $cone_owner [$inst getName]]} {
      dict set cone_owner [$inst getName] $group
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      lappend front [$data getNet]
    }
  }
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[dict exists $cone_owner [$inst getName]]} {
          continue
        }
        dict set cone_owner [$inst getName] $group
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
}

# Buffer trees of the clear sources
# Buffers and inverters are part of a tree; any other input pin is a leaf.
proc is_repeater {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

proc trace_tree {net} {
  set repeaters {}
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lreplace $front end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      } else {
        lappend leaves $iterm
      }
    }
  }
  list $repeaters $leaves
}

proc report_tree {label net} {
  upvar #0 cone_owner cone_owner
  lassign [trace_tree $net] repeaters leaves
  set owners [dict create calendar 0 pointers 0 selects 0]
  foreach leaf $leaves {
    set name [[$leaf getInst] getName]
    dict incr owners [expr {[dict exists $cone_owner $name] ? [dict get $cone_owner $name] : "none"}]
  }
  set others [lmap {owner count} [dict remove $owners calendar pointers selects] { string cat "$owner $count" }]
  puts [format "headroom: clear %-34s %4d buffers, %5d leaf pins: calendar %d, pointers %d, selects %d; %s" \
    $label [llength $repeaters] [llength $leaves] [dict get $owners calendar] [dict get $owners pointers] \
    [dict get $owners selects] [join $others ", "]]
  return $leaves
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set sources [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^u_register_file\.group_idle\$} $name] && [[$inst getMaster] isSequential]} {
    dict set sources group_idle $inst
  }
  if {$name eq "u_core_reset.u_bypass"} {
    dict set sources core_reset $inst
  }
}
set source_leaves [dict create]
foreach source {group_idle core_reset} {
  if {![dict exists $sources $source]} {
    fail "no driver of $source found"
    continue
  }
  set inst [dict get $sources $source]
  set net [output_net $inst]
  if {$net eq "NULL"} {
    fail "$source: [$inst getName] drives no net"
    continue
  }
  dict set source_leaves $source [report_tree "$source ([plain [$inst getName]])" $net]
}

# Gates that take both sources form the shared clear, and their own trees reach the registers.
if {[dict size $source_leaves] == 2} {
  set idle_gates [dict create]
  foreach leaf [dict get $source_leaves group_idle] {
    dict set idle_gates [[$leaf getInst] getName] [$leaf getInst]
  }
  set shared [dict create]
  foreach leaf [dict get $source_leaves core_reset] {
    set name [[$leaf getInst] getName]
    if {[dict exists $idle_gates $name]} {
      dict set shared $name [$leaf getInst]
    }
  }
  puts "headroom: [dict size $shared] gates take both group_idle and the core reset"
  dict for {name inst} $shared {
    set net [output_net $inst]
    if {$net ne "NULL"} {
      report_tree "shared [plain $name] ([[$inst getMaster] getName])" $net
    }
  }
}

# Free sites within 10 um of each group
# Fill and decap cells count as free, because the ECO removes them before it places cells.
set margin [expr {10 * $micron}]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach group {calendar pointers selects} {
  if {![dict exists $group_insts $group]} {
    continue
  }
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach inst [dict get $group_insts $group] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set group_size [format "%.1f x %.1f um" [expr {($x1 - $x0) / double($micron)}] [expr {($y1 - $y0) / double($micron)}]]
  set x0 [expr {int($x0 - $margin)}]; set y0 [expr {int($y0 - $margin)}]
  set x1 [expr {int($x1 + $margin)}]; set y1 [expr {int($y1 + $margin)}]

  # Sites of the rows inside the box, then the cells on them
  set sites 0
  set area 0.0
  set used 0
  set inside [dict create]
  dict for {y segments} $row_segments {
    foreach segment $segments {
      lassign $segment rx0 rx1 ry1 site_width
      set left [expr {max($rx0, $x0)}]
      set right [expr {min($rx1, $x1)}]
      if {$y < $y0 || $ry1 > $y1 || $right <= $left} {
        continue
      }
      set count [expr {($right - $left) / $site_width}]
      incr sites $count
      set area [expr {$area + double($count) * $site_width * ($ry1 - $y) / $micron / $micron}]
      dict lappend inside $y [list $left $right $ry1 $site_width]
    }
  }
  foreach box $occupied {
    lassign $box cx0 cy0 cx1 cy1
    if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
      continue
    }
    # A cell of one row is looked up by its own row, a taller one against every row
    set rows_hit [expr {[dict exists $inside $cy0] ? [list $cy0] : [dict keys $inside]}]
    if {[dict exists $inside $cy0] && $cy1 > [lindex [dict get $inside $cy0] 0 2]} {
      set rows_hit [dict keys $inside]
    }
    foreach y $rows_hit {
      foreach segment [dict get $inside $y] {
        lassign $segment left right ry1 site_width
        if {$cy1 <= $y || $cy0 >= $ry1 || $cx1 <= $left || $cx0 >= $right} {
          continue
        }
        incr used [expr {(min($cx1, $right) - max($cx0, $left) + $site_width - 1) / $site_width}]
      }
    }
  }
  if {$sites == 0} {
    fail "$group: no placement row within 10 um"
    continue
  }
  set free [expr {$sites - $used}]
  puts [format "headroom: sites %-9s group %s, box %.1f x %.1f um, %d sites (%.1f um2), %d free (%.1f%%, %.1f um2)" \
    $group $group_size [expr {($x1 - $x0) / double($micron)}] [expr {($y1 - $y0) / double($micron)}] \
    $sites $area $free [expr {100.0 * $free / $sites}] [expr {$area * $free / $sites}]]
}

if {[llength $failures]} {
  puts "headroom: [llength $failures] failures"
  exit 1
}
puts "headroom: done"
