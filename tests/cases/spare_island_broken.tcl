# Spare islands with a missing flop and a used input

# Remove the first spare flop of the u_capture1 fence's island. Spares are
# dont_touch, which the database enforces, so the mark is cleared first.
set block [ord::get_db_block]
set group [$block findGroup fence_u_capture1]
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$group getInsts]] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        set victim $inst
        break
    }
}
puts "spare_cells: removing [$victim getName] from fence_u_capture1"
$victim setDoNotTouch 0
odb::dbInst_destroy $victim

# Hang input A of the first spare NAND2 outside the fences on the output net
# of the nearest logic gate of the function, and leave its own output open.
# Buffers are passed over, since those nearest drive the scan enable tree.
set gate ""
foreach inst [$block getInsts] {
    if {[string match spare_*_nand2_1 [$inst getName]] && [$inst getGroup] eq "NULL" && \
            ($gate eq "" || [$inst getName] < [$gate getName])} {
        set gate $inst
    }
}
lassign [$gate getLocation] gate_x gate_y
set near 1e30
set function_net ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance >= $near} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
            set near $distance
            set function_net [$pin getNet]
        }
    }
}
set input [$gate findITerm A]
$gate setDoNotTouch 0
$input disconnect
$input connect $function_net
$gate setDoNotTouch 1
puts "spare_cells: [$gate getName]/A now on the function net [$function_net getName]"
