export PLATFORM = asap7
export DESIGN_NAME = binning_tile
export DESIGN_NICKNAME = binning_tile

project := $(abspath $(dir $(DESIGN_CONFIG))/../..)
tile_flow := $(project)/flow/binning_tile
flow_library := $(project)/flow/lib

# design
export VERILOG_FILES ?= $(addprefix $(project)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(project)/designs/binning_tile.json))
export SDC_FILE = $(project)/constraints/binning_tile/func.sdc
export TILE_SDC = $(SDC_FILE)
export SCAN_CONTROLS_FREE = 1
export FLOW_LIBRARY = $(flow_library)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT

# floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(tile_flow)/scan.tcl
export POST_FLOORPLAN_TCL = $(tile_flow)/floorplan.tcl
export IO_CONSTRAINTS = $(tile_flow)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PDN_TCL = $(tile_flow)/pdn.tcl
# offsets of the extra M5 straps over the FIFO, within each 5.4 um pitch
export FIFO_STRAP_OFFSETS ?= 1.8 3.6
export POST_PDN_TCL = $(tile_flow)/pdn_bands.tcl

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(tile_flow)/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(tile_flow)/place.tcl
# bit: the FIFO's registers stay where global placement put them, bit-sliced.
# entry: they are dealt out again in rows by entry, so that a copy of an entry's clock gate
# drives a compact group (flow/lib/storage_order.tcl).
export TILE_STORAGE_ORDER ?= bit

# clock tree
export PRE_CTS_TCL = $(tile_flow)/clock.tcl
# stock: one gate a FIFO entry or filter rectangle, with the builder's tree behind it.
# local: each gate is copied beside every group of TILE_GATE_GROUP of its registers.
export TILE_CLOCK_PLAN ?= stock
export TILE_GATE_GROUP ?= 16
export TILE_GATE_MASTER ?= ICGx3_ASAP7_75t_L
# with a list of masters, a group takes the next larger one for every TILE_GATE_SPAN um of
# its half perimeter (0: the first master for every group)
export TILE_GATE_SPAN ?= 0
# 1: each split gate stays and drives its copies' clock pins, so that the tree to the copies
# stops while the entry is idle (the typical workload); 0: the copies hang on the root tree
export TILE_GATE_NESTED ?= 0
# the local plan's tree is delayed at its root to release 1.1's mean register arrival at SS,
# as the clock step estimates it on placement parasitics
export TILE_CLOCK_DELAY_CELL ?= BUFx4f_ASAP7_75t_L
export TILE_CLOCK_TARGET_PS ?= 234.7
# A root buffer adds about 15 ps, so the root buffers are then sized among these to bring the
# mean nearest the target (attempt 2's tree stopped 5.6 ps short and came 6.7 ps early routed).
export TILE_CLOCK_TRIM_MASTERS ?= BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L
export TILE_CTS_ARGS_LOCAL = -clk_nets core_clk -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 -macro_clustering_size 16 -macro_clustering_max_diameter 20 \
  -buf_list "BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" -repair_clock_nets
ifeq ($(TILE_CLOCK_PLAN),local)
export CTS_ARGS = $(TILE_CTS_ARGS_LOCAL)
TILE_SCAN_LEAF_ORDER ?= nearest
endif
# order of the flops inside each leaf when the chains are stitched again after the tree
export TILE_SCAN_LEAF_ORDER ?= x
# Leaves of at most 12 sinks within 20 um: the stock clustering spread the registers' arrivals
# over 79 ps at TT, these over 44 ps.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
# The builder's own choice was BUFx24 at every level, for leaves of at most 15 registers.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(tile_flow)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(tile_flow)/route_layers.tcl
# Clock nets on M3 to M6. On every layer from M2, the FIFO's entry clocks were routed on M2
# through the busiest part of the tile and ran up to 35 ps later than the tree's estimate.
# M4 to M6 alone did not converge in global routing.
export CLOCK_ROUTING_LAYERS ?= M3-M6
# Detailed routing stops after this many passes, so that a route that does not converge still
# gives a database whose markers the final stage reports.
export DETAILED_ROUTE_END_ITERATION = 20
