# Tool commands for the stages of flow/flow.mk

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout (OpenROAD command set)
ROUTER := laypnr
ROUTER_THREADS := 8
ROUTER_RUN = $(ROUTER) -no_init -no_splash -threads $(ROUTER_THREADS) -exit

# Pictures come from stock OpenROAD, since the router draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Check of a routed layout on the router's own reports
ROUTE_CHECK = python3 tools/route_check.py
