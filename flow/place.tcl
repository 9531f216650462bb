# Settings for every step that places or sizes cells

# Cells barred from use
# The floorplan step repairs timing before it reads the list itself, so the list is set here.
set_dont_use $::env(DONT_USE_CELLS)

# Padding of the parity loop
# The loop is where setup and routing meet, so its cells are padded: the state registers and the
# logic that feeds them, back to the registers and ports before it.
set block [ord::get_db_block]
set loop_registers {u_rs_encoder.remainder*}
set loop_padding $::env(OUTLINE_LOOP_PADDING)

set queue {}
foreach inst [$block getInsts] {
  if {[string match $loop_registers [$inst getName]]} {
    lappend queue $inst
  }
}
if {![llength $queue]} {
  error "place: no register matches $loop_registers"
}

set loop_cells $queue
set seen [dict create]
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lreplace $queue end end]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $seen [$source getName]] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set seen [$source getName] 1
      lappend loop_cells $source
      lappend queue $source
    }
  }
}
puts "place: [llength $loop_cells] cells in the parity loop padded by $loop_padding sites"
set_placement_padding -instances $loop_cells -right $loop_padding
