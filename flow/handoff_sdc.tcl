# Mode constraints for integration

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Read a written file back alone, so that a helper, a variable or a file
# that it still needs stops the read
if {[info exists ::env(HANDOFF_SDC_READ)]} {
    puts "handoff: reading back $::env(HANDOFF_SDC_READ)"
    if {[catch {read_sdc $::env(HANDOFF_SDC_READ)} message]} {
        puts "handoff: FAIL $::env(HANDOFF_SDC_READ) does not read alone: $message"
        exit 1
    }
    puts "handoff: read back [llength [all_clocks]] clocks"
    exit
}

# Resolve the port budgets on the routed clock trees, then write every
# command out plain. The budgets refer to a register clock pin chosen by
# its mean arrival, so the written file needs neither helper nor loop.
set ::clock_tree_built 1
puts "handoff: reading $::env(HANDOFF_MODE_SDC)"
source $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

puts "handoff: writing $::env(HANDOFF_SDC)"
write_sdc $::env(HANDOFF_SDC)
