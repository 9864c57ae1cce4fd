# Global and detailed routing, signals on M2 to M7
set corners {ss ff}
source flow/setup.tcl
read_stage 5_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
load_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity adjustments, by layer
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# Global route
global_route -congestion_report_file $results/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $results/6_groute_wns.txt
report_tns >> $results/6_groute_wns.txt
report_worst_slack -min >> $results/6_groute_wns.txt
record_run groute overflow [global_route_overflow $results/6_route_congestion.rpt]
route_step groute [global_route_overflow $results/6_route_congestion.rpt]

# Repair on the global routes only where they left a miss
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    global_route -start_incremental
    # Held to the failing paths' cells (tools/flow.mk, run R15)
    repair_timing -setup -setup_margin 0 {*}$::env(ROUTE_REPAIR_SETUP_ARGS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    clear_route_markers $results/6_route_congestion.rpt
    global_route -end_incremental -congestion_report_file $results/6_route_congestion.rpt
    estimate_parasitics -global_routing
    record_run groute_repair overflow [route_overflow_now $results/6_route_congestion.rpt]
    route_step groute_repair [route_overflow_now $results/6_route_congestion.rpt]
}

# Relief of the overflow left, by the hook that the make include names
if {[route_overflow_now $results/6_route_congestion.rpt] > 0 && [info exists ::env(POST_GLOBAL_ROUTE_TCL)]} {
    source $::env(POST_GLOBAL_ROUTE_TCL)
}

# Detailed route
check_antennas -report_file $results/6_groute_antenna.rpt
detailed_route -output_drc $results/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $results/6_route_antenna.rpt]
set opens [check_wiring]
# The router's checker again, with fixed wires and the macros' own shapes, as sign-off reads them
drt::check_drc -output_file $results/6_route_check_drc.rpt
save_stage 6_route

# Timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $results/6_route_timing.txt w]
foreach corner $corners {
    puts $summary "setup $corner [format %.1f [worst_slack -max -corner $corner]]"
    puts $summary "hold $corner [format %.1f [worst_slack -min -corner $corner]]"
}
close $summary
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $results/6_route_paths_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -digits 1 > $results/6_route_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_route_limits.txt
record_run route drc [route_marker_count $results/6_route_drc.rpt] \
    check_drc [route_marker_count $results/6_route_check_drc.rpt] opens $opens antennas $antennas
