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
include flow/views.mk
include eco/eco.mk
include model/model.mk
-include tools/equiv.mk
include scripts/checks.mk
include scripts/added_cells.mk

.PHONY: help bench signoff ci

help:
	@echo "make bench      every testbench run in the simulator"
	@echo "make model      the protocol models (outside CI)"
	@echo "make flow       synthesis to routed layout and GDS"
	@echo "make views      hand-off views of the base and the check of their SDCs (views-eco: of the ECO revision)"
	@echo "make eco        the ECO revision from the base's routed database"
	@echo "make flow-1200  the 1.2 GHz grade (views-1200, own-checks-1200 as for the base)"
	@echo "make flow-dense the dense derivative at 70% (views-dense, own-checks-dense as for the base)"
	@echo "make signoff    a clean rebuild of both revisions, the grade and the dense derivative, our own checks and the"
	@echo "                four sign-off runs, in two chains side by side (logs in build/signoff-chain-*.log)"
	@echo "make ci         what CI runs on every landing"

bench: sim axi-overlap

# Our own checks on the ECO revision, with its pin sides, budgets and netlist
ECO_CHECKS = FLOORPLAN_DEF=$(ECO_LAYOUT)/6_final.def FLOORPLAN_REVISION=eco CTS_DEF=$(ECO_LAYOUT)/6_final.def \
  SCAN_DEF=$(ECO_LAYOUT)/6_final.def CHECKS_BUILD=$(BUILD)/checks-eco BUDGET_SDC=eco/func.sdc \
  BUDGETS="req_=333 vrd_=381 lin_=476 rsp_=495 axi_=860"

# The 1.2 GHz grade of the base revision: the same RTL, floorplan and pins, synthesized and laid out
# at its own clock and budgets
GRADE_LAYOUT ?= $(BUILD)/oarlock-1200
GRADE_VARS = LAYOUT=$(GRADE_LAYOUT) SDC_FILE=constraints/1200/func.sdc SRAM_PIN_BUFFERS=1 PENDING_SUFFIX=_1200 \
  CHECKS_BUILD=$(BUILD)/checks-1200 EQUIV_BUILD=$(EQUIV_BUILD)-1200 NETLIST=$(GRADE_LAYOUT)/6_final.v \
  BUDGETS="req_=292 vrd_=334 lin_=334 rsp_=350 axi_=753"

.PHONY: flow-1200 views-1200 own-checks-1200

flow-1200:
	$(MAKE) flow $(GRADE_VARS)

views-1200:
	$(MAKE) -j4 views $(GRADE_VARS)

own-checks-1200:
	$(MAKE) own-checks $(GRADE_VARS)

# The dense derivative of the base revision: the same RTL, clocks, budgets and pin edges on an outline
# at 70% starting utilization, with its own arrangement of tiles
DENSE_LAYOUT ?= $(BUILD)/oarlock-dense
DENSE_FLOORPLAN_ARGS ?= --outline dense
DENSE_PIN_DIR ?= flow/pins/dense
DENSE_VARS = LAYOUT=$(DENSE_LAYOUT) FLOORPLAN_ARGS="$(DENSE_FLOORPLAN_ARGS)" PIN_DIR=$(DENSE_PIN_DIR) SRAM_CLOCK_PLAN=1 \
  PDN_M7_PITCH=10.8 \
  PENDING_SUFFIX=_dense \
  FLOORPLAN_REVISION=dense CHECKS_BUILD=$(BUILD)/checks-dense EQUIV_BUILD=$(EQUIV_BUILD)-dense \
  NETLIST=$(DENSE_LAYOUT)/6_final.v

.PHONY: flow-dense views-dense own-checks-dense

flow-dense:
	$(MAKE) flow $(DENSE_VARS)

views-dense:
	$(MAKE) -j4 views $(DENSE_VARS)

own-checks-dense:
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(DENSE_VARS) || status=1; \
	$(MAKE) --no-print-directory check-selftest-dense $(DENSE_VARS) || status=1; \
	exit $$status

.PHONY: own-checks own-checks-eco views-eco

# Views of the ECO revision, with its own constraints
views-eco:
	$(MAKE) -j4 views LAYOUT=$(ECO_LAYOUT) VIEW_SDC_FILES="eco/func.sdc eco/shift.sdc"

# Every check of our own on the base layout; each runs even when an earlier one fails
own-checks:
	@status=0; \
	for target in checks route-check route-check-selftest equiv xcheck; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status

own-checks-eco:
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) || { echo "FAIL checks (ECO)"; status=1; }; \
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO_LAYOUT)/6_final.v EQUIV_BUILD=$(EQUIV_BUILD)-eco \
	  || { echo "FAIL equiv (ECO)"; status=1; }; \
	$(MAKE) --no-print-directory check-eco-frozen check-eco-frozen-selftest || { echo "FAIL frozen list (ECO)"; status=1; }; \
	exit $$status

# From a clean build, in two chains side by side: the base, then the ECO revision from its database;
# and the dense derivative, then the 1.2 GHz grade. For each configuration in turn, its layout, views,
# our own checks, added-cell counts and sign-off run. Every step runs, and the target fails if any did.
# A sign-off run here takes 70 to 95 minutes, most of it in its SDC check, and up to 38 GB, so two run
# side by side and no more (run S10: three side by side ran out of the machine's 47 GB).
SIGNOFF_JOBS ?= 4
SIGNOFF_RUN = signoff run --record -j $(SIGNOFF_JOBS)

.PHONY: signoff-chain-base signoff-chain-derived

signoff:
	rm -rf $(LAYOUT) $(ECO_LAYOUT) $(GRADE_LAYOUT) $(DENSE_LAYOUT) $(BUILD)/checks $(BUILD)/checks-eco \
	  $(BUILD)/checks-1200 $(BUILD)/checks-dense $(BUILD)/signoff/$(DESIGN) $(BUILD)/signoff/$(DESIGN)_eco \
	  $(BUILD)/signoff/$(DESIGN)_1200 $(BUILD)/signoff/$(DESIGN)_dense
	@mkdir -p $(BUILD); status=0; \
	$(MAKE) --no-print-directory -j1 signoff-chain-base > $(BUILD)/signoff-chain-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory -j1 signoff-chain-derived > $(BUILD)/signoff-chain-derived.log 2>&1 & derived=$$!; \
	wait $$base || status=1; wait $$derived || status=1; \
	grep -h -e '^SIGNOFF' -e '^FAIL' -e '^OPEN' $(BUILD)/signoff-chain-base.log $(BUILD)/signoff-chain-derived.log; \
	echo "signoff chains: base $$(tail -1 $(BUILD)/signoff-chain-base.log), derived $$(tail -1 $(BUILD)/signoff-chain-derived.log)"; \
	exit $$status

signoff-chain-base:
	@status=0; \
	$(MAKE) flow || status=1; \
	$(MAKE) -j4 views || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) added-cells || status=1; \
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml || status=1; \
	$(MAKE) eco || status=1; \
	$(MAKE) views-eco || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) added-cells LAYOUT=$(ECO_LAYOUT) || status=1; \
	$(SIGNOFF_RUN) signoff/$(DESIGN)_eco.toml || status=1; \
	echo "chain status $$status"; exit $$status

signoff-chain-derived:
	@status=0; \
	$(MAKE) flow-dense || status=1; \
	$(MAKE) views-dense || status=1; \
	$(MAKE) own-checks-dense || status=1; \
	$(MAKE) added-cells LAYOUT=$(DENSE_LAYOUT) ADDED_CELLS_BASE=$(DENSE_LAYOUT) || status=1; \
	$(SIGNOFF_RUN) signoff/$(DESIGN)_dense.toml || status=1; \
	$(MAKE) flow-1200 || status=1; \
	$(MAKE) views-1200 || status=1; \
	$(MAKE) own-checks-1200 || status=1; \
	$(MAKE) added-cells LAYOUT=$(GRADE_LAYOUT) ADDED_CELLS_BASE=$(GRADE_LAYOUT) || status=1; \
	$(SIGNOFF_RUN) signoff/$(DESIGN)_1200.toml || status=1; \
	echo "chain status $$status"; exit $$status

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-function
	$(MAKE) model-check check-selftest axi-overlap
	$(MAKE) flow
	$(MAKE) -j4 views
	$(MAKE) views-selftest
	$(MAKE) route-check route-check-selftest equiv checks
	signoff run signoff/$(DESIGN).toml --early $(LAYOUT)/4_place.def
	$(MAKE) eco
	$(MAKE) views-eco
	$(MAKE) own-checks-eco
	$(MAKE) flow-1200
	$(MAKE) views-1200
	$(MAKE) route-check equiv checks $(GRADE_VARS)
	signoff run signoff/$(DESIGN)_1200.toml --early $(GRADE_LAYOUT)/4_place.def
	$(MAKE) flow-dense
	$(MAKE) views-dense
	$(MAKE) route-check equiv checks check-selftest-dense $(DENSE_VARS)
	signoff run signoff/$(DESIGN)_dense.toml --early $(DENSE_LAYOUT)/4_place.def
