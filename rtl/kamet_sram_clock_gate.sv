// SRAM clock gate wrapper

// The gate of an SRAM clock drives the SRAM's strong clock buffer, whose
// input is large, and stands two stages ahead of the SRAM clock pin, where
// a register leaf has one buffer. Its cell is the kit's fast gate at twice
// the smallest drive, so that gate and buffer together stay close to a
// register leaf's delay.

module kamet_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
