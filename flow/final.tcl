# Fill, then the final database, DEF and netlist
source flow/setup.tcl
read_stage 6_route

# Filler cells in every gap, in each Vt, since a gap takes filler of its neighbours' implant
set fillers {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
# Taps and fill have no function, so the netlist for equivalence and simulation leaves them out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
