# Trial clock tree: SLVT buffers, measured against the insertion budget
source flow/setup.tcl
read_stage 4_place
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
load_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree takes SLVT cells only, since RVT misses the insertion budget from the southwest corner.
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set latency [open $results/5_cts_latency.txt w]
foreach clock {core_clk ctrl_clk} {
    puts $latency [format "%s mean insertion %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $latency
report_clock_skew -setup >> $results/5_cts_latency.txt
report_worst_slack -max > $results/5_cts_wns.txt
report_tns >> $results/5_cts_wns.txt
report_worst_slack -min >> $results/5_cts_wns.txt
report_vt_share $results/5_cts_vt.txt

detailed_placement
save_stage 5_cts
