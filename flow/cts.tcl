# Clock tree in SLVT cells, SRAM clocks hung on the register tree, then timing repair at both corners
set corners {ss ff}
source flow/setup.tcl
read_stage 4_place
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
load_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# SRAM clock pins leave the tree builder, which would give them a tree of their own that
# arrives well before the registers; they join the nearest register leaf once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] SRAM clock pins taken off the tree"

# The tree takes SLVT cells only, since RVT misses the insertion budget from the southwest corner.
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_SL -max_skew $::env(CLOCK_SKEW)
set_propagated_clock [all_clocks]

# Leaf nets of a clock: nets of the tree whose loads include a register clock pin
proc clock_leaves {net} {
    set leaves {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return ""
}

# SRAM clock pins onto the nearest leaf of their clock's register tree
array set leaves_of {}
foreach {iterm name} $macro_clocks {
    if {![info exists leaves_of($name)]} { set leaves_of($name) [clock_leaves [$block findNet $name]] }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set nearest inf
    foreach leaf $leaves_of($name) {
        lassign [net_driver_location $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $leaf
        }
    }
    if {$best eq ""} { error "no register leaf of $name for [[$iterm getInst] getName]" }
    $iterm connect $best
}
puts "cts: SRAM clock pins joined [array size leaves_of] register trees"

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at the slow corner over rising-edge registers, optionally only those west of x
proc mean_arrival {clock {west_of inf}} {
    set sum 0.0
    set count 0
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] ss] {
        lassign [[ord::get_db_block] findInst [get_full_name [$pin instance]]] inst
        lassign [$inst getLocation] x
        if {$x >= [ord::microns_to_dbu $west_of]} continue
        set sum [expr {$sum + $latency}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}

# ctrl_clk reaches the west strip alone, so its short tree is delayed at the root to meet the
# core tree there; crossings between the two clocks then see no skew from the tree depths.
set strip_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron]) + 20.0}]
set ctrl_net [[$block findBTerm ctrl_clk] getNet]
set delay_cell BUFx2_ASAP7_75t_SL
set step 0.0
for {set round 0} {$round < 3} {incr round} {
    set core_mean [mean_arrival core_clk $strip_x]
    set ctrl_mean [mean_arrival ctrl_clk]
    set gap [expr {$core_mean - $ctrl_mean}]
    puts [format "cts: at the strip core_clk %.1f ps, ctrl_clk %.1f ps" $core_mean $ctrl_mean]
    if {$gap < 8.0} break
    set count [expr {$step > 0 ? int(round($gap / $step)) : 1}]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $delay_cell -net [$ctrl_net getName] -location {4.0 4.0} \
            -buffer_name ctrl_clk_delay
    }
    estimate_parasitics -placement
    set step [expr {($gap - ($core_mean - [mean_arrival ctrl_clk])) / $count}]
    if {$step <= 0} break
}

# Timing repair at both corners after the tree, then legal places for what it added
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set latency [open $results/5_cts_latency.txt w]
foreach clock {core_clk ctrl_clk} {
    foreach corner $corners {
        puts $latency [format "%s %s mean insertion %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
puts $latency [format "core_clk at the strip %.1f ps, ctrl_clk %.1f ps" [mean_arrival core_clk $strip_x] [mean_arrival ctrl_clk]]
close $latency
report_clock_skew -setup >> $results/5_cts_latency.txt
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $results/5_cts_paths_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $results/5_cts_hold_$corner.txt
}
report_vt_share $results/5_cts_vt.txt
record_run cts

save_stage 5_cts
