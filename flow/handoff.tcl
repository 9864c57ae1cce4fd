# Port timing of one mode at one corner on the routed layout, for the hand-off SDC and its check
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set groups {req vrd lin rsp axi scan}

proc fail {text} {
    puts "handoff: FAIL $text"
    exit 1
}

foreach name {HANDOFF_DB HANDOFF_SDC HANDOFF_SPEF} {
    if {![file isfile $::env($name)]} { fail "$::env($name) not found" }
}

# Libraries of the corner
if {$corner eq "ss"} {
    set libs $::env(LIB_FILES)
} elseif {$corner eq "ff"} {
    set libs $::env(FAST_LIB_FILES)
} else {
    fail "corner $corner is not ss or ff"
}
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Parasitics, constraints, then the parasitics again
# The SDC finds its reference registers from arrivals on the extracted wires, and a load set after the
# first read is timed only once the SPEF is read again.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} { fail "reading $::env(HANDOFF_SDC): $message" }
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set report [open $out.new w]
puts $report "corner $corner"
puts $report "sdc [file tail $::env(HANDOFF_SDC)]"

# Worst slack of each port group, over paths from its inputs and to its outputs
foreach group $groups {
    set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
    set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach {option ports} [list -from $inputs -to $outputs] {
            if {![llength $ports]} continue
            foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        if {$worst eq ""} { set worst none }
        puts $report "slack $group $check $worst"
    }
}

# The reference register of each clock that the sign-off SDC chose, and the clock arrival at each
# register, midway between early and late
if {[info exists ::env(HANDOFF_ARRIVALS)] && $::env(HANDOFF_ARRIVALS)} {
    foreach variable [lsort [info globals]] {
        if {[array exists ::$variable]} continue
        set words [set ::$variable]
        if {[catch {llength $words} count] || $count != 4} continue
        if {[lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} continue
        puts $report "reference $variable [lindex $words 1] [get_full_name [lindex $words 3]]"
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set edge [lindex [$clock waveform] 0]
        if {[info commands mean_clock_arrival] ne ""} {
            puts $report "mean $name [mean_clock_arrival $name]"
        }
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro]} continue
            # Clock gates pass the clock on and are no sinks of the tree
            set gates_clock 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} { set gates_clock 1 }
            }
            if {$gates_clock} continue
            set vertex [lindex [$pin vertices] 0]
            set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
            set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
            if {$late eq "NULL" || $early eq "NULL" || $late eq "" || $early eq ""} { fail "no arrival at [get_full_name $pin]" }
            set arrival [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2 - $edge}]
            puts $report "arrival $name [get_full_name $pin] $arrival"
        }
    }
}
close $report
file rename -force $out.new $out
