# Before the clock tree

# Take the SRAM clock pins off their nets. The tree builder would give the
# SRAMs a macro tree of their own, clocked well before the registers, so
# they are hung on the register tree once it is built.
# An SRAM behind a clock gate of its own keeps its pin on the gated net,
# and the gate is set aside instead, by its clock pin.
set ::sram_clock_pins {}
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    set gate ""
    foreach driver [[$pin getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
        }
    }
    if {$gate eq ""} {
        lappend ::sram_clock_pins [list $pin [$pin getNet]]
        $pin disconnect
    } else {
        set gate_pin [$gate findITerm CLK]
        lappend ::sram_clock_gates [list $pin $gate [$gate_pin getNet]]
        $gate_pin disconnect
    }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins and [llength $::sram_clock_gates] SRAM clock gates set aside"

# Take the receive capture flops off their lane clocks too. Each lane's
# capture flops get a short branch of their own beside the pins after the
# tree is built, so that the lane clock reaches them with little insertion
# and their inputs need no hold padding, which would spread the lane.
set ::capture_clock_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach {lane pattern} $::env(RX_CAPTURE_FLOPS) {
        if {[string match $pattern [$inst getName]]} {
            set pin [$inst findITerm CLK]
            dict lappend ::capture_clock_pins $lane [list $pin [$pin getNet]]
            $pin disconnect
        }
    }
}
dict for {lane pins} $::capture_clock_pins {
    puts "Clock tree: [llength $pins] capture flop clock pins of $lane set aside"
}
