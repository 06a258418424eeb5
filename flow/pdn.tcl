# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M8 and M9, M9 as the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Find the SRAM rows, columns and pin channels
source [file join [file dirname [info script]] centre.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lly [expr {[$core yMin] / double($dbu)}]
lassign [centre_box] centre_llx centre_urx band_lly band_ury
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [[$inst getBBox] yMin] > [$core yMin]} {
        lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set columns [lsort -integer -index 0 $columns]
set gaps {}
for {set k 1} {$k < [llength $columns]} {incr k} {
    lappend gaps [list [lindex $columns [expr {$k - 1}] 1] [lindex $columns $k 0]]
}
set centre_gap [lindex [lsort -integer -decreasing -index 2 [lmap gap $gaps {list {*}$gap [expr {[lindex $gap 1] - [lindex $gap 0]}]}]] 0]
set channels {}
set channel_dbu ""
foreach gap $gaps {
    lassign $gap left right
    if {$right > $left && $left != [lindex $centre_gap 0]} {
        lappend channels [list [expr {($left - [$core xMin]) / double($dbu)}] [expr {($right - [$core xMin]) / double($dbu)}]]
        set channel_dbu [expr {$channel_dbu eq "" ? $right - $left : min($channel_dbu, $right - $left)}]
    }
}
set sram_dbu [expr {[lindex $columns 0 1] - [lindex $columns 0 0]}]
set channel_width [expr {$channel_dbu / double($dbu)}]

# Space the M9 pairs at a quarter of the column pair pitch, so that every
# pin channel of a half sees them at the same place. The offset is the first
# from 10.0 um, the 20-CPort grid's, at which a whole VSS and VDD pair lies
# in every pin channel, clear of the SRAM halo on either side, so that
# the rails of every channel reach a strap of each net. The offset gives
# the centre of the first strap of a pair. A strap that stands off the
# halo by less than the M6 and M7 line spacing (0.032 um) loses stacks
# without a message: at 0.002 to 0.006 um the 16-CPort grid got 48 of
# its 78 VSS rail stacks in three channels.
set pair_width 4.8
set strap_width 1.6
set channel_margin [expr {$::env(MACRO_ROWS_HALO_X) + 0.032}]
set m9_pitch [expr {round(1000.0 * (2 * $sram_dbu + $channel_dbu) / $dbu / 4.0) / 1000.0}]
set m9_offset ""
for {set step 0} {$step < round(1000 * $m9_pitch)} {incr step} {
    set offset [expr {fmod(10.0 + $step / 1000.0, $m9_pitch)}]
    set crossed 1
    foreach channel $channels {
        lassign $channel channel_min channel_max
        set first [expr {ceil(($channel_min + $channel_margin + $strap_width / 2 - $offset) / $m9_pitch)}]
        if {$offset + $first * $m9_pitch - $strap_width / 2 + $pair_width > $channel_max - $channel_margin} {
            set crossed 0
            break
        }
    }
    if {$crossed} {
        set m9_offset [expr {round(1000 * $offset) / 1000.0}]
        break
    }
}
if {$m9_offset eq ""} {
    utl::error FLW 941 "No M9 offset puts a strap pair in each of [llength $channels] pin channels"
}
puts [format "Grid: M9 pairs every %.3f um from %.3f um, across %d pin channels of %.3f um or more" \
    $m9_pitch $m9_offset [llength $channels] $channel_width]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset

# M8 ties the M9 straps together in the middle band only. Over the SRAM
# rows it would cut the SRAM stacks off, and in the pin channels it would
# hide the rails beneath it from the M9 stacks. The pairs keep the
# 20-CPort grid's distances from the rows: the lower pair's first strap is
# centred 5.2 um above the south row, and the upper pair's second strap
# ends 2.92 um below the north row. A band too short for two pairs gets one.
set m8_first [expr {$band_lly - $core_lly + 5.2}]
set m8_last [expr {$band_ury - $core_lly - 2.12 - $pair_width}]
if {$m8_last < $m8_first} {
    utl::error FLW 942 [format "The middle band of %.3f um holds no M8 pair" [expr {$band_ury - $band_lly}]]
}
set m8_pitch [expr {round(1000 * ($m8_last - $m8_first)) / 1000.0}]
set m8_offset [expr {round(1000 * $m8_first) / 1000.0}]
if {$m8_pitch < 2 * $pair_width} {
    set m8_count 1
    set m8_offset [expr {round(1000 * ($m8_first + $m8_last) / 2.0) / 1000.0}]
    set m8_pitch $pair_width
} else {
    set m8_count 2
}
puts [format "Grid: %d M8 pairs from %.3f um at %.3f um pitch in a band of %.3f um" \
    $m8_count $m8_offset $m8_pitch [expr {$band_ury - $band_lly}]]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $m8_offset -number_of_straps $m8_count

# Feed the rails under M8 from M5 collectors between the M9 pairs, where
# the 20-CPort grid has them
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m9_pitch -offset [expr {$m9_offset + 6.798}]

# Stack the rails up to every M9 strap of their net. The cut pitches keep
# the V6 and V8 arrays at the spacing that the design rules ask for, and
# six rows keep the M6 pad of each M5 to M8 stack within the 0.64 um that
# M6 allows across its direction.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins run on M4: stack them up to the M9 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch 0.114
