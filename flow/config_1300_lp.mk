# Kamet-NTL flow settings of release 2.1, the 1.30 GHz grade with a clock
# gate for each SRAM (on top of the grade's settings)

# Clock tree
# Feed buffer, gate and SRAM clock buffer are three stages, so each gate
# starts three levels above a register leaf net, and then moves to the tap
# within the radius and up to the highest level whose arrival matches the
# registers' mean best (flow/post_cts.tcl)
export SRAM_GATE_FEED_BUFFER = BUFx4f_ASAP7_75t_SL
export SRAM_GATE_LEVELS      = 3
export SRAM_GATE_MAX_LEVELS  = 5
export SRAM_GATE_RADIUS_UM   = 100
export SRAM_GATE_ROUNDS      = 4

# Power grid
# Only the SRAMs that the read path crosses on its way to the centre lose
# their supply stacks over the read data (flow/sram_stacks.tcl): the three
# on each side of the centre in each row, 12 of 40, whose near side lies
# within 100 um of the die's middle. With the nearest one or two on each
# side, global routing ended 1 and 3 gcell edges over the reserve at the
# north row's top edge, at x 197 um.
export SRAM_STACK_FREE_NEAR_UM = 100
