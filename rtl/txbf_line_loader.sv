// ============================================================================
// txbf_line_loader.sv
// Line tables, access arbitration and shadow load
// ============================================================================

module txbf_line_loader (
  input  logic             clk,
  input  logic             reset_sync_n,

  input  logic             load_request,
  input  logic [7:0]       load_line,

  input  logic             config_request,
  input  logic [1:0]       config_table,
  input  logic             config_write,
  input  logic [7:0]       config_line,
  input  logic             config_half,
  input  logic [31:0]      config_wdata,
  output logic             config_grant,
  output logic [2:0][63:0] table_rdata,

  output logic             load,
  output logic [127:0]     load_delay,
  output logic [63:0]      load_weight,
  output logic             loading,

  input  logic             bist_enable,
  input  logic [2:0]       bist_kind,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_data,
  input  logic             bist_checker,
  input  logic             bist_clear,
  output logic [2:0]       bist_fail
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  // The load always wins. A configuration access that meets it waits one
  // cycle, so the load reads the word as it was before that access.
  logic [2:0]  table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;

  assign config_grant     = config_request && !load_request;

  assign table_enable[0]  = load_request || (config_grant && (config_table == 2'd0));
  assign table_enable[1]  = load_request || (config_grant && (config_table == 2'd1));
  assign table_enable[2]  = load_request || (config_grant && (config_table == 2'd2));
  assign table_write      = config_write && !load_request;
  assign table_address    = load_request ? load_line : config_line;
  assign table_write_data = {config_wdata, config_wdata};
  assign table_write_mask = config_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // --------------------------------------------------------------------------
  // Line tables
  // --------------------------------------------------------------------------
  for (genvar t = 0; t < 3; t++) begin : g_table
    logic        sram_bist_mode;
    logic        sram_bist_enable;
    logic        sram_bist_write;
    logic [7:0]  sram_bist_address;
    logic [63:0] sram_bist_write_data;

    txbf_bist_collar #(
      .KIND (3'(t))
    ) u_collar (
      .clk                  (clk),
      .reset_sync_n         (reset_sync_n),
      .bist_enable          (bist_enable),
      .bist_kind            (bist_kind),
      .bist_valid           (bist_valid),
      .bist_write           (bist_write),
      .bist_address         (bist_address),
      .bist_data            (bist_data),
      .bist_checker         (bist_checker),
      .bist_clear           (bist_clear),
      .sram_bist_mode       (sram_bist_mode),
      .sram_bist_enable     (sram_bist_enable),
      .sram_bist_write      (sram_bist_write),
      .sram_bist_address    (sram_bist_address),
      .sram_bist_write_data (sram_bist_write_data),
      .sram_read_data       (table_rdata[t]),
      .fail                 (bist_fail[t])
    );

    txbf_sram_256x64 u_sram (
      .clk             (clk),
      .reset_sync_n    (reset_sync_n),
      .enable          (table_enable[t]),
      .write           (table_write),
      .address         (table_address),
      .write_data      (table_write_data),
      .write_mask      (table_write_mask),
      .read_data       (table_rdata[t]),
      .bist_mode       (sram_bist_mode),
      .bist_enable     (sram_bist_enable),
      .bist_write      (sram_bist_write),
      .bist_address    (sram_bist_address),
      .bist_write_data (sram_bist_write_data)
    );
  end

  // --------------------------------------------------------------------------
  // Shadow load
  // --------------------------------------------------------------------------
  // The load strobe meets the read data at the wrapper output three cycles
  // after the request. Loading ends with the strobe, because the datapath
  // clears its registered ready at the edge that takes the strobe.
  logic [2:0] load_stage_q;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      load_stage_q <= '0;
    end else begin
      load_stage_q <= {load_stage_q[1:0], load_request};
    end
  end

  assign load        = load_stage_q[2];
  assign load_delay  = {table_rdata[1], table_rdata[0]};
  assign load_weight = table_rdata[2];
  assign loading     = load_request || (load_stage_q != '0);

endmodule
