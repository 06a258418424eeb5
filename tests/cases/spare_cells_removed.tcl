# Layout with its spare cells taken out

# Clear each spare's dont_touch, which the database enforces, and remove it
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spare_cells: $removed spare cells removed"
