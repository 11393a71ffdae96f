// ============================================================================
// txbf_apb_bridge.sv
// APB slave and request side of the core crossing
// ============================================================================

module txbf_apb_bridge (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        core_reset_n,

  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        core_acknowledge,
  input  logic        core_busy,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // --------------------------------------------------------------------------
  // Core reset as seen from pclk
  // --------------------------------------------------------------------------
  // The core reset clears this flag at once and releases it two pclk edges
  // after rst_n rises, so every core reset is seen at one pclk edge at least.
  logic core_alive;

  txbf_reset_sync u_core_reset_sync (
    .clk           (pclk),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .reset_async_n (core_alive),
    .reset_sync_n  ()
  );

  // --------------------------------------------------------------------------
  // Handshake status synchronizer
  // --------------------------------------------------------------------------
  // Both levels read as high until seen low, so after presetn no request
  // starts before a request the core took has closed.
  logic acknowledge_sync;
  logic busy_sync;

  txbf_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b1)
  ) u_status_sync (
    .clk     (pclk),
    .reset_n (reset_n),
    .d       ({core_busy, core_acknowledge}),
    .q       ({busy_sync, acknowledge_sync})
  );

  // --------------------------------------------------------------------------
  // Status settling after reset
  // --------------------------------------------------------------------------
  // presetn can cut a request that the core's synchronizer has already
  // sampled, and busy rises for it up to two clk edges and three crossing
  // delays later. The bridge leaves reset with no synchronizer delay in test
  // mode, so status samples taken before its sixth pclk edge after reset are
  // ignored. That covers a clk period of up to 1.9 times the pclk period
  // with pclk at 50 MHz or slower.
  logic [2:0] settle_q;
  logic       status_settled;

  assign status_settled = (settle_q == '1);

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      settle_q <= '0;
    end else if (!status_settled) begin
      settle_q <= settle_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        transfer_waiting;
  logic        core_clear;

  // A transfer starts in its setup phase, or in its access phase when the
  // core was not yet clear, so apb_penable is not needed.
  assign transfer_waiting = apb_psel && !pready_q && !request_q;
  assign core_clear       = status_settled && !busy_sync && !acknowledge_sync;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;

      if (request_q) begin
        if (!core_alive) begin
          request_q <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q  <= '0;
        end else if (acknowledge_sync) begin
          request_q <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= response_error;
          prdata_q  <= response_data;
        end
      end else if (transfer_waiting) begin
        if (!core_alive) begin
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q  <= '0;
        end else if (core_clear) begin
          request_q <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------
  // No reset, so that presetn never changes a request while the core
  // captures it.
  logic        write_q;
  logic [15:2] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge pclk) begin
    if (transfer_waiting && core_alive && core_clear) begin
      write_q   <= apb_pwrite;
      address_q <= apb_paddr;
      wdata_q   <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign request         = request_q;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_wdata   = wdata_q;

  assign apb_prdata      = prdata_q;
  assign apb_pready      = pready_q;
  assign apb_pslverr     = pslverr_q;

endmodule
