# Port delays of a functional SDC as the timer holds them, written out for the budget check
foreach name {BUDGET_DEF BUDGET_SDC BUDGET_OUT CHECK_LEFS LIB_FILES MACRO_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port_budgets: FAIL, $name is not set"
        exit 1
    }
}
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_def $::env(BUDGET_DEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
write_sdc -digits 3 $::env(BUDGET_OUT)
