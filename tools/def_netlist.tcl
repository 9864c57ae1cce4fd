# Netlist of a layout stage; env: TECH_LEF, CELL_LEFS, MACRO_LEFS, DEF_FILE, NETLIST_FILE
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

# Taps and fill have no function and no place in a logic comparison
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
