# Cells added after synthesis, by kind and stage, as the power and area baseline of a run
ADDED_CELLS_BASE ?= $(BUILD)/$(DESIGN)
ADDED_CELLS_NETLIST ?= $(ADDED_CELLS_BASE)/synth/synth.v

# Any other layout is an ECO revision, counted against the base's final layout
ADDED_CELLS_ECO = $(filter-out $(abspath $(ADDED_CELLS_BASE)),$(abspath $(LAYOUT)))

.PHONY: added-cells

added-cells:
	python3 scripts/added_cells.py --netlist $(ADDED_CELLS_NETLIST) --layout $(LAYOUT) \
	  $(if $(ADDED_CELLS_ECO),--base-def $(ADDED_CELLS_BASE)/6_final.def) --out $(LAYOUT)/added_cells.rst
