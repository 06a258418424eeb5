# Kamet-NTL layout constraints

# These are the functional constraints with scan_en left free, so that the
# shift paths are timed at the functional clocks and get hold repair.
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir kamet_ntl_func_clocks.sdc]
source [file join $constraints_dir kamet_ntl_electrical.sdc]
source [file join $constraints_dir kamet_ntl_func_ports.sdc]
source [file join $constraints_dir kamet_ntl_crossings.sdc]

# Give scan_en the grade's layout share of the core period
# Sign-off holds scan_en at 0 in the functional mode and times it at 10 ns
# in scan shift, so here its budget only sizes its tree. At 769 ps a tree
# from the west edge to the east end does not fit behind the functional
# share of 340 ps, and repair would spend itself on paths that no mode has.
set_input_delay {*}$core_arrival -max [expr {$flow_scan_en_share * $core_period}] [get_ports scan_en]
