# Kamet-NTL synthesis

set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)
file mkdir $results $reports

# Read the slow libraries, macros last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend rtl_options -define $define
    }
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)

# Keep the lane units and the register port as named modules, so that every
# one of their cells carries the instance path that the fences look for.
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price leakage so that slow paths take SLVT only where they must
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Synthesize, keeping the inner stages for the equivalence check
file delete -force $results/stages
synthesize -stages $results/stages

# Write the netlist and reports
write_netlist -flat -paths $results/kamet_ntl.v
write_register_record -flat $results/registers.tsv
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
