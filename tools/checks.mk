# Scan shift simulation in the simulator, on the netlist of the stitched layout.
# Used from scripts/checks.mk.

CHECKS_BUILD ?= build/checks
SCAN_DEF ?= $(LAYOUT)/5_cts.def
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_THREADS ?= 4
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS = $(wildcard rtl/macros/*.sv)

.PHONY: scan-flush scan-flush-selftest

# The clock report runs in the layout tool
CLOCK_REPORT_RUN = laypnr -no_init -no_splash -threads 4 -exit

# The kit models RVT cells only; LVT and SLVT cells, fill and decap among them, get copies under their own names.
# Its files each repeat the same primitives, so only the first of each is kept.
$(SCAN_BUILD)/cells.v: $(CELL_MODELS)
	@mkdir -p $(SCAN_BUILD)
	awk '/^primitive/ { skip = ($$2 in seen); seen[$$2] = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	  $(CELL_MODELS) > $@.tmp
	awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	  $(CELL_MODELS) > $@.modules
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $@.modules >> $@.tmp; done
	mv $@.tmp $@
	rm $@.modules

$(SCAN_BUILD)/netlist.v: $(SCAN_DEF)
	@mkdir -p $(SCAN_BUILD)
	{ for lef in $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $(SCAN_DEF)"; echo "write_verilog $@"; } > $(SCAN_BUILD)/netlist.tcl
	openroad -no_init -no_splash -exit $(SCAN_BUILD)/netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
	  || (tail -5 $(SCAN_BUILD)/netlist.log; exit 1)

# run: NETLIST, LOG; the shift length allows a quarter more than balanced chains
define scan_run
	flops=$$(grep -c '^ *SDFH' $(1)); \
	longest=$$(( (flops + 31) / 32 * 5 / 4 + 16 )); \
	poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --top scan_flush_tb \
	  $(SCAN_BUILD)/cells.v $(MACRO_MODELS) $(1) tb/scan_flush_tb.sv \
	  +longest=$$longest +scan_flops=$$flops > $(2) 2>&1; \
	status=$$?; \
	grep -E '^(scan flush|SCAN FLUSH|ERROR)' $(2) | head -8; \
	test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' $(2)
endef

scan-flush: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/netlist.v
	@$(call scan_run,$(SCAN_BUILD)/netlist.v,$(SCAN_BUILD)/flush.log)

# A copy of the netlist with one chain cut at its first flop's scan input must fail
scan-flush-selftest: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/netlist.v
	@awk '!done && /\.SI\(/ && !/scan_in/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' \
	  $(SCAN_BUILD)/netlist.v > $(SCAN_BUILD)/broken.v; \
	cmp -s $(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/broken.v && { echo "FAIL no scan input to cut"; exit 1; }; \
	if ( $(call scan_run,$(SCAN_BUILD)/broken.v,$(SCAN_BUILD)/broken.log) ); then \
	  echo "FAIL the flush passes on a cut chain"; exit 1; \
	else \
	  echo "PASS the flush fails on a cut chain"; \
	fi
