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
    set db [ord::get_db]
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
    set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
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
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
            set previous_clock $clock
            set previous_inst $inst
        }

        # The chain's last flop takes over the port from its tie cell
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan: $latches lockup latches"
}
