TYPICAL_DIR = build/typical_power
TYPICAL_TEST ?= random_traffic
TYPICAL_SEED ?= 1
TYPICAL_THREADS ?= 4
TYPICAL_TILES = $(addprefix tile_,0 1 2 3 4 5 6 7)

# the databases, libraries and supply are the IR report's (flow/ir_report.mk)
TYPICAL_OPENROAD = IR_WORK=$(TYPICAL_DIR) IR_SUPPLY=$(IR_SUPPLY) IR_LIBERTY="$(IR_LIBERTY)" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_MASTER=binning_tile \
  openroad -no_init -exit -threads $(TYPICAL_THREADS)

TYPICAL_ACTIVITY = $(PYTHON) scripts/ir_report.py activity --window run \
  --top-netlist $(TYPICAL_DIR)/netlist/gudja_pd.v --tile-netlist $(TYPICAL_DIR)/netlist/binning_tile.v \
  --liberty $(IR_LIBERTY) --work $(TYPICAL_DIR)/simulation --threads $(TYPICAL_THREADS)

.PHONY: typical-power typical-power-bad-test

# Make decides by dates alone, so a netlist keeps the name of its database, and the report
# stops when that is not the database asked for.
$(TYPICAL_DIR)/netlist/binning_tile.v: $(IR_TILE_ODB)
	mkdir -p $(@D)
	STEP=netlist ODB=$< NETLIST=$@ $(TYPICAL_OPENROAD) scripts/ir_report.tcl
	realpath $< > $(@:.v=.source)

$(TYPICAL_DIR)/netlist/gudja_pd.v: $(IR_TOP_ODB)
	mkdir -p $(@D)
	STEP=netlist ODB=$< NETLIST=$@ $(TYPICAL_OPENROAD) scripts/ir_report.tcl
	realpath $< > $(@:.v=.source)

# one gate-level run of the whole strip, split into one activity file per instance
$(TYPICAL_DIR)/activity/window.txt: $(TYPICAL_DIR)/netlist/binning_tile.v $(TYPICAL_DIR)/netlist/gudja_pd.v \
    scripts/typical_power_window.sv $(wildcard tb/*.sv)
	$(TYPICAL_ACTIVITY) --test $(TYPICAL_TEST) --seed $(TYPICAL_SEED) --out $(TYPICAL_DIR)/activity

$(TYPICAL_DIR)/power.binning_tile.csv: $(TYPICAL_DIR)/activity/window.txt $(IR_TILE_ODB) scripts/ir_report.tcl
	STEP=power POWER_ODB=$(IR_TILE_ODB) POWER_SDC=$(IR_TILE_SDC) POWER_BLOCKS= POWER_SCOPES="$(TYPICAL_TILES)" \
	  IR_NOTES=$(TYPICAL_DIR)/notes.binning_tile.txt $(TYPICAL_OPENROAD) scripts/ir_report.tcl

$(TYPICAL_DIR)/power.gudja_pd.csv: $(TYPICAL_DIR)/activity/window.txt $(IR_TOP_ODB) scripts/ir_report.tcl
	STEP=power POWER_ODB=$(IR_TOP_ODB) POWER_SDC=$(IR_TOP_SDC) POWER_BLOCKS=$(TOP_TILE_VIEWS)/binning_tile_tt.lib \
	  POWER_SCOPES=gudja_pd IR_NOTES=$(TYPICAL_DIR)/notes.gudja_pd.txt $(TYPICAL_OPENROAD) scripts/ir_report.tcl

typical-power: $(TYPICAL_DIR)/power.binning_tile.csv $(TYPICAL_DIR)/power.gudja_pd.csv
	$(PYTHON) scripts/typical_power.py --work $(TYPICAL_DIR) --test $(TYPICAL_TEST) --seed $(TYPICAL_SEED) \
	  --tile-odb $(IR_TILE_ODB) --top-odb $(IR_TOP_ODB) --tiles $(TYPICAL_TILES)

# Bad input: a test that the bench does not know runs nothing after power-up, so the activity
# step must stop with exit 2. It runs the simulation that typical-power compiled.
TYPICAL_BAD_TEST = $(TYPICAL_DIR)/bad_test

typical-power-bad-test: $(TYPICAL_DIR)/activity/window.txt
	mkdir -p $(TYPICAL_BAD_TEST)
	$(TYPICAL_ACTIVITY) --compiled --test no_such_test --seed $(TYPICAL_SEED) --out $(TYPICAL_BAD_TEST)/activity \
	  > $(TYPICAL_BAD_TEST)/activity.log 2>&1; status=$$?; cat $(TYPICAL_BAD_TEST)/activity.log; \
	  if [ $$status -eq 2 ] && grep -q "did not run to its end" $(TYPICAL_BAD_TEST)/activity.log; then \
	    echo "unknown test: the activity step stops as expected"; \
	  else \
	    echo "unknown test: exit $$status, the activity step should have stopped"; exit 1; \
	  fi
