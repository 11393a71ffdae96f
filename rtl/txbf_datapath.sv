// ============================================================================
// txbf_datapath.sv
// Eight element channels of one partition
// ============================================================================

module txbf_datapath
  import txbf_pkg::*;
#(
  parameter int ENGINE_ELEMENTS = ELEMENTS_PER_ENGINE
) (
  input  logic                                      clk,
  input  logic                                      reset_async_n,
  input  logic                                      reset_sync_n,
  input  logic                                      test_mode,
  input  logic                                      scan_en,

  input  logic                                      load,
  input  logic [ELEMENTS_PER_PART*DELAY_WIDTH-1:0]  load_delay,
  input  logic [ELEMENTS_PER_PART*WEIGHT_WIDTH-1:0] load_weight,
  input  logic                                      fire,
  input  logic [LENGTH_WIDTH-1:0]                   fire_length,
  output logic                                      ready,

  input  logic [1:0]                                wave_cfg_valid,
  input  logic                                      wave_cfg_write,
  input  logic [CFG_ADDRESS_WIDTH-1:0]              wave_cfg_address,
  input  logic [CFG_DATA_WIDTH-1:0]                 wave_cfg_wdata,
  output logic [1:0]                                wave_cfg_done,
  output logic [2*CFG_DATA_WIDTH-1:0]               wave_cfg_rdata,

  input  logic                                      bist_enable,
  input  logic [2:0]                                bist_kind,
  input  logic                                      bist_valid,
  input  logic                                      bist_write,
  input  logic [SRAM_ADDRESS_WIDTH-1:0]             bist_address,
  input  logic                                      bist_data,
  input  logic                                      bist_checker,
  input  logic                                      bist_clear,
  output logic [1:0]                                bist_fail,

  output logic [ELEMENTS_PER_PART*CODE_WIDTH-1:0]   pulse_code
);

  localparam int ENGINES          = ELEMENTS_PER_PART / ENGINE_ELEMENTS;
  localparam int TAG_WIDTH        = $clog2(ENGINE_ELEMENTS);
  localparam int PORTS            = 2;
  localparam int PORT_ELEMENTS    = ELEMENTS_PER_PART / PORTS;

  if (!((ENGINE_ELEMENTS == 2) || (ENGINE_ELEMENTS == 4))) begin : g_engine_size_check
    $error("txbf_datapath: ENGINE_ELEMENTS must be 2 or 4");
  end

  // The scan controls reach the clock gates only through scan_en
  logic unused_test_mode;

  assign unused_test_mode = test_mode;

  // --------------------------------------------------------------------------
  // Slot counter and burst length
  // --------------------------------------------------------------------------
  // Fire restarts the slot schedule, so every element starts at the same
  // slot and phase after every trigger.
  logic [2:0]              slot;
  logic [TAG_WIDTH-1:0]    phase;
  logic [LENGTH_WIDTH-1:0] length;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      slot <= '0;
    end else if (fire) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  assign phase = slot[TAG_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      length <= '0;
    end else if (fire) begin
      length <= fire_length;
    end
  end

  // --------------------------------------------------------------------------
  // Elements
  // --------------------------------------------------------------------------
  logic [ELEMENTS_PER_PART-1:0]                         sample_valid;
  logic [ELEMENTS_PER_PART-1:0]                         sample_first;
  logic [ELEMENTS_PER_PART-1:0][SAMPLE_WIDTH-1:0]       sample;
  logic [ELEMENTS_PER_PART-1:0][FINE_WIDTH-1:0]         fine_delay;
  logic [ELEMENTS_PER_PART-1:0][WEIGHT_WIDTH-1:0]       weight;
  logic [ELEMENTS_PER_PART-1:0]                         refill_request;
  logic [ELEMENTS_PER_PART-1:0]                         prefetch_request;
  logic [ELEMENTS_PER_PART-1:0][SRAM_ADDRESS_WIDTH-1:0] fetch_address;
  logic [ELEMENTS_PER_PART-1:0][1:0]                    fetch_buffer;
  logic [ELEMENTS_PER_PART-1:0]                         fetch_grant;
  logic [ELEMENTS_PER_PART-1:0][2:0]                    buffer_write;
  logic [PORTS-1:0][SRAM_DATA_WIDTH-1:0]                buffer_data;
  logic [ELEMENTS_PER_PART-1:0]                         element_idle;

  for (genvar j = 0; j < ELEMENTS_PER_PART; j++) begin : g_element
    txbf_element u_element (
      .clk              (clk),
      .reset_sync_n     (reset_sync_n),
      .scan_en          (scan_en),
      .load             (load),
      .load_delay       (load_delay[j*DELAY_WIDTH +: DELAY_WIDTH]),
      .load_weight      (load_weight[j*WEIGHT_WIDTH +: WEIGHT_WIDTH]),
      .fire             (fire),
      .length           (length),
      .turn             (phase == TAG_WIDTH'(j % ENGINE_ELEMENTS)),
      .sample_valid     (sample_valid[j]),
      .sample_first     (sample_first[j]),
      .sample           (sample[j]),
      .fine_delay       (fine_delay[j]),
      .weight           (weight[j]),
      .refill_request   (refill_request[j]),
      .prefetch_request (prefetch_request[j]),
      .fetch_address    (fetch_address[j]),
      .fetch_buffer     (fetch_buffer[j]),
      .fetch_grant      (fetch_grant[j]),
      .buffer_write     (buffer_write[j]),
      .buffer_data      (buffer_data[j / PORT_ELEMENTS]),
      .idle             (element_idle[j])
    );
  end

  // --------------------------------------------------------------------------
  // Waveform ports
  // --------------------------------------------------------------------------
  logic [PORTS-1:0] fetch_busy;

  for (genvar c = 0; c < PORTS; c++) begin : g_port
    localparam int FIRST = c * PORT_ELEMENTS;

    txbf_wave_port #(
      .KIND (c == 0 ? KIND_WAVE0 : KIND_WAVE1)
    ) u_port (
      .clk              (clk),
      .reset_sync_n     (reset_sync_n),
      .slot             (slot),
      .refill_request   (refill_request[FIRST +: PORT_ELEMENTS]),
      .prefetch_request (prefetch_request[FIRST +: PORT_ELEMENTS]),
      .fetch_address    (fetch_address[FIRST +: PORT_ELEMENTS]),
      .fetch_buffer     (fetch_buffer[FIRST +: PORT_ELEMENTS]),
      .fetch_grant      (fetch_grant[FIRST +: PORT_ELEMENTS]),
      .buffer_write     (buffer_write[FIRST +: PORT_ELEMENTS]),
      .buffer_data      (buffer_data[c]),
      .fetch_busy       (fetch_busy[c]),
      .cfg_valid        (wave_cfg_valid[c]),
      .cfg_write        (wave_cfg_write),
      .cfg_address      (wave_cfg_address),
      .cfg_wdata        (wave_cfg_wdata),
      .cfg_done         (wave_cfg_done[c]),
      .cfg_rdata        (wave_cfg_rdata[c*CFG_DATA_WIDTH +: CFG_DATA_WIDTH]),
      .bist_enable      (bist_enable),
      .bist_kind        (bist_kind),
      .bist_valid       (bist_valid),
      .bist_write       (bist_write),
      .bist_address     (bist_address),
      .bist_data        (bist_data),
      .bist_checker     (bist_checker),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[c])
    );
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready does not wait for the engines to drain. An element's fine delay and
  // weight are read at most three edges after its last sample is selected,
  // and the next load arrives at least four edges after ready rises.
  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !load && !fire && (&element_idle) && !(|fetch_busy);
    end
  end

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------
  logic [ENGINES-1:0][CODE_WIDTH-1:0] engine_code;
  logic [ENGINES-1:0][TAG_WIDTH-1:0]  engine_tag;

  for (genvar g = 0; g < ENGINES; g++) begin : g_engine
    localparam int FIRST = g * ENGINE_ELEMENTS;

    logic                     pair_valid;
    logic                     pair_first;
    logic                     interp_first;
    logic                     product_first;
    logic [TAG_WIDTH-1:0]     pair_tag;
    logic [SAMPLE_WIDTH-1:0]  pair_sample;
    logic [SAMPLE_WIDTH-1:0]  pair_previous;
    logic                     interp_valid;
    logic [TAG_WIDTH-1:0]     interp_tag;
    logic [INTERP_WIDTH-1:0]  interp_value;
    logic                     product_valid;
    logic [TAG_WIDTH-1:0]     product_tag;
    logic [PRODUCT_WIDTH-1:0] product;

    txbf_dp_pair_select #(
      .ENGINE_ELEMENTS (ENGINE_ELEMENTS)
    ) u_pair_select (
      .clk              (clk),
      .reset_async_n    (reset_async_n),
      .phase            (phase),
      .element_valid    (sample_valid[FIRST +: ENGINE_ELEMENTS]),
      .element_first    (sample_first[FIRST +: ENGINE_ELEMENTS]),
      .element_sample   (sample[FIRST +: ENGINE_ELEMENTS]),
      .pair_valid       (pair_valid),
      .pair_first       (pair_first),
      .pair_tag         (pair_tag),
      .pair_sample      (pair_sample),
      .pair_previous    (pair_previous)
    );

    txbf_interpolator #(
      .ENGINE_ELEMENTS (ENGINE_ELEMENTS)
    ) u_interpolator (
      .clk           (clk),
      .reset_async_n (reset_async_n),
      .pair_valid    (pair_valid),
      .pair_first    (pair_first),
      .pair_tag      (pair_tag),
      .pair_sample   (pair_sample),
      .pair_previous (pair_previous),
      .element_fine  (fine_delay[FIRST +: ENGINE_ELEMENTS]),
      .interp_valid  (interp_valid),
      .interp_first  (interp_first),
      .interp_tag    (interp_tag),
      .interp_value  (interp_value)
    );

    txbf_multiplier #(
      .ENGINE_ELEMENTS (ENGINE_ELEMENTS)
    ) u_multiplier (
      .clk            (clk),
      .reset_async_n  (reset_async_n),
      .interp_valid   (interp_valid),
      .interp_first   (interp_first),
      .interp_tag     (interp_tag),
      .interp_value   (interp_value),
      .element_weight (weight[FIRST +: ENGINE_ELEMENTS]),
      .product_valid  (product_valid),
      .product_first  (product_first),
      .product_tag    (product_tag),
      .product        (product)
    );

    txbf_loop_engine #(
      .ENGINE_ELEMENTS (ENGINE_ELEMENTS)
    ) u_loop_engine (
      .clk           (clk),
      .reset_async_n (reset_async_n),
      .scan_en       (scan_en),
      .product_valid (product_valid),
      .product_first (product_first),
      .product_tag   (product_tag),
      .product       (product),
      .code          (engine_code[g]),
      .code_tag      (engine_tag[g])
    );
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------
  txbf_output_stage #(
    .ENGINE_ELEMENTS (ENGINE_ELEMENTS)
  ) u_output_stage (
    .clk           (clk),
    .reset_async_n (reset_async_n),
    .engine_code   (engine_code),
    .engine_tag    (engine_tag),
    .pulse_code    (pulse_code)
  );

endmodule
