# Hand-off views of a routed layout: the LEF abstract, or the Liberty model and SPEF of one corner
set views $::env(VIEWS)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)

# Abstract
if {$corner eq "abstract"} {
    read_db $::env(VIEW_DB)
    # Every layer that the block uses is blocked over the whole die, so the top routes nothing across it.
    # The pins stay open, the signal ports on M4 and M5 and the supplies on M9.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# Libraries of the corner
# Only one corner is loaded in a session, since with both the fast model takes the slow clock-to-output.
# The SRAMs have one typical view, which serves both corners.
if {$corner eq "ss"} {
    set libs $::env(LIB_FILES)
} else {
    set libs $::env(FAST_LIB_FILES)
}
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Constraints
# The SDC has no set_driving_cell, because the model would count the driver into every arc.
# Loads are set ahead of the parasitics, which the timer reads only once.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The rules hold a single model, so both corners get the same wires.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
