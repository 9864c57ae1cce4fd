# Equivalence of the synthesized and layout netlists with the RTL; include after flow/flow.mk

EQUIV := eqcheck
EQUIV_REF := $(SYNTH) ref
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV_JOB := tools/equiv.yaml

# The checker refuses paths through a symbolic link, and build/ is one, so it runs in the real folder.
EQUIV_BUILD ?= $(abspath $(or $(realpath build),build))/equiv
EQUIV_LIBS := $(LIB_FILES) $(MACRO_LIB_FILES)
EQUIV_STAGES = $(LAYOUT)/synth/stages

# Last netlist of the layout, or one given as NETLIST (Verilog or DEF)
LAYOUT_NETLISTS = $(wildcard $(LAYOUT)/6_final.v $(LAYOUT)/5_cts.v $(LAYOUT)/5_cts.def $(LAYOUT)/4_place.v $(LAYOUT)/4_place.def)
NETLIST ?= $(firstword $(shell ls -t $(LAYOUT_NETLISTS) 2>/dev/null))

.PHONY: equiv equiv-synth equiv-selftest

# run: FOLDER, NETLIST, PORTS TO REMOVE
# The scan outputs are stitched in layout only, so they leave both the reference and the netlist copy.
define equiv_run
	@rm -rf $(1) && mkdir -p $(1)/in
	$(EQUIV_REF) --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(3)) \
	  --threads $(EQUIV_THREADS) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/net.v
	for port in $(3); do PORT=$$port perl -0pi -e '$$p = quotemeta $$ENV{PORT}; s/(module\s+$(DESIGN)\s*\()(.*?)(\);)/$$1 . join(",", grep { !\/^\s*$$p\s*$$\/ } split(\/,\/, $$2)) . $$3/se; s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?$$p\s*;)/$$1wire$$2/m' $(1)/in/net.v; done
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	  -e "s|@HINTS@|$$(readlink -f $(EQUIV_STAGES))|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	  $(EQUIV_JOB) > $(1)/job.yaml
	cd $(1) && /usr/bin/time -v $(EQUIV) --config job.yaml > eqcheck.out 2> time.txt; \
	echo $$? > status; \
	grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //' | cut -c1-400; \
	grep -hE 'Elapsed|Maximum resident' time.txt | sed 's/^\s*/  /'
endef
comma := ,

# Only exit 0 is a proof; 1 is a difference and 2 no answer, and both fail.
equiv_status = test "$$(cat $(1)/status)" = 0 || { echo "FAIL equivalence, exit $$(cat $(1)/status), see $(1)"; exit 1; }

equiv-synth: $(LAYOUT)/synth/synth.v
	$(call equiv_run,$(EQUIV_BUILD)/synth,$<,)
	@$(call equiv_status,$(EQUIV_BUILD)/synth)
	@echo "PASS synthesized netlist equals the RTL"

# A layout stage with no netlist of its own gets one written from its DEF by the router
EQUIV_NETLIST = $(if $(filter %.def,$(NETLIST)),$(EQUIV_BUILD)/netlist/$(basename $(notdir $(NETLIST))).v,$(NETLIST))

equiv:
	@test -n "$(NETLIST)" || { echo "FAIL no layout netlist in $(LAYOUT)"; exit 1; }
	@echo "netlist $(NETLIST)"
	@mkdir -p $(EQUIV_BUILD)/netlist
	$(if $(filter %.def,$(NETLIST)),DEF_FILE=$(NETLIST) NETLIST_FILE=$(EQUIV_NETLIST) \
	  $(ROUTER) -no_init -no_splash -threads $(EQUIV_THREADS) -exit tools/def_netlist.tcl \
	  > $(EQUIV_NETLIST).log 2>&1 || { tail -5 $(EQUIV_NETLIST).log; exit 1; })
	$(call equiv_run,$(EQUIV_BUILD)/layout,$(EQUIV_NETLIST),scan_out)
	@$(call equiv_status,$(EQUIV_BUILD)/layout)
	@echo "PASS $(notdir $(NETLIST)) equals the RTL"

# A copy of the synthesized netlist with the gate before one output register turned into its dual
# (AOI to OAI and so on) must be found unequal: exit 1, since exit 2 would show no difference.
EQUIV_MUTANT_REGISTER ?= u_line_in.lin_credit

equiv-selftest: $(LAYOUT)/synth/synth.v
	@mkdir -p $(EQUIV_BUILD)/bad
	for lib in $(EQUIV_LIBS); do zcat -f $$lib | sed -n 's/^\s*cell\s*(\s*"\?\([^")]*\)"\?\s*).*/\1/p'; done > $(EQUIV_BUILD)/bad/cells.txt
	python3 tools/equiv_mutant.py --register '$(EQUIV_MUTANT_REGISTER)' --cells $(EQUIV_BUILD)/bad/cells.txt \
	  $< $(EQUIV_BUILD)/bad/synth.v
	$(call equiv_run,$(EQUIV_BUILD)/selftest,$(EQUIV_BUILD)/bad/synth.v,)
	@status=$$(cat $(EQUIV_BUILD)/selftest/status); \
	if [ "$$status" = 1 ]; then echo "PASS the changed gate is found"; \
	else echo "FAIL the changed gate gives exit $$status, not 1"; exit 1; fi
