SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/rtx_port.toml

# release 1.3 is a layout of rtl/ on every layer, by the flow's stages
RELEASE_DIR ?= $(BACKEND_DIR)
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
