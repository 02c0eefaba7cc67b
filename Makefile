SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/rtx_port.toml

# release 1.2.1 is a metal-only change on the release 1.2 layout, which make rebuilds from its commit;
# the synthesized netlist of rtl/ is the change's new netlist and the release's files.synth
ECO_DIR ?= build/eco
ECO_BASE_NETLIST = $(START_SYNTH_NETLIST)
ECO_NETLIST = $(SYNTH_NETLIST)
RELEASE_DIR ?= $(ECO_DIR)
RELEASE_DESIGN_JSON = design.json

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help bench mutants early ci signoff

help:
	@echo "targets: model bench mutants synth floorplan place picture equiv early ci signoff"

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants
