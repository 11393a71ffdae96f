// ============================================================================
// txbf_wave_port.sv
// Waveform copy with slot schedule and BIST collar
// ============================================================================

module txbf_wave_port
  import txbf_pkg::*;
#(
  parameter logic [2:0] KIND = KIND_WAVE0
) (
  input  logic                               clk,
  input  logic                               reset_sync_n,
  input  logic [2:0]                         slot,

  input  logic [3:0]                         refill_request,
  input  logic [3:0]                         prefetch_request,
  input  logic [3:0][SRAM_ADDRESS_WIDTH-1:0] fetch_address,
  input  logic [3:0][1:0]                    fetch_buffer,
  output logic [3:0]                         fetch_grant,
  output logic [3:0][2:0]                    buffer_write,
  output logic [SRAM_DATA_WIDTH-1:0]         buffer_data,
  output logic                               fetch_busy,

  input  logic                               cfg_valid,
  input  logic                               cfg_write,
  input  logic [CFG_ADDRESS_WIDTH-1:0]       cfg_address,
  input  logic [CFG_DATA_WIDTH-1:0]          cfg_wdata,
  output logic                               cfg_done,
  output logic [CFG_DATA_WIDTH-1:0]          cfg_rdata,

  input  logic                               bist_enable,
  input  logic [2:0]                         bist_kind,
  input  logic                               bist_valid,
  input  logic                               bist_write,
  input  logic [SRAM_ADDRESS_WIDTH-1:0]      bist_address,
  input  logic                               bist_data,
  input  logic                               bist_checker,
  input  logic                               bist_clear,
  output logic                               bist_fail
);

  // --------------------------------------------------------------------------
  // Slot arbitration
  // --------------------------------------------------------------------------
  // Even slot 2e belongs to the refills of element e and odd slots to
  // configuration. Prefetch after a load takes any slot left unused.
  logic                          sram_bist_mode;
  logic                          cfg_busy;
  logic [1:0]                    slot_element;
  logic                          refill_take;
  logic                          cfg_take;
  logic                          prefetch_take;
  logic [1:0]                    prefetch_element;
  logic                          fetch_take;
  logic [1:0]                    fetch_element;

  assign slot_element  = slot[2:1];
  assign refill_take   = !sram_bist_mode && !slot[0] && refill_request[slot_element];
  assign cfg_take      = !sram_bist_mode && slot[0] && cfg_valid && !cfg_busy;
  assign prefetch_take = !sram_bist_mode && !refill_take && !cfg_take && (prefetch_request != '0);
  assign fetch_take    = refill_take || prefetch_take;
  assign fetch_element = refill_take ? slot_element : prefetch_element;

  always_comb begin
    prefetch_element = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (prefetch_request[e]) begin
        prefetch_element = 2'(e);
      end
    end
  end

  always_comb begin
    fetch_grant = '0;
    fetch_grant[fetch_element] = fetch_take;
  end

  // --------------------------------------------------------------------------
  // Memory request
  // --------------------------------------------------------------------------
  // The request is formed from registers with the synchronous reset, so a
  // core reset never changes it between two clock edges.
  logic                          sram_enable;
  logic                          sram_write;
  logic [SRAM_ADDRESS_WIDTH-1:0] sram_address;
  logic [SRAM_DATA_WIDTH-1:0]    sram_write_data;
  logic [SRAM_DATA_WIDTH-1:0]    sram_write_mask;
  logic                          cfg_half;

  assign cfg_half        = cfg_address[0];
  assign sram_enable     = fetch_take || cfg_take;
  assign sram_write      = cfg_take && cfg_write;
  assign sram_address    = cfg_take ? cfg_address[CFG_ADDRESS_WIDTH-1:1] : fetch_address[fetch_element];
  assign sram_write_data = {cfg_wdata, cfg_wdata};
  assign sram_write_mask = {{CFG_DATA_WIDTH{cfg_half}}, {CFG_DATA_WIDTH{!cfg_half}}};

  // --------------------------------------------------------------------------
  // Request tags
  // --------------------------------------------------------------------------
  // A request is sampled by the wrapper, performed by the macro and then
  // held in the wrapper's read data register, one cycle each.
  typedef struct packed {
    logic       fetch;
    logic       cfg;
    logic       half;
    logic [1:0] element;
    logic [1:0] buffer;
  } request_tag_t;

  request_tag_t request_tag;
  request_tag_t tag_sampled;
  request_tag_t tag_performed;
  request_tag_t tag_read;

  assign request_tag.fetch   = fetch_take;
  assign request_tag.cfg     = cfg_take;
  assign request_tag.half    = cfg_half;
  assign request_tag.element = fetch_element;
  assign request_tag.buffer  = fetch_buffer[fetch_element];

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      tag_sampled   <= '0;
      tag_performed <= '0;
      tag_read      <= '0;
    end else begin
      tag_sampled   <= request_tag;
      tag_performed <= tag_sampled;
      tag_read      <= tag_performed;
    end
  end

  // An access stays busy through its done cycle, because the requester
  // drops its valid only at the edge after done.
  assign cfg_busy   = tag_sampled.cfg || tag_performed.cfg || tag_read.cfg;
  assign fetch_busy = tag_sampled.fetch || tag_performed.fetch || tag_read.fetch;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [SRAM_DATA_WIDTH-1:0] read_data;

  for (genvar e = 0; e < 4; e++) begin : g_write
    for (genvar b = 0; b < 3; b++) begin : g_buffer
      assign buffer_write[e][b] = tag_read.fetch && (tag_read.element == 2'(e)) && (tag_read.buffer == 2'(b));
    end
  end

  assign buffer_data = read_data;
  assign cfg_done    = tag_read.cfg;
  assign cfg_rdata   = tag_read.half ? read_data[2*CFG_DATA_WIDTH-1:CFG_DATA_WIDTH] : read_data[CFG_DATA_WIDTH-1:0];

  // --------------------------------------------------------------------------
  // Memory and BIST collar
  // --------------------------------------------------------------------------
  logic                          sram_bist_enable;
  logic                          sram_bist_write;
  logic [SRAM_ADDRESS_WIDTH-1:0] sram_bist_address;
  logic [SRAM_DATA_WIDTH-1:0]    sram_bist_write_data;

  txbf_sram_256x64 u_sram (
    .clk             (clk),
    .reset_sync_n    (reset_sync_n),
    .enable          (sram_enable),
    .write           (sram_write),
    .address         (sram_address),
    .write_data      (sram_write_data),
    .write_mask      (sram_write_mask),
    .read_data       (read_data),
    .bist_mode       (sram_bist_mode),
    .bist_enable     (sram_bist_enable),
    .bist_write      (sram_bist_write),
    .bist_address    (sram_bist_address),
    .bist_write_data (sram_bist_write_data)
  );

  txbf_bist_collar #(
    .KIND (KIND)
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
    .sram_read_data       (read_data),
    .fail                 (bist_fail)
  );

endmodule
