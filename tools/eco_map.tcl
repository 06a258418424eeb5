# ECO patch mapping onto spare kinds

foreach library $::env(ECO_MAP_LIBS) {
    read_liberty $library
}

# Allow the spare kinds alone
set_dont_use *
unset_dont_use $::env(ECO_MAP_CELLS)

# Give every constant its own tie cell, and join ports by assign, so that
# no spare buffer is spent on a plain connection
set tie_options {}
if {$::env(ECO_MAP_TIE_HIGH) ne ""} {
    lappend tie_options -high $::env(ECO_MAP_TIE_HIGH)
}
if {$::env(ECO_MAP_TIE_LOW) ne ""} {
    lappend tie_options -low $::env(ECO_MAP_TIE_LOW)
}
set_tie_cells {*}$tie_options -per_port
set_port_buffer -none

read_rtl -top $::env(ECO_MAP_TOP) $::env(ECO_MAP_RTL)
set_thread_count $::env(ECO_MAP_THREADS)

# Build for the fewest cells
synthesize -effort high -goal area
write_netlist -flat $::env(ECO_MAP_NETLIST)
report_cell_usage -flat
