# Kamet-NTL flow settings of release 2.2, release 2.1 with spare cells for
# metal-only ECOs (on top of the settings of releases 2.0 and 2.1)

# Spare cells
# Islands of 16 cells are made after global placement, ahead of the scan
# chains (flow/spare_cells.tcl). The grade table gives the island count:
# one in each of the five fences, with its flops on the fence's clock, the
# cover islands where the function cells lie farthest from an island, and
# the rest where the function cells of the middle band and the centre are
# densest. Release 2.2 has 39 islands of 624 cells, 1% of release 2.1's
# 62,531 placed cells, 6 of them cover islands. Without the 6, a cell lay up
# to 42.6 um from an island at global placement, and with them 25.5 um.
export SPARE_CELLS          = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_place.tcl
export SPARE_ISLANDS        = $(GRADE_SPARE_ISLANDS)
export SPARE_COVER_ISLANDS  = $(GRADE_SPARE_COVER_ISLANDS)
export SPARE_FENCE_CLEARANCE_UM = 2
# Islands in the middle band keep the SRAM rows' halo from the SRAMs
export SPARE_BAND_MARGIN_UM = 1.0
export SPARE_ISLAND_ROWS    = 4
export SPARE_ISLAND_CELLS   = inv:INVx2_ASAP7_75t_R:2 buf:BUFx2_ASAP7_75t_R:2 hold:HB1xp67_ASAP7_75t_R:1 \
  nand2:NAND2x1_ASAP7_75t_R:2 nor2:NOR2x1_ASAP7_75t_R:2 aoi22:AOI22x1_ASAP7_75t_R:1 \
  oai22:OAI22x1_ASAP7_75t_R:1 xor2:XOR2x2_ASAP7_75t_R:1 flop:SDFHx1_ASAP7_75t_R:2 \
  tiehi:TIEHIx1_ASAP7_75t_R:1 tielo:TIELOx1_ASAP7_75t_R:1
export SPARE_CLOCK          = clk_core
export SPARE_FENCE_CLOCKS   = u_capture0 rx_fclk0 u_capture1 rx_fclk1 u_lane_transmit.u_launch0 tx_clk \
  u_lane_transmit.u_launch1 tx_clk u_reg_port hk_clk
