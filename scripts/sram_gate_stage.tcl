# Figures of the SRAM clock stage: slew and arrival at the SRAM clock pins
# against the registers', slack at the SRAM inputs, and the clock gates'
# enable checks, at the corner whose libraries are given. It reports and
# judges nothing: the sign-off's slack and electrical checks and the
# project's insertion check judge these pins.

source [file join [file dirname [info script]] timing_setup.tcl]
set corner $::env(CHECK_CORNER)

proc slew_max {pin} {
    return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
proc worst_slack {kind pins} {
    set path [lindex [find_timing_paths -path_delay $kind -to $pins -group_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property $path slack]
}

# SRAM clock pins, inputs and clock gates
set block [ord::get_db_block]
set clock_pins {}
set input_pins {}
set gate_enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        lappend clock_pins [get_pins [$inst getName]/clk]
        foreach name {ce_in we_in addr_in* wd_in*} {
            lappend input_pins {*}[get_pins [$inst getName]/$name]
        }
    } elseif {[string match ICG* $master] && [string match *g_clock_gate.u_clock_gate.* [$inst getName]]} {
        lappend gate_enables [get_pins [$inst getName]/ENA]
    }
}
puts [format "gate stage: %d SRAM clock pins, %d SRAM input pins, %d SRAM clock gates" \
    [llength $clock_pins] [llength $input_pins] [llength $gate_enables]]

# Arrival of clk_core at its register clock pins
set register_arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set sta_pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $sta_pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "clk_core"} {
        continue
    }
    lappend register_arrivals [get_property $sta_pin arrival_max_rise]
}
set register_count [llength $register_arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / $register_count}]
puts [format "FIGURE gate_stage.%s.register_arrival_ps  mean %.1f  min %.1f  max %.1f  (%d registers)" $corner \
    $register_mean [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $register_count]

set sram_arrivals {}
set sram_slews {}
foreach pin $clock_pins {
    lappend sram_arrivals [get_property $pin arrival_max_rise]
    lappend sram_slews [slew_max $pin]
}
set sram_mean [expr {[tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}]
puts [format "FIGURE gate_stage.%s.sram_arrival_ps  mean %.1f  min %.1f  max %.1f  (mean %+.1f against the registers')" $corner \
    $sram_mean [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] [expr {$sram_mean - $register_mean}]]
puts [format "FIGURE gate_stage.%s.sram_clock_slew_ps  max %.1f  min %.1f" $corner \
    [tcl::mathfunc::max {*}$sram_slews] [tcl::mathfunc::min {*}$sram_slews]]

# Slack into the SRAMs and at the gate enables
foreach {label kind pins} [list sram_input_setup max $input_pins sram_input_hold min $input_pins \
        gate_enable_setup max $gate_enables gate_enable_hold min $gate_enables] {
    if {[llength $pins] == 0} {
        puts "FIGURE gate_stage.$corner.${label}_ps  none (no such pins)"
        continue
    }
    set slack [worst_slack $kind $pins]
    if {$slack eq ""} {
        puts "FIGURE gate_stage.$corner.${label}_ps  untimed"
    } else {
        puts [format "FIGURE gate_stage.%s.%s_ps  %.1f" $corner $label $slack]
    }
}
