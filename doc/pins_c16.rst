Pin order, 16-CPort derivative
==============================

.. This page is written by scripts/write_pins.tcl from the placed layout
   (make GRADE=c16 pins-doc). Edit the pin plan in flow/pins.tcl, not this page.

Kamet-NTL is a strip of 444.582 x 111.240 um with its pins on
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

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 10 10

   * - Port
     - x from (um)
     - x to (um)
     - Layer
     - Direction
   * - ``utp_tx_valid``
     - 195.804
     - 195.804
     - M5
     - input
   * - ``utp_tx_ready``
     - 196.092
     - 196.092
     - M5
     - output
   * - ``utp_tx_last``
     - 196.380
     - 196.380
     - M5
     - input
   * - ``utp_tx_bytes[0:2]``
     - 196.668
     - 197.244
     - M5
     - input
   * - ``utp_tx_cport[0:4]``
     - 197.532
     - 198.684
     - M5
     - input
   * - ``utp_tx_data[0:63]``
     - 198.972
     - 217.116
     - M5
     - input
   * - ``utp_tx_room[0:15]``
     - 217.404
     - 221.724
     - M5
     - output
   * - ``rst_core_n``
     - 222.012
     - 222.012
     - M5
     - input
   * - ``clk_core``
     - 222.300
     - 222.300
     - M5
     - input
   * - ``utp_link_reset_req``
     - 222.588
     - 222.588
     - M5
     - output
   * - ``utp_link_reset_ack``
     - 222.876
     - 222.876
     - M5
     - input
   * - ``utp_rx_valid``
     - 223.164
     - 223.164
     - M5
     - output
   * - ``utp_rx_ready``
     - 223.452
     - 223.452
     - M5
     - input
   * - ``utp_rx_last``
     - 223.740
     - 223.740
     - M5
     - output
   * - ``utp_rx_bytes[0:2]``
     - 224.028
     - 224.604
     - M5
     - output
   * - ``utp_rx_cport[0:4]``
     - 224.892
     - 226.044
     - M5
     - output
   * - ``utp_rx_data[0:63]``
     - 226.332
     - 244.476
     - M5
     - output

South edge: data-link partition
-------------------------------

Each lane takes a quarter of the centre, from west to east receive lane 0,
receive lane 1, transmit lane 0 and transmit lane 1. A lane clock stands
amid its data bits, and tx_clk stands between the two transmit lanes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 10 10

   * - Port
     - x from (um)
     - x to (um)
     - Layer
     - Direction
   * - ``rst_rx0_n``
     - 194.700
     - 194.700
     - M5
     - input
   * - ``rx0_ctrl[0:1]``
     - 194.988
     - 195.276
     - M5
     - input
   * - ``rx0_data[0:7]``
     - 195.564
     - 197.580
     - M5
     - input
   * - ``rx_fclk0``
     - 197.868
     - 197.868
     - M5
     - input
   * - ``rx0_data[8:15]``
     - 198.156
     - 200.172
     - M5
     - input
   * - ``rst_rx1_n``
     - 210.972
     - 210.972
     - M5
     - input
   * - ``rx1_ctrl[0:1]``
     - 211.260
     - 211.548
     - M5
     - input
   * - ``rx1_data[0:7]``
     - 211.836
     - 213.852
     - M5
     - input
   * - ``rx_fclk1``
     - 214.140
     - 214.140
     - M5
     - input
   * - ``rx1_data[8:15]``
     - 214.428
     - 216.444
     - M5
     - input
   * - ``tx0_ctrl[0:1]``
     - 227.580
     - 227.868
     - M5
     - output
   * - ``tx0_data[0:7]``
     - 228.156
     - 230.172
     - M5
     - output
   * - ``tx_fclk0``
     - 230.460
     - 230.460
     - M5
     - output
   * - ``tx0_data[8:15]``
     - 230.748
     - 232.764
     - M5
     - output
   * - ``tx_clk``
     - 238.572
     - 238.572
     - M5
     - input
   * - ``rst_tx_n``
     - 238.860
     - 238.860
     - M5
     - input
   * - ``tx1_ctrl[0:1]``
     - 243.852
     - 244.140
     - M5
     - output
   * - ``tx1_data[0:7]``
     - 244.428
     - 246.444
     - M5
     - output
   * - ``tx_fclk1``
     - 246.732
     - 246.732
     - M5
     - output
   * - ``tx1_data[8:15]``
     - 247.020
     - 249.036
     - M5
     - output

West edge: register port and scan
---------------------------------

These pins lie across the middle band between the SRAM rows.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 10 10

   * - Port
     - y from (um)
     - y to (um)
     - Layer
     - Direction
   * - ``scan_en``
     - 45.660
     - 45.660
     - M4
     - input
   * - ``scan_in[0]``
     - 45.852
     - 45.852
     - M4
     - input
   * - ``scan_out[0]``
     - 46.044
     - 46.044
     - M4
     - output
   * - ``scan_in[1]``
     - 46.236
     - 46.236
     - M4
     - input
   * - ``scan_out[1]``
     - 46.428
     - 46.428
     - M4
     - output
   * - ``scan_in[2]``
     - 46.620
     - 46.620
     - M4
     - input
   * - ``scan_out[2]``
     - 46.812
     - 46.812
     - M4
     - output
   * - ``scan_in[3]``
     - 47.004
     - 47.004
     - M4
     - input
   * - ``scan_out[3]``
     - 47.196
     - 47.196
     - M4
     - output
   * - ``scan_in[4]``
     - 47.388
     - 47.388
     - M4
     - input
   * - ``scan_out[4]``
     - 47.580
     - 47.580
     - M4
     - output
   * - ``scan_in[5]``
     - 47.772
     - 47.772
     - M4
     - input
   * - ``scan_out[5]``
     - 47.964
     - 47.964
     - M4
     - output
   * - ``scan_in[6]``
     - 48.156
     - 48.156
     - M4
     - input
   * - ``scan_out[6]``
     - 48.348
     - 48.348
     - M4
     - output
   * - ``scan_in[7]``
     - 48.540
     - 48.540
     - M4
     - input
   * - ``scan_out[7]``
     - 48.732
     - 48.732
     - M4
     - output
   * - ``scan_in[8]``
     - 48.924
     - 48.924
     - M4
     - input
   * - ``scan_out[8]``
     - 49.116
     - 49.116
     - M4
     - output
   * - ``scan_in[9]``
     - 49.308
     - 49.308
     - M4
     - input
   * - ``scan_out[9]``
     - 49.500
     - 49.500
     - M4
     - output
   * - ``scan_in[10]``
     - 49.692
     - 49.692
     - M4
     - input
   * - ``scan_out[10]``
     - 49.884
     - 49.884
     - M4
     - output
   * - ``scan_in[11]``
     - 50.076
     - 50.076
     - M4
     - input
   * - ``scan_out[11]``
     - 50.268
     - 50.268
     - M4
     - output
   * - ``rst_hk_n``
     - 50.460
     - 50.460
     - M4
     - input
   * - ``hk_clk``
     - 50.652
     - 50.652
     - M4
     - input
   * - ``reg_req``
     - 50.844
     - 50.844
     - M4
     - input
   * - ``reg_write``
     - 51.036
     - 51.036
     - M4
     - input
   * - ``reg_addr[0:9]``
     - 51.228
     - 52.956
     - M4
     - input
   * - ``reg_wdata[0:31]``
     - 53.148
     - 59.100
     - M4
     - input
   * - ``reg_ack``
     - 59.292
     - 59.292
     - M4
     - output
   * - ``reg_rdata[0:31]``
     - 59.484
     - 65.436
     - M4
     - output
