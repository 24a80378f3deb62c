TILE_WORK = $(CURDIR)/build/binning_tile
TILE_VARIANT ?= base
TILE_RESULTS = $(TILE_WORK)/results/asap7/binning_tile/$(TILE_VARIANT)
TILE_VIEWS = $(TILE_WORK)/views
TILE_VIEW_STAGE ?= 6_final

# The platform overwrites DONT_USE_CELLS in its own file, so the list goes on the command line.
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the flow and the RTL.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/binning_tile/config.mk \
	WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)"

# timing of a saved stage, one corner a session
define tile_report
	for corner in $(2); do \
		$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/binning_tile/report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$corner \
			TILE_CORNER=$$corner TILE_STAGE=$(1) || exit 1; \
	done
endef

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-scan-map \
	tile-scan-sim tile-ci tile-ci-flow tile-early tile-clean

tile-synth:
	$(TILE_FLOW) synth

tile-floorplan: tile-synth
	$(TILE_FLOW) floorplan

tile-place: tile-floorplan
	$(TILE_FLOW) place
	$(call tile_report,3_place,ss ff)

tile-cts:
	$(TILE_FLOW) cts
	$(call tile_report,4_cts,ss tt ff)

tile-route:
	$(TILE_FLOW) route

tile-final:
	$(TILE_FLOW) finish
	$(call tile_report,6_final,ss tt ff)

# a stage again on the saved database before it, for example make tile-do-3_3_place_gp
tile-do-%:
	$(TILE_FLOW) do-$*

# models at each corner from a session of its own, then the abstract, netlist, parasitics, layout and constraints
tile-views:
	mkdir -p $(TILE_VIEWS)
	for corner in ss tt ff; do \
		$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/binning_tile/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			TILE_CORNER=$$corner TILE_STAGE=$(TILE_VIEW_STAGE) VIEW_DIR=$(TILE_VIEWS) || exit 1; \
	done
	if [ $(TILE_VIEW_STAGE) = 6_final ]; then \
		cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/binning_tile.v && \
		cp $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS)/binning_tile.spef && \
		cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/binning_tile.gds && \
		$(MAKE) --no-print-directory tile-scan-map; \
	fi
	cp constraints/binning_tile/func.sdc $(TILE_VIEWS)/binning_tile_func.sdc
	cp constraints/binning_tile/shift.sdc $(TILE_VIEWS)/binning_tile_shift.sdc

# scan chains as stitched in the final netlist
tile-scan-map:
	mkdir -p $(TILE_VIEWS)
	$(PYTHON) scripts/scan_chains.py map $(TILE_RESULTS)/6_final.v --out $(TILE_VIEWS)/binning_tile_scan_chains.csv

# shift a pattern through both chains of the final netlist
tile-scan-sim:
	$(PYTHON) scripts/scan_chains.py flush $(TILE_RESULTS)/6_final.v --work $(TILE_WORK)/scan_sim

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
