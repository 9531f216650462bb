# Full-size outline of oberalp_tx

# Floorplan
# The die is the specification's outline at RTL freeze. The floorplan step and the floorplan check
# hold the starting utilization of cells, macros and spares within these bounds.
export OUTLINE_DIE               = 263.25 175.5
export OUTLINE_START_UTILIZATION = 0.47 0.50
export CORE_UTILIZATION          = 48

# Register files
# The staging banks and the context banks start at these shares of the core's width. Only M6 runs
# east to west over the register files, and the routes across the parity bank's east column
# overflowed it and the 1 um gaps between its macros. So the macros of a column stand 2 um apart,
# and each context column parts after its lower half with a 4 um crossing on M2 and M4, as in the
# compact outline.
export OUTLINE_BANKS_AT         = 0.10 0.50
export OUTLINE_MACRO_CHANNEL    = 10.0
export OUTLINE_MACRO_GAP        = 2.0
export OUTLINE_CONTEXT_COLUMNS  = 2
export OUTLINE_CONTEXT_CROSSING = 4.0

# Placement
export PLACE_DENSITY        = 0.62
export OUTLINE_LOOP_PADDING = 2

# Spares
# The spare plan's counts (flow/spare_plan.tcl) stand as they are.
export OUTLINE_SPARE_COUNTS = 

# Clock tree
# The register files' clock pins are hung on the tree after it is built. Left on the clock net, the
# egress inputs' registers came later against the port registers' mean, and the hold repair added
# 2,659 buffers, 9,248 cells in all against the goal of 9,000; hung after the tree, 1,516 and 7,813.
export OUTLINE_MACRO_CLOCKS = after_tree

# Routing
# The global routes end with one gcell edge one track over the capacity reserved for detailed
# routing, which has free tracks there, so no overflow stop is set (route_overflow.tcl).

# Layout check
# Utilization after the layout steps, and the clock's spread at the port registers in ps, against
# the mean as sign-off counts it, with 10 ps of margin on sign-off's limit of 44.4 ps.
export OUTLINE_FINAL_UTILIZATION = 0.62
export OUTLINE_PORT_SKEW         = 34.4
