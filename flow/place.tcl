# Placement: a first spread, scan stitching by place, then timing-driven placement and repair
source flow/setup.tcl
read_stage 3_pdn
read_sdc $::env(SDC_FILE)
# Scan enable is left free here so that shift paths are repaired too; the modes fix it at sign-off.
unset_case_analysis [get_ports scan_en]
load_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# The placer reads capacity adjustments, so it swells cells where the routes will crowd; it keeps
# 0.15 on M6 where the router withholds 0.10 (flow/flow.mk, run R15)
foreach {layer share} $::env(PLACE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# The spine carries the line distribution, the request and verdict buses and the west banks' buses to
# the collector, and its own cells took the horizontal tracks that those need (runs R12 and R14). Its
# density is capped from the west strip to the collector while the cells spread; repair and
# legalization may fill it later.
source $results/floorplan/plan.tcl
set spine_cap [create_blockage -region $spine_through -max_density 45]

# The collector's registers are held to a band under the response pins while the cells spread. Left
# free, they settle at the middle of the five banks whose beats they take, and draw the banks' release
# registers and the AND-OR gates of the beats after them. The placer keeps other cells out of the band.
set block [ord::get_db_block]
if {[info exists collector_region]} {
    set region [odb::dbRegion_create $block collector]
    odb::dbBox_create $region {*}[lmap value $collector_region { ord::microns_to_dbu $value }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region collector]
    foreach inst [$block getInsts] {
        if {[string match u_rsp_collect.* [$inst getName]]} { $group addInst $inst }
    }
    puts "place: [llength [$group getInsts]] collector cells held to the collector region"
}

# First spread, by wire length alone, for the chain order
# The placer raises this to the uniform density that the free area allows (0.64), so a
# lower figure changes nothing (run R14).
set density 0.60
global_placement -density $density -random_seed $::env(PLACE_SEED)

source flow/scan.tcl
scan_stitch
global_connect

# Timing-driven placement from the first spread
global_placement -incremental -timing_driven -routability_driven -density $density -random_seed $::env(PLACE_SEED)

odb::dbBlockage_destroy $spine_cap
if {[info exists collector_region]} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Port buffers
buffer_ports -inputs -outputs
# An input that buffer_ports skips (it may pass over inputs under case analysis) gets its buffer
# here. Repair removes port buffers again unless they are kept fixed.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk ctrl_clk}} continue
    set pins [$net getITerms]
    if {[llength $pins] == 0} continue
    set first [[lindex $pins 0] getInst]
    if {[llength $pins] == 1 && [string match BUF* [[$first getMaster] getName]]} {
        $first setDoNotTouch 1
    } elseif {[$port getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name port_buffer]
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    } elseif {![string match TIE* [[$first getMaster] getName]]} {
        puts "place: output [$port getName] has no buffer of its own"
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max > $results/4_place_wns.txt
report_tns >> $results/4_place_wns.txt
report_worst_slack -min >> $results/4_place_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $results/4_place_paths.txt
report_design_area > $results/4_place_area.txt
report_cell_usage >> $results/4_place_area.txt
report_vt_share $results/4_place_vt.txt
set routable [check_routability -report_file $results/4_place_congestion.rpt]
record_run place routable $routable

save_stage 4_place
