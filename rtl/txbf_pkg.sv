// ============================================================================
// txbf_pkg.sv
// Shared sizes, formats and address map
// ============================================================================

package txbf_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int ELEMENTS_PER_ENGINE   = 2;
  localparam int PARTITIONS            = 4;
  localparam int ELEMENTS_PER_PART     = 8;
  localparam int ELEMENTS              = PARTITIONS * ELEMENTS_PER_PART;
  localparam int ENGINES_PER_PART      = ELEMENTS_PER_PART / ELEMENTS_PER_ENGINE;
  localparam int CYCLES_PER_SAMPLE     = ELEMENTS_PER_ENGINE;
  localparam int SCAN_CHAINS_PER_PART  = 8;
  localparam int SCAN_CHAINS_TOP       = 4;
  localparam int SCAN_CHAINS           = PARTITIONS * SCAN_CHAINS_PER_PART + SCAN_CHAINS_TOP;

  // 3 is not legal, because an engine must not straddle the two waveform copies
  localparam bit ENGINE_SIZE_LEGAL     = (ELEMENTS_PER_ENGINE == 2) || (ELEMENTS_PER_ENGINE == 4);

  // --------------------------------------------------------------------------
  // Data formats
  // --------------------------------------------------------------------------
  localparam int SAMPLE_WIDTH          = 16;
  localparam int WAVE_SAMPLES          = 1024;
  localparam int SAMPLES_PER_WORD      = 4;
  localparam int WAVE_WORDS            = WAVE_SAMPLES / SAMPLES_PER_WORD;
  localparam int DELAY_WIDTH           = 16;
  localparam int COARSE_WIDTH          = 12;
  localparam int FINE_WIDTH            = 4;
  localparam int WEIGHT_WIDTH          = 8;
  localparam int LENGTH_WIDTH          = 11;
  localparam int POINTER_WIDTH         = 11;
  localparam int INTERP_WIDTH          = 17;
  localparam int PRODUCT_WIDTH         = INTERP_WIDTH + WEIGHT_WIDTH;
  localparam int CODE_WIDTH            = 3;
  localparam int LINE_WIDTH            = 8;
  localparam int LENGTH_MAX            = 1024;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  localparam int SRAM_ADDRESS_WIDTH    = 8;
  localparam int SRAM_DATA_WIDTH       = 64;
  localparam int MACROS_PER_PART       = 5;
  localparam int MACROS                = PARTITIONS * MACROS_PER_PART;

  localparam logic [2:0] KIND_LINE0    = 3'd0;
  localparam logic [2:0] KIND_LINE1    = 3'd1;
  localparam logic [2:0] KIND_LINE2    = 3'd2;
  localparam logic [2:0] KIND_WAVE0    = 3'd3;
  localparam logic [2:0] KIND_WAVE1    = 3'd4;

  // --------------------------------------------------------------------------
  // Partition configuration bus
  // --------------------------------------------------------------------------
  localparam int CFG_ADDRESS_WIDTH     = 9;
  localparam int CFG_DATA_WIDTH        = 32;
  localparam int READBACK_WIDTH        = CFG_DATA_WIDTH + 1;

  localparam logic [2:0] TARGET_LINE0      = 3'd0;
  localparam logic [2:0] TARGET_LINE1      = 3'd1;
  localparam logic [2:0] TARGET_LINE2      = 3'd2;
  localparam logic [2:0] TARGET_WAVE0      = 3'd3;
  localparam logic [2:0] TARGET_WAVE1      = 3'd4;
  localparam logic [2:0] TARGET_BIST       = 3'd5;
  localparam logic [2:0] TARGET_WAVE_BOTH  = 3'd7;

  // --------------------------------------------------------------------------
  // APB address map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDRESS_BURST_LENGTH  = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h000C;
  localparam logic [15:0] ADDRESS_TRIG_DROP     = 16'h0010;
  localparam logic [15:0] ADDRESS_CMD_DROP      = 16'h0014;
  localparam logic [15:0] ADDRESS_FIRE_COUNT    = 16'h0018;
  localparam logic [15:0] ADDRESS_BIST_CONTROL  = 16'h001C;
  localparam logic [15:0] ADDRESS_BIST_RESULT   = 16'h0020;

  localparam logic [31:0] ID_VALUE              = 32'h5458_4246;
  localparam logic [31:0] IDCODE_VALUE          = 32'h1A7B_5001;

  // --------------------------------------------------------------------------
  // Latency
  // --------------------------------------------------------------------------
  // Edges from the edge that samples trig to the edge that drives code 0 at D = 0
  localparam int TRIGGER_TO_CODE_EDGES = 12;

endpackage
