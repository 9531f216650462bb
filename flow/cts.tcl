# Before the clock tree: register-file clock pins off the tree, LVT clock buffers, clock wires
# estimated on M5

set block [ord::get_db_block]

# The clock port that a net comes from, through buffers and inverters; empty for any other source
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk reg_clk}} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Register-file clock pins
# The tree builder would give the register files a tree of their own and balance it coarsely against
# the registers. In the full-size outline their clock pins are taken off the clock net here and hung
# on the register tree's leaves once it stands (cts_repair.tcl). Hung so, their buffers load trunk
# nets that the builder balanced without them, and in the floorplan of release 1.3 this made the
# registers below one such net up to 40 ps late at SS, against 6 ps for the tree alone. The compact
# outline leaves the pins on the clock net (OUTLINE_MACRO_CLOCKS), and the builder gives each a leaf
# buffer of its own.
set ::macro_clock_pins {}
if {$::env(OUTLINE_MACRO_CLOCKS) eq "after_tree"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[clock_port $net] eq ""} {
        continue
      }
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  if {![llength $::macro_clock_pins]} {
    error "cts: no register-file clock pin found"
  }
  puts "cts: [llength $::macro_clock_pins] register-file clock pins taken off the clock nets"
}

# Clock buffers
# The tree is built of LVT buffers. Left to pick the flavour, the builder took SLVT and LVT on a
# placement that missed its clock by 536 ps, and RVT on the same design repaired to meet it. The RVT
# tree came about 100 ps later at SS, which cost setup slack after the tree and up to 900 more hold
# buffers.
set_cts_config -buf_list [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {format BUFx%s_ASAP7_75t_L $size}]

# Clock wires
# The platform estimates clock wires at 51 ohm/um. They are routed on M4 and above, at about 20, so
# the estimate takes M5's values.
set_wire_rc -clock -layer M5
