# Before global routing: pin access of the register files, capacity of M6

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]

# Register-file pin edges
# The signal pins lie on M4 at the macro's edge, 24 nm from the ends of the macro's own M4 supply
# stripes. Where an M5 track crosses the pins, the router drops V4 vias onto them, and their M4
# enclosure breaks the spacing to those stripe ends. M5 is blocked along each pin edge, so that the
# pins are reached on M4 alone.
set inside [expr {round(0.1 * $micron)}]
set outside [expr {round(0.024 * $micron)}]
set edges 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      set x0 [expr {[$box xMin] - $outside}]
      set x1 [expr {[$box xMin] + $inside}]
    }
    MY {
      set x0 [expr {[$box xMax] - $inside}]
      set x1 [expr {[$box xMax] + $outside}]
    }
    default {
      error "route: [$inst getName] stands in [$inst getOrient], not R0 or MY"
    }
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
  incr edges
}
puts "route: M5 blocked along $edges register-file pin edges"

# M6 over the context banks
# M2 and M4 are blocked over the register files, so the routes that cross the four columns of
# context banks from west to east all run on M6. The first detailed route closed that region with
# no violation, so M6 keeps a tenth of its tracks back for the detailed router, not a quarter.
set_global_routing_layer_adjustment M6 0.10
