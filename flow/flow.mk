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
lib_files = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_FILES := $(call lib_files,SS)
MACROS := fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
MACRO_LIB_FILES := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SDC_FILE := constraints/func.sdc
SHIFT_SDC_FILE := constraints/shift.sdc
export PLATFORM_DIR LIB_FILES MACRO_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS SDC_FILE SHIFT_SDC_FILE

# Floorplan
UTILIZATION := 0.62
ASPECT := 1.4
export UTILIZATION ASPECT

# A stage reruns when the content of its inputs or settings changes, never for a date alone.
# stamp: FILES, SETTINGS
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

S := $(LAYOUT)/stamps
.PHONY: flow synth floorplan pdn place cts picture FORCE
FORCE:

flow: cts picture
synth: $(LAYOUT)/synth/synth.v
floorplan: $(LAYOUT)/2_floorplan.odb
pdn: $(LAYOUT)/3_pdn.odb
place: $(LAYOUT)/4_place.odb
cts: $(LAYOUT)/5_cts.odb
picture: $(LAYOUT)/placed.png

# Synthesis
$(S)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_RUN) $(LIB_FILES) $(MACRO_LIB_FILES))
$(LAYOUT)/synth/synth.v: $(S)/synth
	@mkdir -p $(LAYOUT)/synth
	$(SYNTH_RUN) $(LAYOUT)/synth $(RTL_FILES) > $(LAYOUT)/synth/synth.log 2>&1

# Floorplan: die, macros, pins, taps and scan flops
$(S)/floorplan: $(LAYOUT)/synth/synth.v FORCE
	$(call stamp,$< flow/floorplan.py flow/pins.py flow/floorplan.tcl flow/setup.tcl flow/scan.tcl,$(ROUTER_RUN) $(UTILIZATION) $(ASPECT))
$(LAYOUT)/2_floorplan.odb: $(S)/floorplan
	python3 flow/floorplan.py --netlist $(LAYOUT)/synth/synth.v --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --utilization $(UTILIZATION) --aspect $(ASPECT) --out $(LAYOUT)/floorplan
	python3 flow/pins.py --netlist $(LAYOUT)/synth/synth.v --plan $(LAYOUT)/floorplan/plan.json --out $(LAYOUT)/floorplan
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/2_floorplan.log flow/floorplan.tcl

# Power grid
$(S)/pdn: $(LAYOUT)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/setup.tcl,$(ROUTER_RUN))
$(LAYOUT)/3_pdn.odb: $(S)/pdn
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/3_pdn.log flow/pdn.tcl

# Placement and scan stitching
$(S)/place: $(LAYOUT)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/scan.tcl flow/setup.tcl $(SDC_FILE),$(ROUTER_RUN))
$(LAYOUT)/4_place.odb: $(S)/place
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/4_place.log flow/place.tcl

# Trial clock tree
$(S)/cts: $(LAYOUT)/4_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/setup.tcl $(SDC_FILE),$(ROUTER_RUN))
$(LAYOUT)/5_cts.odb: $(S)/cts
	RESULTS=$(LAYOUT) $(ROUTER_RUN) -log $(LAYOUT)/5_cts.log flow/cts.tcl

# Picture of the placed layout
$(LAYOUT)/placed.png: $(LAYOUT)/4_place.odb flow/picture.tcl
	RESULTS=$(LAYOUT) $(PICTURE_RUN) flow/picture.tcl
