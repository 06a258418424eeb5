# Kamet-NTL flow settings of the 1.30 GHz grade

# Power grid
# No supply stacks over the SRAMs' read data pins, where the read path runs
# east and west on M6 (flow/sram_stacks.tcl)
export POST_PDN_TCL       = $(FLOW_DIR)/sram_stacks.tcl
export SRAM_STACK_FREE_UM = 18.4
