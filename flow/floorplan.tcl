# Floorplan: die, rows, macros in their bank tiles, pins, taps, then scan flops
source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_verilog $results/synth/synth.v
link_design oarlock
read_sdc $::env(SDC_FILE)

# Die and rows from the netlist's area
source $results/floorplan/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros by master and bank: the bank index is the first number after u_bank in the path
set block [ord::get_db_block]
set masters {}
foreach {use master} [array get macro_master] { dict set masters $master $use }
set found {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master]} continue
    if {![regexp {u_bank\W*(\d+)} [$inst getName] -> bank]} {
        error "macro [$inst getName] has no bank index in its path"
    }
    dict lappend found "$bank,[dict get $masters $master]" [$inst getName]
}

set placed 0
set halos {}
dict for {key names} $found {
    set index 0
    foreach name [lsort $names] {
        if {![info exists macro_site($key,$index)]} { error "no site for $name ($key,$index)" }
        lassign $macro_site($key,$index) x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        [$block findInst $name] setPlacementStatus FIRM
        lappend halos $orient $macro_halo($key,$index)
        incr index
        incr placed
    }
}
if {$placed != [array size macro_site] || $placed != 5 * $bank_count} {
    error "placed $placed macros of [array size macro_site] for $bank_count banks"
}

# Pins in the order of the edge files
foreach edge {west south north} {
    set pins [open $::env(PIN_DIR)/$edge.pins]
    while {[gets $pins line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign $line name layer x y
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    close $pins
}

# Halos on the macros' pin edges keep logic off the pins: the rows are cut there, so that no cell
# and no row-end tap stands in a halo, and a soft blockage marks each one.
proc cut_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set shortest [ord::microns_to_dbu 1.0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set low [$box xMin]
        set high [$box xMax]
        odb::dbRow_destroy $row
        set west [expr {($x0 - $low) / $step}]
        if {$west * $step >= $shortest} {
            odb::dbRow_create $block ${name}_w $site $low $y $orient HORIZONTAL $west $step
        }
        set start [expr {$low + (($x1 - $low + $step - 1) / $step) * $step}]
        set east [expr {($high - $start) / $step}]
        if {$east * $step >= $shortest} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east $step
        }
    }
}

foreach {orient halo} $halos {
    set box [lmap value $halo { ord::microns_to_dbu $value }]
    cut_rows {*}$box
    [odb::dbBlockage_create $block {*}$box] setSoft
}

# Pockets beside the waiter queues, past the band for the filter's logic, have no rows and a hard blockage
foreach bank [array names pocket_keepout] {
    set box [lmap value $pocket_keepout($bank) { ord::microns_to_dbu $value }]
    cut_rows {*}$box
    odb::dbBlockage_create $block {*}$box
}

# Slits between macros, or between a macro and the core's edge, narrower than a useful row are
# closed to cells and to routing below M5 (dense outline). The routing blockage stops 0.2 um short of
# each end of the slit, since a macro pin stands 24 nm from the macro's corner.
set inset [ord::microns_to_dbu 0.2]
foreach index [array names slit] {
    lassign [lmap value $slit($index) { ord::microns_to_dbu $value }] x0 y0 x1 y1
    cut_rows $x0 $y0 $x1 $y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    if {$x1 - $x0 > $y1 - $y0} {
        set wire [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] $y1]
    } else {
        set wire [list $x0 [expr {$y0 + $inset}] $x1 [expr {$y1 - $inset}]]
    }
    foreach layer {M1 M2 M3 M4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$wire
    }
}

# Taps; the 1 um row halo keeps the 16.5 um pocket beside the filter wide enough for its taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1 -halo_width_y 1

# Scan flops replace plain ones before the grid is built
source flow/scan.tcl
scan_swap

save_stage 2_floorplan
