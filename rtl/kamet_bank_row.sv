// SRAM bank row

module kamet_bank_row #(
  parameter int NUM_BANKS = 16,
  parameter bit U_READS   = 1'b1,
  parameter bit U_WRITES  = 1'b1,
  parameter bit L_READS   = 1'b1,
  parameter bit L_WRITES  = 1'b1,
  // 1 gives each SRAM a clock gate, enabled with its chip enable
  parameter bit CLOCK_GATES = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // UTP side
  input  logic        u_valid,
  input  logic [4:0]  u_bank,
  input  logic        u_write,
  input  logic [7:0]  u_address,
  input  logic [63:0] u_write_data,
  output logic        u_read_valid,
  output logic [63:0] u_read_data,

  // Lane side
  input  logic        l_valid,
  input  logic [4:0]  l_bank,
  input  logic        l_write,
  input  logic [7:0]  l_address,
  input  logic [63:0] l_write_data,
  output logic        l_read_valid,
  output logic [63:0] l_read_data
);

  localparam int READ_LATENCY = 6;

  // The scan enable opens the SRAM clock gates and has no other use here
  logic unused_scan_en;
  assign unused_scan_en = scan_en;
  localparam int NUM_GROUPS   = (NUM_BANKS + 3) / 4;
  localparam int GROUP_BITS   = (NUM_GROUPS > 1) ? $clog2(NUM_GROUPS) : 1;

  // Ports by index: 0 is the UTP side, 1 the lane side
  localparam bit [1:0] READS  = {L_READS, U_READS};
  localparam bit [1:0] WRITES = {L_WRITES, U_WRITES};

  logic        port_valid      [2];
  logic [4:0]  port_bank       [2];
  logic        port_write      [2];
  logic [7:0]  port_address    [2];
  logic [63:0] port_write_data [2];
  logic        port_read_valid [2];
  logic [63:0] port_read_data  [2];

  assign port_valid[0]      = u_valid;
  assign port_bank[0]       = u_bank;
  assign port_write[0]      = u_write;
  assign port_address[0]    = u_address;
  assign port_write_data[0] = u_write_data;
  assign port_valid[1]      = l_valid;
  assign port_bank[1]       = l_bank;
  assign port_write[1]      = l_write;
  assign port_address[1]    = l_address;
  assign port_write_data[1] = l_write_data;

  assign u_read_valid = port_read_valid[0];
  assign u_read_data  = port_read_data[0];
  assign l_read_valid = port_read_valid[1];
  assign l_read_data  = port_read_data[1];

  // Both ports on one bank would lose the lane side's request
  // An unknown reset before the first clock edges must disable the check
  // too, or it fires in four-state simulation.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(u_valid & l_valid & (u_bank == l_bank)))
    else $error("bank row: both ports on bank %0d", u_bank);

  // Register the requests at the centre
  logic        request_valid   [2];
  logic [4:0]  request_bank    [2];
  logic        request_write   [2];
  logic [7:0]  request_address [2];
  logic [63:0] request_data    [2];
  logic [63:0] group_data      [2][NUM_GROUPS];

  for (genvar port = 0; port < 2; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (reset) begin
        request_valid[port] <= 1'b0;
      end else begin
        request_valid[port] <= port_valid[port];
      end
    end

    always_ff @(posedge clk) begin
      request_bank[port]    <= port_bank[port];
      request_address[port] <= port_address[port];
    end

    // Keep the direction and data registers that the port can use
    if (READS[port] & WRITES[port]) begin : g_direction
      always_ff @(posedge clk) begin
        request_write[port] <= port_write[port];
      end
    end else begin : g_fixed_direction
      logic unused_write;
      assign unused_write        = port_write[port];
      assign request_write[port] = WRITES[port];
    end

    if (WRITES[port]) begin : g_write_data
      always_ff @(posedge clk) begin
        request_data[port] <= port_write_data[port];
      end
    end else begin : g_no_write_data
      logic [63:0] unused_write_data;
      assign unused_write_data  = port_write_data[port];
      assign request_data[port] = '0;
    end

    // Track reads and their group, then make the final select
    if (READS[port]) begin : g_read
      logic [READ_LATENCY-1:2] read_pipe;
      logic [GROUP_BITS-1:0]   group_pipe [1:READ_LATENCY-1];
      logic [63:0]             final_data;

      always_ff @(posedge clk) begin
        if (reset) begin
          read_pipe             <= '0;
          port_read_valid[port] <= 1'b0;
        end else begin
          read_pipe             <= {read_pipe[READ_LATENCY-2:2], request_valid[port] & ~request_write[port]};
          port_read_valid[port] <= read_pipe[READ_LATENCY-1];
        end
      end

      always_ff @(posedge clk) begin
        group_pipe[1] <= GROUP_BITS'(port_bank[port][4:2]);
        for (int stage = 2; stage < READ_LATENCY; stage++) begin
          group_pipe[stage] <= group_pipe[stage-1];
        end
      end

      always_comb begin
        final_data = '0;
        for (int group = 0; group < NUM_GROUPS; group++) begin
          if (group_pipe[READ_LATENCY-1] == GROUP_BITS'(group)) final_data = group_data[port][group];
        end
      end

      always_ff @(posedge clk) begin
        port_read_data[port] <= final_data;
      end
    end else begin : g_no_read
      assign port_read_valid[port] = 1'b0;
      assign port_read_data[port]  = '0;
    end
  end

  // Build the groups of four banks
  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
    localparam int BANKS = (NUM_BANKS - 4 * group < 4) ? NUM_BANKS - 4 * group : 4;

    logic [3:0]  enable    [2];
    logic        write     [2];
    logic [7:0]  address   [2];
    logic [63:0] data      [2];
    logic [63:0] bank_data [4];

    for (genvar port = 0; port < 2; port++) begin : g_port
      // Register the requests at the group
      always_ff @(posedge clk) begin
        if (reset) begin
          enable[port] <= '0;
        end else begin
          for (int bank = 0; bank < 4; bank++) begin
            enable[port][bank] <= request_valid[port] & (request_bank[port] == 5'(4 * group + bank));
          end
        end
      end

      always_ff @(posedge clk) begin
        address[port] <= request_address[port];
      end

      if (READS[port] & WRITES[port]) begin : g_direction
        always_ff @(posedge clk) begin
          write[port] <= request_write[port];
        end
      end else begin : g_fixed_direction
        assign write[port] = WRITES[port];
      end

      if (WRITES[port]) begin : g_write_data
        always_ff @(posedge clk) begin
          data[port] <= request_data[port];
        end
      end else begin : g_no_write_data
        assign data[port] = '0;
      end

      // Remember which bank the port read, then select it
      // The second select stage is held once per 16 bits of the word, so
      // that each copy drives only its own quarter of the four-way selects.
      // A single register across all 64 bits missed setup on the wire to
      // the far banks. Synthesis must keep the equal copies.
      if (READS[port]) begin : g_read
        logic [1:0] select;
        logic [1:0] quarter_select [4];
        logic [1:0] enable_index;

        always_comb begin
          enable_index = 2'd0;
          for (int bank = 0; bank < 4; bank++) begin
            if (enable[port][bank]) enable_index = 2'(bank);
          end
        end

        always_ff @(posedge clk) begin
          if (reset) begin
            select         <= 2'd0;
            quarter_select <= '{default: 2'd0};
          end else begin
            if ((|enable[port]) & ~write[port]) select <= enable_index;
            for (int quarter = 0; quarter < 4; quarter++) begin
              quarter_select[quarter] <= select;
            end
          end
        end

        always_ff @(posedge clk) begin
          for (int quarter = 0; quarter < 4; quarter++) begin
            group_data[port][group][16*quarter +: 16] <= bank_data[quarter_select[quarter]][16*quarter +: 16];
          end
        end
      end else begin : g_no_read
        assign group_data[port][group] = '0;
      end
    end

    // Connect the banks
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      if (bank < BANKS) begin : g_present
        logic        sram_enable;
        logic        sram_write;
        logic [7:0]  sram_address;
        logic [63:0] sram_write_data;
        logic [63:0] sram_read_data;

        // The SRAM's own input latch is the bank stage, so the group
        // register drives the pins through the port select alone.
        assign sram_enable     = enable[0][bank] | enable[1][bank];
        assign sram_write      = enable[0][bank] ? write[0]   : write[1];
        assign sram_address    = enable[0][bank] ? address[0] : address[1];
        assign sram_write_data = enable[0][bank] ? data[0]    : data[1];

        // With its chip enable low the SRAM does nothing on a clock edge,
        // so a gate with that enable changes no cycle. Scan shift opens it.
        logic sram_clk;

        if (CLOCK_GATES) begin : g_clock_gate
          kamet_sram_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (sram_enable),
            .test_enable (scan_en),
            .gated_clk   (sram_clk)
          );
        end else begin : g_free_clock
          assign sram_clk = clk;
        end

        kamet_sram_256x64 u_sram (
          .clk        (sram_clk),
          .enable     (sram_enable),
          .write      (sram_write),
          .address    (sram_address),
          .write_data (sram_write_data),
          .read_data  (sram_read_data)
        );

        // Register the read data at the bank
        if (U_READS | L_READS) begin : g_output
          always_ff @(posedge clk) begin
            bank_data[bank] <= sram_read_data;
          end
        end else begin : g_no_output
          logic [63:0] unused_read_data;
          assign unused_read_data = sram_read_data;
          assign bank_data[bank]  = '0;
        end
      end else begin : g_absent
        assign bank_data[bank] = '0;
      end
    end
  end

endmodule
