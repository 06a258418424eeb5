// Transmit path

module kamet_tx_path #(
  parameter int NUM_CPORTS       = 20,
  parameter bit SRAM_CLOCK_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_clear,
  input  logic        link_hold,
  input  logic        scan_en,

  // UTP transmit interface
  input  logic                  utp_tx_valid,
  output logic                  utp_tx_ready,
  input  logic [63:0]           utp_tx_data,
  input  logic [4:0]            utp_tx_cport,
  input  logic                  utp_tx_last,
  input  logic [2:0]            utp_tx_bytes,
  output logic [NUM_CPORTS-1:0] utp_tx_room,

  // Configuration
  input  logic                  cport_connected          [NUM_CPORTS],
  input  logic                  cport_disconnect_pending [NUM_CPORTS],
  input  logic                  cport_class              [NUM_CPORTS],
  input  logic [7:0]            cport_peer_device        [NUM_CPORTS],
  input  logic [4:0]            cport_peer_cport         [NUM_CPORTS],
  input  logic [8:0]            cport_credit_load        [NUM_CPORTS],
  input  logic                  cport_connect            [NUM_CPORTS],
  input  logic                  cport_disconnect         [NUM_CPORTS],
  input  logic [7:0]            own_device,

  // Credit from the receive path
  input  logic                  rx_credit_valid,
  input  logic [4:0]            rx_credit_cport,
  input  logic [8:0]            rx_credit_words,
  input  logic                  return_egress_valid,
  input  logic [4:0]            return_egress_cport,
  input  logic [5:0]            return_egress_cost,
  input  logic                  return_drop_valid,
  input  logic [4:0]            return_drop_cport,
  input  logic [5:0]            return_drop_cost,

  // Launch buffers
  output logic                  launch_write,
  output logic [63:0]           launch_word,
  output logic [1:0]            launch_type,
  input  logic                  launch_room_one,
  input  logic                  launch_room_two,

  // Status to the configuration
  output logic                  tx_busy                  [NUM_CPORTS],
  output logic [8:0]            peer_credit              [NUM_CPORTS],
  output logic [8:0]            return_credit            [NUM_CPORTS],
  output logic [8:0]            queue_words              [NUM_CPORTS],
  output logic                  event_tag_error,
  output logic                  event_tx_dropped,
  output logic                  event_credit_error
);

  // Hold the transmit queues in one bank row
  logic        write_valid;
  logic [4:0]  write_cport;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        read_valid;
  logic [4:0]  read_cport;
  logic [7:0]  read_address;
  logic        read_data_valid;
  logic [63:0] read_data;
  logic        unused_read_valid;
  logic [63:0] unused_read_data;

  kamet_bank_row #(
    .NUM_BANKS   (NUM_CPORTS),
    .U_READS     (1'b0),
    .L_WRITES    (1'b0),
    .CLOCK_GATES (SRAM_CLOCK_GATES)
  ) u_bank_row (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .u_valid      (write_valid),
    .u_bank       (write_cport),
    .u_write      (1'b1),
    .u_address    (write_address),
    .u_write_data (write_data),
    .u_read_valid (unused_read_valid),
    .u_read_data  (unused_read_data),
    .l_valid      (read_valid),
    .l_bank       (read_cport),
    .l_write      (1'b0),
    .l_address    (read_address),
    .l_write_data (64'd0),
    .l_read_valid (read_data_valid),
    .l_read_data  (read_data)
  );

  // Take words from the engine
  logic       grant          [NUM_CPORTS];
  logic       read           [NUM_CPORTS];
  logic       reading;
  logic [4:0] reading_cport;
  logic       buffer_low;
  logic       has_segment    [NUM_CPORTS];
  logic [7:0] segment_start  [NUM_CPORTS];
  logic       segment_end    [NUM_CPORTS];
  logic [4:0] segment_span   [NUM_CPORTS];
  logic [2:0] segment_bytes  [NUM_CPORTS];
  logic [5:0] segment_cost   [NUM_CPORTS];

  kamet_utp_ingress #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_ingress (
    .clk              (clk),
    .reset            (reset),
    .link_clear       (link_clear),
    .link_hold        (link_hold),
    .utp_tx_valid     (utp_tx_valid),
    .utp_tx_ready     (utp_tx_ready),
    .utp_tx_data      (utp_tx_data),
    .utp_tx_cport     (utp_tx_cport),
    .utp_tx_last      (utp_tx_last),
    .utp_tx_bytes     (utp_tx_bytes),
    .utp_tx_room      (utp_tx_room),
    .cport_connected  (cport_connected),
    .cport_disconnect (cport_disconnect),
    .write_valid      (write_valid),
    .write_cport      (write_cport),
    .write_address    (write_address),
    .write_data       (write_data),
    .grant            (grant),
    .read             (read),
    .reading          (reading),
    .reading_cport    (reading_cport),
    .buffer_low       (buffer_low),
    .has_segment      (has_segment),
    .segment_start    (segment_start),
    .segment_end      (segment_end),
    .segment_span     (segment_span),
    .segment_bytes    (segment_bytes),
    .segment_cost     (segment_cost),
    .queue_words      (queue_words),
    .event_tag_error  (event_tag_error),
    .event_tx_dropped (event_tx_dropped)
  );

  // Grant segments
  logic                  ask;
  logic                  grant_valid;
  logic [4:0]            grant_cport;
  logic [NUM_CPORTS-1:0] eligible;

  kamet_cport_arbiter #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_arbiter (
    .clk                      (clk),
    .reset                    (reset),
    .link_clear               (link_clear),
    .cport_connected          (cport_connected),
    .cport_disconnect_pending (cport_disconnect_pending),
    .cport_class              (cport_class),
    .has_segment              (has_segment),
    .segment_cost             (segment_cost),
    .peer_credit              (peer_credit),
    .ask                      (ask),
    .grant_valid              (grant_valid),
    .grant_cport              (grant_cport),
    .grant                    (grant),
    .eligible                 (eligible)
  );

  // Count peer and return credit
  logic        credit_valid;
  logic [63:0] credit_word;
  logic        credit_taken;

  kamet_credit_unit #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_credit (
    .clk                 (clk),
    .reset               (reset),
    .link_clear          (link_clear),
    .cport_connected     (cport_connected),
    .cport_peer_device   (cport_peer_device),
    .cport_peer_cport    (cport_peer_cport),
    .cport_credit_load   (cport_credit_load),
    .cport_connect       (cport_connect),
    .cport_disconnect    (cport_disconnect),
    .own_device          (own_device),
    .grant               (grant),
    .segment_cost        (segment_cost),
    .rx_credit_valid     (rx_credit_valid),
    .rx_credit_cport     (rx_credit_cport),
    .rx_credit_words     (rx_credit_words),
    .return_egress_valid (return_egress_valid),
    .return_egress_cport (return_egress_cport),
    .return_egress_cost  (return_egress_cost),
    .return_drop_valid   (return_drop_valid),
    .return_drop_cport   (return_drop_cport),
    .return_drop_cost    (return_drop_cost),
    .peer_credit         (peer_credit),
    .return_credit       (return_credit),
    .credit_valid        (credit_valid),
    .credit_word         (credit_word),
    .credit_taken        (credit_taken),
    .event_credit_error  (event_credit_error)
  );

  // Send segments and credit words
  logic segment_busy [NUM_CPORTS];

  kamet_segmentation #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_segmentation (
    .clk               (clk),
    .reset             (reset),
    .link_clear        (link_clear),
    .link_hold         (link_hold),
    .scan_en           (scan_en),
    .cport_class       (cport_class),
    .cport_peer_device (cport_peer_device),
    .cport_peer_cport  (cport_peer_cport),
    .own_device        (own_device),
    .ask               (ask),
    .grant_valid       (grant_valid),
    .grant_cport       (grant_cport),
    .segment_start     (segment_start),
    .segment_end       (segment_end),
    .segment_span      (segment_span),
    .segment_bytes     (segment_bytes),
    .write_valid       (write_valid),
    .write_cport       (write_cport),
    .read_valid        (read_valid),
    .read_cport        (read_cport),
    .read_address      (read_address),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .read              (read),
    .busy              (segment_busy),
    .reading           (reading),
    .reading_cport     (reading_cport),
    .buffer_low        (buffer_low),
    .credit_valid      (credit_valid),
    .credit_word       (credit_word),
    .credit_taken      (credit_taken),
    .launch_write      (launch_write),
    .launch_word       (launch_word),
    .launch_type       (launch_type),
    .launch_room_one   (launch_room_one),
    .launch_room_two   (launch_room_two)
  );

  // An eligible CPort counts as busy, so that a disconnect cannot take
  // effect in the cycle of its grant.
  always_comb begin
    for (int k = 0; k < NUM_CPORTS; k++) begin
      tx_busy[k] = eligible[k] | grant[k] | segment_busy[k];
    end
  end

endmodule
