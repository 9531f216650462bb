# The restart's new logic on the spare kinds alone, at the slow corner:
# gatesyn tools/synth_spares.tcl TOP SOURCES KINDS OUT
# KINDS lists the cells that may be used, one a line (# starts a comment).
lassign $argv top source_list kinds_file out
file mkdir $out
set_thread_count 1

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set kinds {}
foreach line [split [read [open $kinds_file]] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend kinds $line
  }
}
if {![llength $kinds]} {
  error "synth_spares: no kinds in $kinds_file"
}
set_dont_use *
unset_dont_use $kinds

set sources [split [string trim [read [open $source_list]]]]
read_rtl -top $top {*}$sources
set_design_rules -same_polarity
synthesize -effort high -goal area
report_results > $out/results.txt
write_netlist -flat $out/$top.v

# Every cell of the netlist must be a spare kind.
set fp [open $out/$top.v]
set text [read $fp]
close $fp
set used [lsort -unique [regexp -all -inline {[A-Za-z0-9]+_ASAP7_75t_[RLS]+} $text]]
foreach cell $used {
  if {$cell ni $kinds} {
    error "synth_spares: $cell is not a spare kind"
  }
}
puts "synth_spares: [llength $used] kinds used: [join $used { }]"
