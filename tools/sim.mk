# Testbench runs: Verilator for the runs, Poppy for the four-state check.
# Used from the top Makefile, or alone as `make -f tools/sim.mk sim`.

SIM_BUILD ?= build/tb
SIM_PERIOD_NS ?= 0.952
SIM_THREADS ?= 4

SIM_RTL = rtl/oarlock_pkg.sv $(filter-out rtl/oarlock_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/macros/*.sv)
SIM_MODELS = $(wildcard tb/models/*.sv)
# The release tail check binds into the RTL, which the sign-off bench may not do, so only these runs have it
SIM_BENCH = tb/oarlock_tb.sv tb/port_checks.sv tb/directed_cases.sv tb/oarlock_bench.sv tb/release_tail_check.sv
SIM_TOP = oarlock_bench
SIM_SOURCES = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# run name (test:seed, or test:seed:plusargs joined by +), the same list as the bench's plusargs in design.json
SIM_RUNS ?= workload:1 latency:2 tables:3 timeout:4 axi:5 reset_core:6 reset_ctrl:7 \
            reset_mixed:8 random:9 predict:10 release:11 \
            axi:12:stall_bank=1+reset_bank=0+reset_entry=21

SIM_BINARY = $(SIM_BUILD)/verilator/V$(SIM_TOP)

.PHONY: sim sim-one sim-build xcheck

$(SIM_BINARY): $(SIM_SOURCES)
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -j $(SIM_THREADS) \
	  --top-module $(SIM_TOP) -Mdir $(SIM_BUILD)/verilator $(SIM_SOURCES) > $(SIM_BUILD)/verilator.log 2>&1 \
	  || (tail -30 $(SIM_BUILD)/verilator.log; exit 1)

sim-build: $(SIM_BINARY)

# Each run starts the design from random register contents
define sim_run
	test=$$(echo $(1) | cut -d: -f1); seed=$$(echo $(1) | cut -d: -f2); extra=$$(echo $(1) | cut -s -d: -f3); \
	extra=$$(echo "$$extra" | tr '+' ' '); pending=$$(echo "$$extra" | tr ' ' ','); \
	name="$${test} seed $${seed}$${extra:+ $${extra}}"; \
	log=$(SIM_BUILD)/run_$${test}_$${seed}.log; \
	start=$$(date +%s.%N); \
	$(SIM_BINARY) +verilator+rand+reset+2 +verilator+seed+$${seed} +test=$${test} +seed=$${seed} \
	  $$(for arg in $$extra; do printf ' +%s' "$$arg"; done) $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "PASS $${name} ($${seconds} s)"; \
	elif grep -q "^oarlock:bench:test=$${test},seed=$${seed}$${pending:+,$${pending}} " signoff/pending 2>/dev/null; then \
	  echo "FAIL $${name} ($${seconds} s), listed in signoff/pending"; \
	  grep -m 3 'BENCH FAIL' $$log; \
	else \
	  echo "FAIL $${name} ($${seconds} s)"; \
	  grep -m 5 'BENCH FAIL' $$log; \
	  touch $(SIM_BUILD)/failed; \
	fi; \
	grep '^FIGURE' $$log || true
endef

sim: $(SIM_BINARY)
	rm -f $(SIM_BUILD)/failed
	@$(foreach run,$(SIM_RUNS),$(call sim_run,$(run));)
	@test ! -f $(SIM_BUILD)/failed

sim-one: $(SIM_BINARY)
	@$(call sim_run,$(RUN))

# Four-state run: no control output may be X or Z once reset has acted
xcheck:
	mkdir -p $(SIM_BUILD)/poppy
	poppy sim --timescale 1ns/1ps $(SIM_SOURCES) --top $(SIM_TOP) --seed 1 \
	  +test=xcheck +seed=1 +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy/xcheck.log 2>&1; \
	status=$$?; \
	tail -3 $(SIM_BUILD)/poppy/xcheck.log; \
	test $$status -eq 0 && [ "$$(grep -v '^\s*$$' $(SIM_BUILD)/poppy/xcheck.log | tail -1)" = "BENCH PASS" ]

# AXI slave under back-pressure, with the core ports idle (tb/axi_overlap_tb.sv): three seeds, each from
# random register contents, and the same bench in the four-state simulator
AXI_OVERLAP_BUILD = $(SIM_BUILD)/axi_overlap
AXI_OVERLAP_SOURCES = $(SIM_RTL) $(SIM_MODELS) tb/port_checks.sv tb/axi_overlap_tb.sv
AXI_OVERLAP_SEEDS ?= 1 2 3
AXI_OVERLAP_BINARY = $(AXI_OVERLAP_BUILD)/verilator/Vaxi_overlap_tb

.PHONY: axi-overlap

$(AXI_OVERLAP_BINARY): $(AXI_OVERLAP_SOURCES)
	mkdir -p $(AXI_OVERLAP_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique -j $(SIM_THREADS) \
	  --top-module axi_overlap_tb -Mdir $(AXI_OVERLAP_BUILD)/verilator $(AXI_OVERLAP_SOURCES) \
	  > $(AXI_OVERLAP_BUILD)/verilator.log 2>&1 || (tail -30 $(AXI_OVERLAP_BUILD)/verilator.log; exit 1)

axi-overlap: $(AXI_OVERLAP_BINARY)
	@status=0; \
	for seed in $(AXI_OVERLAP_SEEDS); do \
	  log=$(AXI_OVERLAP_BUILD)/run_$$seed.log; \
	  $(AXI_OVERLAP_BINARY) +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed +accesses=2000 \
	    $(AXI_OVERLAP_PLUSARGS) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS axi_overlap seed $$seed"; else echo "FAIL axi_overlap seed $$seed"; grep -m 5 'BENCH FAIL' $$log; status=1; fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	mkdir -p $(AXI_OVERLAP_BUILD)/poppy; \
	poppy sim --timescale 1ns/1ps $(AXI_OVERLAP_SOURCES) --top axi_overlap_tb --seed 1 +seed=1 +accesses=200 \
	  $(AXI_OVERLAP_PLUSARGS) > $(AXI_OVERLAP_BUILD)/poppy/run.log 2>&1; \
	rc=$$?; \
	if [ $$rc -eq 0 ] && [ "$$(grep -v '^\s*$$' $(AXI_OVERLAP_BUILD)/poppy/run.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "PASS axi_overlap four-state seed 1"; else echo "FAIL axi_overlap four-state seed 1 (exit $$rc)"; \
	  grep -m 5 'BENCH FAIL\|rror' $(AXI_OVERLAP_BUILD)/poppy/run.log; status=1; fi; \
	exit $$status
