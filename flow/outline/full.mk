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
# The register files' clock pins stay on the clock net, so that the tree builder balances them with
# the registers.
export OUTLINE_MACRO_CLOCKS = in_tree

# Routing
# Detailed routing starts only from global routes with no gcell edge over capacity.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_overflow.tcl

# Layout check
# Utilization after the layout steps, and the clock's spread at the port registers in ps, against
# the mean as sign-off counts it, with 10 ps of margin on sign-off's limit of 44.4 ps.
export OUTLINE_FINAL_UTILIZATION = 0.62
export OUTLINE_PORT_SKEW         = 34.4
