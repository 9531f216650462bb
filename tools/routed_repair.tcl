# After detailed routing: timing, slew and load repaired on extracted parasitics, with laypnr's own
# step, which routes the changes and extracts again

# Cut resistances
# The technology LEF gives the vias no resistance, so extraction would leave them out. They take the
# platform's values, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Repair
# The flow clears SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN before this step, so their values are
# repeated here.
repair_routed_timing -setup_margin 0 -hold_margin 10 -extract_args [list -ext_model_file $::env(RCX_RULES)]
