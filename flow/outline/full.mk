# Full-size outline of oberalp_tx

# Floorplan
# The die is the specification's outline at RTL freeze. The floorplan step and the floorplan check
# hold the starting utilization of cells, macros and spares within these bounds.
export OUTLINE_DIE               = 263.25 175.5
export OUTLINE_START_UTILIZATION = 0.47 0.50
export CORE_UTILIZATION          = 48

# Register files
# The staging banks and the context banks start at these shares of the core's width, and the
# context columns stand whole, with no crossing through them.
export OUTLINE_BANKS_AT         = 0.10 0.50
export OUTLINE_MACRO_CHANNEL    = 10.0
export OUTLINE_MACRO_GAP        = 1.0
export OUTLINE_CONTEXT_COLUMNS  = 2
export OUTLINE_CONTEXT_CROSSING = 0.0

# Placement
export PLACE_DENSITY        = 0.62
export OUTLINE_LOOP_PADDING = 2

# Spares
# The spare plan's counts (flow/spare_plan.tcl) stand as they are.
export OUTLINE_SPARE_COUNTS = 

# Clock tree
# The register files' clock pins are hung on the tree after it is built, as in release 1.3.
export OUTLINE_MACRO_CLOCKS = after_tree

# Routing
# The full-size base is kept as released: its global routes end with 17 gcell edges one track over
# the reserved capacity, which detailed routing closes, so no overflow stop is set here.

# Layout check
# Utilization after the layout steps, and the clock's spread at the port registers in ps, against
# the mean as sign-off counts it. The full-size base keeps release 1.3's tree, whose spread comes
# within 4 ps of the limit of 44.4 ps.
export OUTLINE_FINAL_UTILIZATION = 0.62
export OUTLINE_PORT_SKEW         = 44.4
