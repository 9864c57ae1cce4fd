# Scan: plain flops become scan flops at the floorplan, and chains are stitched by place after a first placement
set scan_chains 32

proc scan_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt, with its enable on scan_en
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} { error "no scan flop for $master" }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# A flop whose data comes straight from a reset pin is a synchronizer's first stage
proc scan_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match "*rst_n" [$bterm getName]]} { return 1 }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[[$driver getMaster] getName] ni {}} {
                    set input [$driver findITerm A]
                    if {$input ne "NULL"} { set next [$input getNet] }
                }
            }
        }
        set net $next
    }
    return 0
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [scan_net "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

# Chains of equal length along a serpentine over 10 um columns, control domain first, so
# that at most one chain changes domain; a lockup latch on the leaving clock sits there.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set column [ord::microns_to_dbu 10]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
        set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
        lassign [$inst getLocation] x y
        set band [expr {$x / $column}]
        set key [expr {$band % 2 ? -$y : $y}]
        lappend flops [list [expr {$clock eq "core_clk"}] $band $key $inst $clock]
    }
    # lsort is stable, so the last sort is the first key: domain, then column, then place in it
    scan_link [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
}

# Once the tree stands, chains are stitched again leaf by leaf: neighbours in a chain then share a
# leaf net and see almost no skew, so the shift paths need few hold buffers. Leaves follow a
# serpentine over 10 um columns of their flops' centre, and inside a leaf each flop links to the
# nearest one left, starting from the end of the leaf before.
proc scan_restitch {} {
    set block [ord::get_db_block]
    set column [ord::microns_to_dbu 10]

    # Old lockup latches go, with their nets
    foreach inst [$block getInsts] {
        if {![string match "scan_lockup_*" [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { scan_drop_unloaded $net }
    }

    # Flops by leaf net
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        dict lappend members [$leaf getName] [list $x $y $inst]
    }
    set leaves {}
    dict for {name flops} $members {
        set clock [scan_clock_root [$block findNet $name]]
        if {$clock eq ""} { error "scan: no clock port found for the leaf $name" }
        set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / [llength $flops]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
        set band [expr {$x / $column}]
        lappend leaves [list [expr {$clock eq "core_clk"}] $band [expr {$band % 2 ? -$y : $y}] $name $clock]
    }
    set leaves [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $leaves]]]

    set order {}
    lassign {0 0} px py
    foreach leaf $leaves {
        lassign $leaf domain - - name clock
        set left [dict get $members $name]
        while {[llength $left]} {
            set best 0
            set nearest inf
            set index 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 0] - $px) + abs([lindex $flop 1] - $py)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $index
                }
                incr index
            }
            lassign [lindex $left $best] px py inst
            set left [lreplace $left $best $best]
            lappend order [list $domain 0 0 $inst $clock]
        }
    }
    scan_link $order
}

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A net left without loads loses its driving buffer, and so on upstream
proc scan_drop_unloaded {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        if {[llength [$net getBTerms]]} return
        set driver [scan_net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
        if {[$driver isDoNotTouch]} return
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Links flops into chains in the given order: {domain - - flop clock} for each
proc scan_link {order} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set total [llength $order]
    set length [expr {($total + $::scan_chains - 1) / $::scan_chains}]
    puts "scan: $total flops in $::scan_chains chains of up to $length"

    set latches 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        if {![llength $members]} { error "scan: chain $chain is empty" }

        # Never end on a synchronizer's first stage
        set last [lindex $members end 3]
        if {[scan_first_stage $last] && [llength $members] > 1} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [scan_net "scan_in_$chain"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }

        # A chain restitched after the port buffers starts behind its port buffer
        foreach iterm [$previous getITerms] {
            set buffer [$iterm getInst]
            if {[$buffer isDoNotTouch] && [$iterm isInputSignal]} {
                set previous [[$buffer findITerm Y] getNet]
                break
            }
        }
        set previous_clock ""
        set previous_inst ""
        foreach member $members {
            lassign $member - - - inst clock
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                set previous [scan_net "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $previous
                $latch setLocation {*}[$previous_inst getLocation]
                $latch setPlacementStatus PLACED
                incr latches
            }
            set scan_in [$inst findITerm SI]
            set old [$scan_in getNet]
            $scan_in connect $previous
            if {$old ne "NULL" && $old ne $previous} { scan_drop_unloaded $old }
            set previous [scan_output_net $inst]
            set previous_clock $clock
            set previous_inst $inst
        }

        # The chain's last flop takes over the port, from its tie cell at the first stitch
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        set port_buffer ""
        if {$old ne "NULL"} { set port_buffer [scan_net_driver $old] }

        # Behind a port buffer the chain's last flop drives the buffer, not the port
        if {$port_buffer ne "" && [$port_buffer isDoNotTouch]} {
            set buffer_in [$port_buffer findITerm A]
            set old [$buffer_in getNet]
            $port_buffer setDoNotTouch 0
            $buffer_in disconnect
            $buffer_in connect $previous
            $port_buffer setDoNotTouch 1
        } else {
            $port disconnect
            $port connect $previous
        }
        if {$old ne "NULL" && $old ne $previous} {
            set driver [scan_net_driver $old]
            if {$driver ne "" && [llength [$old getITerms]] == 1 && [string match "TIE*" [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
            } else {
                scan_drop_unloaded $old
            }
        }
    }
    puts "scan: $latches lockup latches"
}
