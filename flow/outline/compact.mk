# Compact outline of oberalp_tx: the same design in a slot of the cost-reduced part

# Floorplan
# 1.5 times as wide as high and filled to 60% by cells, macros and spares at the start. The die is
# 586 rows high, one row below the tallest within the limit of 37,800 um2, since with 587 rows the
# netlist of release 1.6 fills only 59.4% of the core.
export OUTLINE_DIE               = 237.33 158.22
export OUTLINE_START_UTILIZATION = 0.595 0.605
export CORE_UTILIZATION          = 60

# Register files
# Over the register files only M6 runs east to west, and in this core the routes from the transcoder
# to the encoder overflowed it along the parity bank's pin edge. Each context column parts at the
# core's middle, and the gap carries them on M2 and M4.
export OUTLINE_BANKS_AT         = 0.10 0.50
export OUTLINE_MACRO_CHANNEL    = 10.0
export OUTLINE_MACRO_GAP        = 2.0
export OUTLINE_CONTEXT_COLUMNS  = 1
export OUTLINE_CONTEXT_CROSSING = 4.0

# Placement
export PLACE_DENSITY        = 0.70
export OUTLINE_LOOP_PADDING = 3

# Spares
# The restart took 7 repeaters beside the distributor on this base, more than half of the plan's 12
# spare buffers there, so the region holds 16.
export OUTLINE_SPARE_COUNTS = distributor BUFx4f_ASAP7_75t_L 16

# Clock tree
# The register files' clock pins stay on the clock net, so that the tree builder balances them with
# the registers.
export OUTLINE_MACRO_CLOCKS = in_tree

# Routing
# The global routes end with one gcell edge one track over the capacity reserved for detailed
# routing, which has free tracks there, so no overflow stop is set (route_overflow.tcl, used up to
# release 1.4.1).

# Layout check
# The tree's spread at the port registers keeps 10 ps of margin on sign-off's limit of 44.4 ps.
export OUTLINE_FINAL_UTILIZATION = 0.68
export OUTLINE_PORT_SKEW         = 34.4
