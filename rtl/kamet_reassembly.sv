// Reassembly buffers

module kamet_reassembly #(
  parameter int NUM_CPORTS       = 20,
  parameter bit SRAM_CLOCK_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_clear,
  input  logic        scan_en,

  // Words from header decode
  input  logic        push_valid,
  input  logic        push_descriptor,
  input  logic        push_last,
  input  logic [4:0]  push_cport,
  input  logic [63:0] push_data,

  input  logic        cport_disconnect [NUM_CPORTS],

  // Egress reads and frees
  input  logic        egress_read_valid,
  input  logic [4:0]  egress_read_cport,
  input  logic [7:0]  egress_read_address,
  output logic        egress_data_valid,
  output logic [63:0] egress_data,
  input  logic        egress_done_valid,
  input  logic [4:0]  egress_done_cport,
  input  logic [8:0]  egress_done_pointer,

  output logic        has_segment      [NUM_CPORTS],
  output logic [8:0]  read_pointer     [NUM_CPORTS],
  output logic [8:0]  buffer_words     [NUM_CPORTS],
  output logic        write_above_mark
);

  logic [8:0] write_pointer  [NUM_CPORTS];
  logic [8:0] commit_pointer [NUM_CPORTS];
  logic [8:0] open_pointer;

  // Place the descriptor at the CPort's write pointer
  logic [8:0] base_pointer;
  logic [8:0] push_pointer;

  always_comb begin
    base_pointer = '0;
    for (int k = 0; k < NUM_CPORTS; k++) begin
      if (push_cport == 5'(k)) begin
        base_pointer = write_pointer[k];
      end
    end
  end

  assign push_pointer = push_descriptor ? base_pointer : open_pointer;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      open_pointer <= push_pointer + 9'd1;
    end
  end

  // Buffer words on their way into the banks, giving way to egress reads
  logic [4:0]  head_cport;
  logic [8:0]  head_pointer;
  logic        head_commit;
  logic [63:0] head_data;
  logic        lane_take;

  kamet_rx_write_buffer #(
    .NUM_CPORTS (NUM_CPORTS)
  ) u_write_buffer (
    .clk              (clk),
    .reset            (reset),
    .link_clear       (link_clear),
    .scan_en          (scan_en),
    .write_valid      (push_valid),
    .write_cport      (push_cport),
    .write_pointer    (push_pointer),
    .write_commit     (push_last),
    .write_data       (push_data),
    .cport_disconnect (cport_disconnect),
    .read_valid       (egress_read_valid),
    .read_cport       (egress_read_cport),
    .take             (lane_take),
    .head_cport       (head_cport),
    .head_pointer     (head_pointer),
    .head_commit      (head_commit),
    .head_data        (head_data),
    .above_mark       (write_above_mark)
  );

  logic [63:0] lane_read_data_unused;
  logic        lane_read_valid_unused;

  kamet_bank_row #(
    .NUM_BANKS   (NUM_CPORTS),
    .U_WRITES    (1'b0),
    .L_READS     (1'b0),
    .CLOCK_GATES (SRAM_CLOCK_GATES)
  ) u_bank_row (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .u_valid      (egress_read_valid),
    .u_bank       (egress_read_cport),
    .u_write      (1'b0),
    .u_address    (egress_read_address),
    .u_write_data (64'd0),
    .u_read_valid (egress_data_valid),
    .u_read_data  (egress_data),
    .l_valid      (lane_take),
    .l_bank       (head_cport),
    .l_write      (1'b1),
    .l_address    (head_pointer[7:0]),
    .l_write_data (head_data),
    .l_read_valid (lane_read_valid_unused),
    .l_read_data  (lane_read_data_unused)
  );

  // Commit a segment one cycle after its last word enters the bank row
  logic       commit_valid;
  logic [4:0] commit_cport;
  logic [8:0] commit_last;
  logic [8:0] commit_end;

  // A disconnect of the committing word's CPort in the cycle in which the
  // word enters the bank row clears that CPort's pointers, so the commit is
  // dropped with it
  logic head_disconnect;

  always_comb begin
    head_disconnect = 1'b0;
    for (int k = 0; k < NUM_CPORTS; k++) begin
      if (head_cport == 5'(k)) begin
        head_disconnect = cport_disconnect[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | link_clear) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= lane_take & head_commit & ~head_disconnect;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_take & head_commit) begin
      commit_cport <= head_cport;
      commit_last  <= head_pointer;
    end
  end

  assign commit_end = commit_last + 9'd1;

  // Keep the pointers of each CPort
  for (genvar k = 0; k < NUM_CPORTS; k++) begin : g_cport
    always_ff @(posedge clk) begin
      if (reset | link_clear | cport_disconnect[k]) begin
        write_pointer[k]  <= '0;
        commit_pointer[k] <= '0;
        read_pointer[k]   <= '0;
      end else begin
        if (push_valid & push_last & (push_cport == 5'(k))) begin
          write_pointer[k] <= push_pointer + 9'd1;
        end
        if (commit_valid & (commit_cport == 5'(k))) begin
          commit_pointer[k] <= commit_end;
        end
        if (egress_done_valid & (egress_done_cport == 5'(k))) begin
          read_pointer[k] <= egress_done_pointer;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset | link_clear | cport_disconnect[k]) begin
        has_segment[k]  <= 1'b0;
        buffer_words[k] <= '0;
      end else begin
        has_segment[k]  <= commit_pointer[k] != read_pointer[k];
        buffer_words[k] <= write_pointer[k] - read_pointer[k];
      end
    end
  end

endmodule
