# Spare cells for the restart revision, made after the first global placement and placed beside the
# logic that the change touches: the parity loop's select registers and the register file.

set block [ord::get_db_block]
set db [ord::get_db]

# Where, and what
# Names are patterns on the registers of each group; every group must find some.
set groups {
  select    {u_context_store.*select*}
  registers {u_register_file.*}
}
set kit {
  SDFHx1_ASAP7_75t_R  8
  NAND2x1_ASAP7_75t_L 20
  NOR2x1_ASAP7_75t_L  12
  INVx1_ASAP7_75t_L   12
  AOI22x1_ASAP7_75t_L 8
  AO222x2_ASAP7_75t_L 6
  XOR2x1_ASAP7_75t_L  4
  BUFx2_ASAP7_75t_L   4
}

set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set micron [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {4 * $micron}]
set window [expr {10 * $micron}]

# Boxes that spares must not overlap: macros with their halos, fixed cells and blockages
set taken {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {$status in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

foreach {group pattern} $groups {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no register matches $pattern"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]

  set cells {}
  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  lappend cells $tie
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $tie_net
  dict for {master_name number} $kit {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $number} {incr k} {
      set inst [odb::dbInst_create $block $master "spare_${group}_[string tolower [lindex [split $master_name _] 0]]_$k"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      # Spare flops stay free for the clock tree builder, which refuses dont-touch sinks.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }

  # Placement
  # Cells go into free sites within a window round the registers' centre, nearest rows first, one
  # site apart.
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    list [expr {abs([lindex [$row getOrigin] 1] - $centre_y)}] $row
  }]]
  set pending $cells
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
      if {[overlaps $box $taken]} {
        set x [expr {$x + $site_width}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend taken $box
      set pending [lrange $pending 1 end]
      set x [expr {$x + $width + $site_width}]
    }
    if {![llength $pending]} {
      break
    }
  }
  if {[llength $pending]} {
    error "spares: [llength $pending] cells of group $group found no free site"
  }
  puts "spares: [llength $cells] cells beside [format %.1f [expr {$centre_x / 1000.0}]] [format %.1f [expr {$centre_y / 1000.0}]] um for $group"
}
