# Checks of our own on the layout: floorplan and scan targets, clock tree figures, scan shift
CHECKS_BUILD ?= build/checks
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
# The floorplan check reads the routed layout; CI may point it at the placed one
FLOORPLAN_DEF ?= $(LAYOUT)/6_final.def
FLOORPLAN_STAGE ?= routed
FLOORPLAN_REVISION ?= base
CTS_DEF ?= $(LAYOUT)/6_final.def
# A routed layout is measured on the SPEF that its views extract, at SS and at FF. Any other DEF is
# measured at SS on placement estimates.
CTS_VIEWS ?= $(patsubst %/6_final.def,%/views,$(filter %/6_final.def,$(CTS_DEF)))
CLOCK_CORNERS = $(if $(CTS_VIEWS),ss ff,ss)
CHECK_CASES := tests/cases/floorplan

include tools/checks.mk

# Port budgets of the revision's functional SDC, by interface prefix (ps)
BUDGET_SDC ?= $(SDC_FILE)
BUDGETS ?= req_=333 vrd_=381 lin_=381 rsp_=400 axi_=860

.PHONY: checks check-floorplan check-clock check-budgets check-selftest check-selftest-dense

# Every check runs even when an earlier one fails
checks:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory check-budgets || status=1; \
	exit $$status

check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --lef $(CHECK_LEFS) --stage $(FLOORPLAN_STAGE) \
	  --revision $(FLOORPLAN_REVISION) --netlist $(LAYOUT)/synth/synth.v --pending signoff/pending

check-clock:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECKS_BUILD)/clock_report_$$corner.log; \
	  CLOCK_DEF=$(CTS_DEF) CLOCK_SPEF=$(if $(CTS_VIEWS),$(CTS_VIEWS)/$(DESIGN)_$$corner.spef) CLOCK_CORNER=$$corner \
	    CHECK_LEFS="$(CHECK_LEFS)" $(CLOCK_REPORT_RUN) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(clock_report|PASS|FAIL|  )' $$log; \
	done; \
	exit $$status

check-budgets:
	@mkdir -p $(CHECKS_BUILD)
	@BUDGET_DEF=$(FLOORPLAN_DEF) BUDGET_SDC=$(BUDGET_SDC) BUDGET_OUT=$(CHECKS_BUILD)/budgets.sdc CHECK_LEFS="$(CHECK_LEFS)" \
	  $(CLOCK_REPORT_RUN) scripts/port_budgets.tcl > $(CHECKS_BUILD)/budgets.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/budgets.log; echo "port_budgets: FAIL"; exit 1; }
	python3 scripts/check_port_budgets.py --sdc $(CHECKS_BUILD)/budgets.sdc $(addprefix --budget ,$(BUDGETS))

# Each good case must pass with the netlist of its own name. Each bad case, read over good.def or the
# case on its "# base:" line, with that case's netlist or the one on its "# netlist:" line, must fail
# the check named on its "# expect:" line, with the text of its "# message:" line in that report.
check-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest; \
	lefs="$(CHECK_LEFS) $(CHECK_CASES)/area_fill.lef"; \
	good=$(CHECK_CASES)/good.def; \
	status=0; \
	expect_fail() { \
	  name=$$1; check=$$2; message=$$3; shift 3; \
	  log=$(CHECKS_BUILD)/selftest/$$name.log; \
	  if python3 scripts/check_floorplan.py --lef $$lefs --stage routed "$$@" > $$log 2>&1; then \
	    echo "FAIL $$name: passed"; status=1; \
	  elif grep "^FAIL  $$check " $$log | grep -qF -- "$$message"; then \
	    echo "PASS $$name: fails on $$check$${message:+ ($$message)}"; \
	  else \
	    echo "FAIL $$name: failed, but not on $$check$${message:+ with '$$message'}"; grep '^FAIL' $$log; status=1; \
	  fi; \
	}; \
	for case in $(CHECK_CASES)/good*.def; do \
	  name=$$(basename $$case .def); \
	  if python3 scripts/check_floorplan.py --lef $$lefs --stage routed --def $$case --netlist $(CHECK_CASES)/$$name.v \
	    > $(CHECKS_BUILD)/selftest/$$name.log 2>&1; then \
	    echo "PASS $$name: passes"; \
	  else \
	    echo "FAIL $$name: fails"; grep '^FAIL' $(CHECKS_BUILD)/selftest/$$name.log; status=1; \
	  fi; \
	done; \
	for case in $(CHECK_CASES)/bad_*.def; do \
	  base=$$(sed -n 's/^# base: //p' $$case); \
	  base=$${base:-good.def}; \
	  netlist=$$(sed -n 's/^# netlist: //p' $$case); \
	  expect_fail $$(basename $$case .def) "$$(sed -n 's/^# expect: //p' $$case)" "$$(sed -n 's/^# message: //p' $$case)" \
	    --def $(CHECK_CASES)/$$base --def $$case --netlist $(CHECK_CASES)/$${netlist:-$${base%.def}.v}; \
	done; \
	expect_fail layer_settings "layer settings" "" --def $$good --netlist $(CHECK_CASES)/good.v --flow $(CHECK_CASES)/flow_m8; \
	expect_fail eco_pin_sides "pin sides" "on edge N, not E" --def $$good --netlist $(CHECK_CASES)/good.v --revision eco; \
	expect_fail missing_netlist utilization "no synthesized netlist given" --def $$good; \
	expect_fail unread_netlist utilization "netlist not read" --def $$good --netlist $(CHECK_CASES)/missing.v; \
	expect_fail missing_def input "" --def $(CHECK_CASES)/missing.def --netlist $(CHECK_CASES)/good.v; \
	exit $$status

# The dense derivative's routed layout with one row added 5 um above its core, which takes the
# starting utilization under the derivative's band, must fail the utilization check
check-selftest-dense:
	@mkdir -p $(CHECKS_BUILD)/selftest
	@log=$(CHECKS_BUILD)/selftest/dense_outline.log; \
	if python3 scripts/check_floorplan.py --lef $(CHECK_LEFS) --stage routed --revision dense \
	  --def $(FLOORPLAN_DEF) --def $(CHECK_CASES)/dense_outline_row.def --netlist $(LAYOUT)/synth/synth.v > $$log 2>&1; then \
	  echo "FAIL dense_outline: passed"; exit 1; \
	elif grep '^FAIL  utilization ' $$log | grep -qF 'is below the band'; then \
	  echo "PASS dense_outline: fails on utilization ($$(grep -o 'starting [0-9.]*%' $$log | head -1))"; \
	else \
	  echo "FAIL dense_outline: failed, but not on utilization below the band"; grep '^FAIL' $$log; exit 1; \
	fi
