TILE_WORK = $(CURDIR)/build/binning_tile
TILE_VARIANT ?= base
TILE_RESULTS = $(TILE_WORK)/results/asap7/binning_tile/$(TILE_VARIANT)
TILE_VIEWS = $(TILE_WORK)/views

# The platform overwrites DONT_USE_CELLS in its own file, so the list goes on the command line.
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the flow and the RTL.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/binning_tile/config.mk \
	WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-ci tile-ci-flow tile-early tile-clean

tile-synth:
	$(TILE_FLOW) synth

tile-floorplan: tile-synth
	$(TILE_FLOW) floorplan

tile-place: tile-floorplan
	$(TILE_FLOW) place
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/binning_tile/report.tcl RUN_LOG_NAME_STEM=3_report_ss TILE_CORNER=ss
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/binning_tile/report.tcl RUN_LOG_NAME_STEM=3_report_ff TILE_CORNER=ff

# a stage again on the saved database before it, for example make tile-do-3_3_place_gp
tile-do-%:
	$(TILE_FLOW) do-$*

tile-views: tile-place
	mkdir -p $(TILE_VIEWS)
	for corner in ss tt ff; do \
		$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/binning_tile/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			TILE_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) || exit 1; \
	done

tile-early:
	signoff run signoff/binning_tile.toml -j $(THREADS) --early $(TILE_RESULTS)/3_place.odb --out build/signoff_tile_early

# synthesis through global placement in a variant of its own, then the early sign-off checks;
# the slow corner alone, since the checks need no hold repair
tile-ci:
	$(MAKE) --no-print-directory tile-ci-flow TILE_VARIANT=ci

tile-ci-flow:
	rm -rf $(TILE_WORK)/*/asap7/binning_tile/ci
	$(TILE_FLOW) CORNERS= SKIP_REPORT_METRICS=1 $(TILE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/binning_tile.toml -j $(THREADS) --early $(TILE_RESULTS)/3_3_place_gp.odb --out build/signoff_tile_ci

tile-clean:
	rm -rf $(TILE_WORK)/*/asap7/binning_tile/$(TILE_VARIANT)
