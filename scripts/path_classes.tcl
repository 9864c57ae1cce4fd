# Worst setup paths of one stage at SS, one row per endpoint, for scripts/path_classes.py
set corners ss
source flow/setup.tcl
read_stage $::env(STAGE)
set ::clock_tree_built [expr {$::env(STAGE) ne "4_place"}]
read_sdc $::env(SDC_FILE)
load_wire_values
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {[file exists $::results/$::env(STAGE).route_guides] || $::env(STAGE) eq "6_final"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set limit [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]
set margin [expr {[info exists ::env(PATH_MARGIN)] ? $::env(PATH_MARGIN) : 50}]
set out [open $::env(PATH_OUT) w]
puts $out "slack\tstart\tend\tcells\thold_cells\thold_ps\tdata_ps\tstart_kind\tend_kind\tcell_list"
set rows 0
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count $limit -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set cells 0
    set hold_cells 0
    set hold_ps 0.0
    set first ""
    set last 0.0
    set previous ""
    set masters {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first eq ""} { set first $arrival }
        set last $arrival
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] ne "output"} { set previous $arrival; continue }
        set inst [get_property $pin instance]
        set name [get_full_name $inst]
        incr cells
        set master [get_property $inst ref_name]
        lappend masters $master
        if {[string match hold* $name]} {
            incr hold_cells
            set hold_ps [expr {$hold_ps + $arrival - $previous}]
        }
    }
    set start_kind [expr {[get_property [get_property $path_end startpoint] is_port] ? "port" : "pin"}]
    set end_kind [expr {[get_property [get_property $path_end endpoint] is_port] ? "port" : "pin"}]
    puts $out [join [list [format %.1f $slack] $start $end $cells $hold_cells [format %.1f $hold_ps] \
        [format %.1f [expr {$last - $first}]] $start_kind $end_kind [join $masters ,]] \t]
    incr rows
}
close $out
puts "path_classes: $rows paths within $margin ps"
