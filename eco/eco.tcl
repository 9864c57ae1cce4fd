# ECO revision: response port on the east edge, then timing repair under the revision's budgets
set corners {ss ff}
source flow/setup.tcl
read_db $::env(BASE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
load_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

# Base cells by name: master and place, to tell what the ECO touched
set base_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict set base_cells [$inst getName] [list $master {*}[$inst getLocation]]
}

# Cells that differ from the base: added, resized or moved
proc touched_cells {} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set name [$inst getName]
        if {![dict exists $::base_cells $name]} {
            lappend touched $inst added
            continue
        }
        lassign [dict get $::base_cells $name] base_master x y
        if {$base_master ne $master} { lappend touched $inst resized }
        if {[list $x $y] ne [$inst getLocation]} { lappend touched $inst moved }
    }
    return $touched
}

# Worst late path of each line and response group at the slow corner, and the earliest at the fast one
set port_groups {
    lin_in  {lin_valid lin_hdr[*] lin_data[*] lin_tx_up}
    lin_out {lin_credit lin_rx_up}
    rsp_in  {rsp_credit rsp_rx_up}
    rsp_out {rsp_valid rsp_hdr[*] rsp_data[*] rsp_tx_up}
}
proc report_port_paths {file} {
    set slacks {}
    set out [open $file w]
    close $out
    foreach {group names} $::port_groups {
        set ports [get_ports $names]
        set ends [expr {[string match *_in $group] ? "-from" : "-to"}]
        set late [find_timing_paths $ends $ports -path_delay max -corner ss]
        set early [find_timing_paths $ends $ports -path_delay min -corner ff]
        lappend slacks $group [get_property $late slack] [get_property $early slack]
        report_checks $ends $ports -corner ss -path_delay max -digits 1 -fields {slew cap fanout} >> $file
        report_checks $ends $ports -corner ff -path_delay min -digits 1 >> $file
    }
    return $slacks
}

# Base timing under the revision's constraints, on the base's own wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_base.spef
read_spef $results/eco_base.spef
set before_ports [report_port_paths $results/eco_before_paths.txt]
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]

# The clock tree is frozen: its nets, the cells that drive them and the sinks they reach
set clock_nets 0
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr clock_nets
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
        dict set clock_cells [$iterm getInst] 1
    }
}
puts "eco: $clock_nets clock nets and [dict size $clock_cells] clock cells and sinks kept"

remove_fillers
global_route -start_incremental

# Response pins on the east edge, in the order of the generated pin file
set east [open flow/pins/east.pins]
while {[gets $east line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
close $east

# Port buffers follow their pins; the rows near the east edge take them
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_buffers 0
foreach port [$block getBTerms] {
    if {![string match rsp_* [$port getName]]} continue
    set pins [[$port getNet] getITerms]
    set buffer [[lindex $pins 0] getInst]
    if {[llength $pins] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set x [expr {[$core xMax] - [ord::microns_to_dbu 1.0] - [[$buffer getMaster] getWidth]}]
    $buffer setLocation $x $y
    incr moved_buffers
}
puts "eco: $moved_buffers port buffers moved to the east edge"

# Wires of every net on a touched cell or a response pin go, so that they are routed anew
proc clear_touched_wires {} {
    set nets {}
    foreach {inst kind} [touched_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets $net 1 }
        }
    }
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match rsp_* [$port getName]]} { dict set nets [$port getNet] 1 }
    }
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: wires of [dict size $nets] nets cleared"
}

# Every cell that the ECO has not touched is locked while the placer and repair run. Repair then adds
# buffers instead of resizing or moving cells, and only the port buffers and new cells take sites.
set touched [dict create {*}[touched_cells]]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $touched $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
clear_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
set moved_ports [report_port_paths $results/eco_moved_paths.txt]
record_run eco_pins

# Repair by buffers alone, with no pin swaps, cloned gates, removed buffers or rebuilt logic
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,buffer" -skip_last_gasp
# Hold repair also pads ends that meet hold narrowly, so it runs only where the edits left a miss.
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
clear_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
record_run eco_repair

# Detailed route of the cleared nets
detailed_route -output_drc $results/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
drt::check_drc -output_file $results/eco_check_drc.rpt

# Fill, as the base's final stage
set fillers {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Touched cells against the limit of the specification
set counts [dict create added 0 resized 0 moved 0]
set listing [open $results/eco_touched_cells.txt w]
foreach {inst kind} [touched_cells] {
    dict incr counts $kind
    puts $listing "$kind [$inst getName] [[$inst getMaster] getName]"
}
close $listing
set removed [llength [lmap name [dict keys $base_cells] { if {[$block findInst $name] ne "NULL"} continue; set name }]]
set touched [tcl::mathop::+ {*}[dict values $counts]]
set report [open $results/eco_touched.txt w]
dict for {kind count} $counts { puts $report [format "%-8s %6d" $kind $count] }
puts $report [format "%-8s %6d" removed $removed]
puts $report [format "%-8s %6d of 2500" touched $touched]
close $report

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_final.spef
read_spef $results/eco_final.spef
set after_ports [report_port_paths $results/eco_after_paths.txt]
set summary [open $results/eco_timing.txt w]
puts $summary [format "%-8s %20s %20s %20s" group "base (setup hold)" "pins moved" "ECO"]
foreach {group late early} $before_ports {moved_group moved_late moved_early} $moved_ports {- after_late after_early} $after_ports {
    puts $summary [format "%-8s %9.1f %9.1f  %9.1f %9.1f  %9.1f %9.1f" $group $late $early $moved_late $moved_early $after_late $after_early]
}
puts $summary [format "%-8s %9.1f %9.1f" "base" $before_setup $before_hold]
foreach corner $corners {
    puts $summary [format "%-8s %9.1f %9.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $results/eco_paths_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -digits 1 > $results/eco_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_limits.txt
record_run eco drc [route_marker_count $results/eco_route_drc.rpt] \
    check_drc [route_marker_count $results/eco_check_drc.rpt] antennas $antennas touched $touched

# Database, DEF and netlist of the revision
write_db $results/6_final.odb
write_def $results/6_final.def
# Taps and fill have no function, so the netlist for equivalence and simulation leaves them out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
