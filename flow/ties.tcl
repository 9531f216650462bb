# Tie cells of the register files' constant inputs. The write masks, the unused data bits and the top
# address bits of the register files are held at a constant. Timing repair would give each such pin a
# tie cell of its own (over 1,100 in all), since one tie cell per constant for the whole die holds far
# too much wire. Here each register file gets its own tie cells: one for each constant and each run
# of up to 16 pins along its pin edge, placed just outside that edge, and their nets are kept whole.
# Sourced before the repair after placement; the legaliser then finds the ties their sites.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tie_pins_per_cell 16

proc ties_fail {text} {
  error "ties: $text"
}

# Constant nets: those driven by a tie cell outside the spares
set groups [dict create]
set old_ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^TIE(HI|LO)} [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set macro [$load getInst]
    lassign [$load getAvgXY] found x y
    if {!$found} {
      ties_fail "no shape for pin [[$load getMTerm] getName] of [$macro getName]"
    }
    dict lappend groups [list [$macro getName] [$master getName] [[$output getMTerm] getName]] [list $load $y $x]
  }
  lappend old_ties $inst
}
if {![dict size $groups]} {
  ties_fail "no register-file pin is held by a tie cell"
}

set made 0
set pins 0
dict for {key loads} $groups {
  lassign $key macro_name master_name output_pin
  set macro [$block findInst $macro_name]
  set box [$macro getBBox]
  set master [[ord::get_db] findMaster $master_name]
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $tie_pins_per_cell} {
    set run [lrange $loads $first [expr {$first + $tie_pins_per_cell - 1}]]
    set net [odb::dbNet_create $block "tie_[regsub -all {[^A-Za-z0-9_]+} $macro_name _]_${made}"]
    set tie [odb::dbInst_create $block $master "tie_cell_$made"]
    [$tie findITerm $output_pin] connect $net
    set sum_y 0
    set pin_x [lindex $run 0 2]
    foreach load $run {
      lassign $load iterm y x
      $iterm disconnect
      $iterm connect $net
      incr sum_y $y
      incr pins
    }
    # Just outside the pin edge, at the run's mean height
    set y [expr {$sum_y / [llength $run]}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x [expr {[$box xMin] - 2 * $micron}]
    } else {
      set x [expr {[$box xMax] + 1 * $micron}]
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr made
  }
}

# Tie cells left without a load, and their nets
set removed 0
foreach inst $old_ties {
  set loads 0
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
global_connect
puts "ties: $pins register-file pins held by $made tie cells, at most $tie_pins_per_cell each; $removed tie cells removed"
