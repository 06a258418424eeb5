# Metal-only ECO on spare cells

# Load the routed design at both corners
set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach library $::env(SLOW_ECO_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_ECO_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
source $::env(ECO_PATCH)
source [file join [file dirname [info script]] trace.tcl]

# Note every cell's master, place and orientation, which must not change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "ECO: [dict size $before] cells in the start"

# Find the spares that are still free: a gate or tie whose output drives
# nothing, a flop whose D is on its island's tie
proc island_of {inst} {
    if {[regexp {^(spare_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind]} {
        return [list $island $kind]
    }
    return ""
}
set free [dict create]
set island_box [dict create]
foreach inst [$block getInsts] {
    set found [island_of $inst]
    if {$found eq ""} {
        continue
    }
    lassign $found island kind
    lassign [$inst getLocation] x y
    dict lappend island_box $island [list $x $y]
    set tie [$block findNet ${island}_tie_low]
    set unused 1
    if {[[$inst getMaster] isSequential]} {
        set unused [expr {[[$inst findITerm D] getNet] eq $tie}]
    } else {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && $kind ni {tielo tiehi}} {
                set unused 0
            }
        }
    }
    if {$unused && $kind ni {tielo tiehi}} {
        set spares {}
        if {[dict exists $free $island $kind]} {
            set spares [dict get $free $island $kind]
        }
        dict set free $island $kind [lappend spares $inst]
    }
}
set island_place [dict create]
dict for {island points} $island_box {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    dict set island_place $island [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
puts "ECO: [dict size $island_place] spare islands"

# Clock of each island's flops
proc island_clock {island} {
    foreach inst [list [$::block findInst ${island}_flop_1] [$::block findInst ${island}_flop_2]] {
        if {$inst ne "NULL"} {
            return [clock_port [$inst findITerm CLK]]
        }
    }
    return ""
}

# Place of a cell, and of the driver of a routed net
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [inst_point [$driver getInst]]
}
proc centre_of {points} {
    set points [lsearch -all -inline -not -exact $points {}]
    if {[llength $points] == 0} {
        return ""
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc um_point {point} {
    return [format "(%.1f, %.1f) um" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# Patch nets: the cut's routed nets, the new registers' inputs and
# outputs, and the nets between the patch's own cells
set cut [dict create]
foreach entry [dict get $::patch cut_nets] {
    dict set cut [dict get $entry input] [lmap candidate [dict get $entry candidates] {dict get $candidate net}]
}
set driven_by [dict create]
foreach cell [dict get $::patch cells] {
    dict for {pin name} [dict get $cell pins] {
        if {$pin eq "Y"} {
            dict set driven_by $name [dict get $cell name]
        }
    }
}
set register_output [dict create]
foreach register [dict get $::patch new_registers] {
    dict for {pin name} [dict get $register outputs] {
        dict set register_output $name [dict get $register name]
    }
}
set cells [dict create]
foreach cell [dict get $::patch cells] {
    dict set cells [dict get $cell name] $cell
}

# Cones: the patch cells behind each new register's D and behind each
# changed point, the new registers first. A cell that two cones share
# goes with the first.
set cone_of [dict create]
set cones {}
proc trace_cone {cone net} {
    if {![dict exists $::driven_by $net]} {
        return
    }
    set name [dict get $::driven_by $net]
    if {[dict exists $::cone_of $name]} {
        return
    }
    dict set ::cone_of $name $cone
    dict for {pin input} [dict get $::cells $name pins] {
        if {$pin ne "Y"} {
            trace_cone $cone $input
        }
    }
}
# New registers whose cones share cells are one group, whose flops stand
# together, because the shared logic would else run between islands
proc full_cone {net {seen {}}} {
    if {![dict exists $::driven_by $net]} {
        return $seen
    }
    set name [dict get $::driven_by $net]
    if {$name in $seen} {
        return $seen
    }
    lappend seen $name
    dict for {pin input} [dict get $::cells $name pins] {
        if {$pin ne "Y"} {
            set seen [full_cone $input $seen]
        }
    }
    return $seen
}
set groups {}
foreach register [dict get $::patch new_registers] {
    set members [list $register]
    set cone [full_cone [dict get $register d]]
    set kept {}
    foreach group $groups {
        lassign $group group_members group_cone
        if {[llength [lmap cell $cone {expr {$cell in $group_cone ? $cell : [continue]}}]]} {
            set members [concat $group_members $members]
            set cone [lsort -unique [concat $group_cone $cone]]
        } else {
            lappend kept $group
        }
    }
    set groups [concat $kept [list [list $members $cone]]]
}
foreach group $groups {
    set members [lindex $group 0]
    set name [dict get [lindex $members 0] name]
    lappend cones [list register $name $members]
    foreach register $members {
        trace_cone $name [dict get $register d]
    }
}
foreach point [dict get $::patch changed_points] {
    lappend cones [list point [dict get $point point] [dict get $point new_net]]
    trace_cone [dict get $point point] [dict get $point new_net]
}
dict for {name cell} $cells {
    if {![dict exists $cone_of $name]} {
        utl::error FLW 971 "ECO: patch cell $name feeds no changed point"
    }
}

# Where each cone's logic is needed: beside the cell of a changed point,
# and for a new register between the drivers of its inputs and the cells
# that read it
proc cone_inputs {cone} {
    set inputs {}
    dict for {name owner} $::cone_of {
        if {$owner ne $cone} {
            continue
        }
        dict for {pin input} [dict get $::cells $name pins] {
            if {$pin ne "Y" && [dict exists $::cut $input]} {
                lappend inputs $input
            }
        }
    }
    return [lsort -unique $inputs]
}
set anchor [dict create]
foreach point [dict get $::patch changed_points] {
    set inst [$block findInst [dict get $point instance]]
    if {$inst eq "NULL"} {
        utl::error FLW 972 "ECO: no cell [dict get $point instance] for the changed point [dict get $point point]"
    }
    dict set anchor [dict get $point point] [inst_point $inst]
}
# Weigh each input's driver by its arrival at the slow corner, halving
# the weight for every 25 ps that it comes before the latest input, so
# that the logic stands beside its late inputs
proc late_centre {name} {
    set inputs {}
    foreach input [cone_inputs $name] {
        set net [$::block findNet [lindex [dict get $::cut $input] 0]]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lappend inputs [list [driver_point $net] $arrival]
    }
    if {![llength $inputs]} {
        return ""
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $inputs {lindex $entry 1}]]
    set weight_sum 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $inputs {
        lassign $entry place arrival
        set weight [expr {2.0 ** (($arrival - $latest) / 25.0)}]
        set weight_sum [expr {$weight_sum + $weight}]
        set sum_x [expr {$sum_x + $weight * [lindex $place 0]}]
        set sum_y [expr {$sum_y + $weight * [lindex $place 1]}]
    }
    return [list [expr {round($sum_x / $weight_sum)}] [expr {round($sum_y / $weight_sum)}]]
}

foreach cone $cones {
    lassign $cone type name members
    if {$type ne "register"} {
        continue
    }
    set centre [late_centre $name]
    set points {}
    if {$centre ne ""} {
        lappend points $centre
    }
    foreach register $members {
        dict for {output owner} $register_output {
            if {$owner ne [dict get $register name]} {
                continue
            }
            dict for {cell entry} $cells {
                if {$output in [dict values [dict get $entry pins]]} {
                    set reader [dict get $cone_of $cell]
                    if {[dict exists $anchor $reader]} {
                        lappend points [dict get $anchor $reader]
                    }
                }
            }
        }
    }
    dict set anchor $name [centre_of $points]
    foreach register $members {
        dict set anchor [dict get $register name] [dict get $anchor $name]
    }
}

# Take spares for each cone from the one or two islands nearest it that
# hold what it needs, its register's island first
proc cone_needs {cone} {
    set needs [dict create]
    dict for {name owner} $::cone_of {
        if {$owner eq $cone} {
            dict incr needs [dict get $::cells $name kind]
        }
    }
    return $needs
}
proc free_count {islands kind} {
    set count 0
    foreach island $islands {
        if {[dict exists $::free $island $kind]} {
            incr count [llength [dict get $::free $island $kind]]
        }
    }
    return $count
}
proc covers {islands needs} {
    dict for {kind count} $needs {
        if {[free_count $islands $kind] < $count} {
            return 0
        }
    }
    return 1
}
proc take_from {islands kind} {
    foreach island $islands {
        if {[dict exists $::free $island $kind] && [llength [dict get $::free $island $kind]]} {
            set spares [dict get $::free $island $kind]
            dict set ::free $island $kind [lrange $spares 1 end]
            return [lindex $spares 0]
        }
    }
    error "ECO: no spare $kind left in $islands"
}
proc ranked_islands {point {clock ""}} {
    set ranked {}
    dict for {island place} $::island_place {
        if {$clock ne "" && [island_clock $island] ne $clock} {
            continue
        }
        lappend ranked [list $island [distance $place $point]]
    }
    return [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}]
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
# Rewire a pin. Spares are kept from repair by dont_touch, which also
# bars any edit, so it is lifted for the edit and set again after it.
proc connect_pin {pin net} {
    set inst [$pin getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch [$pin getNet]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
    touch $net
    $inst setDoNotTouch $kept
}
proc disconnect_pin {pin} {
    set inst [$pin getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch [$pin getNet]
    $pin disconnect
    $inst setDoNotTouch $kept
}

global_route -start_incremental

set used [dict create]
set patch_nets [dict create]
set cone_islands [dict create]
set cone_pool [dict create]
set register_flop [dict create]
foreach cone $cones {
    lassign $cone type name output
    set point [dict get $anchor $name]
    if {$point eq ""} {
        utl::error FLW 973 "ECO: no place for the cone of $name"
    }
    set needs [cone_needs $name]
    set first ""
    if {$type eq "register"} {
        set members [lindex $cone 2]
        set clock [dict get [lindex $members 0] clock_port]
        foreach island [ranked_islands $point $clock] {
            if {[free_count [list $island] flop] >= [llength $members]} {
                set first $island
                break
            }
        }
        if {$first eq ""} {
            utl::error FLW 974 "ECO: no island with [llength $members] spare flops left on $clock for $name"
        }
    }
    set ranked [ranked_islands $point]
    set pairs {}
    if {$first ne ""} {
        lappend pairs [list $first]
        foreach island $ranked {
            if {$island ne $first} {
                lappend pairs [list $first $island]
            }
        }
    } else {
        foreach island $ranked {
            lappend pairs [list $island]
        }
        for {set a 0} {$a < [llength $ranked]} {incr a} {
            for {set b [expr {$a + 1}]} {$b < [llength $ranked]} {incr b} {
                lappend pairs [list [lindex $ranked $a] [lindex $ranked $b]]
            }
        }
        set pairs [lsort -command [list apply {{point a b} {
            set da [tcl::mathfunc::max {*}[lmap island $a {distance [dict get $::island_place $island] $point}]]
            set db [tcl::mathfunc::max {*}[lmap island $b {distance [dict get $::island_place $island] $point}]]
            expr {$da < $db ? -1 : ($da > $db ? 1 : [llength $a] - [llength $b])}
        }} $point] $pairs]
    }
    set islands ""
    foreach pair $pairs {
        if {[covers $pair $needs]} {
            set islands $pair
            break
        }
    }
    if {$islands eq ""} {
        utl::error FLW 975 "ECO: no one or two islands hold the cone of $name ($needs)"
    }
    dict set cone_islands $name $islands
    # Set the cone's spares aside now, its first island's first, so that
    # a later cone can't take them from an island that both use
    dict for {kind count} $needs {
        set picked {}
        for {set i 0} {$i < $count} {incr i} {
            lappend picked [take_from $islands $kind]
        }
        dict set cone_pool $name $kind $picked
    }
    if {$type eq "register"} {
        foreach register [lindex $cone 2] {
            set flop [take_from [list $first] flop]
            dict set register_flop [dict get $register name] $flop
            dict set used [$flop getName] [list flop [dict get $register name]]
            dict for {pin net_name} [dict get $register outputs] {
                dict set patch_nets $net_name [[$flop findITerm $pin] getNet]
            }
        }
    }
    puts [format "ECO: cone of %s at %s: %s from %s" $name [um_point $point] [dict get $needs] \
        [join [lmap island $islands {format "%s, %.1f um away" $island [expr {[distance [dict get $island_place $island] $point] / double($dbu)}]}] { and }]]
}

# Give each patch net its routed net: a cut net takes the candidate whose
# driver lies nearest the cone that reads it
proc patch_net {name cone} {
    if {[dict exists $::patch_nets $name]} {
        return [dict get $::patch_nets $name]
    }
    if {[dict exists $::cut $name]} {
        set point [dict get $::anchor $cone]
        set best ""
        set best_distance 1e30
        foreach candidate [dict get $::cut $name] {
            set net [$::block findNet $candidate]
            if {$net eq "NULL"} {
                continue
            }
            set place [driver_point $net]
            set here [expr {$place eq "" ? 1e29 : [distance $place $point]}]
            if {$here < $best_distance} {
                set best_distance $here
                set best $net
            }
        }
        if {$best eq ""} {
            utl::error FLW 976 "ECO: no routed net for the cut $name"
        }
        set net $best
    } elseif {[dict exists $::driven_by $name]} {
        set net [odb::dbNet_create $::block "eco_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    } else {
        utl::error FLW 977 "ECO: patch net $name is neither cut nor driven by the patch"
    }
    dict set ::patch_nets $name $net
    return $net
}

# Levels of the patch cells, counted from the cone's output, so that the
# cells nearest a register take the spares of its island. A kind that
# runs out in the first island goes on in the second, so a path can cross
# between the two islands more than once (the rehearsal's did, 14 to 13
# to 14). Holding each path to one crossing put the write strobe's gate
# in the island farther from its driver there, and the worst slack fell
# from -1.2 to -24.7 ps, so the stage keeps this order.
set level [dict create]
set front {}
foreach cone $cones {
    lassign $cone type name output
    if {$type eq "register"} {
        foreach register $output {
            lappend front [dict get $register d]
        }
    } else {
        lappend front $output
    }
}
set depth 0
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {![dict exists $driven_by $net]} {
            continue
        }
        set cell [dict get $driven_by $net]
        if {[dict exists $level $cell]} {
            continue
        }
        dict set level $cell $depth
        dict for {pin input} [dict get $cells $cell pins] {
            if {$pin ne "Y"} {
                lappend next $input
            }
        }
    }
    set front $next
    incr depth
}
set ordered [lsort -integer -index 1 [lmap {name value} $level {list $name $value}]]

# Wire each patch cell on a spare of its kind in its cone's islands
foreach entry $ordered {
    set cell [dict get $cells [lindex $entry 0]]
    set name [dict get $cell name]
    set cone [dict get $cone_of $name]
    set pool [dict get $cone_pool $cone [dict get $cell kind]]
    set spare [lindex $pool 0]
    dict set cone_pool $cone [dict get $cell kind] [lrange $pool 1 end]
    dict set used [$spare getName] [list [dict get $cell kind] $name]
    dict for {pin net_name} [dict get $cell pins] {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 978 "ECO: [$spare getName] has no pin $pin"
        }
        connect_pin $iterm [patch_net $net_name $cone]
    }
}

# Feed the new registers from their cones
foreach register [dict get $::patch new_registers] {
    set flop [dict get $register_flop [dict get $register name]]
    connect_pin [$flop findITerm D] [patch_net [dict get $register d] [dict get $register name]]
    puts "ECO: register [dict get $register name] on [$flop getName]"
}

# Move each changed point onto its patch output
foreach point [dict get $::patch changed_points] {
    set inst [$block findInst [dict get $point instance]]
    connect_pin [$inst findITerm [dict get $point pin]] [patch_net [dict get $point new_net] [dict get $point point]]
    puts "ECO: [dict get $point point] moves from [dict get $point old_net] to the patch"
}

# Make the logic that the change leaves dead spare: its outputs are
# disconnected and its inputs tied low at the nearest island. A dead flop
# keeps its clock, scan enable and place in the chain, and only D is tied.
set dead 0
foreach entry [dict get $::patch dead_cells] {
    set name [dict get $entry name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no dead cell $name"
    }
    lassign [inst_point $inst] x y
    set nearest ""
    set nearest_distance 1e30
    dict for {island place} $island_place {
        lassign $place island_x island_y
        set distance [expr {abs($island_x - $x) + abs($island_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $island
            set nearest_distance $distance
        }
    }
    set tie [$block findNet ${nearest}_tie_low]
    if {[[$inst getMaster] isSequential]} {
        connect_pin [$inst findITerm D] $tie
    } else {
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isOutputSignal]} {
                disconnect_pin $pin
            } elseif {[$pin isInputSignal]} {
                connect_pin $pin $tie
            }
        }
    }
    incr dead
}
puts "ECO: [dict size $used] spares taken, $dead dead cells made spare"

# Stop on any change of a cell, its master, place or orientation
proc check_cells {} {
    set changed_cells 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $::before $name] || [dict get $::before $name] ne $now} {
            puts "ECO: cell $name changed"
            incr changed_cells
        }
    }
    if {$changed_cells || [llength [$::block getInsts]] != [dict size $::before]} {
        utl::error FLW 980 "ECO: $changed_cells cells changed, which a metal-only change forbids"
    }
}
check_cells

# Route the changed nets again
# Their old wires go, so that the router draws each of them from its new
# pins. Every other wire stays, though the router may move some of them.
set rerouted [dict create]
proc route_touched {} {
    set cleared 0
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        dict set ::rerouted $name 1
    }
    puts "ECO: [dict size $::touched] nets touched, $cleared wires cleared"
    set ::touched [dict create]
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
    return [list $setup $hold]
}
lassign [route_touched] setup hold

# Put a spare cell of a kind on a net: the driver keeps the net, and the
# loads given move to a new net behind the spare
proc insert_spare {kind island net loads} {
    set spare [take_from [list $island] $kind]
    set output [odb::dbNet_create $::block "eco_[$spare getName]"]
    foreach load $loads {
        connect_pin $load $output
    }
    connect_pin [$spare findITerm A] $net
    connect_pin [$spare findITerm Y] $output
    dict set ::used [$spare getName] [list $kind "repair of [$net getName]"]
    return $spare
}
proc spare_island {inst} {
    set found [island_of $inst]
    return [expr {$found eq "" ? "" : [lindex $found 0]}]
}
proc nearest_island {inst kind} {
    set point [inst_point $inst]
    foreach island [ranked_islands $point] {
        if {[free_count [list $island] $kind] > 0} {
            return $island
        }
    }
    return ""
}

# Take a spare back: its loads return to the net, and it is tied again
proc remove_spare {spare net loads} {
    set island [spare_island $spare]
    set output [[$spare findITerm Y] getNet]
    foreach load $loads {
        connect_pin $load $net
    }
    disconnect_pin [$spare findITerm Y]
    connect_pin [$spare findITerm A] [$::block findNet ${island}_tie_low]
    odb::dbNet_destroy $output
    dict unset ::used [$spare getName]
    set kind [lindex [island_of $spare] 1]
    dict set ::free $island $kind [linsert [dict get $::free $island $kind] 0 $spare]
}

# Setup repair aims above zero: the stage's own timing read the first
# rehearsal's worst path 4.7 ps better than sign-off did (-1.2 against
# -5.9 ps), so the repair rounds go on until the worst slack reaches
# ECO_SETUP_TARGET_PS (10 ps unless given)
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET_PS)] && $::env(ECO_SETUP_TARGET_PS) ne "" ? $::env(ECO_SETUP_TARGET_PS) : 10.0}]
puts "ECO: setup repair aims at a worst slack of $setup_target ps"

set tried [dict create]

# The three repairs run in passes, since a repair can leave another
# path the worst, until a pass raises the worst slack no more. A net,
# pin or cell once tried is not tried again.
for {set pass 1} {$pass <= 3 && $setup < $setup_target} {incr pass} {
    set pass_start $setup
    # Repair setup with spare buffers
    # A small spare gate that drives a wire out of its island on the worst
    # path gets a spare buffer beside it, so that it drives only the buffer.
    # A buffer that does not raise the worst slack is taken back.
    for {set round 1} {$round <= 8 && $setup < $setup_target} {incr round} {
        set candidate ""
        foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max $setup_target] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set name [get_full_name $pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [$block findInst [file dirname $name]]
                if {$inst eq "NULL" || ![dict exists $used [$inst getName]] || [lindex [dict get $used [$inst getName]] 0] in {buf hold flop}} {
                    continue
                }
                set island [spare_island $inst]
                set net [[$inst findITerm [file tail $name]] getNet]
                set far {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [spare_island [$load getInst]] ne $island} {
                        lappend far $load
                    }
                }
                if {[llength $far] == 0 || [free_count [list $island] buf] == 0 || [dict exists $tried [$net getName]]} {
                    continue
                }
                set candidate [list $inst $island $net]
                break
            }
            if {$candidate ne ""} {
                break
            }
        }
        if {$candidate eq ""} {
            break
        }
        lassign $candidate inst island net
        dict set tried [$net getName] 1
        global_route -start_incremental
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        set buffer [insert_spare buf $island $net $loads]
        lassign [route_touched] new_setup new_hold
        if {$new_setup > $setup && $new_hold >= min($hold, 0)} {
            puts "ECO: setup round $round: [$buffer getName] drives the loads of [$inst getName], worst setup slack $setup to $new_setup ps"
            set setup $new_setup
            set hold $new_hold
        } else {
            puts "ECO: setup round $round: a buffer on [$net getName] gives $new_setup ps against $setup ps, so it is taken back"
            global_route -start_incremental
            remove_spare $buffer $net $loads
            lassign [route_touched] setup hold
        }
    }

    # Repair setup on the cut: where the worst path leaves a function cell
    # on a net that also feeds patch cells in an island, a spare buffer from
    # the island nearest that cell takes the patch's loads, so that the
    # function cell no longer drives the long wire to the islands. A buffer
    # that does not raise the worst slack is taken back.
    for {set round 1} {$round <= 4 && $setup < $setup_target} {incr round} {
        set candidate ""
        foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max $setup_target] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set name [get_full_name $pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [$block findInst [file dirname $name]]
                if {$inst eq "NULL" || [island_of $inst] ne "" || [[$inst getMaster] isSequential]} {
                    continue
                }
                set net [[$inst findITerm [file tail $name]] getNet]
                if {$net eq "NULL" || [dict exists $tried [$net getName]]} {
                    continue
                }
                set patch_loads {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [dict exists $used [[$load getInst] getName]]} {
                        lappend patch_loads $load
                    }
                }
                set island [nearest_island $inst buf]
                if {[llength $patch_loads] == 0 || $island eq ""} {
                    continue
                }
                set candidate [list $inst $island $net $patch_loads]
                break
            }
            if {$candidate ne ""} {
                break
            }
        }
        if {$candidate eq ""} {
            break
        }
        lassign $candidate inst island net loads
        dict set tried [$net getName] 1
        global_route -start_incremental
        set buffer [insert_spare buf $island $net $loads]
        lassign [route_touched] new_setup new_hold
        if {$new_setup > $setup && $new_hold >= min($hold, 0)} {
            puts "ECO: cut round $round: [$buffer getName] takes the patch's loads of [$net getName] from [$inst getName], worst setup slack $setup to $new_setup ps"
            set setup $new_setup
            set hold $new_hold
        } else {
            puts "ECO: cut round $round: a buffer on the patch's loads of [$net getName] gives $new_setup ps against $setup ps, so it is taken back"
            global_route -start_incremental
            remove_spare $buffer $net $loads
            lassign [route_touched] setup hold
        }
    }

    # Swap two inputs of a spare gate on the worst path that play the same
    # part in its function (A and B of a NAND2 or NOR2, A1 and A2 or B1 and
    # B2 of an AOI22 or OAI22), so that the late signal takes the other pin,
    # whose arc may be the faster. A swap that does not raise the worst slack
    # is taken back.
    set swap_partner [dict create A B B A A1 A2 A2 A1 B1 B2 B2 B1]
    proc swap_inputs {inst pin other} {
        set a [[$inst findITerm $pin] getNet]
        set b [[$inst findITerm $other] getNet]
        connect_pin [$inst findITerm $pin] $b
        connect_pin [$inst findITerm $other] $a
    }
    for {set round 1} {$round <= 6 && $setup < $setup_target} {incr round} {
        set candidate ""
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -slack_max $setup_target] 0]
        if {$path eq ""} {
            break
        }
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            set inst [$block findInst [file dirname $name]]
            set pin [file tail $name]
            if {$inst ne "NULL" && [dict exists $used [$inst getName]]
                && [lindex [dict get $used [$inst getName]] 0] in {nand2 nor2 aoi22 oai22}
                && [dict exists $swap_partner $pin] && ![dict exists $tried [$inst getName]/$pin]} {
                set candidate [list $inst $pin [dict get $swap_partner $pin]]
            }
        }
        if {$candidate eq ""} {
            break
        }
        lassign $candidate inst pin other
        dict set tried [$inst getName]/$pin 1
        dict set tried [$inst getName]/$other 1
        global_route -start_incremental
        swap_inputs $inst $pin $other
        lassign [route_touched] new_setup new_hold
        if {$new_setup > $setup && $new_hold >= min($hold, 0)} {
            puts "ECO: setup swap $round: $pin and $other of [$inst getName] swapped, worst setup slack $setup to $new_setup ps"
            set setup $new_setup
            set hold $new_hold
        } else {
            puts "ECO: setup swap $round: swapping $pin and $other of [$inst getName] gives $new_setup ps against $setup ps, so it is taken back"
            global_route -start_incremental
            swap_inputs $inst $pin $other
            lassign [route_touched] setup hold
        }
    }

    puts [format "ECO: repair pass %d: worst setup slack %.1f to %.1f ps" $pass $pass_start $setup]
    if {$setup <= $pass_start} {
        break
    }
}

# Repair hold with spare hold buffers, one in front of each failing
# endpoint from the island nearest it
for {set round 1} {$round <= 2 && $hold < 0} {incr round} {
    global_route -start_incremental
    set delayed 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
        set pin [get_property $path endpoint]
        set inst [$block findInst [file dirname [get_full_name $pin]]]
        set iterm [$inst findITerm [file tail [get_full_name $pin]]]
        set island [nearest_island $inst hold]
        if {$island eq ""} {
            utl::error FLW 979 "ECO: no spare hold buffer left for [get_full_name $pin]"
        }
        set buffer [insert_spare hold $island [$iterm getNet] [list $iterm]]
        puts "ECO: hold round $round: [$buffer getName] in front of [get_full_name $pin]"
        incr delayed
    }
    lassign [route_touched] setup hold
    if {$delayed == 0} {
        break
    }
}
puts "ECO: [dict size $rerouted] nets routed anew"
check_cells

# Report the spares taken, with the wire on their pins
dict for {name entry} $used {
    lassign $entry kind role
    set inst [$block findInst $name]
    set length 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            incr length [[$net getWire] getLength]
        }
    }
    puts [format "ECO: spare %-22s %-6s for %-40s %7.1f um of wire on its nets" $name $kind $role [expr {$length / double($dbu)}]]
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            report_checks -through [get_pins $name/[[$pin getMTerm] getName]] -path_delay min_max -format end
        }
    }
}

write_db $::env(ECO_OUTPUT)
