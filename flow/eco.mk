# Post-route ECO of each level, in a flow variant of its own. It starts from the routed
# variant's 6_final (base unless ECO_SOURCE_VARIANT names another), writes 6_1_fill.odb
# of the ECO variant, and the flow's own final report and GDS merge then give its 6_final.
ECO_VARIANT ?= eco
ECO_SOURCE_VARIANT ?= base
ECO_DELAY_CELL ?= HB1xp67_ASAP7_75t_R
TILE_ECO_THREADS ?= 4
TOP_ECO_THREADS ?= 8

TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/gudja_pd/$(ECO_VARIANT)
TOP_ECO_SOURCE = $(TOP_BUILD)/results/asap7/gudja_pd/$(ECO_SOURCE_VARIANT)
TOP_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/gudja_pd/config.mk \
	WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(TOP_ECO_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" TILE_VIEWS=$(TOP_TILE_VIEWS)

TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/binning_tile/$(ECO_VARIANT)
TILE_ECO_SOURCE = $(TILE_WORK)/results/asap7/binning_tile/$(ECO_SOURCE_VARIANT)
TILE_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/binning_tile/config.mk \
	WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(TILE_ECO_THREADS) \
	DONT_USE_CELLS="$(TILE_DONT_USE)"

ECO_ROUTE_ATTEMPTS ?= 5
ECO_ROUTE_RADIUS ?= 1

.PHONY: top-eco top-eco-round top-eco-round-run tile-eco tile-eco-run top-eco-route

# An ECO stage is redone only when what it reads changes: the source variant's database,
# extraction and constraints, the flow's scripts and constraints, the tile views at the top,
# and its settings. scripts/eco_inputs.sh hashes them before the stage runs, and the hash
# goes into eco.inputs in the stage's folder once the stage has ended without error.
# $(1) results folder, $(2) source folder, $(3) stage target, $(4) further inputs
define eco_if_changed
	inputs=$$(scripts/eco_inputs.sh '$(subst $(CURDIR)/,,$(ECO_SETTINGS))' \
	  $(foreach file,6_final.odb 6_final.spef 6_final.sdc,$(subst $(CURDIR)/,,$(2))/$(file)) flow constraints $(4)) || exit 1; \
	if [ -f $(1)/6_final.odb -a -f $(1)/6_final.gds ] && [ "$$(cat $(1)/eco.inputs 2>/dev/null)" = "$$inputs" ]; then \
	  echo "ECO $(ECO_VARIANT): inputs unchanged ($$inputs), stage kept"; \
	else \
	  $(MAKE) --no-print-directory $(3) ECO_SOURCE_VARIANT=$(ECO_SOURCE_VARIANT) ECO_VARIANT=$(ECO_VARIANT) && \
	  echo "$$inputs" > $(1)/eco.inputs; \
	fi
endef
ECO_SETTINGS = $(ECO_VARIANT) $(ECO_SOURCE_VARIANT) $(ECO_DELAY_CELL) $(ECO_ROUTE_ATTEMPTS) $(ECO_ROUTE_RADIUS) \
  $(TILE_ECO_THREADS) $(TOP_ECO_THREADS) $(TILE_DONT_USE) $(TOP_DONT_USE)

# detailed routing of an ECO in sessions of their own: a session that stops on DRT-1231
# leaves eco_route.retry and a database with the wires near that pin removed, and the next
# session routes again
define eco_route
	for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  $(1) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=6_eco_route_$$attempt ECO_ROUTE_RADIUS=$(ECO_ROUTE_RADIUS) || exit 1; \
	  test -f $(2)/eco_route.retry || exit 0; \
	done; \
	echo "eco route: DRT-1231 in each of $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
endef

# shift plan when a shift SDC is given, repair session, then extraction, reports and GDS of
# the ECO variant
define eco_stage
	test "$(ECO_VARIANT)" != "$(ECO_SOURCE_VARIANT)"
	rm -rf $(2)
	mkdir -p $(2)
	cp $(3)/6_final.sdc $(2)/6_1_fill.sdc
	cp $(3)/6_final.sdc $(2)/6_final.sdc
	$(if $(7),$(1) run RUN_SCRIPT=$(CURDIR)/flow/gudja_pd/eco_shift_plan.tcl RUN_LOG_NAME_STEM=6_eco_shift_plan \
		ECO_SOURCE=$(3) ECO_SHIFT_SDC=$(7) ECO_SHIFT_PLAN=$(2)/eco_shift_plan.txt ECO_DELAY_CELL=$(ECO_DELAY_CELL))
	$(1) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=6_eco ECO_SOURCE=$(3) ECO_SDC=$(5) \
		ECO_SCAN_CONTROLS="$(6)" ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
		$(if $(7),ECO_SHIFT_PLAN=$(2)/eco_shift_plan.txt) $(if $(8),ECO_BUDGETS=$(8))
	$(if $(9),$(call eco_route,$(1),$(2),$(9)))
	$(1) do-6_report do-gds
endef

# The top's functional constraints hold the scan controls by case analysis, which the ECO
# lifts for repair_design. The tile's flow leaves them free (SCAN_CONTROLS_FREE).
#
# The top's ECO runs in two rounds. The first round's route put new wires beside the spine's
# record nets between repeaters: their capacitance rose by up to 22% in the extraction, and 6
# pins that had been under the slew limit went over it (runs/top_spine_grid.rst). The second
# round reads the first round's extraction and mends what its route left.
top-eco:
	$(MAKE) --no-print-directory $(TOP_VIEW_FILES)
	$(MAKE) --no-print-directory top-eco-round ECO_SOURCE_VARIANT=$(ECO_SOURCE_VARIANT) ECO_VARIANT=$(ECO_VARIANT)_1
	$(MAKE) --no-print-directory top-eco-round ECO_SOURCE_VARIANT=$(ECO_VARIANT)_1 ECO_VARIANT=$(ECO_VARIANT)

top-eco-round:
	$(call eco_if_changed,$(TOP_ECO_RESULTS),$(TOP_ECO_SOURCE),top-eco-round-run,$(subst $(CURDIR)/,,$(TOP_TILE_VIEWS)))

top-eco-round-run:
	$(call eco_stage,$(TOP_ECO_FLOW),$(TOP_ECO_RESULTS),$(TOP_ECO_SOURCE),$(CURDIR)/flow/gudja_pd/eco.tcl,$(CURDIR)/constraints/gudja_pd/func.sdc,scan_en test_mode,$(CURDIR)/constraints/gudja_pd/shift.sdc,$(CURDIR)/flow/gudja_pd/flow_budgets.tcl,$(CURDIR)/flow/gudja_pd/eco_route.tcl)

# The tile's round is the top's repair session (flow/binning_tile/eco.tcl sources it), so its
# detailed routing runs in the same sessions of eco_route.tcl.
tile-eco:
	$(call eco_if_changed,$(TILE_ECO_RESULTS),$(TILE_ECO_SOURCE),tile-eco-run)

tile-eco-run:
	$(call eco_stage,$(TILE_ECO_FLOW),$(TILE_ECO_RESULTS),$(TILE_ECO_SOURCE),$(CURDIR)/flow/binning_tile/eco.tcl,$(CURDIR)/constraints/binning_tile/func.sdc,,,,$(CURDIR)/flow/gudja_pd/eco_route.tcl)

# the top's ECO again from its routing sessions, on the 6_eco_grt.odb that eco.tcl wrote
top-eco-route:
	$(call eco_route,$(TOP_ECO_FLOW),$(TOP_ECO_RESULTS),$(CURDIR)/flow/gudja_pd/eco_route.tcl)
	$(TOP_ECO_FLOW) do-6_report do-gds
