# Restart revision: the PORT_COMMAND restart, patched into the routed base layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set started [clock seconds]

proc note {text} {
  puts "eco: $text"
}

proc report_slack {stage} {
  note "$stage: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}

# Fill comes out, and the global router follows the edits from here on.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_slack "base on global routes"

# Start placement, for the count of moved and removed cells
array set start_place {}
array set start_master {}
foreach inst [$block getInsts] {
  set start_place([$inst getId]) [$inst getLocation]
  set start_master([$inst getId]) [[$inst getMaster] getName]
}

# Netlist helpers
proc plain {name} {
  string map {\\ {}} $name
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] > 1} {
    error "eco: [plain [$inst getName]] has several outputs"
  }
  return [lindex $nets 0]
}

proc is_buffer {master} {
  regexp {^(BUF|INV|HB)[0-9x]} [$master getName]
}

proc is_inverter {master} {
  string match INV* [$master getName]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Registers that the change reads or clears, by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
  }
}

# Every flop of the kit has QN alone, so each register is read inverted.
proc inverted {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  set net [[[dict get $::registers $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: $name has no output net"
  }
  return $net
}

# Clear classes of the patched design
# The codeword fields of port p follow its restart, the half-word phase and the lane pointers only
# a restart of a stopped port.
proc clear_class {inst pin} {
  if {$pin ne "D"} {
    return other
  }
  set name [plain [$inst getName]]
  if {[regexp {^u_slot_calendar\.(slot|position|marker|following)\[(\d)\]} $name -> field port]} {
    return calendar$port
  }
  if {[regexp {^u_slot_calendar\.half\[(\d)\]} $name -> port]} {
    return half$port
  }
  if {[regexp {^u_distributor\.lane_fifo\[(\d)\]\.(write_unit|read_half|level)\[} $name -> lane]} {
    return lane$lane
  }
  return other
}

# Classes of the registers that a net reaches through logic
array set reached {}
proc reach {net} {
  set key [$net getId]
  if {[info exists ::reached($key)]} {
    return $::reached($key)
  }
  set ::reached($key) {}
  set classes {}
  if {[llength [$net getBTerms]]} {
    lappend classes other
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_endpoint $inst]} {
      lappend classes [clear_class $inst [[$iterm getMTerm] getName]]
    } else {
      set out [output_net $inst]
      if {$out ne "NULL" && $out ne ""} {
        lappend classes {*}[reach $out]
      }
    }
  }
  set ::reached($key) [lsort -unique $classes]
  return $::reached($key)
}

# Cone of the group-idle register, to be sure that no cloned gate takes it in twice
set group_idle_n [inverted u_register_file.group_idle]
array set in_cone {}
set queue [list $group_idle_n]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists in_cone([$net getId])]} {
    continue
  }
  set in_cone([$net getId]) 1
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![is_endpoint $inst]} {
      set out [output_net $inst]
      if {$out ne ""} {
        lappend queue $out
      }
    }
  }
}
note "group idle cone: [array size in_cone] nets, reaching [join [reach $group_idle_n] {, }]"

# New cells
set made {}
set touched [dict create]
set serial 0
proc make {master name pins} {
  set cell [$::db findMaster ${master}_ASAP7_75t_L]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell restart_$name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $::block $cell restart_${name}_[incr ::serial]]
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getId] $net
  }
  set out [odb::dbNet_create $::block [$inst getName]_net]
  [$inst findITerm Y] connect $out
  dict set ::touched [$out getId] $out
  lappend ::made $inst
  return $out
}

# Restart request
# restart[p] is a write to PORT_COMMAND (address 4) with data bit p, in the access cycle alone.
set captured_n [inverted u_register_file.captured]
set acknowledge_n [inverted u_register_file.acknowledge]
set write_n [inverted u_register_file.access_write]
for {set bit 0} {$bit < 6} {incr bit} {
  set address_n($bit) [inverted "u_register_file.access_address\[$bit\]"]
  set data_n($bit) [inverted "u_register_file.access_data\[$bit\]"]
}
set captured_write [make NOR2x1 captured_write [list A $captured_n B $write_n]]
set access_write_n [make NAND2x1 access_write_n [list A $captured_write B $acknowledge_n]]
set address_2 [make INVx1 address_2 [list A $address_n(2)]]
set address_01_n [make NAND2x1 address_01_n [list A $address_n(0) B $address_n(1)]]
set address_34_n [make NAND2x1 address_34_n [list A $address_n(3) B $address_n(4)]]
set address_25_n [make NAND2x1 address_25_n [list A $address_n(5) B $address_2]]
set address_low [make NOR2x1 address_low [list A $address_01_n B $address_34_n]]
set command_write [make NOR2x1 command_write [list A $address_25_n B $access_write_n]]
set command_n [make NAND2x1 command_n [list A $address_low B $command_write]]

# Per-port clears
# Each class gets its clear at the polarity of the group-idle register's QN (low while the class
# is cleared); the other polarity is made where a load needs it.
# The calendar and the distributor stand far apart, so each takes the group idle from its own
# inverter, and each class from its own gate beside its registers.
set calendar_idle [make INVx1 calendar_group_idle [list A $group_idle_n]]
set lane_idle [make INVx1 lane_group_idle [list A $group_idle_n]]
array set version {}
for {set port 0} {$port < 6} {incr port} {
  set restart($port) [make NOR2x1 restart_$port [list A $command_n B $data_n($port)]]
  set version($group_idle_n,calendar$port,0) \
    [make NOR2x1 calendar_clear_n_$port [list A $calendar_idle B $restart($port)]]
  set state_0 [inverted "u_slot_calendar.state\[$port\]\[0\]"]
  set state_1 [inverted "u_slot_calendar.state\[$port\]\[1\]"]
  set stopped_restart($port) \
    [make AND3x1 stopped_restart_$port [list A $restart($port) B $state_0 C $state_1]]
}
foreach port {0 2 4} {
  set version($group_idle_n,half$port,0) \
    [make NOR2x1 half_clear_n_$port [list A $calendar_idle B $stopped_restart($port)]]
  set version($group_idle_n,lane$port,0) \
    [make NOR2x1 lane_clear_n_$port [list A $lane_idle B $stopped_restart($port)]]
}

# An odd lane belongs to the even port of its pair in 100GbE mode.
foreach lane {1 3 5} {
  set pair [expr {$lane / 2}]
  set mode_n [inverted "u_register_file.pair_mode\[$pair\]"]
  set mode [make INVx1 pair_mode_$pair [list A $mode_n]]
  set owner [make AO22x1 owner_restart_$lane [list A1 $mode A2 $stopped_restart([expr {$lane - 1}]) \
    B1 $mode_n B2 $stopped_restart($lane)]]
  set version($group_idle_n,lane$lane,0) [make NOR2x1 lane_clear_n_$lane [list A $lane_idle B $owner]]
}

# The clear of a class at a given polarity; the other polarity gets an inverter.
proc version_of {scope class parity} {
  if {[info exists ::version($scope,$class,$parity)]} {
    return $::version($scope,$class,$parity)
  }
  set other $::version($scope,$class,[expr {1 - $parity}])
  foreach iterm [$other getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [plain [[$iterm getInst] getName]]
    }
  }
  set net [make INVx1 [string range $driver 8 end]_inverted [list A $other]]
  set ::version($scope,$class,$parity) $net
  return $net
}

set moved {}
proc move {iterm net} {
  set old [$iterm getNet]
  dict set ::touched [$old getId] $old
  dict set ::touched [$net getId] $net
  $iterm disconnect
  $iterm connect $net
  lappend ::moved $iterm
}

# Buffer tree of a net: its nets with their polarity, the buffers and the leaf pins
proc tree {root} {
  set parity [dict create [$root getId] 0]
  set buffers {}
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {$inst in $::made} {
        continue
      }
      set master [$inst getMaster]
      set out [output_net $inst]
      if {![is_endpoint $inst] && [is_buffer $master] && $out ne ""} {
        dict set parity [$out getId] [expr {[dict get $parity [$net getId]] ^ [is_inverter $master]}]
        lappend buffers $inst
        lappend queue $out
      } else {
        lappend leaves $iterm [dict get $parity [$net getId]]
      }
    }
  }
  list $parity $buffers $leaves
}

# Leaf pins of a clear net go to their class's own clear. A gate whose output reaches several
# classes is copied once for each, and its own loads are sorted out the same way.
set swept {}
set shared {}
set copies {}
proc partition {root scope classes} {
  lassign [tree $root] parity buffers leaves
  lappend ::swept {*}$buffers
  set counts [dict create]
  set copied {}
  foreach {iterm polarity} $leaves {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_endpoint $inst]} {
      set targets [list [clear_class $inst $pin]]
    } else {
      set targets [reach [output_net $inst]]
    }
    set mine [lmap class $targets {expr {$class in $classes ? $class : [continue]}}]
    dict incr counts [join $targets +]
    if {![llength $mine]} {
      continue
    }
    if {[llength $targets] == 1} {
      if {![info exists ::kept($scope,$mine)]} {
        move $iterm [version_of $scope $mine $polarity]
      }
      continue
    }
    if {$inst in $copied} {
      continue
    }
    lappend copied $inst
    lappend ::swept $inst
    lappend ::shared [list [plain [$inst getName]] [[$inst getMaster] getName] $targets]
    set cone_pins {}
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[dict exists $parity [[$input getNet] getId]]} {
        dict set cone_pins $input [dict get $parity [[$input getNet] getId]]
      } elseif {[info exists ::in_cone([[$input getNet] getId])]} {
        error "eco: [plain [$inst getName]] takes the group idle in twice"
      }
    }
    set out [output_net $inst]
    set keep ""
    foreach class $mine {
      if {[info exists ::kept($scope,$class)]} {
        if {$keep ne ""} {
          error "eco: [plain [$inst getName]] serves two classes that keep their gates"
        }
        set keep $class
      }
    }
    if {$keep eq "" && [llength $mine] == [llength $targets]} {
      set keep [lindex $mine 0]
    }
    set next {}
    foreach class $mine {
      if {$class eq $keep} {
        if {![info exists ::kept($scope,$class)]} {
          dict for {input pin_polarity} $cone_pins {
            move $input [version_of $scope $class $pin_polarity]
          }
        }
        set ::kept($out,$class) 1
      } else {
        set copy [odb::dbInst_create $::block [$inst getMaster] restart_${class}_[plain [$inst getName]]]
        if {$copy eq "NULL"} {
          error "eco: no copy of [plain [$inst getName]] for $class"
        }
        lappend ::copies $copy
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          set net [$input getNet]
          if {[dict exists $cone_pins $input]} {
            set net [version_of $scope $class [dict get $cone_pins $input]]
          }
          [$copy findITerm [[$input getMTerm] getName]] connect $net
          dict set ::touched [$net getId] $net
        }
        set copy_out [odb::dbNet_create $::block [$copy getName]_net]
        foreach output [$copy getITerms] {
          if {[$output isOutputSignal]} {
            $output connect $copy_out
          }
        }
        dict set ::touched [$copy_out getId] $copy_out
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        lappend ::made $copy
        set ::version($out,$class,0) $copy_out
      }
      lappend next $class
    }
    partition $out $out $next
  }
  dict for {targets count} $counts {
    note "  [format %4d $count] leaf pins of [$root getName] reach $targets"
  }
}

note "clear net [$group_idle_n getName] of the group idle register:"
partition $group_idle_n $group_idle_n {calendar0 calendar1 calendar2 calendar3 calendar4 calendar5
  half0 half2 half4 lane0 lane1 lane2 lane3 lane4 lane5}
foreach entry $shared {
  note "shared gate [lindex $entry 0] ([lindex $entry 1]) reaches [join [lindex $entry 2] {, }]"
}

# Check of every moved pin: its cone ends at registers of one class, the one of its new net
array unset reached
set errors 0
set per_class [dict create]
foreach iterm $moved {
  set inst [$iterm getInst]
  set pin [plain [$inst getName]]/[[$iterm getMTerm] getName]
  if {[is_endpoint $inst]} {
    set ends [clear_class $inst [[$iterm getMTerm] getName]]
  } else {
    set ends [reach [output_net $inst]]
  }
  if {[llength $ends] != 1 || ![regexp {^(calendar|half|lane)[0-5]$} $ends]} {
    note "FAIL $pin reaches $ends"
    incr errors
  }
  dict lappend per_class $ends $pin
}
foreach class {calendar0 calendar1 calendar2 calendar3 calendar4 calendar5 half0 half2 half4
    lane0 lane1 lane2 lane3 lane4 lane5} {
  if {![dict exists $per_class $class]} {
    note "FAIL no pin moved to the clear of $class"
    incr errors
  } else {
    note "[format %-10s $class] [llength [dict get $per_class $class]] pins moved"
  }
}
if {$errors} {
  error "eco: $errors pins with a wrong cone"
}

# Cells left without loads
set removed {}
set again 1
while {$again} {
  set again 0
  foreach inst [lsort -unique $swept] {
    if {$inst in $removed} {
      continue
    }
    set out [output_net $inst]
    if {$out eq "" || ([llength [loads $out]] == 0 && [llength [$out getBTerms]] == 0)} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getId] [$iterm getNet]
        }
      }
      lappend removed $inst
      set again 1
    }
  }
}
set removed_names {}
foreach inst $removed {
  set out [output_net $inst]
  lappend removed_names [plain [$inst getName]]
  odb::dbInst_destroy $inst
  if {$out ne ""} {
    dict unset touched [$out getId]
    odb::dbNet_destroy $out
  }
}
note "removed [llength $removed_names] cells left without loads: [join $removed_names { }]"

# Placement
# New cells go to the centre of the pins they connect, a few rounds over so that chains of new
# cells settle between their registers and their loads.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

array set placed {}
foreach inst $made {
  if {[$inst getLocation] ne {0 0}} {
    set placed([$inst getId]) 1
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $made {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [expr {[$iterm isOutputSignal] ? [loads $net] : [lmap other [$net getITerms] {
        expr {[$other isOutputSignal] ? $other : [continue]}}]}]
      foreach other $others {
        set cell [$other getInst]
        if {$cell eq $inst || ($cell in $made && ![info exists placed([$cell getId])])} {
          continue
        }
        lassign [centre $cell] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      set placed([$inst getId]) 1
    }
  }
}

# Spare cells
# A new cell whose kind stands among the spares takes the nearest unused spare within reach, which
# keeps it in place; only its pins are joined again.
set reach_limit [expr {20 * $micron}]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]
      && [output_net $inst] eq ""} {
    lappend spares $inst
  }
}
set used_spares {}
set new_cells {}
foreach inst $made {
  lassign [centre $inst] x y
  set best ""
  set best_distance $reach_limit
  foreach spare $spares {
    if {[$spare getMaster] ne [$inst getMaster] || $spare in $used_spares} {
      continue
    }
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend new_cells $inst
    continue
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getId] [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
      $iterm disconnect
      [$best findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  note "[plain [$inst getName]] is spare [$best getName], [format %.1f [expr {double($best_distance) / $micron}]] um from its place"
  odb::dbInst_destroy $inst
  lappend used_spares $best
}

# Legalisation with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

note "cells added [llength $new_cells], spares used [llength $used_spares], removed [llength $removed_names]"

# Routing of the touched nets
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "patched on global routes"

# Repair of the new paths
# The base meets both checks on these parasitics, so only the patched paths miss. Setup is repaired
# a few cells at a time and hold only where it misses, because the repair otherwise sizes the whole
# design again and pads every end. No cell that the repair leaves alone may move, and the clock tree
# is out of its reach.
proc signatures {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set result [$net getId] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    }
  }
  return $result
}

proc masters {} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    dict set result [$inst getId] [[$inst getMaster] getName]
  }
  return $result
}

proc repair {} {
  set clock_cells {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend clock_cells $inst
        }
      }
    }
  }
  set nets_before [signatures]
  set cells_before [masters]
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves -skip_placing_again -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -skip_cell_moves \
    -skip_placing_again
  foreach inst $clock_cells {
    $inst setDoNotTouch 0
  }

  set locked {}
  foreach inst [$::block getInsts] {
    set id [$inst getId]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $id]
        && [dict get $cells_before $id] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {id iterms} [signatures] {
    if {![dict exists $nets_before $id] || [dict get $nets_before $id] ne $iterms} {
      set net [odb::dbNet_getNet $::block $id]
      dict set ::touched $id $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
}

repair
estimate_parasitics -global_routing
report_slack "repaired on global routes"

# Detailed route of the touched nets, and a second round of repair on extracted parasitics if the
# patched paths miss there
define_process_corner -ext_model_index 0 X
for {set round 1} {1} {incr round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_slack "routed, round $round"
  if {([sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0) || $round == 3} {
    break
  }
  repair
}
note "nets rerouted [dict size $touched]"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Figures
set added 0
set moved_cells 0
set resized 0
set kept_ids {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![info exists start_place($id)]} {
    incr added
    continue
  }
  lappend kept_ids $id
  if {$start_place($id) ne [$inst getLocation]} {
    incr moved_cells
    note "moved [plain [$inst getName]]"
  }
  if {$start_master($id) ne [[$inst getMaster] getName]} {
    incr resized
    note "resized [plain [$inst getName]] $start_master($id) to [[$inst getMaster] getName]"
  }
}
set removed_count [expr {[array size start_place] - [llength $kept_ids]}]
note "cells added $added, moved $moved_cells, resized $resized, removed $removed_count, spares used [llength $used_spares]"
note "run time [expr {[clock seconds] - $started}] s"

# Fill and the database for the final report
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
