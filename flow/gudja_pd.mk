TOP_BUILD = $(CURDIR)/build/gudja_pd
TOP_RESULTS = $(TOP_BUILD)/results/asap7/gudja_pd/base
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_VIEW_SOURCE ?= build/binning_tile/views
TOP_TILE_VIEWS = $(TOP_BUILD)/tile_views
TOP_THREADS ?= 8
TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/gudja_pd/config.mk \
  WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" TILE_VIEWS=$(TOP_TILE_VIEWS)

.PHONY: top-synth top-floorplan top-place top-feed-points top-early top-cts top-route top-final top-scan-map

# the top runs on its own copy of the tile views, so that a tile run in progress does not change them
# A view is copied only when its content differs. The tile's ECO stage and views are written
# again on every make signoff, and a copy with a new date alone made the flow rebuild the top
# from synthesis.
$(TOP_TILE_VIEWS)/%: $(TILE_VIEW_SOURCE)/%
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

TOP_VIEW_FILES = $(addprefix $(TOP_TILE_VIEWS)/,binning_tile.lef binning_tile_ss.lib binning_tile_tt.lib binning_tile_ff.lib \
  binning_tile_ss.clock binning_tile_tt.clock binning_tile_ff.clock binning_tile.gds)

top-synth: $(TOP_VIEW_FILES)
	$(TOP_FLOW) synth

top-floorplan: $(TOP_VIEW_FILES)
	$(TOP_FLOW) floorplan

top-place: $(TOP_VIEW_FILES)
	$(TOP_FLOW) place

# the feed points follow the grid, so they are written again whenever it changes
top-feed-points: top-floorplan
	ODB=$(TOP_RESULTS)/2_floorplan.odb CONFIG=signoff/gudja_pd.toml \
	  openroad -no_init -threads 6 -exit flow/gudja_pd/feed_points.tcl

top-early: top-place
	signoff run signoff/gudja_pd.toml -j 6 -D tile_views=build/gudja_pd/tile_views \
	  --early $(TOP_RESULTS)/3_place.odb --out build/signoff/gudja_pd.early

top-cts: $(TOP_VIEW_FILES)
	$(TOP_FLOW) cts

top-route: $(TOP_VIEW_FILES)
	$(TOP_FLOW) route

top-final: $(TOP_VIEW_FILES)
	$(TOP_FLOW) finish

# scan chain map, traced in the database after the chains are stitched
TOP_VIEWS = $(TOP_BUILD)/views
TOP_MAP_STAGE ?= 6_final

top-scan-map:
	mkdir -p $(TOP_VIEWS)
	ODB=$(TOP_RESULTS)/$(TOP_MAP_STAGE).odb MAP=$(TOP_VIEWS)/gudja_pd_scan_chains.csv \
	  openroad -no_init -threads 6 -exit flow/gudja_pd/scan_map.tcl

# a stage again on the saved database before it, for example make top-do-5_1_grt
top-do-%: $(TOP_VIEW_FILES)
	$(TOP_FLOW) do-$*
