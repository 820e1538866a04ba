# wse_engine flow settings

export DESIGN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = wse_engine
export DESIGN_NICKNAME = wse_engine
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(DESIGN_HOME)/rtl/*.sv))
export VERILOG_TOP_PARAMS = STAGES 3
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DESIGN_HOME)/flow/flow.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
# The stock adder map (FAx1, HAxp5) and RVT cells leave the multipliers well short of 833 ps, so adders are left to ABC
# and LVT comes first, which also gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_HOME)/flow/setrc.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_HOME)/flow/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DESIGN_HOME)/flow/tapcell.tcl
export PDN_TCL = $(DESIGN_HOME)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(DESIGN_HOME)/flow/supply_connect.tcl

# Timing repair
# A small hold margin covers the step from estimated to extracted parasitics.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# Four fixed H-tree levels and a buffer every 50 um keep the top of the tree from driving long unbuffered stars.
# The tree builder stops at the clock gates, and the post-CTS step gives each gate's registers their leaves
# (flow/cts_leaves.tcl). Balancing loads are left out, since the gates and leaves are sized to the arrival instead.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -distance_between_buffers 50 \
  -num_static_layers 4 -sink_clustering_size 32 -sink_clustering_max_diameter 80 -dont_use_dummy_load \
  -clk_nets {core_clk axi_clk}
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_HOME)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_LEAF_BUFFER = BUFx4_ASAP7_75t_L
export CTS_LEAF_SINKS ?= 32
export CTS_LEAF_SPAN ?= 30
export CTS_LEAF_SLEW ?= 35
export FLOW_SDC = $(DESIGN_HOME)/flow/flow.sdc

# The scan restitch takes the nearest clock driver within 10 ps of the latest one left, which keeps the chains short
# for a few hundred more delay cells (run record "Run 13: scan order with an arrival window", section Tree step and
# global route at 10 ps).
export SCAN_ARRIVAL_BIN ?= 10

# Routing
# The floorplan stores the routing layers in the database, so global route applies them again.
export FASTROUTE_TCL = $(DESIGN_HOME)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/fastroute.tcl
