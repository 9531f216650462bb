# Cells of the final layout against the synthesized netlist, by the step that added them. The kinds
# must add up to the difference exactly, or the run fails.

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

if {[llength $failures]} {
  puts "cell_kinds: [llength $failures] failures"
  exit 1
}
puts "cell_kinds: done"
