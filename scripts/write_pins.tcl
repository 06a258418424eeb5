# Pin order document

foreach lef $::env(PINS_LEFS) {
    read_lef $lef
}
read_def $::env(PINS_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Collect each pin's edge, position along the edge and layer
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] == [$die yMax]} {
            lappend pins [list north $x $layer [$bterm getName] [$bterm getIoType]]
        } elseif {[$box yMin] == [$die yMin]} {
            lappend pins [list south $x $layer [$bterm getName] [$bterm getIoType]]
        } elseif {[$box xMin] == [$die xMin]} {
            lappend pins [list west $y $layer [$bterm getName] [$bterm getIoType]]
        } else {
            lappend pins [list east $y $layer [$bterm getName] [$bterm getIoType]]
        }
    }
}
puts "pins: [llength $pins] pins read from $::env(PINS_DEF)"

# Join runs of bits of one bus, in order, into one row
proc rows {pins edge} {
    set rows {}
    set run {}
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin side offset layer name direction
        set base $name
        set index ""
        regexp {^(.*)\[(\d+)\]$} $name -> base index
        if {[llength $run] && $index ne "" && [dict get $run base] eq $base && [dict get $run layer] eq $layer
            && abs($index - [dict get $run last]) == 1
            && ([dict get $run step] == 0 || $index - [dict get $run last] == [dict get $run step])} {
            dict set run step [expr {$index - [dict get $run last]}]
            dict set run last $index
            dict set run end $offset
            continue
        }
        if {[llength $run]} {
            lappend rows $run
        }
        set run [dict create base $base first $index last $index step 0 start $offset end $offset \
            layer $layer direction [string tolower $direction]]
    }
    if {[llength $run]} {
        lappend rows $run
    }
    return $rows
}

proc table {rows along} {
    set lines {}
    lappend lines ".. list-table::" "   :header-rows: 1" "   :widths: 30 12 12 10 10" ""
    lappend lines "   * - Port" "     - $along from (um)" "     - $along to (um)" "     - Layer" "     - Direction"
    foreach run $rows {
        set name [dict get $run base]
        if {[dict get $run first] ne ""} {
            if {[dict get $run first] == [dict get $run last]} {
                append name "\[[dict get $run first]\]"
            } else {
                append name "\[[dict get $run first]:[dict get $run last]\]"
            }
        }
        lappend lines "   * - ``$name``" "     - [um [dict get $run start]]" "     - [um [dict get $run end]]" \
            "     - [dict get $run layer]" "     - [dict get $run direction]"
    }
    return [join $lines "\n"]
}

# Write the document
set title $::env(PINS_TITLE)
set rule [string repeat = [string length $title]]
set text [subst {$title
$rule

.. This page is written by scripts/write_pins.tcl from the placed layout
   ($::env(PINS_COMMAND)). Edit the pin plan in flow/pins.tcl, not this page.

Kamet-NTL is a strip of [um [$die dx]] x [um [$die dy]] um with its pins on
three edges. The UTP interface faces the UTP engine on the north edge, the
four lanes face the data-link partition on the south edge, and the register
port and the scan ports sit on the west edge. Each table lists the pins of
one edge in order along it. Positions are pin centres in um from the lower
left corner of the die, and a bus whose bits stand next to each other at an
even pitch takes one row, its bits in the order given.

You can place the pins of the neighbouring partition facing these
positions. Note that the order follows the planned size of the block, and
the positions move when the outline is recomputed from a new netlist.

North edge: UTP engine
----------------------

The core clock and its reset sit at the middle of the centre, with the
transmit interface to the west and the receive interface to the east.

[table [rows $pins north] x]

South edge: data-link partition
-------------------------------

Each lane takes a quarter of the centre, from west to east receive lane 0,
receive lane 1, transmit lane 0 and transmit lane 1. A lane clock stands
amid its data bits, and tx_clk stands between the two transmit lanes.

[table [rows $pins south] x]

West edge: register port and scan
---------------------------------

These pins lie across the middle band between the SRAM rows.

[table [rows $pins west] y]
}]
set handle [open $::env(PINS_DOC) w]
puts -nonewline $handle $text
close $handle
puts "pins: wrote $::env(PINS_DOC)"
