// ============================================================================
// sram_fault.sv
// SRAM model with one stuck read bit
// ============================================================================

// Takes the place of the kit's top-level model, which under FUNCTIONAL only
// passes its pins to the kit's core model. With +memory_fault, read bit 0 of
// the macro whose instance path holds both +fault_partition and +fault_macro
// is stuck at 1.

/* verilator lint_off UNUSEDSIGNAL */

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_read_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_read_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // --------------------------------------------------------------------------
  // Fault selection
  // --------------------------------------------------------------------------
  function automatic bit holds(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  bit    stuck = 1'b0;
  string path;
  string partition;
  string macro;

  initial begin
    path = $sformatf("%m");
    if ($test$plusargs("memory_fault") &&
        $value$plusargs("fault_partition=%s", partition) &&
        $value$plusargs("fault_macro=%s", macro) &&
        holds(path, partition) && holds(path, macro)) begin
      stuck = 1'b1;
      $display("NETSIM FAULT read bit 0 stuck at 1 in %s", path);
    end
  end

  assign A_DOUT = core_read_data | {63'd0, stuck};

endmodule
