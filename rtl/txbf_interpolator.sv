// ============================================================================
// txbf_interpolator.sv
// Fine delay interpolation between neighbouring samples
// ============================================================================

module txbf_interpolator
  import txbf_pkg::*;
#(
  parameter int ENGINE_ELEMENTS = ELEMENTS_PER_ENGINE,
  parameter int TAG_WIDTH       = $clog2(ENGINE_ELEMENTS)
) (
  input  logic                                       clk,
  input  logic                                       reset_async_n,

  input  logic                                       pair_valid,
  input  logic                                       pair_first,
  input  logic [TAG_WIDTH-1:0]                       pair_tag,
  input  logic [SAMPLE_WIDTH-1:0]                    pair_sample,
  input  logic [SAMPLE_WIDTH-1:0]                    pair_previous,
  input  logic [ENGINE_ELEMENTS-1:0][FINE_WIDTH-1:0] element_fine,

  output logic                                       interp_valid,
  output logic                                       interp_first,
  output logic [TAG_WIDTH-1:0]                       interp_tag,
  output logic [INTERP_WIDTH-1:0]                    interp_value
);

  localparam int SUM_WIDTH = INTERP_WIDTH + FINE_WIDTH + 1;

  // --------------------------------------------------------------------------
  // Stage 1: difference
  // --------------------------------------------------------------------------
  logic                           difference_valid;
  logic                           difference_first;
  logic [TAG_WIDTH-1:0]           difference_tag;
  logic signed [INTERP_WIDTH-1:0] difference;
  logic signed [SAMPLE_WIDTH-1:0] current;
  logic [FINE_WIDTH-1:0]          fine_delay;

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      difference_valid <= 1'b0;
      difference_first <= 1'b0;
      difference_tag   <= '0;
    end else begin
      difference_valid <= pair_valid;
      difference_first <= pair_first;
      difference_tag   <= pair_tag;
    end
  end

  always_ff @(posedge clk) begin
    difference <= INTERP_WIDTH'($signed(pair_sample)) - INTERP_WIDTH'($signed(pair_previous));
    current    <= pair_sample;
    fine_delay <= element_fine[pair_tag];
  end

  // --------------------------------------------------------------------------
  // Stage 2: weighted sum
  // --------------------------------------------------------------------------
  // (16 w - f d + 15) >>> 4 equals w - ((f d) >>> 4) with a floor shift,
  // and needs a single carry-propagate adder after the partial products.
  logic signed [FINE_WIDTH:0]  fine;
  logic signed [SUM_WIDTH-1:0] weighted_sum;

  assign fine         = {1'b0, fine_delay};
  assign weighted_sum = (SUM_WIDTH'(current) <<< FINE_WIDTH) - difference * fine + SUM_WIDTH'(15);

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      interp_valid <= 1'b0;
      interp_first <= 1'b0;
      interp_tag   <= '0;
    end else begin
      interp_valid <= difference_valid;
      interp_first <= difference_first;
      interp_tag   <= difference_tag;
    end
  end

  always_ff @(posedge clk) begin
    interp_value <= INTERP_WIDTH'(weighted_sum >>> FINE_WIDTH);
  end

endmodule
