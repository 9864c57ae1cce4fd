# Checks of our own on the layout: floorplan and scan targets, clock tree figures, scan shift
CHECKS_BUILD ?= build/checks
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
PLACED_DEF ?= $(LAYOUT)/4_place.def
CTS_DEF ?= $(LAYOUT)/5_cts.def
CTS_SPEF ?=
CHECK_CASES := tests/cases/floorplan

include tools/checks.mk

.PHONY: checks check-floorplan check-clock check-selftest

# Every check runs even when an earlier one fails
checks:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	exit $$status

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --lef $(CHECK_LEFS) --stage placed --pending signoff/pending

check-clock:
	@mkdir -p $(CHECKS_BUILD)
	@CLOCK_DEF=$(CTS_DEF) CLOCK_SPEF=$(CTS_SPEF) CHECK_LEFS="$(CHECK_LEFS)" \
	  openroad -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl > $(CHECKS_BUILD)/clock_report.log 2>&1; \
	status=$$?; \
	grep -E '^(clock_report|PASS|FAIL|  )' $(CHECKS_BUILD)/clock_report.log; \
	exit $$status

# Each good case must pass. Each bad case, read over good.def or the case on its "# base:" line, must
# fail the check named on its "# expect:" line, with the text of its "# message:" line in that report.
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
	  if python3 scripts/check_floorplan.py --lef $$lefs --stage routed --def $$case > $(CHECKS_BUILD)/selftest/$$name.log 2>&1; then \
	    echo "PASS $$name: passes"; \
	  else \
	    echo "FAIL $$name: fails"; grep '^FAIL' $(CHECKS_BUILD)/selftest/$$name.log; status=1; \
	  fi; \
	done; \
	for case in $(CHECK_CASES)/bad_*.def; do \
	  base=$$(sed -n 's/^# base: //p' $$case); \
	  expect_fail $$(basename $$case .def) "$$(sed -n 's/^# expect: //p' $$case)" "$$(sed -n 's/^# message: //p' $$case)" \
	    --def $(CHECK_CASES)/$${base:-good.def} --def $$case; \
	done; \
	expect_fail layer_settings "layer settings" "" --def $$good --flow $(CHECK_CASES)/flow_m8; \
	expect_fail missing_def input "" --def $(CHECK_CASES)/missing.def; \
	exit $$status
