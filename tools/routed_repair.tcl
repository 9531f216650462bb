# After detailed routing: timing, slew and load repaired on extracted parasitics, with laypnr's own
# step, which routes the changes and extracts again

# Cut resistances
# The technology LEF gives the vias no resistance, so extraction would leave them out. They take the
# platform's values, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Repair
# The flow's margins, which it does not pass to this step itself (ROUTED_SETUP_MARGIN and
# ROUTED_HOLD_MARGIN in flow/config.mk)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
