# Libraries, wire values and cell bars shared by every stage
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)

foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }

proc read_stage {name} {
    read_db $::results/$name.odb
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc load_wire_values {} {
    source $::platform/setRC.tcl
    # Clock nets run on M5 and above, far below the stock clock estimate of 51 ohm/um.
    set_wire_rc -clock -layer M5
}

# DFFHQx4 has no scan twin and the x1p/xp cells crowd the pins, as in synthesis.
proc bar_cells {} {
    set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DHL* ICG* DLL*}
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
