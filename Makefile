SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/rtx_port.toml

# release 1.2 is an ECO on the release 1.1 layout, which the flow in build/pnr rebuilds unchanged
ECO_DIR ?= build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_SOURCE_DONE = $(ECO_SOURCE)/patched
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/rtx_port.v
RELEASE_DIR ?= $(ECO_DIR)
RELEASE_DESIGN_JSON = eco/design.json
RELEASE_MODELS = $(ECO_SOURCE)/tb/models

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help bench mutants early ci signoff

help:
	@echo "targets: model bench mutants synth floorplan place picture equiv early ci signoff"

bench: $(ECO_SOURCE_DONE)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants: $(ECO_SOURCE_DONE)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants
