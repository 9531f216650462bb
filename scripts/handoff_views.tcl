# Timing view of one corner, and the abstract, of a revision's final layout

set scene $::env(CORNERS)
if {[llength $scene] != 1} {
  error "handoff_views: one corner at a time, not '$scene'"
}

# Layout of the revision
# The layout is read from its DEF, so that the restart revision's ECO result and the base's final
# database give their views the same way. The flow's run target loads only the corner in CORNERS,
# so that the view carries that corner's delays alone.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The view includes the source latency, so the clocks start at their ports
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $scene $::env(HANDOFF_OUT)/oberalp_tx_$scene.lib
if {$scene eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/oberalp_tx.lef
}
