# Power grid: M1 and M2 rails, M5 and M6 straps, M7 and M8 straps at 5.4 and 10.8 um with the block's
# supply pins on M8, and dense M5 straps over each register file

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each register file takes about 7.7 mW through its M4 pins, and the fourteen context banks stand
# close together, so M7 and M8 run at 5.4 and 10.8 um to bring the feed nearer to them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias of the default arrays stand closer than the V6 and V7 spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# Register files
# One core strap pair at 5.4 um crossed each 6 um wide register file, and its few V4 cuts carried the
# whole macro's current. Here M5 straps at 1.2 um cross every M4 supply pin of the macro several times.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.12 -pitch 1.2 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
