# Clock insertion and skew at one corner, and the SLVT share, against the clocking targets
set targets {core_clk 380 ctrl_clk 450}
set skew_limit 60
set slvt_limit 28.0

proc fail_input {text} {
    puts "FAIL  input: $text"
    puts "clock_report: FAIL"
    exit 1
}

set corner [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "ss"}]
if {$corner ni {ss ff}} { fail_input "CLOCK_CORNER is $corner, not ss or ff" }
set corner_libs [expr {$corner eq "ss" ? "LIB_FILES" : "FAST_LIB_FILES"}]

foreach name [list CLOCK_DEF CHECK_LEFS $corner_libs MACRO_LIB_FILES SDC_FILE PLATFORM_DIR] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_input "$name is not set" }
}
foreach file [concat $::env(CLOCK_DEF) $::env(CHECK_LEFS) $::env($corner_libs) $::env(MACRO_LIB_FILES) $::env(SDC_FILE)] {
    if {![file isfile $file]} { fail_input "$file not found" }
}

# Design at the corner
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file isfile $::env(CLOCK_SPEF)]} { fail_input "$::env(CLOCK_SPEF) not found" }
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted, [file tail $::env(CLOCK_SPEF)]"
} else {
    # Before routing there is no extraction, so every figure below is an estimate.
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The tree is routed on M4 to M7, so its wires are estimated as M5 rather than at the kit's
    # clock default, which is several times more resistive.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate with clock wires as M5 (an estimate)"
    if {$corner ne "ss"} { fail_input "an estimate is made at ss only" }
}
puts "clock_report: [file tail $::env(CLOCK_DEF)] at [string toupper $corner], parasitics $parasitics"

set failed 0
proc verdict {passed text} {
    if {$passed} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failed
    }
}

# Arrivals exist only once timing has been found
set worst_setup [sta::worst_slack_cmd max]

# Macro clock pins, which all_registers leaves out
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && ([get_property $pin is_register_clock] || [sta::is_clock $pin])} {
            foreach found [get_property $pin clocks] { dict lappend macro_pins [get_name $found] $pin }
        }
    }
}

# Late arrival of the rising edge, with the SDC's derate, at each clock pin of a register or macro, less the edge's own time.
# Lockup latches sit on the shift path only and are no sinks of the tree.
foreach {clock target} $targets {
    set clock_object [get_clocks -quiet $clock]
    if {$clock_object eq ""} { fail_input "clock $clock is not defined by the SDC" }
    set edge [lindex [$clock_object waveform] 0]
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail_input "port $clock is not in the DEF" }
    set root_loads [llength [[$port getNet] getITerms]]

    set registers {}
    set macros {}
    set unmeasured {}
    set sinks {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] { lappend sinks $pin 0 }
    if {[dict exists $macro_pins $clock]} {
        foreach pin [dict get $macro_pins $clock] { lappend sinks $pin 1 }
    }
    foreach {pin is_macro} $sinks {
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL" || $path eq ""} {
            lappend unmeasured [get_full_name $pin]
            continue
        }
        set arrival [expr {[sta::time_sta_ui [$path arrival]] - $edge}]
        if {$is_macro} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    if {[llength $unmeasured]} {
        verdict 0 "$clock: [llength $unmeasured] clock pins have no arrival ([lindex $unmeasured 0])"
        continue
    }
    if {![llength $registers]} {
        verdict 0 "$clock: no register clock pin found"
        continue
    }
    set all [concat $registers $macros]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set latest [tcl::mathfunc::max {*}$all]
    set earliest [tcl::mathfunc::min {*}$all]
    set skew [expr {$latest - $earliest}]
    puts [format "      %s: %d register and %d macro clock pins, %d loads on the port's net" \
        $clock [llength $registers] [llength $macros] $root_loads]
    puts [format "      %s registers: %.1f to %.1f ps, mean %.1f" $clock \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
    if {[llength $macros]} {
        puts [format "      %s macros: %.1f to %.1f ps, mean %.1f" $clock \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
            [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]]
    }

    # A port that drives most of its sinks directly has no tree to measure
    verdict [expr {$root_loads <= 64}] \
        [format "%s tree: the port drives %d pins directly" $clock $root_loads]
    # The insertion targets are set at SS; at FF the figures are printed for the record.
    if {$corner eq "ss"} {
        verdict [expr {$latest <= $target}] \
            [format "%s insertion: mean %.1f ps, max %.1f ps, target %d ps" $clock $mean $latest $target]
    } else {
        puts [format "      %s insertion: mean %.1f ps, max %.1f ps" $clock $mean $latest]
    }
    verdict [expr {$skew <= $skew_limit}] \
        [format "%s skew: %.1f ps over registers and macros (%.1f to %.1f), target %d ps" \
            $clock $skew $earliest $latest $skew_limit]
}

if {$corner ne "ss"} {
    if {$failed} {
        puts "clock_report: FAIL ($failed)"
        exit 1
    }
    puts "clock_report: PASS"
    exit
}

# SLVT share of the standard cells. Taps, fill and decap are left out, because the kit's rules place
# them by area, not by the design's timing, and all of them are RVT.
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        incr other
    }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]
if {$other} {
    verdict 0 "SLVT share: $other standard cells of no known Vt"
} elseif {$cells == 0} {
    verdict 0 "SLVT share: no standard cell in the DEF"
} else {
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    verdict [expr {$share <= $slvt_limit}] [format "SLVT share: %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), limit %.0f%%" \
        $share $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt_limit]
}

if {$failed} {
    puts "clock_report: FAIL ($failed)"
    exit 1
}
puts "clock_report: PASS"
