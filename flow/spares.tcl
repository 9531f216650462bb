# Spare cells for metal-only changes, made after the first global placement by the plan of
# flow/spare_plan.tcl: a region of them beside each unit that the restart revision touches, and a
# sparse grid over the rest of the core. Gates have their inputs tied low and their outputs open.
# Flops take the core clock (or the region's), which the tree builder then brings from a nearby leaf,
# the scan enable, and a tied data input; the scan stitch that follows puts them into the chains.

source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set ::spare_scan_enable [[$block findBTerm scan_en] getNet]
set ::spare_tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set micron [$block getDbUnitsPerMicron]
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {4 * $micron}]
set ::spare_window [expr {12 * $micron}]
set ::spare_cells_per_tie 12

foreach kind $spare_kinds {
  if {[$db findMaster $kind] eq "NULL"} {
    error "spares: no cell $kind"
  }
}

# Boxes that spares must not overlap: macros with their halos, fixed cells and blockages
set ::spare_taken {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {$status in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box taken} {
  lassign $box x0 y0 x1 y1
  foreach other $taken {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# One group: its cells, a tie cell for every so many of them, placed in free sites within a window
# round the centre, nearest rows first, one site apart
proc place_group {group centre cells {clock_port clk}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set site_width $::spare_site_width
  set row_height $::spare_row_height
  set window $::spare_window
  lassign $centre centre_x centre_y
  set made {}
  set serial 0
  set tie_net ""
  set in_tie 0
  dict for {master_name number} $cells {
    if {$master_name ni $::spare_kinds} {
      error "spares: $master_name is not a spare kind"
    }
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $number} {incr k} {
      if {$tie_net eq "" || $in_tie == $::spare_cells_per_tie} {
        set tie [odb::dbInst_create $block $::spare_tie_master "spare_${group}_tie_[llength $made]"]
        set tie_net [odb::dbNet_create $block "spare_${group}_low_[llength $made]"]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        lappend made $tie
        set in_tie 0
      }
      set inst [odb::dbInst_create $block $master \
        "spare_${group}_[string tolower [spare_function $master_name]]_[incr serial]"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $::spare_scan_enable }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      # Spare flops stay free for the clock tree builder, which refuses dont-touch sinks.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr in_tie
      lappend made $inst
    }
  }
  $tie_net setDoNotTouch 1

  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    list [expr {abs([lindex [$row getOrigin] 1] - $centre_y)}] $row
  }]]
  set pending $made
  foreach entry $rows {
    set row [lindex $entry 1]
    lassign [$row getOrigin] row_x row_y
    set row_end [[$row getBBox] xMax]
    set x [expr {max($row_x, $row_x + (($centre_x - $window - $row_x) / $site_width) * $site_width)}]
    set end [expr {min($row_end, $centre_x + $window)}]
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $end} {
        break
      }
      set box [list $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}]]
      if {[overlaps $box $::spare_taken]} {
        set x [expr {$x + $site_width}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend ::spare_taken $box
      set pending [lrange $pending 1 end]
      set x [expr {$x + $width + $site_width}]
    }
    if {![llength $pending]} {
      break
    }
  }
  if {[llength $pending]} {
    error "spares: [llength $pending] cells of $group found no free site"
  }
  set area 0.0
  foreach inst $made {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  puts [format "spares: %-14s %4d cells at %6.1f %6.1f um, %.1f um2" $group [llength $made] \
    [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] [expr {$area / 1e6}]]
  return [llength $made]
}

set total 0
dict for {region plan} $spare_regions {
  set clock_port [expr {[dict exists $plan clock] ? [dict get $plan clock] : "clk"}]
  incr total [place_group $region [spare_region_centre $block [dict get $plan patterns]] \
    [dict get $plan cells] $clock_port]
}

set core [$block getCoreArea]
set columns [dict get $spare_grid columns]
set grid_rows [dict get $spare_grid rows]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $columns)}]
    set y [expr {[$core yMin] + ([$core dy] * (2 * $row + 1)) / (2 * $grid_rows)}]
    incr total [place_group "grid${row}${column}" [list $x $y] [dict get $spare_grid cells]]
  }
}
puts "spares: $total cells"
