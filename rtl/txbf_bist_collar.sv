// ============================================================================
// txbf_bist_collar.sv
// March operation driver and comparator of one SRAM
// ============================================================================

module txbf_bist_collar #(
  parameter logic [2:0] KIND = 3'd0
) (
  input  logic        clk,
  input  logic        reset_sync_n,

  input  logic        bist_enable,
  input  logic [2:0]  bist_kind,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_checker,
  input  logic        bist_clear,

  output logic        sram_bist_mode,
  output logic        sram_bist_enable,
  output logic        sram_bist_write,
  output logic [7:0]  sram_bist_address,
  output logic [63:0] sram_bist_write_data,
  input  logic [63:0] sram_read_data,

  output logic        fail
);

  logic selected;
  logic [63:0] pattern;

  assign selected = bist_enable && (bist_kind == KIND);

  // Checkerboard flips every bit column and every address
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pattern[i] = bist_data ^ (bist_checker && (i[0] ^ bist_address[0]));
    end
  end

  assign sram_bist_mode       = selected;
  assign sram_bist_enable     = selected && bist_valid;
  assign sram_bist_write      = bist_write;
  assign sram_bist_address    = bist_address;
  assign sram_bist_write_data = pattern;

  // --------------------------------------------------------------------------
  // Expected data pipeline
  // --------------------------------------------------------------------------
  // Read data arrives two edges after the operation is sampled by the wrapper,
  // so the expected value is carried three stages to meet the registered data.
  logic [2:0]  compare_pending;
  logic [63:0] expected_stage [3];

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      compare_pending <= '0;
    end else begin
      compare_pending <= {compare_pending[1:0], selected && bist_valid && !bist_write};
    end
  end

  always_ff @(posedge clk) begin
    expected_stage[0] <= pattern;
    expected_stage[1] <= expected_stage[0];
    expected_stage[2] <= expected_stage[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (compare_pending[2] && (sram_read_data != expected_stage[2])) begin
      fail <= 1'b1;
    end
  end

endmodule
