# Spare-cell plan of the base layout, read by the spare placement (flow/spares.tcl) and by the
# metal-only ECO (flow/eco.tcl). The flow sources its hooks inside a procedure, so the plan is global.

global spare_kinds spare_regions spare_grid

# Kinds: flow/spare_kinds.txt, which synthesis of the restart's new logic reads as well
set spare_kinds {}
set kinds_file [open [file join [file dirname [info script]] spare_kinds.txt]]
foreach line [split [read $kinds_file] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend spare_kinds $line
  }
}
close $kinds_file

# Regions beside the units that the restart touches, each centred on the registers that its
# patterns name, with the count of each kind. The counts are at least twice what the restart needs
# there as a metal-only change (runs/ has the count). Flops take the core clock, or the clock that a
# region names: the register port's two flops are for a later change in the reg_clk domain.
set spare_regions {
  register_file {
    patterns {u_register_file.* u_register_port.*}
    cells {
      SDFHx1_ASAP7_75t_R 12  NOR2x1_ASAP7_75t_L 16  NAND2x1_ASAP7_75t_L 4  AND3x1_ASAP7_75t_L 8
      INVx1_ASAP7_75t_L 8  INVx2_ASAP7_75t_L 2  AND2x2_ASAP7_75t_L 4  OR2x2_ASAP7_75t_L 4
      NAND3x1_ASAP7_75t_L 4  NOR3x1_ASAP7_75t_L 4  AOI22x1_ASAP7_75t_L 2  OAI22x1_ASAP7_75t_L 2
      AO22x1_ASAP7_75t_L 2  XOR2x1_ASAP7_75t_L 2  BUFx4f_ASAP7_75t_L 8
    }
  }
  register_port {
    patterns {u_register_port.*}
    clock reg_clk
    cells {
      SDFHx1_ASAP7_75t_R 2
    }
  }
  calendar {
    patterns {u_slot_calendar.*}
    cells {
      SDFHx1_ASAP7_75t_R 4  NOR2x1_ASAP7_75t_L 6  NAND2x1_ASAP7_75t_L 4  AND3x1_ASAP7_75t_L 14
      INVx1_ASAP7_75t_L 48  INVx2_ASAP7_75t_L 2  AND2x2_ASAP7_75t_L 28  OR2x2_ASAP7_75t_L 30
      NAND3x1_ASAP7_75t_L 2  NOR3x1_ASAP7_75t_L 2  AOI22x1_ASAP7_75t_L 2  OAI22x1_ASAP7_75t_L 4
      AO22x1_ASAP7_75t_L 4  XOR2x1_ASAP7_75t_L 2  BUFx4f_ASAP7_75t_L 20
    }
  }
  distributor {
    patterns {u_distributor.lane_fifo*.write_unit* u_distributor.lane_fifo*.read_half*
      u_distributor.lane_fifo*.level*}
    cells {
      SDFHx1_ASAP7_75t_R 4  NOR2x1_ASAP7_75t_L 12  NAND2x1_ASAP7_75t_L 8  AND3x1_ASAP7_75t_L 12
      INVx1_ASAP7_75t_L 40  INVx2_ASAP7_75t_L 4  AND2x2_ASAP7_75t_L 12  OR2x2_ASAP7_75t_L 20
      NAND3x1_ASAP7_75t_L 2  NOR3x1_ASAP7_75t_L 2  AOI22x1_ASAP7_75t_L 2  OAI22x1_ASAP7_75t_L 4
      AO22x1_ASAP7_75t_L 4  XOR2x1_ASAP7_75t_L 2  BUFx4f_ASAP7_75t_L 12
    }
  }
}

# Counts that the outline sets apart (OUTLINE_SPARE_COUNTS, in threes of region, kind and count)
foreach {region kind count} $::env(OUTLINE_SPARE_COUNTS) {
  if {![dict exists $spare_regions $region cells $kind]} {
    error "spare plan: region $region has no spare $kind"
  }
  dict set spare_regions $region cells $kind $count
}

# A sparse grid over the rest of the core, for changes not yet known: one set at the centre of each
# cell of a grid of so many columns and rows
set spare_grid {
  columns 4
  rows 3
  cells {
    SDFHx1_ASAP7_75t_R 2  INVx1_ASAP7_75t_L 4  BUFx4f_ASAP7_75t_L 2  NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2  AND2x2_ASAP7_75t_L 1  OR2x2_ASAP7_75t_L 1  AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1  XOR2x1_ASAP7_75t_L 1
  }
}

# Centre of the registers that match any of the patterns, in database units
proc spare_region_centre {block patterns} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spare plan: no register matches $patterns"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The function of a kind: its name without drive and flavour (NOR2x1_ASAP7_75t_L is NOR2)
proc spare_function {master_name} {
  regsub {(x[0-9]+f?|xp[0-9]+)?_ASAP7_75t_[A-Z]+$} $master_name {} function
  return $function
}
