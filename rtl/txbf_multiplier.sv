// ============================================================================
// txbf_multiplier.sv
// Apodization weight multiplier, two stages
// ============================================================================

module txbf_multiplier
  import txbf_pkg::*;
#(
  parameter int ENGINE_ELEMENTS = ELEMENTS_PER_ENGINE,
  parameter int TAG_WIDTH       = $clog2(ENGINE_ELEMENTS)
) (
  input  logic                                         clk,
  input  logic                                         reset_async_n,

  input  logic                                         interp_valid,
  input  logic                                         interp_first,
  input  logic [TAG_WIDTH-1:0]                         interp_tag,
  input  logic [INTERP_WIDTH-1:0]                      interp_value,
  input  logic [ENGINE_ELEMENTS-1:0][WEIGHT_WIDTH-1:0] element_weight,

  output logic                                         product_valid,
  output logic                                         product_first,
  output logic [TAG_WIDTH-1:0]                         product_tag,
  output logic [PRODUCT_WIDTH-1:0]                     product
);

  // Weight bits of each partial product
  localparam int LOW_BITS     = 3;
  localparam int MIDDLE_BITS  = 3;
  localparam int HIGH_BITS    = WEIGHT_WIDTH - LOW_BITS - MIDDLE_BITS;
  localparam int MIDDLE_SHIFT = LOW_BITS;
  localparam int HIGH_SHIFT   = LOW_BITS + MIDDLE_BITS;
  localparam int PART_WIDTH   = INTERP_WIDTH + MIDDLE_BITS;

  // --------------------------------------------------------------------------
  // Stage 1: three partial products
  // --------------------------------------------------------------------------
  logic [WEIGHT_WIDTH-1:0]        weight;
  logic signed [LOW_BITS:0]       weight_low;
  logic signed [MIDDLE_BITS:0]    weight_middle;
  logic signed [HIGH_BITS:0]      weight_high;
  logic                           partial_valid;
  logic                           partial_first;
  logic [TAG_WIDTH-1:0]           partial_tag;
  logic signed [PART_WIDTH-1:0]   partial_low;
  logic signed [PART_WIDTH-1:0]   partial_middle;
  logic signed [PART_WIDTH-1:0]   partial_high;

  assign weight        = element_weight[interp_tag];
  assign weight_low    = {1'b0, weight[MIDDLE_SHIFT-1:0]};
  assign weight_middle = {1'b0, weight[HIGH_SHIFT-1:MIDDLE_SHIFT]};
  assign weight_high   = {1'b0, weight[WEIGHT_WIDTH-1:HIGH_SHIFT]};

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_tag   <= '0;
    end else begin
      partial_valid <= interp_valid;
      partial_first <= interp_first;
      partial_tag   <= interp_tag;
    end
  end

  always_ff @(posedge clk) begin
    partial_low    <= PART_WIDTH'($signed(interp_value)) * PART_WIDTH'(weight_low);
    partial_middle <= PART_WIDTH'($signed(interp_value)) * PART_WIDTH'(weight_middle);
    partial_high   <= PART_WIDTH'($signed(interp_value)) * PART_WIDTH'(weight_high);
  end

  // --------------------------------------------------------------------------
  // Stage 2: final sum
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_tag   <= '0;
    end else begin
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_tag   <= partial_tag;
    end
  end

  always_ff @(posedge clk) begin
    product <= PRODUCT_WIDTH'(partial_low)
             + (PRODUCT_WIDTH'(partial_middle) <<< MIDDLE_SHIFT)
             + (PRODUCT_WIDTH'(partial_high) <<< HIGH_SHIFT);
  end

endmodule
