# Read-back of one hand-off view: sdc and liberty in sta, lef in openroad

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_views: FAIL $text"
}

proc finish {what} {
  if {[llength $::failures]} {
    puts "check_views: $what failed [llength $::failures] checks"
    exit 1
  }
  puts "check_views: $what passed"
  exit 0
}

# Messages of a command, each warning or error a failure
proc read_clean {label command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$label: $line"
    }
  }
  if {$status} {
    fail "$label: $message"
  }
}

# A wrapper that puts the block's clocks and a few ports of each interface at its own ports
proc read_wrapper {folder} {
  set file $folder/oberalp_tx_wrapper.v
  set stream [open $file w]
  puts $stream {module oberalp_tx_wrapper (
  input clk, input reg_clk, input egress_valid, output egress_ready, output [5:0] lane_valid,
  input reg_req, output reg_ack
);
  oberalp_tx block (
    .clk(clk), .reg_clk(reg_clk), .egress_valid(egress_valid), .egress_ready(egress_ready),
    .lane_valid(lane_valid), .reg_req(reg_req), .reg_ack(reg_ack)
  );
endmodule}
  close $stream
  read_verilog $file
}

# Arcs of the wrapper: an input setup and a clock-to-output on each clock
# The clocks are propagated, because with ideal clocks OpenSTA takes the view's clock tree path out
# of each clock-to-output arc, and the early arrival then lies above the late one.
proc check_arcs {label} {
  create_clock -name clk -period 888.8 [get_ports clk]
  create_clock -name reg_clk -period 4000 [get_ports reg_clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports egress_valid]
  set_output_delay 0 -clock clk [get_ports {egress_ready lane_valid[0]}]
  set_input_delay 0 -clock reg_clk [get_ports reg_req]
  set_output_delay 0 -clock reg_clk [get_ports reg_ack]
  foreach {option port} {-from egress_valid -to egress_ready -to lane_valid[0] -from reg_req -to reg_ack} {
    sta::redirect_string_begin
    report_checks $option [get_ports $port] -path_delay min_max -format end
    set report [sta::redirect_string_end]
    puts -nonewline $report
    set arrivals [regexp -all -inline -line {^\S+ \((?:output|oberalp_tx)\)\s+\S+\s+(\S+)} $report]
    if {[llength $arrivals] != 4} {
      fail "$label: no early and late path $option $port"
    } elseif {$option eq "-to" && [lindex $arrivals 1] > [lindex $arrivals 3]} {
      fail "$label: early arrival [lindex $arrivals 1] at $port lies above the late [lindex $arrivals 3]"
    }
  }
}

set view $::env(CHECK_VIEW)
switch $view {
  sdc {
    # Stands alone: no sourced file, helper or procedure
    set file $::env(CHECK_SDC)
    set stream [open $file]
    set number 0
    while {[gets $stream line] >= 0} {
      incr number
      if {[regexp {^\s*source\s} $line]} {
        fail "[file tail $file] line $number sources a file: $line"
      }
      if {[regexp {^\s*proc\s|mean_clock_arrival|at_mean_arrival|clock_arrival::} $line]} {
        fail "[file tail $file] line $number calls or defines a helper: $line"
      }
    }
    close $stream

    # Reads alone against the final netlist, with every object found
    foreach library $::env(SLOW_LIB_FILES) {
      read_liberty $library
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design oberalp_tx
    read_clean [file tail $file] [list read_sdc $file]
    if {![llength [all_clocks]]} {
      fail "[file tail $file] defines no clock"
    }
    finish "[file tail $file] against [file tail $::env(CHECK_NETLIST)]"
  }

  liberty {
    # Static timing: the view links under a wrapper and times each interface
    set file $::env(CHECK_LIBERTY)
    read_clean [file tail $file] [list read_liberty $file]
    if {[sta::find_liberty_cell oberalp_tx] eq "NULL"} {
      fail "[file tail $file] has no cell oberalp_tx"
      finish [file tail $file]
    }
    read_wrapper $::env(CHECK_WORK)
    read_clean "[file tail $file] under the wrapper" {link_design oberalp_tx_wrapper}
    check_arcs [file tail $file]
    finish [file tail $file]
  }

  lef {
    # Place and route: the abstract and the slow view together under the wrapper
    set lef $::env(CHECK_LEF)
    set liberty $::env(CHECK_LIBERTY)
    read_lef $::env(TECH_LEF)
    read_lef $lef
    read_liberty $liberty
    set master [[ord::get_db] findMaster oberalp_tx]
    if {$master eq "NULL"} {
      fail "[file tail $lef] has no macro oberalp_tx"
      finish [file tail $lef]
    }
    if {[$master getType] ne "BLOCK"} {
      fail "[file tail $lef]: oberalp_tx is of class [$master getType], not BLOCK"
    }
    set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "check_views: oberalp_tx %.3f by %.3f um" \
      [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]

    # Pins of the abstract against the ports of the timing view
    set cell [sta::find_liberty_cell oberalp_tx]
    if {$cell eq "NULL"} {
      fail "[file tail $liberty] has no cell oberalp_tx"
      finish [file tail $lef]
    }
    set signals 0
    set supplies {}
    foreach pin [$master getMTerms] {
      set name [$pin getName]
      set type [$pin getSigType]
      if {$type in {POWER GROUND}} {
        lappend supplies "$name $type"
        continue
      }
      incr signals
      if {![llength [$pin getMPins]]} {
        fail "[file tail $lef]: pin $name has no shape"
      }
      if {[$cell find_liberty_port $name] eq "NULL"} {
        fail "[file tail $lef]: pin $name is not in [file tail $liberty]"
      }
    }
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set bits [$port member_iterator]
        while {[$bits has_next]} {
          lappend ports [[$bits next] name]
        }
        $bits finish
      } elseif {![$port is_pwr_gnd]} {
        lappend ports [$port name]
      }
    }
    $iterator finish
    foreach port $ports {
      if {[$master findMTerm $port] eq "NULL"} {
        fail "[file tail $lef]: pin $port is missing"
      }
    }
    puts "check_views: $signals signal pins in the abstract, [llength $ports] ports in the timing view, supplies $supplies"
    if {$signals != [llength $ports]} {
      fail "[file tail $lef] has $signals signal pins and [file tail $liberty] [llength $ports] ports"
    }
    if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
      fail "[file tail $lef]: supply pins are '$supplies', not VDD and VSS"
    }

    if {[catch {read_wrapper $::env(CHECK_WORK)} message] || [catch {link_design oberalp_tx_wrapper} message]} {
      fail "wrapper does not link on [file tail $lef]: $message"
      finish [file tail $lef]
    }
    check_arcs "[file tail $liberty] in the place-and-route tool"
    finish "[file tail $lef] and [file tail $liberty]"
  }

  default {
    error "check_views: CHECK_VIEW must be sdc, liberty or lef, not '$view'"
  }
}
