# Tool commands for the stages of flow/flow.mk

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout (OpenROAD command set)
ROUTER := laypnr
ROUTER_THREADS := 8
ROUTER_RUN = $(ROUTER) -no_init -no_splash -threads $(ROUTER_THREADS) -exit
# Timing sessions on the routed layout (the hand-off SDC and its check), four side by side
TIMER_RUN = $(ROUTER) -no_init -no_splash -threads 4 -exit
# Setup repair on global routes (flow/cts.tcl, flow/route.tcl). Before detailed routing laypnr's
# repair_timing sizes all cells together (RSZ-9969): for four failing ends it resized some 23,000
# cells and rebuilt 310 cones, which then called for about 2,000 hold buffers. -few_cells holds it to
# the failing paths' cells (run R15).
ROUTE_REPAIR_SETUP_ARGS := -few_cells
export ROUTE_REPAIR_SETUP_ARGS

# Relief of the overflow that global routing leaves, with laypnr's set_net_routing (flow/route.tcl, run R18)
POST_GLOBAL_ROUTE_TCL := tools/route_relief.tcl
export POST_GLOBAL_ROUTE_TCL

# Pictures come from stock OpenROAD, since the router draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Check of a routed layout on the router's own reports
ROUTE_CHECK = python3 tools/route_check.py
