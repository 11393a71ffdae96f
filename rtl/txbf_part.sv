// ============================================================================
// txbf_part.sv
// Eight-element beamformer partition
// ============================================================================

module txbf_part
  import txbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_target,
  input  logic [8:0]  cfg_address,
  input  logic [31:0] cfg_wdata,

  input  logic        seq_load,
  input  logic [7:0]  seq_line,
  input  logic        seq_fire,
  input  logic [10:0] seq_length,

  input  logic        bist_enable,
  input  logic [2:0]  bist_kind,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_checker,
  input  logic        bist_clear,

  output logic        part_ready,

  input  logic [32:0] rb_in,
  output logic [32:0] rb_out,

  output logic [23:0] pulse_code
);

  // --------------------------------------------------------------------------
  // Elaboration check
  // --------------------------------------------------------------------------
  if (!ENGINE_SIZE_LEGAL) begin : g_engine_size_illegal
    $error("txbf_pkg::ELEMENTS_PER_ENGINE must be 2 or 4");
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic reset_async_n;
  logic reset_sync_n;

  txbf_reset_sync u_reset_sync (
    .clk           (clk),
    .reset_n       (rst_n),
    .test_mode     (test_mode),
    .reset_async_n (reset_async_n),
    .reset_sync_n  (reset_sync_n)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input pin registers
  // --------------------------------------------------------------------------
  // Every one of these reaches the SRAM request or BIST registers, so the
  // strobes take the synchronously asserted reset. Fields sampled only with
  // a strobe have no reset.
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [2:0]  cfg_target_q;
  logic [8:0]  cfg_address_q;
  logic [31:0] cfg_wdata_q;

  logic        seq_load_q;
  logic [7:0]  seq_line_q;
  logic        seq_fire_q;
  logic [10:0] seq_length_q;

  logic        bist_enable_q;
  logic [2:0]  bist_kind_q;
  logic        bist_valid_q;
  logic        bist_write_q;
  logic [7:0]  bist_address_q;
  logic        bist_data_q;
  logic        bist_checker_q;
  logic        bist_clear_q;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      cfg_valid_q   <= 1'b0;
      seq_load_q    <= 1'b0;
      seq_fire_q    <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_valid_q  <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      cfg_valid_q   <= cfg_valid;
      seq_load_q    <= seq_load;
      seq_fire_q    <= seq_fire;
      bist_enable_q <= bist_enable;
      bist_valid_q  <= bist_valid;
      bist_clear_q  <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q    <= cfg_write;
    cfg_target_q   <= cfg_target;
    cfg_address_q  <= cfg_address;
    cfg_wdata_q    <= cfg_wdata;
    seq_line_q     <= seq_line;
    seq_length_q   <= seq_length;
    bist_kind_q    <= bist_kind;
    bist_write_q   <= bist_write;
    bist_address_q <= bist_address;
    bist_data_q    <= bist_data;
    bist_checker_q <= bist_checker;
  end

  // --------------------------------------------------------------------------
  // Configuration port
  // --------------------------------------------------------------------------
  logic             line_request;
  logic [1:0]       line_table;
  logic             line_write;
  logic [7:0]       line_index;
  logic             line_half;
  logic [31:0]      line_wdata;
  logic             line_grant;
  logic [2:0][63:0] line_rdata;

  logic [1:0]       wave_cfg_valid;
  logic             wave_cfg_write;
  logic [8:0]       wave_cfg_address;
  logic [31:0]      wave_cfg_wdata;
  logic [1:0]       wave_cfg_done;
  logic [63:0]      wave_cfg_rdata;

  logic [2:0]       line_bist_fail;
  logic [1:0]       wave_bist_fail;

  logic             response_valid;
  logic [31:0]      response_data;

  txbf_config_port u_config_port (
    .clk              (clk),
    .reset_sync_n     (reset_sync_n),
    .cfg_valid        (cfg_valid_q),
    .cfg_write        (cfg_write_q),
    .cfg_target       (cfg_target_q),
    .cfg_address      (cfg_address_q),
    .cfg_wdata        (cfg_wdata_q),
    .line_request     (line_request),
    .line_table       (line_table),
    .line_write       (line_write),
    .line_index       (line_index),
    .line_half        (line_half),
    .line_wdata       (line_wdata),
    .line_grant       (line_grant),
    .line_rdata       (line_rdata),
    .wave_cfg_valid   (wave_cfg_valid),
    .wave_cfg_write   (wave_cfg_write),
    .wave_cfg_address (wave_cfg_address),
    .wave_cfg_wdata   (wave_cfg_wdata),
    .wave_cfg_done    (wave_cfg_done),
    .wave_cfg_rdata   (wave_cfg_rdata),
    .bist_fail        ({wave_bist_fail, line_bist_fail}),
    .response_valid   (response_valid),
    .response_data    (response_data)
  );

  // --------------------------------------------------------------------------
  // Line loader
  // --------------------------------------------------------------------------
  logic         load;
  logic [127:0] load_delay;
  logic [63:0]  load_weight;
  logic         loading;

  txbf_line_loader u_line_loader (
    .clk            (clk),
    .reset_sync_n   (reset_sync_n),
    .load_request   (seq_load_q),
    .load_line      (seq_line_q),
    .config_request (line_request),
    .config_table   (line_table),
    .config_write   (line_write),
    .config_line    (line_index),
    .config_half    (line_half),
    .config_wdata   (line_wdata),
    .config_grant   (line_grant),
    .table_rdata    (line_rdata),
    .load           (load),
    .load_delay     (load_delay),
    .load_weight    (load_weight),
    .loading        (loading),
    .bist_enable    (bist_enable_q),
    .bist_kind      (bist_kind_q),
    .bist_valid     (bist_valid_q),
    .bist_write     (bist_write_q),
    .bist_address   (bist_address_q),
    .bist_data      (bist_data_q),
    .bist_checker   (bist_checker_q),
    .bist_clear     (bist_clear_q),
    .bist_fail      (line_bist_fail)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------
  // pulse_code comes straight from the output stage register, which is the
  // pin register of the south edge.
  logic datapath_ready;

  txbf_datapath u_datapath (
    .clk              (clk),
    .reset_async_n    (reset_async_n),
    .reset_sync_n     (reset_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .load             (load),
    .load_delay       (load_delay),
    .load_weight      (load_weight),
    .fire             (seq_fire_q),
    .fire_length      (seq_length_q),
    .ready            (datapath_ready),
    .wave_cfg_valid   (wave_cfg_valid),
    .wave_cfg_write   (wave_cfg_write),
    .wave_cfg_address (wave_cfg_address),
    .wave_cfg_wdata   (wave_cfg_wdata),
    .wave_cfg_done    (wave_cfg_done),
    .wave_cfg_rdata   (wave_cfg_rdata),
    .bist_enable      (bist_enable_q),
    .bist_kind        (bist_kind_q),
    .bist_valid       (bist_valid_q),
    .bist_write       (bist_write_q),
    .bist_address     (bist_address_q),
    .bist_data        (bist_data_q),
    .bist_checker     (bist_checker_q),
    .bist_clear       (bist_clear_q),
    .bist_fail        (wave_bist_fail),
    .pulse_code       (pulse_code)
  );

  // --------------------------------------------------------------------------
  // Readback chain
  // --------------------------------------------------------------------------
  txbf_readback_stage u_readback_stage (
    .clk            (clk),
    .reset_async_n  (reset_async_n),
    .rb_in          (rb_in),
    .rb_out         (rb_out),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  // --------------------------------------------------------------------------
  // Ready pin register
  // --------------------------------------------------------------------------
  logic part_ready_q;

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      part_ready_q <= 1'b0;
    end else begin
      part_ready_q <= datapath_ready && !loading;
    end
  end

  assign part_ready = part_ready_q;

endmodule
