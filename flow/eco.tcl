# Restart revision: the PORT_COMMAND restart as a metal-only change of the routed base layout.
# Every new gate and flop is one of the base's spare cells; base cells that the patch leaves without
# loads are disconnected and tied like spares. No cell is added, removed, moved or resized, the fill
# stays, and only wires and vias change.
# With ECO_COUNT_ONLY=1 the script stops before any spare is taken and prints what the change needs,
# by kind and region.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set started [clock seconds]
set count_only [expr {[info exists ::env(ECO_COUNT_ONLY)] && $::env(ECO_COUNT_ONLY) eq "1"}]

proc note {text} {
  puts "eco: $text"
}

proc report_slack {stage} {
  note "$stage: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}

# The global router follows the edits from here on; the fill stays where it is.
global_route -start_incremental
estimate_parasitics -global_routing
report_slack "base on global routes"

# The base, for the frozen figures at the end
array set start_cell {}
foreach inst [$block getInsts] {
  set start_cell([$inst getId]) [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers by their RTL names; spares are not among them.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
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

# Spares: gates with their outputs open, and flops whose data input is tied
set free_spares [dict create]
set spare_ties {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    lappend spare_ties $inst
    continue
  }
  if {[$master isSequential]} {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
      continue
    }
    set tied 0
    foreach iterm [$d_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      continue
    }
  } elseif {[output_net $inst] ne ""} {
    continue
  }
  dict lappend free_spares [spare_function [$master getName]] $inst
}
dict for {function cells} $free_spares {
  note "[format %-8s $function] [llength $cells] free spares"
}

# Virtual cells: the change is first built from cells of its own, placed where their pins pull them;
# each then gives its pins to the nearest free spare of its function, and goes.
set made {}
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getId] $net
}

# Spares and their tie nets are dont-touch, which bars every edit of their pins: the mark is lifted
# for the edit alone.
proc unhold {args} {
  set held {}
  foreach object $args {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  return $held
}
proc hold {held} {
  foreach object $held {
    $object setDoNotTouch 1
  }
}
proc rewire {iterm net} {
  set held [unhold [$iterm getInst] [$iterm getNet] $net]
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  hold $held
}

# Each virtual cell has a home: the region whose spares it takes
array set home {}
proc make_cell {master_name name pins region} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master restart_$name]
  if {$inst eq "NULL"} {
    error "eco: a cell restart_$name stands already"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::made $inst
  set ::home([$inst getId]) $region
  return $inst
}

# Home of the cells that serve a clear class
proc class_home {class} {
  expr {[string match lane* $class] ? "distributor" : "calendar"}
}

# The new logic, as synthesized onto the spare kinds (eco/restart_spare_logic.sv)
# Its ports are bound to the base's nets here; its outputs and inner wires are new nets.
set core_reset_n [[[$block findInst u_core_reset.u_bypass] findITerm Y] getNet]
if {$core_reset_n eq "NULL"} {
  error "eco: the core reset has no net"
}
set bound [dict create core_reset_n $core_reset_n \
  requested_n [inverted u_register_file.u_request_sync.q] \
  captured_n [inverted u_register_file.captured] \
  acknowledge_n [inverted u_register_file.acknowledge] \
  request_write_n [inverted u_register_port.request_write] \
  group_idle_n $group_idle_n]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set bound "request_address_n\[$bit\]" [inverted "u_register_port.request_address\[$bit\]"]
  dict set bound "request_data_n\[$bit\]" [inverted "u_register_port.request_data\[$bit\]"]
}
for {set pair 0} {$pair < 3} {incr pair} {
  dict set bound "pair_mode_n\[$pair\]" [inverted "u_register_file.pair_mode\[$pair\]"]
}
for {set port 0} {$port < 6} {incr port} {
  for {set bit 0} {$bit < 2} {incr bit} {
    dict set bound "state_n\[[expr {2 * $port + $bit}]\]" [inverted "u_slot_calendar.state\[$port\]\[$bit\]"]
  }
}

# The restart register takes six spare flops of the register file's region, nearest its centre.
set region_centre [dict create]
dict for {region plan} $spare_regions {
  dict set region_centre $region [spare_region_centre $block [dict get $plan patterns]]
}
# The port that a clock pin comes from through clock buffers and inverters alone, or "" where a clock
# gate or any other cell stands in the way
proc free_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Only flops on the free-running core clock serve: behind the configuration registers' clock gate
# the register would never load in the cycle before an access.
lassign [dict get $region_centre register_file] file_x file_y
set flops [lsort -integer -index 0 [lmap inst [dict get $free_spares SDFH] {
  if {[free_clock_root [$inst findITerm CLK]] ne "clk"} {
    continue
  }
  lassign [centre $inst] x y
  list [expr {abs($x - $file_x) + abs($y - $file_y)}] $inst
}]]
if {[llength $flops] < 6} {
  error "eco: [llength $flops] spare flops on the free core clock, and the restart register needs 6"
}
set restart_flops {}
set names [open $::env(RESULTS_DIR)/restart_registers.txt w]
puts $names "# spare flop, and the register of the patched RTL that it holds"
for {set port 0} {$port < 6} {incr port} {
  lassign [lindex $flops $port] distance flop
  lappend restart_flops $flop
  dict set free_spares SDFH [lsearch -all -inline -not -exact [dict get $free_spares SDFH] $flop]
  set qn [[$flop findITerm QN] getNet]
  if {$qn eq "NULL"} {
    error "eco: spare flop [$flop getName] has no output net"
  }
  dict set bound "restart_n\[$port\]" $qn
  set next [odb::dbNet_create $block "restart_next_$port"]
  set d [$flop findITerm D]
  touch [$d getNet]
  rewire $d $next
  touch $next
  dict set bound "restart_next\[$port\]" $next
  note "restart\[$port\] is spare flop [$flop getName], [format %.1f [expr {double($distance) / $micron}]] um from the register file"
  puts $names "[$flop getName] u_register_file.restart\[$port\]"
}
close $names

# ECO_SPARE_LOGIC lists REGION=NETLIST pairs: each netlist is one module of the new logic, whose
# gates take the spares of that region. Ports join the base's nets or the other modules' by name;
# inner wires are the module's own.
set logic_nets [dict create]
proc logic_net {name scope ports} {
  set name [string trim $name]
  if {[dict exists $::bound $name]} {
    return [dict get $::bound $name]
  }
  set key [expr {[regsub {\[\d+\]$} $name {}] in $ports ? $name : "$scope.$name"}]
  if {![dict exists $::logic_nets $key]} {
    set net [odb::dbNet_create $::block "restart_[string map {[ _ ] {} . _} $key]"]
    if {$net eq "NULL"} {
      error "eco: no net for $key"
    }
    dict set ::logic_nets $key $net
  }
  return [dict get $::logic_nets $key]
}
set logic_cells 0
foreach entry $::env(ECO_SPARE_LOGIC) {
  lassign [split $entry =] region logic_file
  if {![dict exists $spare_regions $region]} {
    error "eco: no spare region $region for $logic_file"
  }
  set fp [open $logic_file]
  set text [read $fp]
  close $fp
  if {[regexp {\n\s*assign\s} $text]} {
    error "eco: $logic_file has an assign, which the ECO can't build"
  }
  if {![regexp {module\s+(\w+)} $text -> module]} {
    error "eco: no module in $logic_file"
  }
  set ports [lmap {whole name} [regexp -all -inline {\n\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {set name}]
  set gates [regexp -all -inline {([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);} $text]
  if {![llength $gates] || ![llength $ports]} {
    error "eco: no cells or no ports in $logic_file"
  }
  set count 0
  foreach {whole master name connections} $gates {
    set pins [dict create]
    foreach {pair pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      dict set pins $pin [logic_net $net $module $ports]
    }
    make_cell $master "${module}_[string map {_ {}} $name]" $pins $region
    incr count
  }
  incr logic_cells $count
  note "new logic: $count cells of $module, on spares of the $region region"
}

# Each clear of the new logic is the version of its class at the polarity of the group-idle
# register's QN; the other polarity is made where a load needs it.
array set version {}
for {set port 0} {$port < 6} {incr port} {
  set version($group_idle_n,calendar$port,0) [dict get $logic_nets "calendar_clear_n\[$port\]"]
  set version($group_idle_n,lane$port,0) [dict get $logic_nets "lane_clear_n\[$port\]"]
}
for {set pair 0} {$pair < 3} {incr pair} {
  set version($group_idle_n,half[expr {2 * $pair}],0) [dict get $logic_nets "half_clear_n\[$pair\]"]
}
foreach {key net} [array get version] {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "eco: [$net getName] has [llength $drivers] drivers in the new logic"
  }
}

set inverter_serial 0
proc version_of {scope class parity} {
  if {[info exists ::version($scope,$class,$parity)]} {
    return $::version($scope,$class,$parity)
  }
  set other $::version($scope,$class,[expr {1 - $parity}])
  set net [odb::dbNet_create $::block "restart_${class}_[incr ::inverter_serial]_inverted"]
  set inst [make_cell INVx1_ASAP7_75t_L "${class}_inverter_$::inverter_serial" [list A $other] [class_home $class]]
  [$inst findITerm Y] connect $net
  touch $net
  set ::version($scope,$class,$parity) $net
  return $net
}

set moved {}
proc move {iterm net} {
  set old [$iterm getNet]
  touch $old
  touch $net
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
        set pins [dict create]
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          set net [$input getNet]
          if {[dict exists $cone_pins $input]} {
            set net [version_of $scope $class [dict get $cone_pins $input]]
          }
          dict set pins [[$input getMTerm] getName] $net
        }
        # The base's repair may have sized a shared inverter to a clock inverter, a kind that no spare
        # has. Its copy drives only one class's share of the loads, so a spare inverter takes it.
        set master_name [[$inst getMaster] getName]
        if {[string match CKINV* $master_name]} {
          set master_name INVx2_ASAP7_75t_L
        }
        set copy [make_cell $master_name "${class}_[plain [$inst getName]]" $pins [class_home $class]]
        set copy_out [odb::dbNet_create $::block [$copy getName]_net]
        foreach output [$copy getITerms] {
          if {[$output isOutputSignal]} {
            $output connect $copy_out
          }
        }
        touch $copy_out
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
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

# Base cells left without loads
proc unloaded {cells} {
  set result {}
  set again 1
  while {$again} {
    set again 0
    foreach inst [lsort -unique $cells] {
      if {$inst in $result} {
        continue
      }
      set out [output_net $inst]
      if {$out eq "" || ([llength [loads $out]] == 0 && [llength [$out getBTerms]] == 0)} {
        lappend result $inst
        set again 1
      }
    }
  }
  return $result
}
set dropped [unloaded $swept]

# Placement of the virtual cells: each goes to the centre of the pins that it connects, a few
# rounds over, so that chains of new cells settle between the base's cells.
proc pull {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || $cell in $::dropped} {
        continue
      }
      if {$cell in $::made && ![info exists ::placed([$cell getId])]} {
        continue
      }
      lassign [centre $cell] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

array set placed {}
foreach inst $made {
  if {[$inst getLocation] ne {0 0}} {
    set placed([$inst getId]) 1
  }
}
proc settle {cells} {
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $cells {
      set spot [pull $inst]
      if {[llength $spot]} {
        $inst setLocation {*}$spot
        set ::placed([$inst getId]) 1
      }
    }
  }
}
settle $made

# What the change needs, by home region and function
set need [dict create]
foreach inst $made {
  dict incr need "$home([$inst getId]) [spare_function [[$inst getMaster] getName]]"
}
dict incr need "register_file SDFH" 6
foreach key [lsort [dict keys $need]] {
  note "need [format %-14s [lindex $key 0]] [format %-8s [lindex $key 1]] [dict get $need $key]"
}
note "need [expr {[llength $made] + 6}] cells: [llength $made] gates and 6 flops; [llength $dropped] base cells dropped"
if {$count_only} {
  note "count only: no spare taken"
  exit 0
}

# Spares take the virtual cells, the nearest first: each round settles the cells still virtual
# against those already on spares, and gives a spare to the cell that has one nearest.
set used [dict create]
set used_spares {}
set pending $made
set longest 0
while {[llength $pending]} {
  settle $pending
  set best ""
  foreach inst $pending {
    set function [spare_function [[$inst getMaster] getName]]
    if {![dict exists $free_spares $function] || ![llength [dict get $free_spares $function]]} {
      error "eco: no free spare of $function for [plain [$inst getName]]"
    }
    lassign [centre $inst] x y
    # A cell takes a spare of its home region while one is free, and the nearest elsewhere then.
    set candidates [lmap spare [dict get $free_spares $function] {
      expr {[string match "spare_$home([$inst getId])_*" [$spare getName]] ? $spare : [continue]}
    }]
    if {![llength $candidates]} {
      set candidates [dict get $free_spares $function]
    }
    foreach spare $candidates {
      lassign [centre $spare] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $spare $function]
      }
    }
  }
  lassign $best distance inst spare function
  dict set free_spares $function [lsearch -all -inline -not -exact [dict get $free_spares $function] $spare]
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      rewire $iterm NULL
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
      $iterm disconnect
      set target [$spare findITerm [[$iterm getMTerm] getName]]
      if {$target eq "NULL"} {
        error "eco: spare [$spare getName] has no pin [[$iterm getMTerm] getName]"
      }
      rewire $target $net
    }
  }
  dict set used [plain [$inst getName]] [list [$spare getName] [expr {double($distance) / $micron}] \
    $home([$inst getId])]
  set longest [expr {max($longest, $distance)}]
  set pending [lsearch -all -inline -not -exact $pending $inst]
  set made [lsearch -all -inline -not -exact $made $inst]
  odb::dbInst_destroy $inst
  lappend used_spares $spare
}
set outside 0
dict for {name entry} $used {
  lassign $entry spare distance region
  note "[format %-40s $name] is spare $spare, [format %.1f $distance] um from its place, home $region"
  if {![string match "spare_${region}_*" $spare]} {
    incr outside
  }
}
note "spares taken outside their cell's home region: $outside"
note "spares used [dict size $used], the farthest [format %.1f [expr {double($longest) / $micron}]] um from its place"

# Taps
# A spare's input on a base net takes the copy of that signal, at the same polarity, whose driver
# stands nearest: the base's buffer trees already carry most signals across the core. The tree of
# the group idle is left alone, since the change splits it.
set taps 0
foreach spare $used_spares {
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match restart_* [$net getName]]
        || [string match spare_*_low* [$net getName]] || [$net getSigType] ne "SIGNAL"
        || [info exists in_cone([$net getId])]} {
      continue
    }
    lassign [centre $spare] x y
    lassign [tree $net] parity
    set best ""
    dict for {id polarity} $parity {
      if {$polarity} {
        continue
      }
      set candidate [odb::dbNet_getNet $block $id]
      foreach other [$candidate getITerms] {
        if {[$other isOutputSignal]} {
          lassign [centre [$other getInst]] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 1] ne $net} {
      touch $net
      rewire $iterm [lindex $best 1]
      touch [lindex $best 1]
      incr taps
    }
  }
}
note "inputs moved to a nearer copy of their signal: $taps"

# Repeaters
# A net that the change gave loads far from its driver gets a spare buffer next to the driver, which
# takes those loads: a spare gate of x1 drive, or a base register that has loads of its own, would
# otherwise drive the long wire between the regions. So does a spare gate with many loads.
set repeat_length [expr {45 * $micron}]
set repeat_fanout 8
set new_loads [dict create]
foreach spare $used_spares {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      dict set new_loads [$iterm getId] 1
    }
  }
}
foreach iterm $moved {
  dict set new_loads [$iterm getId] 1
}
foreach flop $restart_flops {
  dict set new_loads [[$flop findITerm D] getId] 1
}
set repeaters 0
foreach net [dict values $touched] {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_*_low* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [centre [$driver getInst]] dx dy
  set far {}
  foreach iterm [loads $net] {
    if {![dict exists $new_loads [$iterm getId]]} {
      continue
    }
    lassign [centre [$iterm getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $repeat_length} {
      lappend far $iterm
    }
  }
  if {[string match spare_* [[$driver getInst] getName]] && [llength [loads $net]] > $repeat_fanout
      && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set far [loads $net]
  }
  if {![llength $far]} {
    continue
  }
  set best ""
  foreach spare [dict get $free_spares BUF] {
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spare]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare buffer for [$net getName]"
  }
  lassign $best distance buffer
  dict set free_spares BUF [lsearch -all -inline -not -exact [dict get $free_spares BUF] $buffer]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      rewire $iterm NULL
    }
  }
  set repeated [odb::dbNet_create $block "restart_repeat_[incr repeaters]"]
  rewire [$buffer findITerm A] $net
  rewire [$buffer findITerm Y] $repeated
  foreach iterm $far {
    rewire $iterm $repeated
  }
  touch $repeated
  lappend used_spares $buffer
  note "repeater [$buffer getName] for [llength $far] loads of [$net getName], [format %.1f [expr {double($distance) / $micron}]] um from its driver"
}
note "repeaters: $repeaters"

# Base cells left without loads keep their places: their outputs are disconnected and their inputs
# tied low, at the nearest spare tie, as spares are. A tap may have given one of them a load again.
set dropped [unloaded $swept]
proc nearest_tie {inst} {
  lassign [centre $inst] x y
  set best ""
  foreach tie $::spare_ties {
    lassign [centre $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tie]
    }
  }
  if {$best eq ""} {
    error "eco: no spare tie for [plain [$inst getName]]"
  }
  [[lindex $best 1] findITerm L] getNet
}
foreach inst $dropped {
  set tie_net [nearest_tie $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    touch $net
    rewire $iterm NULL
    if {[$iterm isInputSignal]} {
      rewire $iterm $tie_net
      touch $tie_net
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getId]
      odb::dbNet_destroy $net
    }
  }
}
note "base cells disconnected and tied: [llength $dropped]: [join [lmap inst $dropped {plain [$inst getName]}] { }]"
global_connect

# Routing of the touched nets on the base's wires, with every cell and the fill in place
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "patched on global routes"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack "routed"
note "nets rerouted [dict size $touched]"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Frozen figures: every base cell as it was, and nothing added
set added 0
set removed 0
set moved_cells 0
set resized 0
array set now {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![info exists start_cell($id)]} {
    incr added
    note "added [plain [$inst getName]]"
    continue
  }
  set now($id) 1
  lassign $start_cell($id) name master location orient status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    note "resized [plain $name] $master to [[$inst getMaster] getName]"
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $status ne [$inst getPlacementStatus]} {
    incr moved_cells
    note "moved [plain $name]"
  }
}
foreach id [array names start_cell] {
  if {![info exists now($id)]} {
    incr removed
    note "removed [plain [lindex $start_cell($id) 0]]"
  }
}
note "cells added $added, moved $moved_cells, resized $resized, removed $removed, spares used [expr {[llength $used_spares] + 6}] (repeaters $repeaters)"
note "run time [expr {[clock seconds] - $started}] s"
if {$added || $moved_cells || $resized || $removed} {
  error "eco: the change is not metal-only"
}

# Spare inventory after the change, by group and kind, for the next metal-only change
set inventory [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+(?:_[a-z]+)?)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} {
    continue
  }
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    continue
  }
  if {[$master isSequential]} {
    set state free
    set d_net [[$inst findITerm D] getNet]
    if {$d_net ne "NULL"} {
      set state used
      foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set state free
        }
      }
    }
  } else {
    set state [expr {[output_net $inst] eq "" ? "free" : "used"}]
  }
  dict incr inventory "$group [spare_function [$master getName]] $state"
}
set fp [open $::env(RESULTS_DIR)/spare_inventory.txt w]
puts $fp "# group kind used free: spares of the restart revision's layout"
set rows [lsort -unique [lmap key [dict keys $inventory] {lrange $key 0 1}]]
foreach row $rows {
  set counts [lmap state {used free} {expr {[dict exists $inventory "$row $state"] ? [dict get $inventory "$row $state"] : 0}}]
  puts $fp "$row $counts"
}
close $fp
note "spare inventory in [file tail $::env(RESULTS_DIR)]/spare_inventory.txt: [llength $rows] rows"

check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
