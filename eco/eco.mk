# ECO revision from the base's routed database; include after flow/flow.mk
BASE ?= $(LAYOUT)
ECO_LAYOUT ?= $(BUILD)/oarlock-eco
ECO_SDC_FILE := eco/func.sdc
ECO_THREADS := 4
# Repair margins (ps). The base's paths keep about 10 ps of hold after routing, so a smaller hold
# margin pads only the paths that the ECO changes.
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 5
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN

E := $(ECO_LAYOUT)/stamps
.PHONY: eco eco-pins

eco: $(ECO_LAYOUT)/6_final.gds
eco-pins: flow/pins/east.pins

# East pin order from the base's placement of the response pin registers
$(E)/pins: $(BASE)/6_final.def FORCE
	$(call stamp,$< eco/pins.py,)
flow/pins/east.pins: $(E)/pins
	python3 eco/pins.py --def $(BASE)/6_final.def --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --out $@
	@touch $@

# Pins moved, timing repaired, routed and filled
$(E)/eco: $(BASE)/6_final.odb flow/pins/east.pins FORCE
	$(call stamp,$< flow/pins/east.pins eco/eco.tcl $(ECO_SDC_FILE) $(SDC_FILE) flow/setup.tcl,$(ROUTER_RUN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ROUTE_ADJUSTMENTS) $(FAST_LIB_FILES))
$(ECO_LAYOUT)/6_final.odb: $(E)/eco
	RESULTS=$(ECO_LAYOUT) BASE=$(BASE) SDC_FILE=$(ECO_SDC_FILE) $(ROUTER_RUN) -log $(ECO_LAYOUT)/eco.log eco/eco.tcl
# The thread count holds for these two targets only, never for the base stages that they depend on.
$(E)/eco: private ROUTER_THREADS := $(ECO_THREADS)
$(ECO_LAYOUT)/6_final.odb: private ROUTER_THREADS := $(ECO_THREADS)

# GDS merge, as for the base
$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb flow/gds.py
	$(GDS_RUN) -rd def_in=$(ECO_LAYOUT)/6_final.def -rd top=$(DESIGN) -rd tech=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$@ -r flow/gds.py > $(ECO_LAYOUT)/6_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/6_gds.log; exit 1; }

# The frozen exceptions of the revision name the response port's buffers in the base layout
.PHONY: eco-frozen-list check-eco-frozen check-eco-frozen-selftest

eco-frozen-list:
	python3 scripts/rsp_port_buffers.py --def $(BASE)/6_final.def --toml signoff/oarlock_eco.toml

check-eco-frozen:
	python3 scripts/rsp_port_buffers.py --def $(BASE)/6_final.def --toml signoff/oarlock_eco.toml --check

# A list with one line port buffer added must fail
check-eco-frozen-selftest:
	@mkdir -p $(BUILD)/checks-eco
	@name=$$(python3 scripts/rsp_port_buffers.py --def $(BASE)/6_final.def --toml signoff/oarlock_eco.toml \
	  --prefix lin_ --list | head -1); \
	test -n "$$name" || { echo "FAIL check-eco-frozen-selftest: no line port buffer found"; exit 1; }; \
	sed "s/^except = \[\"rsp_\*\",/except = [\"rsp_*\", \"$$name\",/" signoff/oarlock_eco.toml \
	  > $(BUILD)/checks-eco/frozen_lin_buffer.toml; \
	grep -q "\"$$name\"" $(BUILD)/checks-eco/frozen_lin_buffer.toml \
	  || { echo "FAIL check-eco-frozen-selftest: $$name not added"; exit 1; }; \
	if python3 scripts/rsp_port_buffers.py --def $(BASE)/6_final.def \
	  --toml $(BUILD)/checks-eco/frozen_lin_buffer.toml --check; then \
	  echo "FAIL check-eco-frozen passed a list with line port buffer $$name"; exit 1; \
	else echo "PASS check-eco-frozen fails on a list with line port buffer $$name"; fi
