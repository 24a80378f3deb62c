HANDOFF = build/handoff
HANDOFF_THREADS ?= 3
# the interpreter that has the klayout module, for the check of the merged GDS
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_IR = build/ir_report
HANDOFF_IR_FILES = ir_report.txt ir_report.csv ir_map_worst_tile_VDD.png ir_map_worst_tile_VSS.png \
  ir_map_top_VDD.png ir_map_top_VSS.png

# platform Liberty of one corner (WC, TC or BC) for the three flavours in the design
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
handoff_liberty = $(shell $(MAKE) --no-print-directory -s -f $(HANDOFF_PLATFORM)/config.mk \
  PLATFORM_DIR=$(HANDOFF_PLATFORM) ASAP7_USE_VT="LVT RVT SLVT" \
  --eval 'handoff-liberty: ; @echo $$($(1)_NLDM_LIB_FILES)' handoff-liberty)
HANDOFF_CORNER_ss = WC
HANDOFF_CORNER_tt = TC
HANDOFF_CORNER_ff = BC

# the routed variants after the ECO stage
HANDOFF_TILE_RESULTS ?= $(TILE_FINAL_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)

HANDOFF_SOURCES = --tile-views $(TILE_VIEWS) --tile-results $(HANDOFF_TILE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) \
  --top-views $(TOP_VIEWS) --top-tile-views $(TOP_TILE_VIEWS) --ir $(HANDOFF_IR) --ir-files $(HANDOFF_IR_FILES) \
  --out $(HANDOFF)

# the top's timing model, abstract and register clock arrival of one corner, in a session of its own
define handoff_top_corner
	@echo "handoff: gudja_pd views at $(1), log $(HANDOFF)/logs/gudja_pd_$(1).log"
	@VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF)/gudja_pd VIEW_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef VIEW_SDC=constraints/gudja_pd/func.sdc VIEW_FEED=signoff/gudja_pd.toml \
	  VIEW_LIBERTY="$(call handoff_liberty,$(HANDOFF_CORNER_$(1))) $(TOP_TILE_VIEWS)/binning_tile_$(1).lib" \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/gudja_pd/views.tcl \
	  > $(HANDOFF)/logs/gudja_pd_$(1).log 2>&1 || { tail -5 $(HANDOFF)/logs/gudja_pd_$(1).log; exit 1; }
	@grep "^views:" $(HANDOFF)/logs/gudja_pd_$(1).log

endef

.PHONY: handoff handoff-latency

# Views of both levels from their final databases, run after make signoff. Every source
# must be there and belong to its database. The tile's abstract and clock insertion are
# written once more from its final database and must equal the copied views, because
# make tile-views also writes them from earlier stages.
handoff:
	$(HANDOFF_PYTHON) scripts/handoff.py check $(HANDOFF_SOURCES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gudja_pd $(HANDOFF)/binning_tile $(HANDOFF)/logs
	@echo "handoff: binning_tile abstract and clock insertion at ss again, log $(HANDOFF)/logs/binning_tile_ss.log"
	@SCAN_CONTROLS_FREE=1 VIEW_CORNER=ss VIEW_DIR=$(HANDOFF)/logs VIEW_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb \
	  VIEW_SPEF=$(HANDOFF_TILE_RESULTS)/6_final.spef VIEW_SDC=constraints/binning_tile/func.sdc \
	  VIEW_LIBERTY="$(call handoff_liberty,WC)" \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/gudja_pd/views.tcl \
	  > $(HANDOFF)/logs/binning_tile_ss.log 2>&1 || { tail -5 $(HANDOFF)/logs/binning_tile_ss.log; exit 1; }
	$(HANDOFF_PYTHON) scripts/handoff.py fingerprint $(HANDOFF_SOURCES)
	$(foreach corner,ss tt ff,$(call handoff_top_corner,$(corner)))
	$(PYTHON) scripts/scan_summary.py --top-map $(TOP_VIEWS)/gudja_pd_scan_chains.csv \
	  --top-netlist $(HANDOFF_TOP_RESULTS)/6_final.v --tile-map $(TILE_VIEWS)/binning_tile_scan_chains.csv \
	  --tile-netlist $(HANDOFF_TILE_RESULTS)/6_final.v --out $(HANDOFF)/gudja_pd/scan_chains.txt
	$(HANDOFF_PYTHON) scripts/handoff.py collect $(HANDOFF_SOURCES)
	$(HANDOFF_PYTHON) scripts/handoff.py latency $(HANDOFF_SOURCES)

# register clock arrival at each corner from the hand-off folder
handoff-latency:
	$(HANDOFF_PYTHON) scripts/handoff.py latency $(HANDOFF_SOURCES)
