# Register outside every unit

# Rename the first stage of the housekeeping reset synchronizer to a top-level
# name, as a hand edit of the netlist might leave it. The path from rst_hk_n
# then matches no class pattern and no unit.
set stage [[ord::get_db_block] findInst {u_reset_sync_hk.stage1$_DFF_P_}]
if {$stage eq "NULL"} {
    error "no instance u_reset_sync_hk.stage1\$_DFF_P_ to rename"
}
$stage rename hk_reset_stage1
puts "classes: u_reset_sync_hk.stage1\$_DFF_P_ renamed to hk_reset_stage1"
