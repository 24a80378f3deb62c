FLAT_OUT ?= build/flat_timing
FLAT_TILE_NETLIST ?= $(TILE_FINAL_RESULTS)/6_final.v
FLAT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(dir $(FLAT_TILE_NETLIST))6_final.spef
FLAT_TOP_SPEF ?= $(dir $(FLAT_TOP_NETLIST))6_final.spef
FLAT_SDC_func ?= constraints/gudja_pd/func.sdc
FLAT_SDC_shift ?= constraints/gudja_pd/shift.sdc
FLAT_EXTRA_SDC ?=
FLAT_CORNERS ?= ss ff
FLAT_MODES ?= func shift
FLAT_THREADS ?= 2
FLAT_STA ?= sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

# the flow's own Liberty lists for the three flavours in the design
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7
flat_liberty = $(shell $(MAKE) --no-print-directory -s -f $(ASAP7_PLATFORM)/config.mk \
	PLATFORM_DIR=$(ASAP7_PLATFORM) ASAP7_USE_VT="LVT RVT SLVT" \
	--eval 'flat-liberty: ; @echo $$($(1)_NLDM_LIB_FILES)' flat-liberty)
FLAT_LIBERTY_ss ?= $(call flat_liberty,WC)
FLAT_LIBERTY_ff ?= $(call flat_liberty,BC)

FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_SESSIONS = $(addprefix flat-timing-,$(FLAT_RUNS))

.PHONY: flat-timing $(FLAT_SESSIONS)

# the sessions may fail, and the summary then reports each of them and fails
flat-timing: $(FLAT_SESSIONS)
	@FLAT_OUT=$(FLAT_OUT) FLAT_SUMMARY="$(FLAT_RUNS)" $(FLAT_STA) scripts/flat_timing.tcl

$(FLAT_SESSIONS): flat-timing-%:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/$*.figures
	@echo "flat timing $*: $(FLAT_OUT)/$*.txt"
	-@FLAT_OUT=$(FLAT_OUT) FLAT_CORNER=$(firstword $(subst _, ,$*)) FLAT_MODE=$(lastword $(subst _, ,$*)) \
	  FLAT_LIBERTY="$(FLAT_LIBERTY_$(firstword $(subst _, ,$*)))" \
	  FLAT_SDC=$(FLAT_SDC_$(lastword $(subst _, ,$*))) FLAT_EXTRA_SDC="$(FLAT_EXTRA_SDC)" \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1
