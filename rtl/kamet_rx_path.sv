// Receive path

module kamet_rx_path #(
  parameter int NUM_CPORTS       = 20,
  parameter int CORE_PERIOD_PS   = 847,
  parameter bit SRAM_CLOCK_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_clear,
  input  logic        link_hold,
  input  logic        scan_en,

  // Lane capture buffers
  input  logic        capture0_valid,
  input  logic [15:0] capture0_data,
  input  logic [1:0]  capture0_ctrl,
  input  logic        capture0_mark,
  input  logic        capture0_overflow,
  output logic        capture0_pop,
  input  logic        capture1_valid,
  input  logic [15:0] capture1_data,
  input  logic [1:0]  capture1_ctrl,
  input  logic        capture1_mark,
  input  logic        capture1_overflow,
  output logic        capture1_pop,

  // UTP receive interface
  output logic        utp_rx_valid,
  input  logic        utp_rx_ready,
  output logic [63:0] utp_rx_data,
  output logic [4:0]  utp_rx_cport,
  output logic        utp_rx_last,
  output logic [2:0]  utp_rx_bytes,

  // Configuration
  input  logic [7:0]  own_device,
  input  logic        cport_connected          [NUM_CPORTS],
  input  logic        cport_disconnect_pending [NUM_CPORTS],
  input  logic [7:0]  cport_peer_device        [NUM_CPORTS],
  input  logic [4:0]  cport_peer_cport         [NUM_CPORTS],
  input  logic        cport_disconnect         [NUM_CPORTS],

  // Credit to the transmit path
  output logic        rx_credit_valid,
  output logic [4:0]  rx_credit_cport,
  output logic [8:0]  rx_credit_words,
  output logic        return_egress_valid,
  output logic [4:0]  return_egress_cport,
  output logic [5:0]  return_egress_cost,
  output logic        return_drop_valid,
  output logic [4:0]  return_drop_cport,
  output logic [5:0]  return_drop_cost,

  // Status to the configuration
  output logic        rx_busy                  [NUM_CPORTS],
  output logic [8:0]  buffer_words             [NUM_CPORTS],
  output logic        lanes_aligned,
  output logic        event_rx_dropped,
  output logic        event_credit_error,
  output logic        event_lane_resync
);

  // Merge the two lanes into words
  logic        word_valid;
  logic [1:0]  word_type;
  logic [63:0] word_data;

  kamet_lane_merge #(
    .CORE_PERIOD_PS (CORE_PERIOD_PS)
  ) u_lane_merge (
    .clk               (clk),
    .reset             (reset),
    .link_clear        (link_clear),
    .link_hold         (link_hold),
    .capture0_valid    (capture0_valid),
    .capture0_data     (capture0_data),
    .capture0_ctrl     (capture0_ctrl),
    .capture0_mark     (capture0_mark),
    .capture0_overflow (capture0_overflow),
    .capture0_pop      (capture0_pop),
    .capture1_valid    (capture1_valid),
    .capture1_data     (capture1_data),
    .capture1_ctrl     (capture1_ctrl),
    .capture1_mark     (capture1_mark),
    .capture1_overflow (capture1_overflow),
    .capture1_pop      (capture1_pop),
    .word_valid        (word_valid),
    .word_type         (word_type),
    .word_data         (word_data),
    .resync            (event_lane_resync),
    .lanes_aligned     (lanes_aligned)
  );

  // Check headers and credit words
  logic        push_valid;
  logic        push_descriptor;
  logic        push_last;
  logic [4:0]  push_cport;
  logic [63:0] push_data;

  kamet_header_decode #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_header_decode (
    .clk                (clk),
    .reset              (reset),
    .link_clear         (link_clear),
    .word_valid         (word_valid),
    .word_type          (word_type),
    .word_data          (word_data),
    .resync             (event_lane_resync),
    .own_device         (own_device),
    .cport_connected    (cport_connected),
    .cport_peer_device  (cport_peer_device),
    .cport_peer_cport   (cport_peer_cport),
    .cport_disconnect   (cport_disconnect),
    .buffer_words       (buffer_words),
    .push_valid         (push_valid),
    .push_descriptor    (push_descriptor),
    .push_last          (push_last),
    .push_cport         (push_cport),
    .push_data          (push_data),
    .rx_credit_valid    (rx_credit_valid),
    .rx_credit_cport    (rx_credit_cport),
    .rx_credit_words    (rx_credit_words),
    .return_drop_valid  (return_drop_valid),
    .return_drop_cport  (return_drop_cport),
    .return_drop_cost   (return_drop_cost),
    .event_rx_dropped   (event_rx_dropped),
    .event_credit_error (event_credit_error)
  );

  // Write segments into the reassembly buffers
  logic        egress_read_valid;
  logic [4:0]  egress_read_cport;
  logic [7:0]  egress_read_address;
  logic        egress_data_valid;
  logic [63:0] egress_data;
  logic [8:0]  egress_done_pointer;
  logic        has_segment  [NUM_CPORTS];
  logic [8:0]  read_pointer [NUM_CPORTS];
  logic        write_above_mark;

  kamet_reassembly #(
    .NUM_CPORTS       (NUM_CPORTS),
    .SRAM_CLOCK_GATES (SRAM_CLOCK_GATES)
  ) u_reassembly (
    .clk                 (clk),
    .reset               (reset),
    .link_clear          (link_clear),
    .scan_en             (scan_en),
    .push_valid          (push_valid),
    .push_descriptor     (push_descriptor),
    .push_last           (push_last),
    .push_cport          (push_cport),
    .push_data           (push_data),
    .cport_disconnect    (cport_disconnect),
    .egress_read_valid   (egress_read_valid),
    .egress_read_cport   (egress_read_cport),
    .egress_read_address (egress_read_address),
    .egress_data_valid   (egress_data_valid),
    .egress_data         (egress_data),
    .egress_done_valid   (return_egress_valid),
    .egress_done_cport   (return_egress_cport),
    .egress_done_pointer (egress_done_pointer),
    .has_segment         (has_segment),
    .read_pointer        (read_pointer),
    .buffer_words        (buffer_words),
    .write_above_mark    (write_above_mark)
  );

  // Deliver committed segments to the engine
  kamet_utp_egress #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_utp_egress (
    .clk                      (clk),
    .reset                    (reset),
    .link_clear               (link_clear),
    .link_hold                (link_hold),
    .has_segment              (has_segment),
    .read_pointer             (read_pointer),
    .write_above_mark         (write_above_mark),
    .cport_connected          (cport_connected),
    .cport_disconnect_pending (cport_disconnect_pending),
    .read_valid               (egress_read_valid),
    .read_cport               (egress_read_cport),
    .read_address             (egress_read_address),
    .data_valid               (egress_data_valid),
    .data                     (egress_data),
    .utp_rx_valid             (utp_rx_valid),
    .utp_rx_ready             (utp_rx_ready),
    .utp_rx_data              (utp_rx_data),
    .utp_rx_cport             (utp_rx_cport),
    .utp_rx_last              (utp_rx_last),
    .utp_rx_bytes             (utp_rx_bytes),
    .return_egress_valid      (return_egress_valid),
    .return_egress_cport      (return_egress_cport),
    .return_egress_cost       (return_egress_cost),
    .return_egress_pointer    (egress_done_pointer),
    .rx_busy                  (rx_busy)
  );

endmodule
