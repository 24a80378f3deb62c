SCAN_STAGE ?= 6_final
TOP_SCAN_STAGE ?= $(SCAN_STAGE)
TILE_SCAN_STAGE ?= $(SCAN_STAGE)
# the ECO variant for the final stage, base for earlier ones (make top-scan-sim SCAN_STAGE=4_cts SCAN_VARIANT=base)
SCAN_VARIANT ?= $(FINAL_VARIANT)
TOP_SCAN_NETLIST ?= build/gudja_pd/results/asap7/gudja_pd/$(SCAN_VARIANT)/$(TOP_SCAN_STAGE).v
TILE_SCAN_NETLIST ?= build/binning_tile/results/asap7/binning_tile/$(SCAN_VARIANT)/$(TILE_SCAN_STAGE).v
TOP_SCAN_WORK ?= build/gudja_pd/scan_sim/$(TOP_SCAN_STAGE)
TOP_SCAN_MAP ?= $(TOP_SCAN_WORK)/gudja_pd_scan_chains.csv
SCAN_THREADS ?= 2
TOP_SCAN_FLUSH = $(PYTHON) scripts/scan_chains.py flush --tile $(TILE_SCAN_NETLIST) --map $(TOP_SCAN_MAP) --threads $(SCAN_THREADS)

.PHONY: top-scan-sim top-scan-sim-cut

# chain map traced in the database of the same stage as the netlist
$(TOP_SCAN_WORK)/gudja_pd_scan_chains.csv: $(patsubst %.v,%.odb,$(TOP_SCAN_NETLIST))
	mkdir -p $(@D)
	ODB=$< MAP=$@ openroad -no_init -threads 1 -exit flow/gudja_pd/scan_map.tcl > $(@D)/scan_map.log

# shift a pattern through all 18 chains of the top linked with the tile, for example
# make top-scan-sim SCAN_STAGE=4_cts
top-scan-sim: $(TOP_SCAN_MAP)
	set -o pipefail; $(TOP_SCAN_FLUSH) $(TOP_SCAN_NETLIST) --work $(TOP_SCAN_WORK)/flush | tee $(TOP_SCAN_WORK)/flush.log

# The same flush on a copy with chain 0's lockup latch input and tile_3's second scan input
# tied low must fail on scan_in[0] and scan_in[9] and on no other chain.
top-scan-sim-cut: $(TOP_SCAN_MAP)
	mkdir -p $(TOP_SCAN_WORK)/cut
	$(PYTHON) tests/cases/break_scan_path.py $(TOP_SCAN_NETLIST) $(TOP_SCAN_WORK)/cut/gudja_pd.v \
	  --cut scan_lockup_0:D --cut 'tile_3:scan_in[1]'
	if $(TOP_SCAN_FLUSH) $(TOP_SCAN_WORK)/cut/gudja_pd.v --work $(TOP_SCAN_WORK)/cut/flush > $(TOP_SCAN_WORK)/cut/flush.log; then \
	  cat $(TOP_SCAN_WORK)/cut/flush.log; echo "scan flush passed on the cut netlist"; exit 1; fi
	cat $(TOP_SCAN_WORK)/cut/flush.log
	test "$$(grep -oE '^scan_in\[[0-9]+\] .* (PASS|FAIL) ' $(TOP_SCAN_WORK)/cut/flush.log | grep -c ' PASS ')" = 16
	test "$$(grep -oE '^scan_in\[[0-9]+\] .* FAIL ' $(TOP_SCAN_WORK)/cut/flush.log | cut -d' ' -f1 | tr '\n' ' ')" = "scan_in[0] scan_in[9] "
	echo "scan flush failed on the cut chains as expected"
