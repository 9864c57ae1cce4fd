# Synthesis at the slow corner; argv: output folder, then the RTL files in order
set out [lindex $argv 0]
set rtl [lrange $argv 1 end]
file mkdir $out

set_thread_count 8

# Libraries: RVT first (it gives the flops), then LVT and SLVT; macros last
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }

# DFFHQx4 has no scan twin, scan flops and latches come in later, and the x1p/xp cells crowd the pins.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers pair by name with the RTL and keep their stored polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top oarlock {*}$rtl
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results > $out/synth_report.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/synth.v

# Cell counts, in all and by bank; flattened gates keep no path, so banks are counted by their registers
set total 0
set macros 0
set registers 0
array set by_bank {}
foreach cell [get_cells *] {
    incr total
    if {[get_property $cell is_macro]} { incr macros }
    if {![string match "*DFF*" [get_property $cell ref_name]]} continue
    incr registers
    if {[regexp {u_bank\W*(\d+)} [get_full_name $cell] -> bank]} {
        if {![info exists by_bank($bank)]} { set by_bank($bank) 0 }
        incr by_bank($bank)
    }
}
set counts [open $out/synth_counts.txt w]
puts $counts "cells $total"
puts $counts "macros $macros"
puts $counts "registers $registers"
foreach bank [lsort -integer [array names by_bank]] { puts $counts "bank$bank registers $by_bank($bank)" }
close $counts
