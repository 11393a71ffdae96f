// ============================================================================
// txbf_sram_256x64.sv
// Registered wrapper of one 256x64 single-port SRAM
// ============================================================================

module txbf_sram_256x64 (
  input  logic        clk,
  input  logic        reset_sync_n,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,

  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------
  // Address, data and mask have no reset, and the enables are cleared by a
  // reset whose assertion is synchronous to clk, so a core reset never cuts
  // an access short.
  logic        memory_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic        bist_mode_q;
  logic        bist_enable_q;
  logic        bist_write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;
  logic [7:0]  bist_address_q;
  logic [63:0] bist_write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      memory_enable_q <= 1'b0;
      write_enable_q  <= 1'b0;
      read_enable_q   <= 1'b0;
      bist_mode_q     <= 1'b0;
      bist_enable_q   <= 1'b0;
      bist_write_q    <= 1'b0;
    end else begin
      memory_enable_q <= enable && !bist_mode;
      write_enable_q  <= enable && write && !bist_mode;
      read_enable_q   <= enable && !write && !bist_mode;
      bist_mode_q     <= bist_mode;
      bist_enable_q   <= bist_enable && bist_mode;
      bist_write_q    <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q         <= address;
    write_data_q      <= write_data;
    write_mask_q      <= write_mask;
    bist_address_q    <= bist_address;
    bist_write_data_q <= bist_write_data;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic [63:0] macro_read_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (read_enable_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask_q),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode_q),
    .A_BIST_MEN  (bist_enable_q),
    .A_BIST_WEN  (bist_enable_q && bist_write_q),
    .A_BIST_REN  (bist_enable_q && !bist_write_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  (bist_write_data_q),
    .A_BIST_BM   ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read data register at the macro pins
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
