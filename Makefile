# gudja_pd build
SHELL := /bin/bash
THREADS ?= 6
PYTHON ?= python3
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# The routed databases that sign-off and the own checks read: the ECO stage's own variant
# (make tile-eco, make top-eco), made from the base variant's routed database.
FINAL_VARIANT ?= eco
TILE_FINAL_RESULTS = $(CURDIR)/build/binning_tile/results/asap7/binning_tile/$(FINAL_VARIANT)
TOP_FINAL_RESULTS = $(CURDIR)/build/gudja_pd/results/asap7/gudja_pd/$(FINAL_VARIANT)

.PHONY: all test test-python ahb-reset-sim tile-clock-mend top-trunk-spacing-mend signoff-top model tile-function top-function tile-floorplan-check top-ci-early pictures signoff release clean

all: test

include $(sort $(wildcard flow/*.mk))

# checks run on every landing
test:
	scripts/run_tests.sh test-python tile-function top-function tile-ci tile-floorplan-check top-ci-early

# the tile as the CI flow left it after global placement
TILE_CI_ODB = build/binning_tile/results/asap7/binning_tile/ci/3_3_place_gp.odb

tile-floorplan-check:
	ODB=$(TILE_CI_ODB) DEF=build/binning_tile/ci_place.def openroad -no_init -exit -threads 1 scripts/write_def.tcl
	$(PYTHON) scripts/check_floorplan.py binning_tile build/binning_tile/ci_place.def flow/binning_tile/config.mk
	$(PYTHON) scripts/check_vt_share.py build/binning_tile/ci_place.def

test-python:
	$(PYTHON) -m pytest -q tests

tile-function:
	signoff run signoff/binning_tile.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/binning_tile.function

top-function:
	signoff run signoff/gudja_pd.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/gudja_pd.function

# hresetn pulses at the AHB slave: one that reaches its hclk reset synchronizer 300 ps before
# its data-phase registers, falls after the edge that raises a waiting write, and a fall inside
# that edge's setup window with 100 ps of logic in front of the request's D inputs
ahb-reset-sim:
	$(PYTHON) scripts/ahb_reset_skew.py --work build/ahb_reset_sim/design
	$(PYTHON) scripts/ahb_reset_skew.py --bench withdraw --work build/ahb_reset_sim/withdraw
	$(PYTHON) scripts/ahb_reset_skew.py --bench withdraw --fall-ps -50 \
	  --patch tests/cases/ahb_request_logic_delay.patch --work build/ahb_reset_sim/withdraw_setup

# protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run_models.sh

clean:
	rm -rf build/*

# the top's own synthesis with the tile as a black box, without views, then its early checks
TOP_CI_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/gudja_pd/config.mk \
	WORK_HOME=$(CURDIR)/build/gudja_pd FLOW_VARIANT=ci NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
	TILE_VIEWS=$(CURDIR)/build/gudja_pd/ci_no_views ADDITIONAL_LEFS= ADDITIONAL_LIBS=

top-ci-early:
	rm -rf build/gudja_pd/*/asap7/gudja_pd/ci
	mkdir -p build/gudja_pd/ci_no_views
	$(TOP_CI_FLOW) $(CURDIR)/build/gudja_pd/results/asap7/gudja_pd/ci/1_2_yosys.v
	signoff run signoff/gudja_pd.toml -j $(THREADS) -D tile_views=build/gudja_pd/ci_no_views \
	  --early build/gudja_pd/results/asap7/gudja_pd/ci/1_2_yosys.v --out build/signoff/gudja_pd.ci_early

# layout pictures of both levels, written from their saved databases by scripts/layout_picture.tcl
PICTURE_ODB ?= $(TILE_FINAL_RESULTS)/6_final.odb

pictures:
	QT_QPA_PLATFORM=offscreen ODB=$(PICTURE_ODB) RESOLUTION=0.15 PICTURE=doc/images/binning_tile.png \
	  openroad -no_init -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen ODB=$(TOP_FINAL_RESULTS)/6_final.odb RESOLUTION=1.0 PICTURE=doc/images/gudja_pd.png \
	  openroad -no_init -exit scripts/layout_picture.tcl

# every level from its sources to GDS, then the sign-off command and the project's own checks;
# the tile comes first because the top reads its views and the levels check reads its run.
# The tile's whole sign-off run goes on beside the top's build and ECO stage, so that a build
# whose top is already routed does not wait for it; the top's whole run starts once the tile's
# has ended, since its levels check reads it. The own checks go on beside the top's whole run,
# flat timing, the reset simulation and the IR report beside one another with a log each, and
# then the hand-off views, which take the IR report's files. Both runs write runs/signoff.csv.
# The own checks all run, and the target fails at the end if any of them failed.
TILE_SIGNOFF_JOBS ?= $(THREADS)
TOP_SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_LOGS = build/signoff_logs

# scripts/source_dates.py first dates each source by its content, so that a new checkout
# redoes only the stages whose inputs changed since the build folder last saw them.
signoff:
	$(PYTHON) scripts/source_dates.py build
	$(MAKE) --no-print-directory tile-final TILE_VIEW_STAGE=6_final
	$(MAKE) --no-print-directory tile-eco ECO_VARIANT=$(FINAL_VARIANT)
	$(MAKE) --no-print-directory tile-clock-mend ECO_VARIANT=$(FINAL_VARIANT)
	$(MAKE) --no-print-directory tile-views TILE_VARIANT=$(FINAL_VARIANT) TILE_VIEW_STAGE=6_final
	$(MAKE) --no-print-directory tile-scan-sim TILE_VARIANT=$(FINAL_VARIANT)
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/binning_tile.toml -j $(TILE_SIGNOFF_JOBS) -D variant=$(FINAL_VARIANT) --record \
	  >$(SIGNOFF_LOGS)/binning_tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory top-final && \
	$(MAKE) --no-print-directory top-eco ECO_VARIANT=$(FINAL_VARIANT) && \
	$(MAKE) --no-print-directory top-trunk-spacing-mend ECO_VARIANT=$(FINAL_VARIANT) && \
	$(MAKE) --no-print-directory top-scan-map TOP_RESULTS=$(TOP_FINAL_RESULTS) && \
	$(MAKE) --no-print-directory top-scan-sim; top=$$?; \
	wait $$tile; tile=$$?; cat $(SIGNOFF_LOGS)/binning_tile.log; \
	echo "tile sign-off exit $$tile, top build exit $$top"; test $$tile = 0 -a $$top = 0
	$(MAKE) --no-print-directory signoff-top

# the top's whole sign-off run and the own checks, on the final databases of both levels;
# the last step of make signoff, and a target of its own so that it can go on from there
signoff-top:
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/gudja_pd.toml -j $(TOP_SIGNOFF_JOBS) -D variant=$(FINAL_VARIANT) --record \
	  >$(SIGNOFF_LOGS)/gudja_pd.log 2>&1 & top=$$!; \
	status=0; pids=""; \
	for check in flat-timing reset-sim ir-report; do \
	  $(MAKE) --no-print-directory $$check >$(SIGNOFF_LOGS)/$$check.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for check in flat-timing reset-sim ir-report; do \
	  echo "=== make $$check"; cat $(SIGNOFF_LOGS)/$$check.log; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	ODB=$(TILE_FINAL_RESULTS)/6_final.odb DEF=build/binning_tile/final.def openroad -no_init -exit -threads 1 scripts/write_def.tcl || status=1; \
	ODB=$(TOP_FINAL_RESULTS)/6_final.odb DEF=build/gudja_pd/final.def openroad -no_init -exit -threads 1 scripts/write_def.tcl || status=1; \
	$(PYTHON) scripts/check_floorplan.py binning_tile build/binning_tile/final.def flow/binning_tile/config.mk || status=1; \
	$(PYTHON) scripts/check_floorplan.py gudja_pd build/gudja_pd/final.def flow/gudja_pd/config.mk \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*.lef) build/binning_tile/views/binning_tile.lef || status=1; \
	$(PYTHON) scripts/check_vt_share.py build/binning_tile/final.def || status=1; \
	$(PYTHON) scripts/check_vt_share.py build/gudja_pd/final.def --macro binning_tile || status=1; \
	wait $$top || status=1; cat $(SIGNOFF_LOGS)/gudja_pd.log; \
	exit $$status

# Register clock pins of the routed tile over 58 ps at TT (sign-off's limit is 60 ps) get
# the SLVT flavour of their leaf buffer, which keeps the wires, and the ECO variant's report
# and GDS steps run again. The flag stays until they have run.
CLOCK_SLEW_GOAL_PS ?= 58
tile-clock-mend:
	$(TILE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew_mend.tcl RUN_LOG_NAME_STEM=6_clock_slew_mend \
	  TILE_CORNER=tt TILE_STAGE=6_final CLOCK_SLEW_GOAL_PS=$(CLOCK_SLEW_GOAL_PS) CLOCK_SLEW_LIMIT_PS=60
	if [ -f $(TILE_ECO_RESULTS)/clock_slew_mend.swapped ]; then \
	  $(TILE_ECO_FLOW) do-6_report do-gds && rm $(TILE_ECO_RESULTS)/clock_slew_mend.swapped; \
	fi

# M7 wires closer than the kit's 72 nm to a wire of the top's trunk rule, after the top's ECO
# stage: where there are any, the rule's M7 spacing becomes 72 nm and the router runs again on
# the ECO variant, whose report and GDS steps then run again (scripts/trunk_spacing_mend.tcl).
# The flag stays until they have run. A run that finds none writes nothing.
TRUNK_M7_SPACING_NM ?= 72
top-trunk-spacing-mend:
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/trunk_spacing_mend.tcl RUN_LOG_NAME_STEM=6_trunk_spacing_mend \
	  PROJECT_FLOW=$(CURDIR)/flow/gudja_pd TRUNK_M7_SPACING_NM=$(TRUNK_M7_SPACING_NM)
	if [ -f $(TOP_ECO_RESULTS)/trunk_spacing_mend.routed ]; then \
	  $(TOP_ECO_FLOW) do-6_report do-gds && rm $(TOP_ECO_RESULTS)/trunk_spacing_mend.routed; \
	fi

# the release bars at both levels, on the databases that make signoff built; the top's run
# after the tile's, since its levels check reads the tile's run under build/signoff
release:
	signoff run signoff/binning_tile.toml -j $(TILE_SIGNOFF_JOBS) -D variant=$(FINAL_VARIANT) --release \
	  --out build/signoff/release_tile
	signoff run signoff/gudja_pd.toml -j $(TOP_SIGNOFF_JOBS) -D variant=$(FINAL_VARIANT) --release \
	  --out build/signoff/release_top
