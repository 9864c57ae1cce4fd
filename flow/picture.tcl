# Picture of a stage's layout, with the supply nets hidden
set results [file normalize $::env(RESULTS)]
set stage $::env(STAGE)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $results/$stage.def

# um per pixel; the README's small picture uses a coarser one
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} { set resolution $::env(RESOLUTION) }
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $results/$stage.png
