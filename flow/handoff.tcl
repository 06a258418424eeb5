# Block abstract and netlist

read_db $::env(HANDOFF_ODB)
set output_dir $::env(HANDOFF_DIR)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

# Write the stock abstract, whose outline and signal pins are kept
puts "handoff: stock abstract"
set stock_lef [file join $output_dir ${design}_stock.lef]
write_abstract_lef -bloat_occupied_layers $stock_lef

# Collect the supply straps and via shapes of the special wires by layer
set straps {}
set via_shapes {}
set other_special {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set x [lindex [$box getViaXY] 0]
                set y [lindex [$box getViaXY] 1]
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        dict lappend via_shapes [$layer getName] [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                    }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$supply && [$box getWireShapeType] eq "STRIPE"} {
                dict lappend straps $layer [list [$net getName] [$net getSigType] $rect]
            } else {
                dict set other_special $layer 1
            }
        }
    }
}

# Find the layers that carry anything besides supply straps: signal wires,
# cell and macro shapes, rails and fill
set busy_layers [dict keys $other_special]
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
        if {![$shape isVia]} {
            lappend busy_layers [[$shape getTechLayer] getName]
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach box [$master getObstructions] {
        lappend busy_layers [[$box getTechLayer] getName]
    }
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend busy_layers [[$box getTechLayer] getName]
            }
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend busy_layers [[$box getTechLayer] getName]
        }
    }
}
set busy_layers [lsort -unique $busy_layers]

# Order the routing layers, and take the highest strap-only layer for the pins
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set blocked_layers {}
set strap_layers {}
foreach layer $routing_layers {
    if {$layer in $busy_layers} {
        lappend blocked_layers $layer
    } elseif {[dict exists $straps $layer]} {
        lappend strap_layers $layer
    }
}
if {![llength $strap_layers]} {
    puts "handoff: FAIL no layer carries supply straps alone, so the abstract has no supply pins"
    exit 1
}
set pin_layer [lindex $strap_layers end]
puts "handoff: blocked over the die on [join $blocked_layers { }]"
puts "handoff: supply straps alone on [join $strap_layers { }], pins on $pin_layer"

# Convert database units to microns for the LEF
proc um {value} {
    global units
    return [format %.3f [expr {double($value) / $units}]]
}
proc rect_um {rect} {
    return [join [lmap value $rect {um $value}] " "]
}

# Write each supply net's straps on the pin layer as one port
set pin_text {}
set supply_nets [lsort -unique [lmap entry [dict get $straps $pin_layer] {lindex $entry 0}]]
foreach net $supply_nets {
    set use ""
    set rects {}
    foreach entry [dict get $straps $pin_layer] {
        lassign $entry name use_type rect
        if {$name eq $net} {
            set use $use_type
            lappend rects $rect
        }
    }
    lappend pin_text "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $pin_layer ;"
    foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
        lappend pin_text "        RECT [rect_um $rect] ;"
    }
    lappend pin_text "    END" "  END $net"
    puts "handoff: supply pin $net, $use, [llength $rects] straps on $pin_layer"
}

# Block the busy layers over the die, and on the other strap layers only
# the straps and any via shape that sticks out of them
set obstruction_text [list "  OBS"]
foreach layer $blocked_layers {
    lappend obstruction_text "    LAYER $layer ;" "      RECT [rect_um [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] ;"
}
foreach layer [lrange $strap_layers 0 end-1] {
    set rects [lmap entry [dict get $straps $layer] {lindex $entry 2}]
    set loose {}
    if {[dict exists $via_shapes $layer]} {
        foreach via [dict get $via_shapes $layer] {
            lassign $via x0 y0 x1 y1
            set covered 0
            foreach rect $rects {
                lassign $rect a0 b0 a1 b1
                if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend loose $via
            }
        }
    }
    lappend obstruction_text "    LAYER $layer ;"
    foreach rect [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique [concat $rects $loose]]]] {
        lappend obstruction_text "      RECT [rect_um $rect] ;"
    }
    puts "handoff: $layer blocked on [llength $rects] straps and [llength $loose] via shapes outside them"
}
lappend obstruction_text "  END"

# Replace the stock supply pins and obstructions
set stream [open $stock_lef]
set stock [split [read $stream] "\n"]
close $stream
set lines {}
set section {}
foreach line $stock {
    if {[regexp {^  (PIN \S+|OBS)\s*$} $line]} {
        set section [list $line]
        continue
    }
    if {[llength $section]} {
        lappend section $line
        if {[regexp {^  END\M} $line]} {
            if {![regexp {USE (POWER|GROUND)} [join $section "\n"]] && [lindex $section 0] ne "  OBS"} {
                lappend lines {*}$section
            }
            set section {}
        }
        continue
    }
    if {$line eq "END $design"} {
        lappend lines {*}$pin_text {*}$obstruction_text
    }
    lappend lines $line
}
set stream [open [file join $output_dir $design.lef] w]
puts -nonewline $stream [join $lines "\n"]
close $stream
file delete $stock_lef
puts "handoff: abstract written with supply pins on $pin_layer"

# Tabulate the straps for the chip grid, in microns from the block origin
set rows [list {layer net direction width pitch "first centre" straps span abstract}]
foreach layer $strap_layers {
    set nets {}
    foreach entry [dict get $straps $layer] {
        dict lappend nets [lindex $entry 0] [lindex $entry 2]
    }
    foreach net [lsort [dict keys $nets]] {
        set rects [dict get $nets $net]
        lassign [lindex $rects 0] x0 y0 x1 y1
        set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
        set low [expr {$vertical ? 0 : 1}]
        set high [expr {$low + 2}]
        set widths [lsort -unique [lmap rect $rects {expr {[lindex $rect $high] - [lindex $rect $low]}}]]
        set centres [lsort -integer [lmap rect $rects {expr {([lindex $rect $low] + [lindex $rect $high]) / 2}}]]
        set pitches [lsort -unique [lmap below [lrange $centres 0 end-1] above [lrange $centres 1 end] {expr {$above - $below}}]]
        set span_low [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect [expr {1 - $low}]}]]
        set span_high [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect [expr {3 - $low}]}]]

        # Name a width or pitch that varies, rather than give one of them
        set width mixed
        if {[llength $widths] == 1} {
            set width [um [lindex $widths 0]]
        }
        if {[llength $pitches] == 1} {
            set pitch [um [lindex $pitches 0]]
        } else {
            set pitch [expr {[llength $pitches] ? "mixed" : "single"}]
        }
        if {$width eq "mixed" || $pitch eq "mixed"} {
            puts "handoff: $layer $net straps have widths [join $widths { }] and pitches [join $pitches { }] in database units"
        }
        lappend rows [list $layer $net [expr {$vertical ? "vertical" : "horizontal"}] $width $pitch \
            "[expr {$vertical ? {x} : {y}}] [um [lindex $centres 0]]" [llength $rects] \
            "[um $span_low] to [um $span_high]" [expr {$layer eq $pin_layer ? "pin" : "obstruction"}]]
    }
}

# Write the table in the document's table format
set columns [llength [lindex $rows 0]]
set sizes [lrepeat $columns 0]
foreach row $rows {
    for {set column 0} {$column < $columns} {incr column} {
        lset sizes $column [expr {max([lindex $sizes $column], [string length [lindex $row $column]])}]
    }
}
set border [join [lmap size $sizes {string repeat = $size}] "  "]
set table [list $border]
foreach row $rows {
    lappend table [string trimright [join [lmap value $row size $sizes {format %-${size}s $value}] "  "]]
    if {[llength $table] == 2} {
        lappend table $border
    }
}
lappend table $border
set stream [open [file join $output_dir ${design}_supply_straps.txt] w]
puts $stream [join $table "\n"]
close $stream
foreach line $table {
    puts "handoff: $line"
}

# Write the routed netlist
puts "handoff: netlist"
write_verilog [file join $output_dir $design.v]
puts "handoff: abstract and netlist written to $output_dir"
