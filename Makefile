# Oarlock-SWP build

SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := oarlock
BUILD ?= build
LAYOUT ?= $(BUILD)/$(DESIGN)
export BUILD LAYOUT

# Tool commands and the flow stages
include tools/sim.mk
include tools/flow.mk
include flow/flow.mk
include model/model.mk
-include tools/equiv.mk
include scripts/checks.mk

.PHONY: help bench signoff ci

help:
	@echo "make bench      every testbench run in the simulator"
	@echo "make model      the protocol models (outside CI)"
	@echo "make flow       synthesis to routed layout and GDS"
	@echo "make signoff    a clean rebuild of every level, then sign-off"
	@echo "make ci         what CI runs on every landing"

bench: sim

signoff:
	rm -rf $(LAYOUT)
	$(MAKE) flow
	$(MAKE) checks
	signoff run signoff/$(DESIGN).toml

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-function
	$(MAKE) model-check check-selftest
	$(MAKE) flow
	$(MAKE) route-check equiv checks
	signoff run signoff/$(DESIGN).toml --early $(LAYOUT)/4_place.def
