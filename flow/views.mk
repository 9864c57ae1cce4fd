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

.PHONY: views views-selftest

# Copies of the GDS and the netlist, the hand-off SDC of each mode and its check
views: $(VIEW_FILES) $(HANDOFF_SDCS)
	@cmp -s $(LAYOUT)/$(LAYOUT_STEM).gds $(VIEWS)/$(DESIGN).gds || cp $(LAYOUT)/$(LAYOUT_STEM).gds $(VIEWS)/$(DESIGN).gds
	@cmp -s $(LAYOUT)/$(LAYOUT_STEM).v $(VIEWS)/$(DESIGN).v || cp $(LAYOUT)/$(LAYOUT_STEM).v $(VIEWS)/$(DESIGN).v
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    python3 scripts/handoff_sdc.py compare --mode $$mode --sdc $(VIEWS)/$(DESIGN)_$${mode}_$$corner.sdc \
	      --reference $(VW)/signoff_$${mode}_$$corner.txt --handoff $(VW)/handoff_$${mode}_$$corner.txt || status=1; \
	  done; \
	done; \
	exit $$status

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

# Hand-off SDC
# Sign-off's SDC counts each port budget from the register nearest the mean clock arrival, which a helper
# of the sign-off command finds in the timer. The hand-off SDC of each mode and corner names the register
# that the helper chose on this layout, and must time every port group as the sign-off SDC does.
VIEW_MODES = $(basename $(notdir $(VIEW_SDC_FILES)))
HANDOFF_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
# handoff_run: CORNER, SDC, REPORT, ARRIVALS
handoff_run = HANDOFF_DB=$(VIEW_DB) HANDOFF_SDC=$(2) HANDOFF_SPEF=$(VIEWS)/$(DESIGN)_$(1).spef HANDOFF_CORNER=$(1) \
  HANDOFF_OUT=$(3) HANDOFF_ARRIVALS=$(4) $(TIMER_RUN) -log $(basename $(3)).log flow/handoff.tcl > /dev/null \
  || { grep -h 'handoff: FAIL' $(basename $(3)).log; tail -3 $(basename $(3)).log; exit 1; }

define handoff_mode
$(VW)/signoff_$(1).sdc: FORCE
	@mkdir -p $(VW)
	@$$(call sdc_flat,$(filter %/$(1).sdc,$(VIEW_SDC_FILES)),0) > $$@.new
	@$$(call replace_changed,$$@)
endef

define handoff_corner
$(VW)/signoff_$(1)_$(2).stamp: $(VW)/signoff_$(1).sdc $(VIEWS)/$(DESIGN)_$(2).spef FORCE
	$$(call stamp,$(VIEW_DB) $$(filter-out FORCE,$$^) flow/handoff.tcl,$$(TIMER_RUN))
$(VW)/signoff_$(1)_$(2).txt: $(VW)/signoff_$(1)_$(2).stamp
	$$(call handoff_run,$(2),$(VW)/signoff_$(1).sdc,$$@,1)

$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(VW)/signoff_$(1)_$(2).txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py write --mode $(1) --sdc $(VW)/signoff_$(1).sdc --layout $(VIEW_DB) \
	  --arrivals $$< --out $$@

$(VW)/handoff_$(1)_$(2).stamp: $(VIEWS)/$(DESIGN)_$(1)_$(2).sdc $(VIEWS)/$(DESIGN)_$(2).spef FORCE
	$$(call stamp,$(VIEW_DB) $$(filter-out FORCE,$$^) flow/handoff.tcl,$$(TIMER_RUN))
$(VW)/handoff_$(1)_$(2).txt: $(VW)/handoff_$(1)_$(2).stamp
	$$(call handoff_run,$(2),$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc,$$@,0)
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_mode,$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_corner,$(mode),$(corner)))))

views: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VW)/handoff_$(mode)_$(corner).txt))

# The check must fail on a hand-off SDC whose request budget is 10 ps longer than the sign-off SDC's
views-selftest: $(VIEWS)/$(DESIGN)_func_ss.sdc $(VW)/signoff_func_ss.txt
	@mkdir -p $(VW)/selftest
	@sed -E 's/-max 333 /-max 343 /g' $(VIEWS)/$(DESIGN)_func_ss.sdc > $(VW)/selftest/$(DESIGN)_func_ss.sdc
	@cmp -s $(VIEWS)/$(DESIGN)_func_ss.sdc $(VW)/selftest/$(DESIGN)_func_ss.sdc && { echo "FAIL no request budget to change"; exit 1; }; \
	$(call handoff_run,ss,$(VW)/selftest/$(DESIGN)_func_ss.sdc,$(VW)/selftest/handoff_func_ss.txt,0); \
	if python3 scripts/handoff_sdc.py compare --mode func --sdc $(VW)/selftest/$(DESIGN)_func_ss.sdc \
	  --reference $(VW)/signoff_func_ss.txt --handoff $(VW)/selftest/handoff_func_ss.txt; then \
	  echo "FAIL the check passes a changed budget"; exit 1; \
	else \
	  echo "PASS the check fails on a changed budget"; \
	fi
