# Synthesis of the block at the slow corner: gatesyn tools/synth.tcl TOP SOURCES SDC OUT [units]
# With the word units, the units stay apart and only the cell count by unit is written.
# SYNTH_KEEP_UNITS names the modules that are built apart, each once and with the ports of the text
# (set_keep_hierarchy -ports), so that a change of the RTL elsewhere leaves their cells as they were.
# SYNTH_BORDERS names the border times of an earlier run (report_borders), which such modules then
# keep; each run writes its own into OUT/borders.txt, and the netlist with the units as modules into
# OUT/TOP_units.v.
lassign $argv top source_list sdc out units
file mkdir $out
set_thread_count 8

# Libraries
# Logic comes from LVT, flops and clock gates from RVT. The register files come last, since the first
# library sets the units (ps, fF).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty [glob $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_32x46.lef

# Cells
# Fractional drives crowd the pins. Full adders stay out: taken as three-input XOR in the parity
# fold, they made the loop's placed path about 100 ps longer than XOR2 trees did. Every flop must
# have a scan twin (SDFH), so DFFHQx4 and the falling-edge flops stay out; scan flops and clock gates
# come only from the layout's scan swap and the RTL's own wrappers, and latches only from the scan
# stitch. RVT buffers and inverters are read for the port drivers alone, and RVT AND-OR cells for the
# reset synchronizers' test bypass, which the RTL places.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* BUF*_ASAP7_75t_R INV*_ASAP7_75t_R AO*_ASAP7_75t_R}

# Sources
set sources [split [string trim [read [open $source_list]]]]
read_rtl -top $top {*}$sources

# Registers and macros
# Equal registers stay, so the encoder's four copies of its state register keep their own loads.
# Every register file that the RTL places stays, also one whose outputs nothing reads.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -off

# Units stay apart for the count by unit alone; logic is optimised across them. Kept units keep
# their borders. The netlist for layout is flat, so that the constraints name the same cells in
# synthesis and layout.
set keep_units [expr {[info exists ::env(SYNTH_KEEP_UNITS)] ? [string trim $::env(SYNTH_KEEP_UNITS)] : ""}]
if {$units eq "units"} {
  set_keep_hierarchy -all -across
} elseif {$keep_units ne ""} {
  set_keep_hierarchy -ports {*}$keep_units
}

read_sdc -read_dir /opt/signoff $sdc
if {$units eq "units"} {
  synthesize
  report_cell_usage > $out/cells_by_unit.txt
} else {
  set borders {}
  if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
    set borders [list -borders $::env(SYNTH_BORDERS)]
  }
  synthesize -stages $out/stages {*}$borders
  report_results > $out/results.txt
  report_estimate > $out/estimate.txt
  report_checks -path_count 20 > $out/paths.txt
  write_netlist -flat $out/$top.v
  if {$keep_units ne ""} {
    report_borders > $out/borders.txt
    write_netlist $out/${top}_units.v
  }
}
