# gudja_pd build
SHELL := /bin/bash
THREADS ?= 6
PYTHON ?= python3
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: all test test-python model tile-function top-function signoff clean

all: test

include $(sort $(wildcard flow/*.mk))

# checks run on every landing
test:
	scripts/run_tests.sh test-python tile-function top-function tile-ci tile-floorplan-check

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

# protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run_models.sh

clean:
	rm -rf build/*
