# Outline, register files and pins of oberalp_tx

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Scan twins
# The flops are swapped first, so that the outline counts their area.
source [file join [file dirname [info script]] scan.tcl]

# Outline
# The die and the bounds of the starting utilization are the outline's (flow/outline/). The core's
# corner lies on the site and row grid about 2 um inside the die. Cells and macros are counted here,
# and a netlist that fills the core outside the bounds fails.
lassign $::env(OUTLINE_DIE) die_width die_height
lassign $::env(OUTLINE_START_UTILIZATION) utilization_floor utilization_limit
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin_x [expr {ceil(2.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(2.0 / $row_height) * $row_height}]
set rows [expr {int(($die_height - 2.0 * $margin_y) / $row_height + 1e-6)}]
set sites [expr {int(($die_width - 2.0 * $margin_x) / $site_width + 1e-6)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
if {$utilization < $utilization_floor || $utilization > $utilization_limit} {
  error [format "floorplan: cells and macros fill %.1f%% of the core, outside %.1f%% to %.1f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $utilization_floor}] [expr {100.0 * $utilization_limit}]]
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

# Register files
# Data flows west to east: ingress, staging banks, frame stage and transcoder, residue bank, parity
# bank, encoder, distributor. The macros' pins all lie on one M4 edge; R0 puts them west and MY east,
# which keeps them on track. Each bank stands as columns beside each other, with a channel on the
# pin side of every column whose pins face another column's back. The banks start at the share of
# the core's width that the units west of them take in the first synthesis' area by unit: a tenth
# for the ingress and half the staging logic, half for everything up to the transcoder.
lassign $::env(OUTLINE_BANKS_AT) staging_share context_share
set channel $::env(OUTLINE_MACRO_CHANNEL)
set stack_gap $::env(OUTLINE_MACRO_GAP)
set core_x0 $margin_x
set core_y0 $margin_y

proc bank_instances {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# A bank's columns from west to east, each centred on the core's height; columns gives the number
# of macros in each. With a crossing, each column parts after its lower half, the larger, and the
# gap is kept free of cells for the routes across the bank. Returns the east edge of the last column.
proc place_bank {instances west columns orient {crossing 0.0}} {
  upvar micron micron channel channel stack_gap stack_gap core_y0 core_y0 core_height core_height
  set x $west
  set next 0
  foreach count $columns {
    set column [lrange $instances $next [expr {$next + $count - 1}]]
    incr next $count
    set master [[lindex $column 0] getMaster]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    if {$crossing > 0.0 && $count > 1} {
      set lower [expr {($count + 1) / 2}]
      set stack [expr {$count * $height + ($count - 2) * $stack_gap + $crossing}]
    } else {
      set lower $count
      set stack [expr {$count * $height + ($count - 1) * $stack_gap}]
    }
    set y [expr {$core_y0 + ($core_height - $stack) / 2.0}]
    set index 0
    foreach inst $column {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      $inst setPlacementStatus FIRM
      incr index
      set y [expr {$y + $height}]
      if {$index == $lower && $lower < $count} {
        create_blockage -region [list $x $y [expr {$x + $width}] [expr {$y + $crossing}]]
        set y [expr {$y + $crossing}]
      } else {
        set y [expr {$y + $stack_gap}]
      }
    }
    set x [expr {$x + $width + $channel}]
  }
  if {$next != [llength $instances]} {
    error "floorplan: the bank has [llength $instances] macros, the columns hold $next"
  }
  return [expr {$x - $channel}]
}

set staging [bank_instances $block fakeregfile_128x64 *]
set residue [bank_instances $block fakeregfile_32x46 *residue*]
set parity [bank_instances $block fakeregfile_32x46 *parity*]
foreach bank {staging residue parity} {
  if {![llength [set $bank]]} {
    error "floorplan: no macro of the $bank bank"
  }
}

# A bank stands as two columns, the first the taller: four and three for seven macros. A context
# bank may stand as one column instead (OUTLINE_CONTEXT_COLUMNS).
proc columns {instances {count_of_columns 2}} {
  set count [llength $instances]
  if {$count_of_columns == 1} {
    return [list $count]
  }
  return [list [expr {($count + 1) / 2}] [expr {$count / 2}]]
}

# Staging banks face the frame stage to the east; the residue bank faces the transcoder to the
# west; the parity bank stands back to back with it and faces the encoder to the east.
set staging_west [expr {$core_x0 + $staging_share * $core_width}]
place_bank $staging $staging_west [columns $staging] MY
set residue_west [expr {$core_x0 + $context_share * $core_width}]
set crossing $::env(OUTLINE_CONTEXT_CROSSING)
set context_columns $::env(OUTLINE_CONTEXT_COLUMNS)
set residue_east [place_bank $residue $residue_west [columns $residue $context_columns] R0 $crossing]
set parity_east [place_bank $parity [expr {$residue_east + 2.0}] [lreverse [columns $parity $context_columns]] MY \
  $crossing]
puts [format "floorplan: staging at %.1f um, residue at %.1f um, parity to %.1f um" \
  $staging_west $residue_west $parity_east]

# Pins
# Egress on the west edge, lanes on the east; the register port, clocks, resets and scan on the
# south, with the clock and reset entries at the middle.
proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $patterns"
  }
  return $names
}

set south_middle [expr {$die_width / 2.0}]
set entries [format "bottom:%.2f-%.2f" [expr {$south_middle - 6.0}] [expr {$south_middle + 6.0}]]
set_io_pin_constraint -region left:* -pin_names [port_names $block {egress_*}]
set_io_pin_constraint -region right:* -pin_names [port_names $block {lane_*}]
set_io_pin_constraint -region $entries -pin_names [port_names $block {clk reg_clk rst_n reg_rst_n}]
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names $block {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* scan_*}]
