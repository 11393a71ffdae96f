// ============================================================================
// clock_gates.sv
// Clock gate cell models for the scan shift simulation
// ============================================================================

// The Liberty views describe these cells by a state table, which the model
// generator does not translate.

/* verilator lint_off LATCH */

module sg13g2_lgcp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
