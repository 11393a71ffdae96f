// ============================================================================
// config_requests.sv
// Proof harness of the partition configuration requests
// ============================================================================

module config_requests
  import txbf_pkg::*;
(
  input  logic                   clk,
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
  // pclk and tck reach only logic that the script cuts out, so they share clk
  hull_txbf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (clk),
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

  // --------------------------------------------------------------------------
  // Start in reset
  // --------------------------------------------------------------------------
  // Three cycles flush both stages of every reset synchronizer
  logic [1:0] start_count = 2'd0;

  always_ff @(posedge clk) begin
    if (start_count != 2'd3) begin
      start_count <= start_count + 2'd1;
    end
  end

  always_comb begin
    if (start_count != 2'd3) begin
      assume (!rst_n);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Configuration port checker
// ----------------------------------------------------------------------------
// Bound into every txbf_config_port. No request reaches a partition while its
// port holds one, so the held register stays empty, and the pin registers
// keep the fields of the active request until its response.
module config_port_checker (
  input logic        clk,
  input logic        reset_sync_n,
  input logic        cfg_valid,
  input logic        cfg_write,
  input logic [2:0]  cfg_target,
  input logic [8:0]  cfg_address,
  input logic [31:0] cfg_wdata,
  input logic        active_valid_q,
  input logic        active_write_q,
  input logic [2:0]  active_target_q,
  input logic [8:0]  active_address_q,
  input logic [31:0] active_wdata_q,
  input logic        held_valid_q
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (!held_valid_q);
      assert (!(cfg_valid && active_valid_q));

      if (active_valid_q) begin
        assert (cfg_write   == active_write_q);
        assert (cfg_target  == active_target_q);
        assert (cfg_address == active_address_q);
        assert (cfg_wdata   == active_wdata_q);
      end
    end
  end

endmodule

bind txbf_config_port config_port_checker u_checker (.*);
