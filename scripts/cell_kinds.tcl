# Cells of the final layout against the synthesized netlist, by the step that added them. The kinds
# must add up to the difference exactly, or the run fails. With CELL_STAGES (saved stages, in flow
# order) and their inventories from stage_inventory.tcl in INVENTORY_DIR, each kind is also counted by
# the stage in which its cells first stood. Then hold buffers are told apart by the pins that they
# end on, the mode that times those pins, the clock leaves of their paths and their stage; repair
# buffers by the nets that they drive; and tie cells by the pins that they hold.

set failures {}
proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
  puts "cell_kinds: FAIL $text"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

# Synthesized netlist
# Instance lines read "MASTER NAME (", with escaped names ending at a blank.
set synthesized [dict create]
set synthesized_macros 0
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
    if {$master in {module input output inout wire assign}} {
      continue
    }
    dict set synthesized [plain $name] $master
    if {[string match fakeregfile* $master]} {
      incr synthesized_macros
    }
  }
}
close $netlist

set reported ""
set results [open $::env(SYNTH_RESULTS)]
while {[gets $results line] >= 0} {
  regexp {^cells ([0-9]+)$} $line -> reported
}
close $results
if {$reported eq ""} {
  fail "no cell count in $::env(SYNTH_RESULTS)"
} elseif {$reported != [dict size $synthesized]} {
  fail "synthesis reports $reported cells, its netlist holds [dict size $synthesized]"
}
set synthesized_cells [expr {[dict size $synthesized] - $synthesized_macros}]

# Kinds, first match wins
# Name prefixes are those that each step gives its cells; masters settle taps, fill and ties. The
# placer's timing-driven repair and the setup repair both name their buffers rebuffer, so the final
# database can't tell them apart.
set kinds {
  taps        {master {^TAPCELL}}
  fill        {master {^(FILLER|DECAP)}}
  spares      {name {^spare_}}
  lockup      {name {^scan_lockup_}}
  regfile_clk {name {^clkbuf_regfile_}}
  clock_tree  {name {^clkbuf_}}
  hold        {name {^hold[0-9]+$}}
  rebuffer    {name {^rebuffer[0-9]+$}}
  setup       {name {^(remap|split|clone)[0-9]+$}}
  slew        {name {^(load_slew|wire|max_cap|fanout|max_length)[0-9]+$}}
  ports       {name {^(input|output)[0-9]+$}}
  ties        {master {^TIE(HI|LO)}}
}
set titles {
  taps        "tap and well-tie cells"
  fill        "fill and decap cells"
  spares      "spare cells, with their ties"
  lockup      "scan lockup latches"
  regfile_clk "register-file clock buffers"
  clock_tree  "clock tree buffers and inverters"
  hold        "hold buffers"
  rebuffer    "repair buffers, placement and setup"
  setup       "setup repair, rebuilt logic"
  slew        "slew and fanout repair"
  ports       "port buffers"
  ties        "tie cells"
  clock_other "other cells on clock nets"
  other       "other added cells"
  removed     "synthesized cells removed"
}
set counts [dict create]
dict for {kind title} $titles {
  dict set counts $kind 0
}
set other_names [dict create]

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set final_total 0
set final_cells 0
set final_macros 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  incr final_total
  if {[[$inst getMaster] isBlock]} {
    incr final_macros
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr final_cells
  }
  if {[dict exists $synthesized $name]} {
    dict set kept $name 1
    continue
  }
  set found ""
  foreach {kind rule} $kinds {
    lassign $rule field pattern
    if {[regexp $pattern [expr {$field eq "name" ? $name : $master}]]} {
      set found $kind
      break
    }
  }
  if {$found eq "" && [on_clock_net $inst]} {
    set found clock_other
  }
  if {$found eq ""} {
    set found other
    dict incr other_names [regsub -all {[0-9]+} $name N]
  }
  dict incr counts $found
}
dict set counts removed [expr {[dict size $kept] - [dict size $synthesized]}]
dict for {name count} $other_names {
  puts "cell_kinds: other, $count cells named $name"
}

# Counts and their sums
# Placed cells leave out taps, fill and macros, as the sign-off's cell count does.
set placed_difference [expr {$final_cells - $synthesized_cells}]
set total_difference [expr {$final_total - [dict size $synthesized]}]
puts [format "cell_kinds: synthesized %d cells and %d macros, %s reported" $synthesized_cells $synthesized_macros $reported]
puts [format "cell_kinds: final layout %d instances, %d cells without taps and fill, %d macros" \
  $final_total $final_cells $final_macros]
if {$final_macros != $synthesized_macros} {
  fail "$final_macros macros in the layout, $synthesized_macros synthesized"
}
set placed_sum 0
set total_sum 0
dict for {kind title} $titles {
  set count [dict get $counts $kind]
  set counted [expr {$kind ni {taps fill}}]
  puts [format "cell_kinds: %-40s %+8d%s" $title $count [expr {$counted ? "" : "  (not a placed cell)"}]]
  incr total_sum $count
  if {$counted} {
    incr placed_sum $count
  }
}
puts [format "cell_kinds: placed cells %d - %d = %d, sum of kinds %d" \
  $final_cells $synthesized_cells $placed_difference $placed_sum]
puts [format "cell_kinds: all instances %d - %d = %d, sum of kinds with taps and fill %d" \
  $final_total [dict size $synthesized] $total_difference $total_sum]
if {$placed_sum != $placed_difference} {
  fail "the kinds add up to $placed_sum, the placed cells differ by $placed_difference"
}
if {$total_sum != $total_difference} {
  fail "the kinds with taps and fill add up to $total_sum, the instances differ by $total_difference"
}

# Stage in which each added cell first stood
set stages {}
if {[info exists ::env(CELL_STAGES)]} {
  set stages $::env(CELL_STAGES)
}
set first_stage [dict create]
foreach stage $stages {
  set path $::env(INVENTORY_DIR)/inventory_$stage.txt
  if {![file exists $path]} {
    fail "no inventory of stage $stage at $path"
    continue
  }
  set file [open $path]
  set lines 0
  while {[gets $file line] >= 0} {
    set name [lindex $line 0]
    incr lines
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  close $file
  if {$lines == 0} {
    fail "the inventory of stage $stage is empty"
  }
}
proc stage_of {name} {
  upvar #0 first_stage first_stage stages stages
  if {![llength $stages]} {
    return "-"
  }
  if {[dict exists $first_stage $name]} {
    return [dict get $first_stage $name]
  }
  return "unseen"
}

proc base_master {inst} {
  regsub {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} base
  return $base
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} [plain $name] -> unit]} {
    return $unit
  }
  return "top"
}
proc clock_leaf {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [[$clock getNet] getName]
}
proc is_register {inst} {
  expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]}
}
proc tally {table_name key {count 1}} {
  upvar #0 $table_name table
  dict incr table $key $count
}
proc print_table {title table_name} {
  upvar #0 $table_name table
  set sum 0
  foreach key [lsort [dict keys $table]] {
    puts [format "cell_kinds: %-16s %-62s %6d" $title $key [dict get $table $key]]
    incr sum [dict get $table $key]
  }
  puts [format "cell_kinds: %-16s %-62s %6d" $title "all" $sum]
  return $sum
}

# Kinds by stage
set kind_stage [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $synthesized $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set found other
  foreach {kind rule} $kinds {
    lassign $rule field pattern
    if {[regexp $pattern [expr {$field eq "name" ? $name : [[$inst getMaster] getName]}]]} {
      set found $kind
      break
    }
  }
  tally kind_stage "$found, [stage_of $name]"
}
print_table "kind by stage" kind_stage

# Hold buffers
# A run of hold buffers is followed from its head, the first buffer behind another cell, to the pins
# that it ends on. A scan input (SI) is read only while scan_en is high, so shift mode needs its
# buffers; a data pin of a flop, a register-file input or logic is read in functional mode. The path's
# launch is the head's driver where that is a flop, or else the start of the worst hold path through
# the head.
set hold_spef $::env(RESULTS_DIR)/6_final.spef
set hold_timed 0
if {[file exists $hold_spef]} {
  read_spef -corner [lindex $::env(CORNERS) end] $hold_spef
  set hold_timed 1
} else {
  fail "no parasitics at $hold_spef for the hold paths"
}
set hold_corner [lindex $::env(CORNERS) end]
proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}
set register_by_name [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set register_by_name [plain [$inst getName]] $inst
  }
}
set hold_ends [dict create]
set hold_buffers [dict create]
set hold_leaves [dict create]
set hold_stages [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr hold_count
  tally hold_stages [stage_of [plain [$inst getName]]]
  set input [input_iterm $inst]
  set driver [expr {$input eq "" ? "" : [net_driver [$input getNet]]}]
  if {$driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }
  # Pins at the end of the run, and the run's length
  set frontier [list [output_iterm $inst]]
  set ends {}
  set length 1
  while {[llength $frontier]} {
    set iterm [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_hold [$load getInst]]} {
        lappend frontier [output_iterm [$load getInst]]
        incr length
      } else {
        lappend ends $load
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      lappend ends port
    }
  }
  # Launch
  set launch ""
  if {$driver ne "" && [[[$driver getInst] getMaster] isSequential]} {
    set launch [$driver getInst]
  } elseif {$hold_timed} {
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/A]
    if {[llength $pin]} {
      set paths [find_timing_paths -path_delay min -scenes $hold_corner -through $pin -group_path_count 1]
      if {[llength $paths]} {
        set start [get_property [lindex $paths 0] startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]]} {
          set launch port
        } else {
          set start_name [get_full_name [get_property $start instance]]
          if {[dict exists $register_by_name $start_name]} {
            set launch [dict get $register_by_name $start_name]
          }
        }
      }
    }
  }
  foreach end $ends {
    if {$end eq "port"} {
      tally hold_ends "output port, func"
      if {$end eq [lindex $ends 0]} {
        tally hold_buffers "output port, func" $length
      }
      continue
    }
    set capture [$end getInst]
    set pin [regsub {\[[0-9]+\]$} [[$end getMTerm] getName] {}]
    set master [[$capture getMaster] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      set class "scan input SI, shift"
    } elseif {[[$capture getMaster] isBlock]} {
      set class "register-file $pin, func"
    } elseif {[[$capture getMaster] isSequential]} {
      set class "flop $pin, func"
    } else {
      set class "logic input, func"
    }
    tally hold_ends $class
    if {$end eq [lindex $ends 0]} {
      tally hold_buffers $class $length
    }
    if {$launch eq "port"} {
      set leaves "launch from an input port"
    } elseif {$launch eq ""} {
      set leaves "launch not found"
      fail "no launch found for the hold buffers at [$inst getName]"
    } elseif {[[$launch getMaster] isBlock]} {
      set leaves "launch from a register file"
    } elseif {[[$capture getMaster] isBlock]} {
      set leaves "capture on the register file's own clock buffer"
    } elseif {![[$capture getMaster] isSequential] && ![[$capture getMaster] isBlock]} {
      set leaves "capture behind logic"
    } elseif {[clock_leaf $launch] eq [clock_leaf $capture]} {
      set leaves "same clock leaf"
    } else {
      set leaves "other clock leaf"
    }
    tally hold_leaves "[lindex [split $class ,] 0]: $leaves"
  }
}
puts "cell_kinds: $hold_count hold buffers"
print_table "hold ends" hold_ends
# Each run of buffers counted once, under the pins of its first end
if {[print_table "hold buffers" hold_buffers] != $hold_count} {
  fail "the hold buffers by end don't add up to $hold_count"
}
print_table "hold leaves" hold_leaves
if {[print_table "hold by stage" hold_stages] != $hold_count} {
  fail "the hold buffers by stage don't add up to $hold_count"
}

# Repair buffers
# A repair buffer is counted by the net that it drives: its loads, their unit, and what drives the
# buffer's own input.
set repair_fanout [dict create]
set repair_driver [dict create]
set repair_unit [dict create]
set repair_stages [dict create]
set repair_count 0
foreach inst [$block getInsts] {
  if {![regexp {^rebuffer[0-9]+$} [$inst getName]]} {
    continue
  }
  incr repair_count
  tally repair_stages [stage_of [plain [$inst getName]]]
  set output [output_iterm $inst]
  set loads {}
  if {$output ne "" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
  }
  set count [llength $loads]
  tally repair_fanout [expr {$count <= 1 ? "drives 1 pin" : $count <= 4 ? "drives 2 to 4 pins" : \
    $count <= 16 ? "drives 5 to 16 pins" : "drives over 16 pins"}]
  set units [lsort -unique [lmap load $loads { unit_of [[$load getInst] getName] }]]
  tally repair_unit [expr {[llength $units] == 1 ? "loads in [lindex $units 0]" : "loads in [llength $units] units"}]
  set input [input_iterm $inst]
  set driver [expr {$input eq "" ? "" : [net_driver [$input getNet]]}]
  if {$driver eq ""} {
    set source "input from a port"
  } elseif {[regexp {^rebuffer[0-9]+$} [[$driver getInst] getName]]} {
    set source "input from another repair buffer"
  } elseif {[is_register [$driver getInst]]} {
    set source "input from a register"
  } else {
    set source "input from logic"
  }
  tally repair_driver $source
}
puts "cell_kinds: $repair_count repair buffers"
print_table "repair loads" repair_fanout
print_table "repair units" repair_unit
print_table "repair source" repair_driver
print_table "repair stage" repair_stages

# Tie cells, by the pins that they hold
set tie_pins [dict create]
set tie_count 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  incr tie_count
  set output [output_iterm $inst]
  set held {}
  if {$output ne "" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} {
          regsub {\[[0-9]+\]$} [[$load getMTerm] getName] {} pin
          lappend held "[$master getName] $pin"
        } else {
          lappend held "[base_master [$load getInst]] [[$load getMTerm] getName]"
        }
      }
    }
    if {[llength [[$output getNet] getBTerms]]} {
      lappend held "port"
    }
  }
  tally tie_pins "$level to [expr {[llength $held] ? [join [lsort -unique $held] {, }] : {nothing}}]"
}
puts "cell_kinds: $tie_count tie cells outside the spares"
print_table "ties" tie_pins

if {[llength $failures]} {
  puts "cell_kinds: [llength $failures] failures"
  exit 1
}
puts "cell_kinds: done"
