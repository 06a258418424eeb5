# After global placement, with spare cells

# Place the spare islands first, so that their flops join the scan chains
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
