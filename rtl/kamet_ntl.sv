// Kamet-NTL top

// Core clock period of the build in ps. Releases 1.0 and 1.1 run at 847 ps,
// and the 1.30 GHz grade defines 769.
`ifndef KAMET_CORE_PERIOD_PS
`define KAMET_CORE_PERIOD_PS 847
`endif

// SRAM clock gates: 1 gives each SRAM a clock gate enabled with its chip
// enable (release 2.1). Releases 1.0, 1.1 and 2.0 build without them.
`ifndef KAMET_SRAM_CLOCK_GATES
`define KAMET_SRAM_CLOCK_GATES 0
`endif

// CPort count of the build, 6 to 20. The 20-CPort block (releases 1.0 to
// 2.2) builds the default, and the 16-CPort derivative (release 3.0)
// defines 16.
`ifndef KAMET_NUM_CPORTS
`define KAMET_NUM_CPORTS 20
`endif

module kamet_ntl #(
  parameter int NUM_CPORTS     = `KAMET_NUM_CPORTS,
  parameter int CORE_PERIOD_PS = `KAMET_CORE_PERIOD_PS,
  parameter bit SRAM_CLOCK_GATES = `KAMET_SRAM_CLOCK_GATES
) (
  // Clocks and resets
  input  logic                  clk_core,
  input  logic                  rx_fclk0,
  input  logic                  rx_fclk1,
  input  logic                  tx_clk,
  input  logic                  hk_clk,
  input  logic                  rst_core_n,
  input  logic                  rst_rx0_n,
  input  logic                  rst_rx1_n,
  input  logic                  rst_tx_n,
  input  logic                  rst_hk_n,

  // UTP transmit
  input  logic                  utp_tx_valid,
  output logic                  utp_tx_ready,
  input  logic [63:0]           utp_tx_data,
  input  logic [4:0]            utp_tx_cport,
  input  logic                  utp_tx_last,
  input  logic [2:0]            utp_tx_bytes,
  output logic [NUM_CPORTS-1:0] utp_tx_room,

  // UTP receive
  output logic                  utp_rx_valid,
  input  logic                  utp_rx_ready,
  output logic [63:0]           utp_rx_data,
  output logic [4:0]            utp_rx_cport,
  output logic                  utp_rx_last,
  output logic [2:0]            utp_rx_bytes,

  // Link reset handshake
  output logic                  utp_link_reset_req,
  input  logic                  utp_link_reset_ack,

  // Receive lanes
  input  logic [15:0]           rx0_data,
  input  logic [1:0]            rx0_ctrl,
  input  logic [15:0]           rx1_data,
  input  logic [1:0]            rx1_ctrl,

  // Transmit lanes
  output logic [15:0]           tx0_data,
  output logic [1:0]            tx0_ctrl,
  output logic [15:0]           tx1_data,
  output logic [1:0]            tx1_ctrl,
  output logic                  tx_fclk0,
  output logic                  tx_fclk1,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [9:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Scan
  input  logic                  scan_en,
  // The chains are stitched in the layout, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]           scan_out
);

  // Reset synchronizers
  logic reset_core;
  logic reset_rx0;
  logic reset_rx1;
  logic reset_tx;
  logic reset_hk;

  kamet_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .raw_reset_n (rst_core_n),
    .reset       (reset_core)
  );

  kamet_reset_sync u_reset_sync_rx0 (
    .clk         (rx_fclk0),
    .raw_reset_n (rst_rx0_n),
    .reset       (reset_rx0)
  );

  kamet_reset_sync u_reset_sync_rx1 (
    .clk         (rx_fclk1),
    .raw_reset_n (rst_rx1_n),
    .reset       (reset_rx1)
  );

  kamet_reset_sync u_reset_sync_tx (
    .clk         (tx_clk),
    .raw_reset_n (rst_tx_n),
    .reset       (reset_tx)
  );

  kamet_reset_sync u_reset_sync_hk (
    .clk         (hk_clk),
    .raw_reset_n (rst_hk_n),
    .reset       (reset_hk)
  );

  // Link reset
  logic       link_clear;
  logic       link_hold;
  logic [3:0] flush_request;
  logic [3:0] flush_acknowledge;

  kamet_link_reset u_link_reset (
    .clk                (clk_core),
    .reset              (reset_core),
    .flush_request      (flush_request),
    .flush_acknowledge  (flush_acknowledge),
    .utp_link_reset_req (utp_link_reset_req),
    .utp_link_reset_ack (utp_link_reset_ack),
    .link_clear         (link_clear),
    .link_hold          (link_hold)
  );

  // Receive lanes
  logic        capture0_valid;
  logic [15:0] capture0_data;
  logic [1:0]  capture0_ctrl;
  logic        capture0_mark;
  logic        capture0_overflow;
  logic        capture0_pop;
  logic        capture1_valid;
  logic [15:0] capture1_data;
  logic [1:0]  capture1_ctrl;
  logic        capture1_mark;
  logic        capture1_overflow;
  logic        capture1_pop;

  kamet_rx_capture u_capture0 (
    .lane_clk          (rx_fclk0),
    .lane_reset        (reset_rx0),
    .lane_data         (rx0_data),
    .lane_ctrl         (rx0_ctrl),
    .clk               (clk_core),
    .reset             (reset_core),
    .flush_request     (flush_request[0]),
    .flush_acknowledge (flush_acknowledge[0]),
    .capture_valid     (capture0_valid),
    .capture_data      (capture0_data),
    .capture_ctrl      (capture0_ctrl),
    .capture_mark      (capture0_mark),
    .capture_overflow  (capture0_overflow),
    .capture_pop       (capture0_pop)
  );

  kamet_rx_capture u_capture1 (
    .lane_clk          (rx_fclk1),
    .lane_reset        (reset_rx1),
    .lane_data         (rx1_data),
    .lane_ctrl         (rx1_ctrl),
    .clk               (clk_core),
    .reset             (reset_core),
    .flush_request     (flush_request[1]),
    .flush_acknowledge (flush_acknowledge[1]),
    .capture_valid     (capture1_valid),
    .capture_data      (capture1_data),
    .capture_ctrl      (capture1_ctrl),
    .capture_mark      (capture1_mark),
    .capture_overflow  (capture1_overflow),
    .capture_pop       (capture1_pop)
  );

  // Transmit lanes
  logic        launch_write;
  logic [63:0] launch_word;
  logic [1:0]  launch_type;
  logic        launch_room_one;
  logic        launch_room_two;

  kamet_lane_transmit u_lane_transmit (
    .clk               (clk_core),
    .reset             (reset_core),
    .flush_request     (flush_request[3:2]),
    .flush_acknowledge (flush_acknowledge[3:2]),
    .launch_write      (launch_write),
    .launch_word       (launch_word),
    .launch_type       (launch_type),
    .launch_room_one   (launch_room_one),
    .launch_room_two   (launch_room_two),
    .tx_clk            (tx_clk),
    .tx_reset          (reset_tx),
    .tx0_data          (tx0_data),
    .tx0_ctrl          (tx0_ctrl),
    .tx1_data          (tx1_data),
    .tx1_ctrl          (tx1_ctrl),
    .tx_fclk0          (tx_fclk0),
    .tx_fclk1          (tx_fclk1)
  );

  // Register port
  logic        access_req;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  kamet_reg_port u_reg_port (
    .hk_clk            (hk_clk),
    .hk_reset          (reset_hk),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk_core),
    .reset             (reset_core),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // Configuration
  logic                  cport_connected          [NUM_CPORTS];
  logic                  cport_disconnect_pending [NUM_CPORTS];
  logic                  cport_class              [NUM_CPORTS];
  logic [7:0]            cport_peer_device        [NUM_CPORTS];
  logic [4:0]            cport_peer_cport         [NUM_CPORTS];
  logic [8:0]            cport_credit_load        [NUM_CPORTS];
  logic                  cport_connect            [NUM_CPORTS];
  logic                  cport_disconnect         [NUM_CPORTS];
  logic [7:0]            own_device;
  logic                  tx_busy                  [NUM_CPORTS];
  logic                  rx_busy                  [NUM_CPORTS];
  logic [8:0]            peer_credit              [NUM_CPORTS];
  logic [8:0]            return_credit            [NUM_CPORTS];
  logic [8:0]            queue_words              [NUM_CPORTS];
  logic [8:0]            buffer_words             [NUM_CPORTS];
  logic                  lanes_aligned;
  logic                  event_tag_error;
  logic                  event_tx_dropped;
  logic                  event_rx_dropped;
  logic                  event_tx_credit_error;
  logic                  event_rx_credit_error;
  logic                  event_lane_resync;

  kamet_config #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_config (
    .clk                      (clk_core),
    .reset                    (reset_core),
    .link_clear               (link_clear),
    .link_hold                (link_hold),
    .scan_en                  (scan_en),
    .access_req               (access_req),
    .access_write             (access_write),
    .access_address           (access_address),
    .access_write_data        (access_write_data),
    .access_done              (access_done),
    .access_read_data         (access_read_data),
    .cport_connected          (cport_connected),
    .cport_disconnect_pending (cport_disconnect_pending),
    .cport_class              (cport_class),
    .cport_peer_device        (cport_peer_device),
    .cport_peer_cport         (cport_peer_cport),
    .cport_credit_load        (cport_credit_load),
    .cport_connect            (cport_connect),
    .cport_disconnect         (cport_disconnect),
    .own_device               (own_device),
    .tx_busy                  (tx_busy),
    .rx_busy                  (rx_busy),
    .peer_credit              (peer_credit),
    .return_credit            (return_credit),
    .queue_words              (queue_words),
    .buffer_words             (buffer_words),
    .lanes_aligned            (lanes_aligned),
    .event_tag_error          (event_tag_error),
    .event_tx_dropped         (event_tx_dropped),
    .event_rx_dropped         (event_rx_dropped),
    .event_credit_error       (event_tx_credit_error | event_rx_credit_error),
    .event_lane_resync        (event_lane_resync)
  );

  // Transmit path
  logic       rx_credit_valid;
  logic [4:0] rx_credit_cport;
  logic [8:0] rx_credit_words;
  logic       return_egress_valid;
  logic [4:0] return_egress_cport;
  logic [5:0] return_egress_cost;
  logic       return_drop_valid;
  logic [4:0] return_drop_cport;
  logic [5:0] return_drop_cost;

  kamet_tx_path #(
    .NUM_CPORTS       (NUM_CPORTS),
    .SRAM_CLOCK_GATES (SRAM_CLOCK_GATES)
  ) u_tx_path (
    .clk                      (clk_core),
    .reset                    (reset_core),
    .link_clear               (link_clear),
    .link_hold                (link_hold),
    .scan_en                  (scan_en),
    .utp_tx_valid             (utp_tx_valid),
    .utp_tx_ready             (utp_tx_ready),
    .utp_tx_data              (utp_tx_data),
    .utp_tx_cport             (utp_tx_cport),
    .utp_tx_last              (utp_tx_last),
    .utp_tx_bytes             (utp_tx_bytes),
    .utp_tx_room              (utp_tx_room),
    .cport_connected          (cport_connected),
    .cport_disconnect_pending (cport_disconnect_pending),
    .cport_class              (cport_class),
    .cport_peer_device        (cport_peer_device),
    .cport_peer_cport         (cport_peer_cport),
    .cport_credit_load        (cport_credit_load),
    .cport_connect            (cport_connect),
    .cport_disconnect         (cport_disconnect),
    .own_device               (own_device),
    .rx_credit_valid          (rx_credit_valid),
    .rx_credit_cport          (rx_credit_cport),
    .rx_credit_words          (rx_credit_words),
    .return_egress_valid      (return_egress_valid),
    .return_egress_cport      (return_egress_cport),
    .return_egress_cost       (return_egress_cost),
    .return_drop_valid        (return_drop_valid),
    .return_drop_cport        (return_drop_cport),
    .return_drop_cost         (return_drop_cost),
    .launch_write             (launch_write),
    .launch_word              (launch_word),
    .launch_type              (launch_type),
    .launch_room_one          (launch_room_one),
    .launch_room_two          (launch_room_two),
    .tx_busy                  (tx_busy),
    .peer_credit              (peer_credit),
    .return_credit            (return_credit),
    .queue_words              (queue_words),
    .event_tag_error          (event_tag_error),
    .event_tx_dropped         (event_tx_dropped),
    .event_credit_error       (event_tx_credit_error)
  );

  // Receive path
  kamet_rx_path #(
    .NUM_CPORTS       (NUM_CPORTS),
    .CORE_PERIOD_PS   (CORE_PERIOD_PS),
    .SRAM_CLOCK_GATES (SRAM_CLOCK_GATES)
  ) u_rx_path (
    .clk                      (clk_core),
    .reset                    (reset_core),
    .link_clear               (link_clear),
    .link_hold                (link_hold),
    .scan_en                  (scan_en),
    .capture0_valid           (capture0_valid),
    .capture0_data            (capture0_data),
    .capture0_ctrl            (capture0_ctrl),
    .capture0_mark            (capture0_mark),
    .capture0_overflow        (capture0_overflow),
    .capture0_pop             (capture0_pop),
    .capture1_valid           (capture1_valid),
    .capture1_data            (capture1_data),
    .capture1_ctrl            (capture1_ctrl),
    .capture1_mark            (capture1_mark),
    .capture1_overflow        (capture1_overflow),
    .capture1_pop             (capture1_pop),
    .utp_rx_valid             (utp_rx_valid),
    .utp_rx_ready             (utp_rx_ready),
    .utp_rx_data              (utp_rx_data),
    .utp_rx_cport             (utp_rx_cport),
    .utp_rx_last              (utp_rx_last),
    .utp_rx_bytes             (utp_rx_bytes),
    .own_device               (own_device),
    .cport_connected          (cport_connected),
    .cport_disconnect_pending (cport_disconnect_pending),
    .cport_peer_device        (cport_peer_device),
    .cport_peer_cport         (cport_peer_cport),
    .cport_disconnect         (cport_disconnect),
    .rx_credit_valid          (rx_credit_valid),
    .rx_credit_cport          (rx_credit_cport),
    .rx_credit_words          (rx_credit_words),
    .return_egress_valid      (return_egress_valid),
    .return_egress_cport      (return_egress_cport),
    .return_egress_cost       (return_egress_cost),
    .return_drop_valid        (return_drop_valid),
    .return_drop_cport        (return_drop_cport),
    .return_drop_cost         (return_drop_cost),
    .rx_busy                  (rx_busy),
    .buffer_words             (buffer_words),
    .lanes_aligned            (lanes_aligned),
    .event_rx_dropped         (event_rx_dropped),
    .event_credit_error       (event_rx_credit_error),
    .event_lane_resync        (event_lane_resync)
  );

  // Scan outputs
  assign scan_out = '0;

endmodule
