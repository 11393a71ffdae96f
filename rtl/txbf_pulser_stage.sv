// ============================================================================
// txbf_pulser_stage.sv
// Pulser code gating and strobe register
// ============================================================================

module txbf_pulser_stage
  import txbf_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_async_n,
  input  logic                           test_mode,

  input  logic                           fire,
  input  logic [ELEMENTS*CODE_WIDTH-1:0] part_code,

  output logic [ELEMENTS*CODE_WIDTH-1:0] pulse_code,
  output logic                           pulse_strobe
);

  // --------------------------------------------------------------------------
  // Strobe port register
  // --------------------------------------------------------------------------
  // The fire register is high in the cycle before the edge t0 + 2, so the
  // strobe is forced high there and toggles on, which keeps it high after
  // every edge t0 + 12 + 2m at which codes change.
  logic strobe_q;

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      strobe_q <= 1'b0;
    end else if (fire) begin
      strobe_q <= 1'b1;
    end else begin
      strobe_q <= !strobe_q;
    end
  end

  // --------------------------------------------------------------------------
  // Test mode gating
  // --------------------------------------------------------------------------
  // Scan shift and capture must never reach the high-voltage pulsers
  assign pulse_code   = part_code & {(ELEMENTS*CODE_WIDTH){!test_mode}};
  assign pulse_strobe = strobe_q && !test_mode;

endmodule
