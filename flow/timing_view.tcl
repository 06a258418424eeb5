# Timing view at one corner

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Read the functional constraints without input drivers
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Apply an edit for the check's bad input
if {[info exists ::env(VIEW_EDIT)] && $::env(VIEW_EDIT) ne ""} {
    puts "view: applying $::env(VIEW_EDIT)"
    source $::env(VIEW_EDIT)
}

# The model leaves out the exceptions between clocks. Check that the paths
# of every port stay within one clock, so that none of its arcs needs them.
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}
set mixed 0
set macro_ports {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {[get_full_name $port] in $clock_sources || $direction ni {input output}} {
        continue
    }
    if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    set clocks {}
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet $ends]] {
        if {[get_property $cell is_macro]} {
            lappend macro_ports [get_full_name $port]
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            foreach clock [get_property $pin clocks] {
                dict set clocks [get_name $clock] 1
            }
        }
    }
    if {[dict size $clocks] > 1} {
        puts "view: FAIL [get_full_name $port] meets registers of [join [dict keys $clocks] {, }]"
        incr mixed
    }
}
if {$mixed} {
    exit 1
}
puts "view: the paths of every port stay within one clock"

# Name the ports whose arcs rest on a macro's view
set macro_ports [lsort -unique $macro_ports]
if {[llength $macro_ports]} {
    puts "view: [llength $macro_ports] ports have paths to or from a macro, such as [lrange $macro_ports 0 4]"
} else {
    puts "view: no port has a path to or from a macro"
}

# Extract the routed wires and hand the timer the written file
puts "view: extracting parasitics for $::env(VIEW_CORNER)"
source $::env(VIEW_RC)
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

puts "view: writing the $::env(VIEW_CORNER) timing model"
write_timing_model -library_name kamet_ntl_$::env(VIEW_CORNER) -cell_name kamet_ntl $::env(VIEW_LIB)
