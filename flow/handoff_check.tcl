# Hand-off view checks

set handoff_dir $::env(HANDOFF_DIR)
set failures {}

# Give a box of the LEF in microns, as the DEF's straps are given
proc rect_um {box} {
    global units
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $units}]}]
}

# Read the outline, the pins, the supply straps and the layers of the
# signal wires from the final DEF
puts "check: final DEF"
set stream [open $::env(HANDOFF_DEF)]
set section ""
set def_signal_pins 0
set def_supply_pins 0
set def_straps {}
set def_wire_layers {}
while {[gets $stream line] >= 0} {
    if {[regexp {^(PINS|SPECIALNETS|NETS) \d+ ;} $line -> section]} {
        continue
    }
    if {[regexp {^END (PINS|SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
            continue
        }
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set def_width [expr {double($x1 - $x0) / $def_units}]
            set def_height [expr {double($y1 - $y0) / $def_units}]
        }
    } elseif {$section eq "PINS"} {
        if {[regexp {^\s*- \S+ .*\+ USE (\w+)} $line -> use]} {
            if {$use in {POWER GROUND}} {
                incr def_supply_pins
            } else {
                incr def_signal_pins
            }
        }
    } elseif {$section eq "SPECIALNETS"} {
        regexp {^\s*- (\S+)} $line -> special_net
        if {[regexp {(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> layer width x0 y0 x1 y1]} {
            # Stripes are paths along their centre line, without extension
            set half [expr {$width / 2.0}]
            set x1 [expr {$x1 eq "*" ? $x0 : $x1}]
            set y1 [expr {$y1 eq "*" ? $y0 : $y1}]
            if {$x0 == $x1} {
                set rect [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
            } else {
                set rect [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
            }
            dict lappend def_straps "$layer $special_net" [lmap value $rect {format %.3f [expr {double($value) / $def_units}]}]
        }
    } elseif {[regexp {(?:ROUTED|NEW|FIXED|COVER) (\S+) \(} $line -> layer]} {
        dict set def_wire_layers $layer 1
    }
}
close $stream
set def_wire_layers [lsort [dict keys $def_wire_layers]]
puts "check: DEF die $def_width x $def_height um, $def_signal_pins signal and $def_supply_pins supply pins"
puts "check: DEF signal wires on [join $def_wire_layers { }]"

# Read the abstract back and compare
puts "check: abstract LEF"
read_lef $::env(CHECK_TECH_LEF)
read_lef [file join $handoff_dir kamet_ntl.lef]
set master [[ord::get_db] findMaster kamet_ntl]
if {$master eq "NULL"} {
    lappend failures "the LEF has no macro kamet_ntl"
} else {
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    set die_rect [list 0.000 0.000 [format %.3f $width] [format %.3f $height]]

    # Collect the supply pins with their shapes, and count the signal pins
    set supplies {}
    set signal_pins 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_pins
            continue
        }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                dict lappend supplies "[[$box getTechLayer] getName] [$term getName]" [rect_um $box]
            }
        }
        puts "check: LEF supply pin [$term getName], [$term getSigType]"
    }

    # Collect the obstructions by layer
    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [rect_um $box]
    }
    puts "check: LEF size $width x $height um, $signal_pins signal pins"
    if {abs($width - $def_width) > 1e-6 || abs($height - $def_height) > 1e-6} {
        lappend failures "LEF size $width x $height um differs from the DEF die $def_width x $def_height um"
    }
    if {$signal_pins != $def_signal_pins} {
        lappend failures "LEF has $signal_pins signal pins, the DEF $def_signal_pins"
    }

    # The signal layers must be blocked over the whole die
    set whole_layers {}
    dict for {layer rects} $obstructions {
        if {$die_rect in $rects} {
            lappend whole_layers $layer
        }
    }
    puts "check: LEF blocks the whole die on [join $whole_layers { }]"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $whole_layers} {
            lappend failures "LEF leaves $layer open, which carries the block's signal wires"
        }
    }
    foreach layer $def_wire_layers {
        if {$layer ni $whole_layers} {
            lappend failures "the DEF has signal wires on $layer, which the LEF leaves open"
        }
    }

    # Every shape on a layer left open must be one of the DEF's supply straps
    dict for {layer rects} $obstructions {
        if {$layer in $whole_layers} {
            continue
        }
        set straps {}
        dict for {key strap_rects} $def_straps {
            if {[lindex $key 0] eq $layer} {
                lappend straps {*}$strap_rects
            }
        }
        set unknown {}
        foreach rect $rects {
            if {$rect ni $straps} {
                lappend unknown $rect
            }
        }
        puts "check: LEF blocks [llength $rects] shapes on $layer, [llength $unknown] of them no supply strap of the DEF"
        if {[llength $unknown]} {
            lappend failures "LEF blocks $layer with [llength $unknown] shapes that are no supply strap, such as [lindex $unknown 0]"
        }
        if {[llength $straps] != [llength [lsort -unique $rects]]} {
            lappend failures "LEF blocks [llength [lsort -unique $rects]] straps on $layer, the DEF has [llength $straps]"
        }
    }

    # The supply pins must be the straps of their net on the highest strap layer
    set pin_layers [lsort -unique [lmap key [dict keys $supplies] {lindex $key 0}]]
    set strap_layers [lsort -unique [lmap key [dict keys $def_straps] {lindex $key 0}]]
    set top_layer ""
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getName] in $strap_layers} {
            set top_layer [$layer getName]
        }
    }
    foreach net {VDD VSS} {
        set key "$top_layer $net"
        if {![dict exists $supplies $key]} {
            lappend failures "LEF has no supply pin $net on $top_layer"
            continue
        }
        set pin_rects [lsort [dict get $supplies $key]]
        set strap_rects [expr {[dict exists $def_straps $key] ? [lsort [dict get $def_straps $key]] : {}}]
        puts "check: LEF pin $net has [llength $pin_rects] shapes on $top_layer, the DEF [llength $strap_rects] straps"
        if {$pin_rects ne $strap_rects} {
            lappend failures "LEF pin $net on $top_layer differs from the DEF straps ([llength $pin_rects] shapes against [llength $strap_rects])"
        }
    }
    if {[llength $pin_layers] > 1 || ([llength $pin_layers] == 1 && $pin_layers ne $top_layer)} {
        lappend failures "LEF supply pins lie on [join $pin_layers { }], not on $top_layer alone"
    }
}

# The strap table must stand in the integration notes as written
puts "check: supply strap table"
set stream [open [file join $handoff_dir kamet_ntl_supply_straps.txt]]
set strap_rows [lsearch -all -inline -not -regexp [split [string trim [read $stream]] "\n"] {^[= ]+$}]
close $stream
set stream [open $::env(HANDOFF_DOC)]
set doc_lines [lmap line [split [read $stream] "\n"] {string trimright $line}]
close $stream
foreach row $strap_rows {
    puts "check: strap row $row"
    if {$row ni $doc_lines} {
        lappend failures "the integration notes lack the strap row '$row'"
    }
}

# Both mode constraints must read without this machine's files
foreach mode {func scan_shift} {
    set sdc_file [file join $handoff_dir kamet_ntl_$mode.sdc]
    set stream [open $sdc_file]
    set number 0
    set hits 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {(/opt/|/work/|/var/|/tmp/|\$::env|\$env\(|^\s*source\M)} $line -> match]} {
            incr hits
            if {$hits <= 3} {
                lappend failures "kamet_ntl_$mode.sdc line $number needs this machine ($match): [string range $line 0 79]"
            }
        }
    }
    close $stream
    puts "check: kamet_ntl_$mode.sdc has $number lines, $hits of them naming a path, a variable or a sourced file"
}

# Every lane report must be there with a passing verdict
foreach report {rx_spread_lane0 rx_spread_lane1 tx_skew_lane0 tx_skew_lane1} {
    set report_file [file join $handoff_dir kamet_ntl_$report.rpt]
    if {![file exists $report_file]} {
        lappend failures "the lane report kamet_ntl_$report.rpt is missing"
        continue
    }
    set stream [open $report_file]
    set verdict [lsearch -inline -regexp [split [read $stream] "\n"] {^Result: }]
    close $stream
    puts "check: kamet_ntl_$report.rpt $verdict"
    if {![string match "Result: PASS*" $verdict]} {
        lappend failures "kamet_ntl_$report.rpt gives [expr {$verdict eq {} ? {no result} : $verdict}]"
    }
}

# Collect the nets of the netlist, bus ports bit by bit
puts "check: netlist nets"
set netlist_nets {}
set stream [open [file join $handoff_dir kamet_ntl.v]]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> kind high low name]} {
        set name [string map {\\ {}} $name]
        if {$high eq ""} {
            dict set netlist_nets $name 1
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set netlist_nets "$name\[$bit\]" 1
            }
        }
    }
}
close $stream
puts "check: [dict size $netlist_nets] nets in the netlist"

# Count the pins of each net, and note the ports that an assign joins to a net
set stream [open [file join $handoff_dir kamet_ntl.v]]
set text [read $stream]
close $stream
set pin_counts {}
foreach {match net} [regexp -all -inline {\.\w+\(\s*(\\?[^\s()]+)\s*\)} $text] {
    dict incr pin_counts [string map {\\ {}} $net]
}
set aliases {}
foreach {match port net} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict set aliases [string map {\\ {}} $port] [string map {\\ {}} $net]
}
unset text

# Every net of the netlist must have its parasitics in each SPEF
foreach corner $::env(HANDOFF_CORNERS) {
    set spef_file [file join $handoff_dir kamet_ntl_$corner.spef]
    set names {}
    set spef_nets {}
    set stream [open $spef_file]
    set section ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*(NAME_MAP|PORTS)} $line -> section]} {
            continue
        }
        if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
            dict set names $key [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
            set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
            dict set spef_nets $name 1
        }
    }
    close $stream
    # A net with one pin has no wire to extract, and a port that an assign
    # joins to a net is extracted under the name of that net.
    set missing {}
    set single_pin 0
    set joined 0
    foreach net [dict keys $netlist_nets] {
        if {[dict exists $spef_nets $net]} {
            continue
        }
        if {[dict exists $aliases $net] && [dict exists $spef_nets [dict get $aliases $net]]} {
            incr joined
        } elseif {![string match {*\[*} $net] && [dict exists $pin_counts $net] && [dict get $pin_counts $net] == 1} {
            incr single_pin
        } else {
            lappend missing $net
        }
    }
    puts "check: $corner SPEF has [dict size $spef_nets] nets, $joined ports under their assigned net, $single_pin nets of one pin without wire, [llength $missing] nets missing"
    if {[llength $missing]} {
        lappend failures "$corner SPEF lacks [llength $missing] nets of the netlist: [lrange $missing 0 4]"
    }
}

# Read each timing view back in a session of its own
set clock_to_output {}
foreach corner $::env(HANDOFF_CORNERS) {
    puts "check: timing view $corner"
    set ::env(CHECK_CORNER) $corner
    set log [file join $::env(CHECK_DIR) liberty_$corner.log]
    if {[catch {exec {*}$::env(CHECK_RUN) [file join [file dirname [info script]] handoff_liberty.tcl] > $log 2>@1} message]} {
        lappend failures "timing view $corner could not be read back: [lindex [split $message \n] end]"
        continue
    }
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^check: } $line]} {
            continue
        }
        puts $line
        if {[regexp {^check: FAIL (.*)} $line -> failure]} {
            lappend failures $failure
        }
        if {[regexp {^check: clock_to_output (\S+) (\S+) (\S+)} $line -> view clock value]} {
            dict set clock_to_output $clock $view $value
        }
    }
    close $stream
}

# The fast view must launch its outputs before the slow one
dict for {clock values} $clock_to_output {
    if {![dict exists $values SS] || ![dict exists $values FF]} {
        lappend failures "no clock-to-output of $clock at both SS and FF"
        continue
    }
    set slow [dict get $values SS]
    set fast [dict get $values FF]
    puts "check: $clock clock-to-output SS $slow ps, FF $fast ps"
    if {$fast >= $slow} {
        lappend failures "FF clock-to-output of $clock ($fast ps) is not below SS ($slow ps)"
    }
}
if {![dict size $clock_to_output]} {
    lappend failures "no clock-to-output was measured"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check: FAIL $failure"
    }
    exit 1
}
puts "check: hand-off views pass"
