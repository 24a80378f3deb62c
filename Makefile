# gudja_pd build
SHELL := /bin/bash
export PATH := /opt/signoff/bin:$(PATH)
THREADS ?= 6

.PHONY: all test model signoff clean

all: test

include $(sort $(wildcard flow/*.mk))
