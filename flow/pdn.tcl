# Power grid: M1/M2 rails, M5/M6 straps over logic and macros, sparse M7, M8/M9 mesh
source flow/setup.tcl
read_stage 2_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
# M6 is the only east-west signal layer over the macros, so its straps are the narrowest that the
# kit's M6 width grid allows above the minimum (0.16 um; 0.288 before run R13).
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 4.32 -offset 1.504
# M7 straps at PDN_M7_PITCH: 21.6 um, or 10.8 um on the dense outline, whose SRAMs crowd closer to each
# other and to fewer VSS bumps (the specification's section Dense derivative)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(PDN_M7_PITCH) -offset 5.4
# M8 and M9 carry no signals, so their straps stand at minimum spacing. The kit's M9 is thin, and a
# 16 um bump pad then lands on two or three straps of its rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays above M6 break the cut spacing rules, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: the core M5 straps cross them and drop vias onto their M4 supply straps
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} { lappend sram_masters [$master getName] }
}
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
