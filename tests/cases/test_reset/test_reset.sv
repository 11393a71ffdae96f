// ============================================================================
// test_reset.sv
// Proof harness of the partition inputs after a test mode reset
// ============================================================================

module test_reset
  import txbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   tck,
  input  logic                   rst_n,
  input  logic                   presetn,
  input  logic                   trst_n,
  input  logic                   trig,
  input  logic                   line_valid,
  input  logic [LINE_WIDTH-1:0]  line_index,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [15:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic                   tms,
  input  logic                   tdi,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  hull_txbf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .trig         (trig),
    .line_valid   (line_valid),
    .line_index   (line_index),
    .line_ready   (),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (),
    .pulse_code   (),
    .pulse_strobe ()
  );

  reset_rules u_reset_rules (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode)
  );

  // --------------------------------------------------------------------------
  // Start in reset
  // --------------------------------------------------------------------------
  // Three clk cycles flush both stages of every reset synchronizer
  logic [1:0] start_count = 2'd0;

  always_ff @(posedge clk) begin
    if (start_count != 2'd3) begin
      start_count <= start_count + 2'd1;
    end
  end

  always_comb begin
    if (start_count != 2'd3) begin
      assume (!rst_n);
      assume (!presetn);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Partition input checker
// ----------------------------------------------------------------------------
// Bound into hull_txbf. With test_mode at 1 the partitions leave reset as
// rst_n rises. Every strobe that the top drives into them must be low at the
// first QUIET rising clk edges after that, where their pin registers sample
// it.
module partition_input_checker #(
  parameter int QUIET = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic [3:0] cfg_valid,
  input logic       seq_load,
  input logic       seq_fire,
  input logic       bist_enable,
  input logic       bist_valid,
  input logic       bist_clear
);

  logic [2:0] since_reset = 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= 3'd0;
    end else if (since_reset != 3'd7) begin
      since_reset <= since_reset + 3'd1;
    end
  end

  always_comb begin
    if (test_mode && rst_n && (since_reset < 3'(QUIET))) begin
      assert (cfg_valid == '0);
      assert (!seq_load);
      assert (!seq_fire);
      assert (!bist_enable);
      assert (!bist_valid);
      assert (!bist_clear);
    end
  end

endmodule

bind hull_txbf partition_input_checker u_checker (.*);
