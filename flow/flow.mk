# Layout stages; include tools/flow.mk first
DESIGN := oarlock
BUILD ?= build
LAYOUT ?= $(BUILD)/$(DESIGN)
RTL_FILES ?= rtl/oarlock_pkg.sv $(filter-out rtl/oarlock_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
lib_files = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_FILES := $(call lib_files,SS)
FAST_LIB_FILES := $(call lib_files,FF)
MACROS := fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
MACRO_LIB_FILES := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SDC_FILE := constraints/func.sdc
SHIFT_SDC_FILE := constraints/shift.sdc
export PLATFORM_DIR LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS SDC_FILE SHIFT_SDC_FILE

# Clock tree skew bound and the hold margin of repair at both corners (ps)
CLOCK_SKEW := 40
HOLD_MARGIN := 10
# SRAM inputs on shared nets get a buffer of their own before hold repair (flow/cts.tcl)
SRAM_PIN_BUFFERS ?= 0
# SRAM clock arrivals held to the registers' mean (flow/cts.tcl)
SRAM_CLOCK_PLAN ?= 0
# Pitch of the M7 straps (flow/pdn.tcl)
PDN_M7_PITCH ?= 21.6
export PDN_M7_PITCH
# The placer's seed; other seeds serve to screen a change (run R15)
PLACE_SEED ?= 1
export CLOCK_SKEW HOLD_MARGIN SRAM_PIN_BUFFERS SRAM_CLOCK_PLAN PLACE_SEED

# The fakeram macros come with no layout, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY := fake.*
GDS_RUN := klayout -zz

# Global route capacity adjustments, layer and share of tracks withheld (FastRoute global router
# README, "Modify tile size, global and region capacities"). The share stands for the tracks that
# detailed routing loses to pin access and via landings, so it falls with height. M2 keeps half its
# tracks for pins between the rails, M3 and M4 a quarter for the cells' and macros' pin vias, and M5
# and M7, which carry no pins, 0.15. M6, the only east-west signal layer over the macros, withholds
# 0.10 in routing: on run S3's routed layout, via landings without an M6 wire of their own took 1.7%
# of its tracks over logic and 0.15% over the macros (3.5% of M5's over logic), and detailed routing
# filled every free M6 track across 423 gcell boundaries with no marker (run R15).
ROUTE_ADJUSTMENTS := M2 0.5 M3 0.25 M4 0.25 M5 0.15 M6 0.10 M7 0.15
# The placer reads adjustments too and swells cells where routes will crowd (run R12). It keeps 0.15
# on M6, so that it spreads the cells as it did before run R15 and leaves the router that margin.
PLACE_ADJUSTMENTS := M2 0.5 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15
export ROUTE_ADJUSTMENTS PLACE_ADJUSTMENTS

# A stage reruns when the content of its inputs or settings changes, never for a date alone.
# stamp: FILES, SETTINGS
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

S := $(LAYOUT)/stamps
# Outline and pin folder: the base's, or the dense derivative's (--outline dense, flow/pins/dense)
FLOORPLAN_ARGS ?=
PIN_DIR ?= flow/pins
export PIN_DIR
PIN_FILES = $(PIN_DIR)/west.pins $(PIN_DIR)/south.pins $(PIN_DIR)/north.pins
.PHONY: flow synth floorplan pdn place cts route final picture route-check FORCE
FORCE:

flow: synth floorplan pdn place cts route final picture
synth: $(LAYOUT)/synth/synth.v
floorplan: $(LAYOUT)/2_floorplan.odb
pdn: $(LAYOUT)/3_pdn.odb
place: $(LAYOUT)/4_place.odb
cts: $(LAYOUT)/5_cts.odb
route: $(LAYOUT)/6_route.odb
final: $(LAYOUT)/6_final.gds $(LAYOUT)/bumps.toml
picture: $(LAYOUT)/placed.png $(LAYOUT)/routed.png

# Synthesis
$(S)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_RUN) $(LIB_FILES) $(MACRO_LIB_FILES))
$(LAYOUT)/synth/synth.v: $(S)/synth
	@mkdir -p $(LAYOUT)/synth
	$(SYNTH_RUN) $(LAYOUT)/synth $(RTL_FILES) > $(LAYOUT)/synth/synth.log 2>&1

# Floorplan: die, tiles and macros from the netlist, pin order files, then rows, pins, taps and scan flops
$(S)/plan: $(LAYOUT)/synth/synth.v FORCE
	$(call stamp,$< flow/floorplan.py flow/pins.py,$(FLOORPLAN_ARGS))
$(LAYOUT)/floorplan/plan.tcl: $(S)/plan
	python3 flow/floorplan.py --netlist $(LAYOUT)/synth/synth.v --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $(LAYOUT)/floorplan $(FLOORPLAN_ARGS)
	python3 flow/pins.py --netlist $(LAYOUT)/synth/synth.v --plan $(LAYOUT)/floorplan/plan.json --out $(PIN_DIR)

$(S)/floorplan: $(LAYOUT)/floorplan/plan.tcl FORCE
	$(call stamp,$< $(PIN_FILES) flow/floorplan.tcl flow/setup.tcl flow/scan.tcl,$(ROUTER_RUN))
$(LAYOUT)/2_floorplan.odb: $(S)/floorplan
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/2_floorplan.log flow/floorplan.tcl

# Power grid
$(S)/pdn: $(LAYOUT)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/setup.tcl,$(ROUTER_RUN)$(if $(filter-out 21.6,$(PDN_M7_PITCH)), $(PDN_M7_PITCH)))
$(LAYOUT)/3_pdn.odb: $(S)/pdn
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/3_pdn.log flow/pdn.tcl

# Placement and scan stitching
$(S)/place: $(LAYOUT)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/scan.tcl flow/setup.tcl $(SDC_FILE),$(ROUTER_RUN) $(PLACE_ADJUSTMENTS) $(PLACE_SEED))
$(LAYOUT)/4_place.odb: $(S)/place
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/4_place.log flow/place.tcl

# Clock tree, timing repair at both corners, detailed placement
$(S)/cts: $(LAYOUT)/4_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/scan.tcl flow/setup.tcl $(SDC_FILE),$(ROUTER_RUN) $(CLOCK_SKEW) $(HOLD_MARGIN) $(SRAM_PIN_BUFFERS) $(ROUTE_ADJUSTMENTS) $(ROUTE_REPAIR_SETUP_ARGS) $(FAST_LIB_FILES)$(if $(filter-out 0,$(SRAM_CLOCK_PLAN)), $(SRAM_CLOCK_PLAN)))
$(LAYOUT)/5_cts.odb: $(S)/cts
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/5_cts.log flow/cts.tcl

# Global and detailed routing
$(S)/route: $(LAYOUT)/5_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/setup.tcl $(SDC_FILE) $(POST_GLOBAL_ROUTE_TCL),$(ROUTER_RUN) $(ROUTE_ADJUSTMENTS) $(ROUTE_REPAIR_SETUP_ARGS) $(FAST_LIB_FILES))
$(LAYOUT)/6_route.odb: $(S)/route
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/6_route.log flow/route.tcl

# Fill, database, DEF and netlist, then the GDS merge
$(S)/final: $(LAYOUT)/6_route.odb FORCE
	$(call stamp,$< flow/final.tcl flow/gds.py flow/setup.tcl,$(ROUTER_RUN) $(GDS_ALLOW_EMPTY) $(CELL_GDS))
$(LAYOUT)/6_final.odb: $(S)/final
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/6_final.log flow/final.tcl
$(LAYOUT)/6_final.gds: $(LAYOUT)/6_final.odb
	$(GDS_RUN) -rd def_in=$(LAYOUT)/6_final.def -rd top=$(DESIGN) -rd tech=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$@ -r flow/gds.py > $(LAYOUT)/6_gds.log 2>&1 || { tail -20 $(LAYOUT)/6_gds.log; exit 1; }

# Feed points for sign-off's IR analysis, on the final grid's M9 straps
$(LAYOUT)/bumps.toml: $(LAYOUT)/6_final.odb flow/bumps.py
	python3 flow/bumps.py --def $(LAYOUT)/6_final.def --out $@

# Pictures of the placed and routed layouts
$(LAYOUT)/placed.png: $(LAYOUT)/4_place.odb flow/picture.tcl
	RESULTS=$(LAYOUT) STAGE=4_place $(PICTURE_RUN) flow/picture.tcl > $(LAYOUT)/placed_png.log 2>&1
	mv $(LAYOUT)/4_place.png $@
$(LAYOUT)/routed.png: $(LAYOUT)/6_final.odb flow/picture.tcl
	RESULTS=$(LAYOUT) STAGE=6_final $(PICTURE_RUN) flow/picture.tcl > $(LAYOUT)/routed_png.log 2>&1
	mv $(LAYOUT)/6_final.png $@

# Routing must leave no open net, no router DRC marker and no negative slack outside signoff/pending
route-check: $(LAYOUT)/6_route.odb
	$(ROUTE_CHECK) --results $(LAYOUT) --pending signoff/pending $(if $(PENDING_SUFFIX),--key-suffix $(PENDING_SUFFIX))

# The route check passes a hand-written good case and fails one whose relief step disagrees with the
# router's own message (tests/cases/route_check)
.PHONY: route-check-selftest
route-check-selftest:
	@$(ROUTE_CHECK) --results tests/cases/route_check/good --pending tests/cases/route_check/none > /dev/null \
	  || { echo "FAIL route check self-test: the good case fails"; exit 1; }
	@if $(ROUTE_CHECK) --results tests/cases/route_check/step_mismatch --pending tests/cases/route_check/none \
	  | grep -q "^FAIL  input: step groute_relief"; then echo "PASS route check self-test"; \
	  else echo "FAIL route check self-test: a relief step against the router's message passes"; exit 1; fi

# Worst setup paths of one stage at SS, classed by cause (PATH_STAGE: 4_place, 5_cts or 6_final)
PATH_STAGE ?= 5_cts
PATH_COUNT ?= 3000
PATH_MARGIN ?= 50
export PATH_COUNT PATH_MARGIN
.PHONY: path-classes
path-classes: $(LAYOUT)/$(PATH_STAGE).odb
	RESULTS=$(LAYOUT) STAGE=$(PATH_STAGE) PATH_OUT=$(LAYOUT)/$(PATH_STAGE)_path_rows.tsv \
	  $(ROUTER_RUN) -log $(LAYOUT)/$(PATH_STAGE)_path_rows.log scripts/path_classes.tcl
	python3 scripts/path_classes.py --rows $(LAYOUT)/$(PATH_STAGE)_path_rows.tsv --out $(LAYOUT)/$(PATH_STAGE)_path_classes.txt
