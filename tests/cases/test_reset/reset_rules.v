// ============================================================================
// reset_rules.v
// Test mode and core reset at falling clk edges
// ============================================================================

// A low rst_n then spans a rising clk edge, as every core reset must. The
// pclk and tck edges stay free against it, and test_mode is held at 1.
module reset_rules (
  input clk,
  input rst_n,
  input test_mode
);

  reg clk_previous;
  reg rst_n_previous;

  always @($global_clock) begin
    clk_previous   <= clk;
    rst_n_previous <= rst_n;
  end

  always @* begin
    assume (test_mode);

    if (rst_n != rst_n_previous) begin
      assume (clk_previous && !clk);
    end
  end

endmodule
