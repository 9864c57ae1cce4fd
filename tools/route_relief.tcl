# Route stage hook (POST_GLOBAL_ROUTE_TCL in tools/flow.mk), sourced by flow/route.tcl after global
# routing and its repair, before detailed routing, when gcell edges are still over the adjusted
# capacity. It reroutes the nets of those edges incrementally, at most four rounds, while the overflow
# falls:
# - round 1 keeps to M4-M7 (laypnr's set_net_routing) each net that only passes an overflowed gcell,
#   having no pin within one gcell of it, and reroutes those nets; over the die margin and over a
#   macro's edge, where no cell stands, only M2 and M4 run east to west besides M6;
# - later rounds open and close an incremental session with no edit, in which laypnr reroutes the
#   nets around the overflow (up to three passes, GRT-0752).
# Each round's figure is recorded as the step groute_relief; tools/route_check.py reads the last.
# Run R18 in runs/ gives the rounds on the base, the grade and the dense derivative.

# The overflowed gcells of a congestion report: {x0 y0 x1 y1 nets} in database units
proc relief_edges {file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set edges {}
    set nets {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> rest]} {
            set nets {}
            foreach word $rest {
                if {[string match net:* $word]} { lappend nets [string range $word 4 end] }
            }
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend edges [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $nets]
        } elseif {[string match "*bbox*" $line]} {
            error "route relief: unread line in $file: $line"
        }
    }
    close $report
    return $edges
}

# 1 if no pin of the net lies within one gcell of the box
proc relief_passing {net x0 y0 x1 y1} {
    set w [expr {$x1 - $x0}]
    set h [expr {$y1 - $y0}]
    set x0 [expr {$x0 - $w}]
    set x1 [expr {$x1 + $w}]
    set y0 [expr {$y0 - $h}]
    set y1 [expr {$y1 + $h}]
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach box $boxes {
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return 0
        }
    }
    return 1
}

set relief_report $::results/6_route_congestion.rpt
set relief_over [route_overflow_now $relief_report]
set block [ord::get_db_block]
for {set round 1} {$round <= 4 && $relief_over > 0} {incr round} {
    set raised {}
    global_route -start_incremental
    if {$round == 1} {
        foreach edge [relief_edges $relief_report] {
            lassign $edge x0 y0 x1 y1 names
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL"} { error "route relief: no net $name" }
                if {[lsearch -exact $raised $name] < 0 && [relief_passing $net $x0 $y0 $x1 $y1]} {
                    lappend raised $name
                }
            }
        }
        foreach name $raised {
            set nets [get_nets $name]
            if {![llength $nets]} { error "route relief: get_nets finds no net $name" }
            set_net_routing -layers M4-M7 $nets
        }
    }
    clear_route_markers $relief_report
    global_route -end_incremental -congestion_report_file $relief_report
    set got [route_overflow_now $relief_report]
    puts "route relief round $round: [llength $raised] nets kept to M4-M7, overflow $relief_over to $got"
    set gain [expr {$got < $relief_over}]
    set relief_over $got
    estimate_parasitics -global_routing
    record_run groute_relief overflow $relief_over
    route_step groute_relief $relief_over
    if {!$gain && $round > 1} break
}
