// ============================================================================
// clock_rules.v
// Functional mode clock ratio and core reset timing
// ============================================================================

// pclk at 20 ns and clk at 7.407 ns give two or three rising clk edges
// between two rising pclk edges, whatever their phase. rst_n changes at a
// falling clk edge, so a core reset spans a rising one, and test_mode is 0.
module clock_rules (
  input clk,
  input pclk,
  input rst_n,
  input test_mode
);

  reg       clk_previous;
  reg       pclk_previous;
  reg       rst_n_previous;
  reg [1:0] clk_edges;

  wire clk_rise  = clk && !clk_previous;
  wire pclk_rise = pclk && !pclk_previous;

  always @($global_clock) begin
    clk_previous   <= clk;
    pclk_previous  <= pclk;
    rst_n_previous <= rst_n;

    if (pclk_rise) begin
      clk_edges <= 2'd0;
    end else if (clk_rise && (clk_edges != 2'd3)) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  always @* begin
    assume (!test_mode);
    assume (!(clk_rise && pclk_rise));

    if (pclk_rise) begin
      assume (clk_edges >= 2'd2);
    end

    if (clk_rise) begin
      assume (clk_edges <= 2'd2);
    end

    if (rst_n != rst_n_previous) begin
      assume (clk_previous && !clk);
    end
  end

endmodule
