IR_DIR = build/ir_report
IR_TILE_ODB ?= $(TILE_FINAL_RESULTS)/6_final.odb
IR_TOP_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
IR_TILE_SDC ?= $(IR_TILE_ODB:.odb=.sdc)
IR_TOP_SDC ?= $(IR_TOP_ODB:.odb=.sdc)
IR_FEED_CONFIG ?= signoff/gudja_pd.toml
IR_THREADS ?= 2

# The virus power is given at the typical corner, so the analysis runs on its libraries
# and supply. The limit is the specification's: 3% per rail at 1.25 times that power.
IR_SUPPLY = 0.70
IR_SCALE = 1.25
IR_LIMIT_PCT = 3.0
IR_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,L R SL, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_TT_nldm_2*.lib*)))

IR_OPENROAD = IR_WORK=$(IR_DIR) IR_SUPPLY=$(IR_SUPPLY) IR_LIBERTY="$(IR_LIBERTY)" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_MASTER=binning_tile \
  TILE_INSTANCES="$(addprefix tile_,0 1 2 3 4 5 6 7)" TOP_SCOPE=gudja_pd \
  openroad -no_init -exit -threads $(IR_THREADS)

.PHONY: ir-report ir-report-one-bump tile-feed-points

# The tile's sign-off analysis is fed at the same landings, written into its configuration.
TILE_FEED = $(PYTHON) scripts/tile_feed_points.py --landings $(IR_DIR)/landings.csv \
  --config signoff/binning_tile.toml --instances $(addprefix tile_,0 1 2 3 4 5 6 7)

tile-feed-points: $(IR_TOP_ODB)
	mkdir -p $(IR_DIR)/feed
	STEP=landings TOP_ODB=$(IR_TOP_ODB) $(IR_OPENROAD) scripts/ir_report.tcl
	$(TILE_FEED)

# netlists of the databases under analysis, for the gate-level run of the workload
$(IR_DIR)/netlist/binning_tile.v: $(IR_TILE_ODB)
	mkdir -p $(@D)
	STEP=netlist ODB=$< NETLIST=$@ $(IR_OPENROAD) scripts/ir_report.tcl

$(IR_DIR)/netlist/gudja_pd.v: $(IR_TOP_ODB)
	mkdir -p $(@D)
	STEP=netlist ODB=$< NETLIST=$@ $(IR_OPENROAD) scripts/ir_report.tcl

$(IR_DIR)/activity/window.txt: $(IR_DIR)/netlist/binning_tile.v $(IR_DIR)/netlist/gudja_pd.v \
    scripts/ir_virus_window.sv $(wildcard tb/*.sv)
	$(PYTHON) scripts/ir_report.py activity --top-netlist $(IR_DIR)/netlist/gudja_pd.v \
	  --tile-netlist $(IR_DIR)/netlist/binning_tile.v --liberty $(IR_LIBERTY) \
	  --work $(IR_DIR)/simulation --out $(IR_DIR)/activity --threads $(IR_THREADS)

# landings of the top's M7 straps on each tile, then every tile placement on its own
$(IR_DIR)/tile_power.csv: $(IR_DIR)/activity/window.txt $(IR_TILE_ODB) $(IR_TOP_ODB)
	mkdir -p $(IR_DIR)/feed $(IR_DIR)/voltage
	STEP=landings TOP_ODB=$(IR_TOP_ODB) $(IR_OPENROAD) scripts/ir_report.tcl
	$(TILE_FEED) --check
	STEP=tile TILE_ODB=$(IR_TILE_ODB) TILE_SDC=$(IR_TILE_SDC) IR_NOTES=$(IR_DIR)/notes.tile.txt $(IR_OPENROAD) scripts/ir_report.tcl

# the top fed from the feed points of a configuration, into a folder of its own
define ir_top
	mkdir -p $(1)/feed $(1)/voltage
	$(PYTHON) scripts/ir_report.py feed --config $(2) --out $(1)/feed/top --supply $(IR_SUPPLY)
	STEP=top IR_OUT=$(1) IR_NOTES=$(1)/notes.top.txt TOP_FEED=$(1)/feed/top TOP_ODB=$(IR_TOP_ODB) TOP_SDC=$(IR_TOP_SDC) \
	  LAYER_RC=flow/gudja_pd/layer_rc.tcl TILE_LIBERTY=$(TOP_TILE_VIEWS)/binning_tile_tt.lib \
	  $(IR_OPENROAD) -python scripts/ir_report.py top --work $(IR_DIR) --out $(1)
endef

IR_JUDGE = $(PYTHON) scripts/ir_report.py report --work $(IR_DIR) --supply $(IR_SUPPLY) \
  --scale $(IR_SCALE) --limit $(IR_LIMIT_PCT) --top-odb $(IR_TOP_ODB) --tile-odb $(IR_TILE_ODB)

ir-report: $(IR_DIR)/tile_power.csv
	$(call ir_top,$(IR_DIR),$(IR_FEED_CONFIG))
	$(IR_JUDGE) --out $(IR_DIR) --feed $(IR_FEED_CONFIG)

# Bad input: the same analysis fed from one bump a rail must miss the limit. A report that
# passes, or one that cannot run (exit 2), fails this target.
IR_ONE_BUMP = $(IR_DIR)/one_bump

ir-report-one-bump: $(IR_DIR)/tile_power.csv
	$(call ir_top,$(IR_ONE_BUMP),tests/cases/ir_one_bump.toml)
	$(IR_JUDGE) --out $(IR_ONE_BUMP) --feed tests/cases/ir_one_bump.toml; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^IR REPORT FAIL" $(IR_ONE_BUMP)/ir_report.txt; then \
	    echo "one bump a rail: the report fails as expected"; \
	  else \
	    echo "one bump a rail: exit $$status, the report should have failed on the limit"; exit 1; \
	  fi
