// ============================================================================
// txbf_reset_sync.sv
// Reset synchronizer with asynchronous and synchronous outputs
// ============================================================================

module txbf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_async_n,
  output logic reset_sync_n
);

  // --------------------------------------------------------------------------
  // Asynchronous assertion, synchronous release
  // --------------------------------------------------------------------------
  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronous assertion and release
  // --------------------------------------------------------------------------
  // Registers that feed SRAM address, data and enable registers take this one,
  // so that a reset edge never reaches them between two clock edges.
  logic assert_stage1;
  logic assert_stage2;

  always_ff @(posedge clk) begin
    assert_stage1 <= reset_n;
    assert_stage2 <= assert_stage1;
  end

  // Scan controls the reset directly in test mode
  assign reset_async_n = test_mode ? reset_n : release_stage2;
  assign reset_sync_n  = test_mode ? reset_n : assert_stage2;

endmodule
