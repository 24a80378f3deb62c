export DESIGN_NAME = gudja_pd
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/gudja_pd
export FLOW_LIBRARY = $(PROJECT_ROOT)/flow/lib

# sources
DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/gudja_pd.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/gudja_pd/func.sdc

# hardened tile
TILE_VIEWS ?= $(PROJECT_ROOT)/build/binning_tile/views
export TOP_TILE_VIEWS = $(TILE_VIEWS)
export SYNTH_BLACKBOXES = binning_tile
export ADDITIONAL_LEFS = $(TILE_VIEWS)/binning_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/binning_tile_ss.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/binning_tile.gds

# corners and flavours
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/binning_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/binning_tile_ff.lib

# synthesis
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_keep.tcl

# floorplan
# the stock outline is only a start, and floorplan.tcl sizes the strip from the tile
export CORE_UTILIZATION = 30
export SPINE_COLUMN_UM = 16.0
export PORT_COLUMN_UM = 5.0
export ROOT_REGION_UM = 140.0
export CHANNEL_UM = 5.0
export TILE_HALO_UM = 0.5
export SPINE_BAND_UM = 14.0
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/setup.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW)/taps.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
export DETAILED_ROUTE_END_ITERATION = 20

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/spine.tcl
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
export TOP_SDC = $(PROJECT_ROOT)/constraints/gudja_pd/func.sdc
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
# stock: the builder's tree behind each storage entry's gate. local: each gate is copied
# beside every group of TOP_GATE_GROUP of its registers, and the builder's tree reaches the
# gates and free registers alone.
export TOP_CLOCK_PLAN ?= stock
export TOP_GATE_GROUP ?= 16
# The local plan's groups of 16 bit-sliced registers span up to about 45 um, and behind ICGx3
# alone attempt 3's routed top had 1,720 clock pins over the 60 ps slew limit at TT (77.3 ps);
# ICGx3 to x5 by span gave 49.9 ps at the clock step, where ICGx3 alone gave 72.5 ps.
ifeq ($(TOP_CLOCK_PLAN),local)
export TOP_GATE_MASTER ?= ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export TOP_GATE_SPAN ?= 12
endif
export TOP_GATE_MASTER ?= ICGx3_ASAP7_75t_L
# with a list of masters, a group takes the next larger one for every TOP_GATE_SPAN um of its
# half perimeter (0: the first master for every group), as in the tile
export TOP_GATE_SPAN ?= 0
export TOP_CLOCK_DELAY_CELL ?= BUFx4f_ASAP7_75t_L
# With the local plan the root region's tree is faster, and its chain is set against release
# 1.1's root region arrival on placement parasitics (slow and fast, ps), with its last buffer
# sized among the trim masters; empty sets it against the tiles as before.
ifeq ($(TOP_CLOCK_PLAN),local)
export TOP_ROOT_TARGET_PS ?= 861.2 587.8
export TOP_ENG_CREDIT_HOLD_PS ?= 20
endif
# eng_credit hold is repaired this much before sign-off's budget (flow_budgets.tcl)
export TOP_ENG_CREDIT_HOLD_PS ?= 35
export TOP_ROOT_TARGET_PS ?=
export TOP_ROOT_TRIM_MASTERS ?= BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
ifeq ($(TOP_CLOCK_PLAN),local)
export CTS_ARGS = -clk_nets "core_clk hclk" -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 -macro_clustering_size 16 -macro_clustering_max_diameter 20 \
  -buf_list "BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" -repair_clock_nets
endif
export POST_CTS_TCL = $(TOP_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
