# Clock tree in SLVT cells, SRAM clocks on buffers balanced by the tree, then timing repair at both corners
set corners {ss ff}
source flow/setup.tcl
read_stage 4_place
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
load_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Clock gates in SLVT, as the rest of the tree
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^(ICGx\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} continue
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr gates
}
puts "cts: $gates clock gates swapped to SLVT"

# Each SRAM clock pin gets a buffer of its own at the pin. A macro's 25 fF clock pin on a register
# leaf slows that leaf and all its registers, while the builder balances a buffer's input as a sink
# and counts the delay behind it.
set sram_clock_cell BUFx6f_ASAP7_75t_SL
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set x [$pin_box xMin]
        if {$x - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
            set x [expr {[$macro_box xMin] - [ord::microns_to_dbu 1.0]}]
        } else {
            set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.0]}]
        }
        insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock
        incr sram_buffers
    }
}
puts "cts: $sram_buffers SRAM clock pins on buffers of their own"

# The tree takes SLVT cells only, since RVT misses the insertion budget from the southwest corner.
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_SL -max_skew $::env(CLOCK_SKEW)
set_propagated_clock [all_clocks]

# Scan chains again, leaf by leaf
source flow/scan.tcl
scan_restitch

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

# SRAM clock arrivals are planned at the registers' mean arrival (SRAM_CLOCK_PLAN, dense outline): a
# macro clocked more than 10 ps before that mean gets delay cells ahead of its clock buffer until it
# lies within the window. Left to the tree builder, the grade's SRAMs were clocked early on its
# placement and took its skew to 55.4 ps (run R16).
proc clock_pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} { return "" }
    sta::time_sta_ui [$path arrival]
}

if {$::env(SRAM_CLOCK_PLAN)} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
        set arrival [clock_pin_arrival $pin]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early_window 10.0
    set delayed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set buffer [lindex [[$iterm getNet] getITerms] 0]
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} { set buffer $load }
            }
            set input [get_pins "[[$buffer getInst] getName]/A"]
            for {set step 0} {$step < 6} {incr step} {
                set arrival [clock_pin_arrival $pin]
                if {$arrival eq "" || $arrival >= $register_mean - $early_window} break
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $input -buffer_name sram_clock_delay \
                    -net_name sram_clock_delay
                estimate_parasitics -placement
                incr delayed
            }
            puts [format "cts: %s clock at %.1f ps, registers' mean %.1f ps" [get_full_name $pin] \
                [clock_pin_arrival $pin] $register_mean]
        }
    }
    puts "cts: $delayed delay cells ahead of early SRAM clock buffers"
}

# SRAM inputs that share a net with a path near the setup wall get a buffer of their own when
# SRAM_PIN_BUFFERS is 1. The macros want about 50 ps of hold at every pin, and hold repair delays
# the first driver back from the pin whose setup slack allows it. On a shared net that driver also
# feeds the logic, and the release's routed layout had seven hold buffers (230 ps) on a predictor
# path that shares its net with an SRAM write data pin. Behind its own buffer, the pin's delay stays
# on its own branch. A buffer at every shared pin (2,062) crowded the macros' pin edges.
if {$::env(SRAM_PIN_BUFFERS)} {
    set pin_buffers 0
    set window 100.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getName] in {clk rclk wclk}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] <= 2} continue
            set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
            if {[llength $driver] != 1 || [get_property $driver slack_max] > $window} continue
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[$inst getName]/[$mterm getName]"] \
                -buffer_name sram_pin -net_name sram_pin
            incr pin_buffers
        }
    }
    puts "cts: $pin_buffers SRAM input pins on buffers of their own, on nets within $window ps of the setup wall"
    estimate_parasitics -placement
}

# Timing repair at both corners after the tree, then legal places for what it added
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# Repair again on global routes. On global routes about 500 ends fell under the hold margin, and
# the route stage's repair put some 2,100 hold buffers in after its global routes, which an
# incremental update of those routes then left up to 16 tracks over the adjusted capacity (run R15).
# Repaired here, every buffer stands before the route stage routes all nets. These routes are not
# kept.
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 {*}$::env(ROUTE_REPAIR_SETUP_ARGS)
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
