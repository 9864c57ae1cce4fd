# Libraries, wire values and cell bars shared by every stage
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)

# Libraries: the slow corner alone, or slow and fast where a stage sets corners first
if {![info exists corners]} { set corners ss }
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
    # The macros have one typical view, which serves both corners.
    foreach lib $::env(MACRO_LIB_FILES) {
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    }
} else {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
}

proc read_stage {name} {
    read_db $::results/$name.odb
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc load_wire_values {} {
    source $::platform/setRC.tcl
    # Clock nets run on M5 and M6, far below the stock clock estimate of 51 ohm/um.
    set_wire_rc -clock -layers {M6 M5}
}

# DFFHQx4 has no scan twin and the x1p/xp cells crowd the pins, as in synthesis.
proc bar_cells {} {
    # Clock inverters stay on the clock tree; repair took the x16 and x20 as data inverters.
    set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DHL* ICG* DLL* CKINVDC*}
}

proc report_vt_share {file} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr counts $vt }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set out [open $file w]
    dict for {vt count} $counts {
        puts $out [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
    }
    puts $out "cells $total"
    close $out
}

# One row of runs.txt: stage, setup WNS and TNS, hold WNS (ps), then the extra figures given
proc record_run {stage args} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set area [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
    set figures [list stage $stage \
        wns [format %.1f [worst_slack -max]] tns [format %.0f [total_negative_slack -max]] \
        hold [format %.1f [worst_slack -min]] area [format %.0f $area] cells $cells {*}$args]
    set runs [open $::results/runs.txt a]
    puts $runs "[clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] $figures"
    close $runs
    set out [open $::results/${stage}_figures.txt w]
    foreach {key value} $figures { puts $out "$key $value" }
    close $out
}

# Overflow of a global route: the sum over the congested gcells of its congestion report
proc global_route_overflow {file} {
    if {![file exists $file]} { return 0 }
    set total 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {congestion:(-?\d+)} $line -> over]} { incr total $over }
    }
    close $report
    return $total
}

# An incremental global route that ends without overflow stores no congestion markers and writes
# the earlier route's markers to its report. Cleared before such a route, its report holds only its
# own markers, and it writes none when nothing is over.
proc clear_route_markers {file} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL" && $category ne ""} { odb::dbMarkerCategory_destroy $category }
    file delete $file
}

# Overflow of the last global route, whose report is missing only when it stored no markers
proc route_overflow_now {file} {
    if {![file exists $file]} { return 0 }
    return [global_route_overflow $file]
}

# A line for tools/route_check.py, which compares each step's figure with the router's own message
proc route_step {step overflow} {
    puts "route step $step overflow $overflow"
}

# Markers in a report of the detailed router; it writes none for a clean route
proc route_marker_count {file} {
    if {![file exists $file]} { return 0 }
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $report
    return $count
}
