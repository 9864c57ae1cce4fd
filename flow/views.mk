# Hand-off views of a routed layout; include tools/flow.mk and flow/flow.mk first
# The ECO revision: make views LAYOUT=build/oarlock-eco VIEW_SDC_FILES="eco/func.sdc eco/shift.sdc"
# LAYOUT_STEM names the layout's files (6_final.odb, .v and .gds)
LAYOUT_STEM ?= 6_final
VIEWS ?= $(LAYOUT)/views
# One SDC a mode, the main mode first; the timing models come from the first
VIEW_SDC_FILES ?= $(SDC_FILE) $(SHIFT_SDC_FILE)
VIEW_CORNERS := ss ff

VIEW_DB = $(LAYOUT)/$(LAYOUT_STEM).odb
VW = $(VIEWS)/work
VIEW_FILES = $(VIEWS)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)
view_run = VIEWS=$(VIEWS) DESIGN=$(DESIGN) VIEW_DB=$(VIEW_DB) VIEW_SDC=$(VW)/model.sdc VIEW_CORNER=$(1) \
  $(ROUTER_RUN) -log $(VW)/$(1).log flow/views.tcl

# An SDC with the files that it sources from the repository written in place, so that it stands alone.
# With drop 1, set_driving_cell goes, a continued line with its command.
# sdc_flat: SDC, DROP
sdc_flat = awk -v top=$(1) -v drop=$(2) ' \
  function emit(file,  line, status, skip) { \
    while ((status = (getline line < file)) > 0) { \
      if (skip || (drop && line ~ /^[ \t]*set_driving_cell/)) { skip = line ~ /\\$$/; continue; } \
      if (line ~ /^[ \t]*source +[^\/ ]/) { split(line, word); emit(word[2]); continue; } \
      print line; \
    } \
    if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1; } \
    close(file); \
  } \
  BEGIN { emit(top); }'

# A view keeps its date while its content stays the same
define replace_changed
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: views

# Copies of the GDS and the netlist, and the SDC of each mode
views: $(VIEW_FILES)
	@cmp -s $(LAYOUT)/$(LAYOUT_STEM).gds $(VIEWS)/$(DESIGN).gds || cp $(LAYOUT)/$(LAYOUT_STEM).gds $(VIEWS)/$(DESIGN).gds
	@cmp -s $(LAYOUT)/$(LAYOUT_STEM).v $(VIEWS)/$(DESIGN).v || cp $(LAYOUT)/$(LAYOUT_STEM).v $(VIEWS)/$(DESIGN).v
	@for sdc in $(VIEW_SDC_FILES); do \
	  view=$(VIEWS)/$(DESIGN)_$$(basename $$sdc); \
	  $(call sdc_flat,$$sdc,0) > $$view.new || exit 1; \
	  $(call replace_changed,$$view); \
	done

# Constraints of the timing models. write_timing_model would count an input driver into every arc,
# so they have no set_driving_cell.
$(VW)/model.sdc: FORCE
	@mkdir -p $(VW)
	@$(call sdc_flat,$(firstword $(VIEW_SDC_FILES)),1) > $@.new
	@$(call replace_changed,$@)

# LEF abstract
$(VW)/abstract: FORCE
	$(call stamp,$(VIEW_DB) flow/views.tcl,$(ROUTER_RUN))
$(VIEWS)/$(DESIGN).lef: $(VW)/abstract
	$(call view_run,abstract)

# Liberty model and SPEF, in one session for each corner
$(VW)/ss: $(VW)/model.sdc FORCE
	$(call stamp,$(VIEW_DB) $< flow/views.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(ROUTER_RUN) $(LIB_FILES) $(MACRO_LIB_FILES))
$(VW)/ff: $(VW)/model.sdc FORCE
	$(call stamp,$(VIEW_DB) $< flow/views.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(ROUTER_RUN) $(FAST_LIB_FILES) $(MACRO_LIB_FILES))
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(VW)/%
	$(call view_run,$*)
