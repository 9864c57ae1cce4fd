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
