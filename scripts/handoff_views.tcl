# Timing view of one corner, and the abstract, of the final layout. The flow's run target loads only
# the corner named in CORNERS, so that each view carries its own corner's delays.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The view includes the source latency, so the clocks start at their ports
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "handoff_views: one corner at a time, not '$corner'"
}
write_timing_model -scene $corner $::env(HANDOFF_DIR)/oberalp_tx_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/oberalp_tx.lef
}
