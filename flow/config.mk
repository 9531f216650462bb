# Layout flow of oberalp_tx in ASAP7 (OpenROAD-flow-scripts)

export DESIGN_NAME     = oberalp_tx
export DESIGN_NICKNAME = oberalp_tx
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow

# Outline: full size or compact (flow/outline/), with the settings that follow from it
OUTLINE ?= full
include $(FLOW_SCRIPTS)/outline/$(OUTLINE).mk

# Netlist and constraints
# The netlist comes from the project's own synthesis step, which both outlines share; the flow's
# synthesis is skipped.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/synth/oberalp_tx.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc

# Libraries
# Flops, taps and fill are RVT, the first flavour named; logic and the tree builder's clock buffers
# are LVT (cts.tcl), and SLVT is left to timing repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
REGISTER_FILES      = fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# The register files have typical views only, so both corners read the same view under a 10% derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every flop keeps a scan twin, so DFFHQx4 and the falling-edge flops stay out; flops stay RVT, and
# so does no logic but buffers and inverters, which the clock tree takes. The platform sets this
# list with a plain assignment after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
  SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL \
  A*_ASAP7_75t_R O*_ASAP7_75t_R N*_ASAP7_75t_R X*_ASAP7_75t_R FA*_ASAP7_75t_R MAJ*_ASAP7_75t_R

# Floorplan
# The stock step sizes the core before the flops take their scan twins; floorplan.tcl sets the
# outline's die again once they have.
export CORE_ASPECT_RATIO  = 0.667
export CORE_MARGIN        = 2
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X  = 1.5
export MACRO_ROWS_HALO_Y  = 1.5
export PDN_TCL            = $(FLOW_SCRIPTS)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_SCRIPTS)/place.tcl
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/resize.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SCRIPTS)/place.tcl

# Setup is repaired after placement too (place_repair.tcl), so that the placed design's slack tells
# what the layout will reach. Without it the placed design was 536 ps short of the clock at SS, and
# the repair after the tree did all the setup work.
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

export SKIP_REPORT_METRICS = 1

# Timing-driven placement weights the nets by slack but keeps none of its trial buffers: in one run it
# left 9,061 of them in the final layout, mostly trees on nets of 5 to 16 loads. The repairs after
# placement and after the clock tree buffer what the limits and the timing need.
export GPL_KEEP_OVERFLOW = 0

# Clock tree
# The tree builder's own options are the tool's (CTS_ARGS, tools/tools.mk). Timing is repaired in
# cts_repair.tcl, once the SDC has been read again against the built tree.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC         = $(SDC_FILE)

# Timing repair, after the tree and on the global routes
# The layout goals are +25 ps of setup at the slow corner and +10 ps of hold at the fast one. With no
# setup margin and 10 ps of hold, the repair stopped at +23 ps after the tree, and sign-off read
# +21.1 ps and +9.97 ps on the extracted routes, the hold at a register-port input. Setup now keeps
# 10 ps in hand and hold 12 ps, at both corners. Slew is repaired to a tenth under the limits. On the
# extracted routes of one run, sign-off found a hold buffer's output 9% over the limit of 0.32 ns,
# where the repair on the global routes had seen none.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12
export SLEW_MARGIN        = 10

# The flow hands the two margins to its own repair steps only, so the repair after detailed routing
# takes the same values from these.
export ROUTED_SETUP_MARGIN := $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN  := $(HOLD_SLACK_MARGIN)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
# Repair after detailed routing is the router's own step (POST_DETAIL_ROUTE_TCL, tools/tools.mk).

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final.tcl
