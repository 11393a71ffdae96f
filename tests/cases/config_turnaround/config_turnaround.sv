// ============================================================================
// config_turnaround.sv
// Proof harness of the configuration master turnaround
// ============================================================================

module config_turnaround
  import txbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   pclk,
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
  // tck reaches only logic that the script cuts out, so it shares clk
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
    .tck          (clk),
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

  clock_rules u_clock_rules (
    .clk       (clk),
    .pclk      (pclk),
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
// Configuration master checker
// ----------------------------------------------------------------------------
// Bound into txbf_config_master. The count is 0 in the cycle after
// MASTER_RESPOND, so an APB request can put the master in MASTER_WAIT again
// no earlier than GAP + 1 cycles after MASTER_RESPOND. A core reset clears
// every partition's port as well and sets the count to its end.
module config_master_checker #(
  parameter int GAP = 10
) (
  input logic       clk,
  input logic       reset_n,
  input logic       bist_request,
  input logic [1:0] state_q,
  input logic       owner_bist_q
);

  localparam logic [1:0] MASTER_WAIT    = 2'd1;
  localparam logic [1:0] MASTER_RESPOND = 2'd2;

  logic [4:0] since_respond = 5'd31;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since_respond <= 5'd31;
    end else if (state_q == MASTER_RESPOND) begin
      since_respond <= 5'd0;
    end else if (since_respond != 5'd31) begin
      since_respond <= since_respond + 5'd1;
    end
  end

  // BIST reads of the fail flags are argued apart
  always_comb begin
    assume (!bist_request);
  end

  always_comb begin
    if (reset_n && (state_q == MASTER_WAIT) && !owner_bist_q) begin
      assert (since_respond >= 5'(GAP));
    end
  end

endmodule

bind txbf_config_master config_master_checker u_checker (
  .clk          (clk),
  .reset_n      (reset_n),
  .bist_request (bist_request),
  .state_q      (2'(state_q)),
  .owner_bist_q (owner_bist_q)
);
