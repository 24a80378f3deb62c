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
	scripts/run_tests.sh test-python tile-function top-function

test-python:
	$(PYTHON) -m pytest -q tests

tile-function:
	signoff run signoff/binning_tile.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/binning_tile.function

top-function:
	signoff run signoff/gudja_pd.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/gudja_pd.function

# protocol models, outside CI
model:
	model/murphi/run_models.sh

clean:
	rm -rf build/*
