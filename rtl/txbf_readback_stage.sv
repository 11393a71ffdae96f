// ============================================================================
// txbf_readback_stage.sv
// Readback chain pin registers
// ============================================================================

module txbf_readback_stage (
  input  logic        clk,
  input  logic        reset_async_n,

  input  logic [32:0] rb_in,
  output logic [32:0] rb_out,

  input  logic        response_valid,
  input  logic [31:0] response_data
);

  // --------------------------------------------------------------------------
  // East pin register
  // --------------------------------------------------------------------------
  logic [32:0] rb_in_q;

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      rb_in_q <= '0;
    end else begin
      rb_in_q <= rb_in;
    end
  end

  // --------------------------------------------------------------------------
  // West pin register
  // --------------------------------------------------------------------------
  // The own response takes the slot unconditionally. Only the addressed
  // partition answers, and a new request is sent only after the previous
  // response has reached the top, so a response from the east never arrives
  // in the same cycle.
  logic [32:0] rb_out_q;

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      rb_out_q <= '0;
    end else if (response_valid) begin
      rb_out_q <= {1'b1, response_data};
    end else begin
      rb_out_q <= rb_in_q;
    end
  end

  assign rb_out = rb_out_q;

endmodule
