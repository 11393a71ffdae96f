// ============================================================================
// hull_txbf.sv
// 32-element sigma-delta transmit beamformer top
// ============================================================================

module hull_txbf
  import txbf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pclk,
  input  logic                           presetn,

  input  logic                           trig,
  input  logic                           line_valid,
  input  logic [LINE_WIDTH-1:0]          line_index,
  output logic                           line_ready,

  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [15:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  input  logic                           tck,
  input  logic                           tms,
  input  logic                           tdi,
  output logic                           tdo,
  input  logic                           trst_n,

  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,

  output logic [ELEMENTS*CODE_WIDTH-1:0] pulse_code,
  output logic                           pulse_strobe
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Core logic that drives the partition buses takes the synchronously
  // asserted reset, so a core reset never cuts a bus value short at a
  // partition pin register. Port registers take the asynchronous one.
  logic core_reset_async_n;
  logic core_reset_sync_n;
  logic apb_reset_n;
  logic tap_reset_n;

  txbf_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n       (rst_n),
    .test_mode     (test_mode),
    .reset_async_n (core_reset_async_n),
    .reset_sync_n  (core_reset_sync_n)
  );

  txbf_reset_sync u_apb_reset_sync (
    .clk           (pclk),
    .reset_n       (presetn),
    .test_mode     (test_mode),
    .reset_async_n (apb_reset_n),
    .reset_sync_n  ()
  );

  txbf_reset_sync u_tap_reset_sync (
    .clk           (tck),
    .reset_n       (trst_n),
    .test_mode     (test_mode),
    .reset_async_n (tap_reset_n),
    .reset_sync_n  ()
  );

  // --------------------------------------------------------------------------
  // APB crossing
  // --------------------------------------------------------------------------
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_wdata;
  logic        core_acknowledge;
  logic        core_busy;
  logic [31:0] response_data;
  logic        response_error;

  txbf_apb_bridge u_apb_bridge (
    .pclk             (pclk),
    .reset_n          (apb_reset_n),
    .test_mode        (test_mode),
    .core_reset_n     (rst_n),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr[15:2]),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .core_acknowledge (core_acknowledge),
    .core_busy        (core_busy),
    .response_data    (response_data),
    .response_error   (response_error)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  logic                  tables_valid;
  logic [10:0]           burst_length;
  logic                  wave_write_start;
  logic                  wave_write_active;
  logic                  sequencer_idle;
  logic                  loading;
  logic                  running;
  logic                  pending;
  logic                  loaded;
  logic [LINE_WIDTH-1:0] current_line;
  logic                  trig_dropped;
  logic                  command_dropped;
  logic                  fire_accepted;

  logic                  bist_start_request;
  logic                  bist_start_allowed;
  logic                  bist_start;
  logic                  bist_finish;
  logic                  bist_active;
  logic                  bist_running;
  logic                  bist_done;
  logic [MACROS-1:0]     bist_result;

  logic                  apb_config_request;
  logic [PARTITIONS-1:0] apb_config_partitions;
  logic                  apb_config_write;
  logic [2:0]            apb_config_target;
  logic [8:0]            apb_config_address;
  logic [31:0]           apb_config_wdata;
  logic                  apb_config_done;
  logic [31:0]           config_response;

  txbf_registers u_registers (
    .clk                (clk),
    .reset_n            (core_reset_sync_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge        (core_acknowledge),
    .busy               (core_busy),
    .response_data      (response_data),
    .response_error     (response_error),
    .tables_valid       (tables_valid),
    .burst_length       (burst_length),
    .wave_write_start   (wave_write_start),
    .wave_write_active  (wave_write_active),
    .line_ready         (line_ready),
    .sequencer_idle     (sequencer_idle),
    .loading            (loading),
    .running            (running),
    .pending            (pending),
    .loaded             (loaded),
    .current_line       (current_line),
    .trig_dropped       (trig_dropped),
    .command_dropped    (command_dropped),
    .fire_accepted      (fire_accepted),
    .bist_start_request (bist_start_request),
    .bist_start_allowed (bist_start_allowed),
    .bist_start         (bist_start),
    .bist_finish        (bist_finish),
    .bist_active        (bist_active),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_result        (bist_result),
    .config_request     (apb_config_request),
    .config_partitions  (apb_config_partitions),
    .config_write       (apb_config_write),
    .config_target      (apb_config_target),
    .config_address     (apb_config_address),
    .config_wdata       (apb_config_wdata),
    .config_done        (apb_config_done),
    .config_rdata       (config_response)
  );

  // --------------------------------------------------------------------------
  // Line sequencer
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0] part_ready;
  logic                  seq_load;
  logic [LINE_WIDTH-1:0] seq_line;
  logic                  seq_fire;

  txbf_sequencer u_sequencer (
    .clk               (clk),
    .reset_async_n     (core_reset_async_n),
    .reset_n           (core_reset_sync_n),
    .trig              (trig),
    .line_valid        (line_valid),
    .line_index        (line_index),
    .line_ready        (line_ready),
    .part_ready        (part_ready),
    .seq_load          (seq_load),
    .seq_line          (seq_line),
    .seq_fire          (seq_fire),
    .tables_valid      (tables_valid),
    .bist_running      (bist_active),
    .bist_start        (bist_start),
    .wave_write_start  (wave_write_start),
    .wave_write_active (wave_write_active),
    .idle              (sequencer_idle),
    .loading           (loading),
    .running           (running),
    .pending           (pending),
    .loaded            (loaded),
    .current_line      (current_line),
    .trig_dropped      (trig_dropped),
    .command_dropped   (command_dropped),
    .fire_accepted     (fire_accepted)
  );

  // --------------------------------------------------------------------------
  // Configuration master
  // --------------------------------------------------------------------------
  logic                         bist_config_request;
  logic [PARTITIONS-1:0]        bist_config_partitions;
  logic                         bist_config_done;
  logic                         config_idle;

  logic [PARTITIONS-1:0]        cfg_valid;
  logic                         cfg_write;
  logic [2:0]                   cfg_target;
  logic [CFG_ADDRESS_WIDTH-1:0] cfg_address;
  logic [CFG_DATA_WIDTH-1:0]    cfg_wdata;
  logic [READBACK_WIDTH-1:0]    readback;

  txbf_config_master u_config_master (
    .clk             (clk),
    .reset_n         (core_reset_sync_n),
    .apb_request     (apb_config_request),
    .apb_partitions  (apb_config_partitions),
    .apb_write       (apb_config_write),
    .apb_target      (apb_config_target),
    .apb_address     (apb_config_address),
    .apb_wdata       (apb_config_wdata),
    .apb_done        (apb_config_done),
    .bist_request    (bist_config_request),
    .bist_partitions (bist_config_partitions),
    .bist_done       (bist_config_done),
    .response_data   (config_response),
    .idle            (config_idle),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_target      (cfg_target),
    .cfg_address     (cfg_address),
    .cfg_wdata       (cfg_wdata),
    .readback        (readback)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  logic       tap_bist_start_level;
  logic       bist_enable;
  logic [2:0] bist_kind;
  logic       bist_valid;
  logic       bist_write;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_checker;
  logic       bist_clear;

  txbf_bist_controller u_bist_controller (
    .clk               (clk),
    .reset_n           (core_reset_sync_n),
    .tap_start_level   (tap_bist_start_level),
    .apb_start_request (bist_start_request),
    .start_allowed     (bist_start_allowed),
    .start             (bist_start),
    .finish            (bist_finish),
    .sequencer_idle    (sequencer_idle),
    .config_idle       (config_idle),
    .active            (bist_active),
    .running           (bist_running),
    .done              (bist_done),
    .result            (bist_result),
    .config_request    (bist_config_request),
    .config_partitions (bist_config_partitions),
    .config_done       (bist_config_done),
    .config_flags      (config_response[MACROS_PER_PART-1:0]),
    .bist_enable       (bist_enable),
    .bist_kind         (bist_kind),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_checker      (bist_checker),
    .bist_clear        (bist_clear)
  );

  // --------------------------------------------------------------------------
  // Test access port
  // --------------------------------------------------------------------------
  txbf_tap u_tap (
    .tck              (tck),
    .reset_n          (tap_reset_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_start_level (tap_bist_start_level),
    .bist_status      ({bist_result, bist_done, bist_running})
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  // Partition 0 is the westmost. Responses travel west along the readback
  // chain and leave partition 0 into the top.
  logic [READBACK_WIDTH-1:0]      readback_1_0;
  logic [READBACK_WIDTH-1:0]      readback_2_1;
  logic [READBACK_WIDTH-1:0]      readback_3_2;
  logic [ELEMENTS*CODE_WIDTH-1:0] part_code;

  txbf_part u_part0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_target   (cfg_target),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .seq_load     (seq_load),
    .seq_line     (seq_line),
    .seq_fire     (seq_fire),
    .seq_length   (burst_length),
    .bist_enable  (bist_enable),
    .bist_kind    (bist_kind),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .part_ready   (part_ready[0]),
    .rb_in        (readback_1_0),
    .rb_out       (readback),
    .pulse_code   (part_code[23:0])
  );

  txbf_part u_part1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_target   (cfg_target),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .seq_load     (seq_load),
    .seq_line     (seq_line),
    .seq_fire     (seq_fire),
    .seq_length   (burst_length),
    .bist_enable  (bist_enable),
    .bist_kind    (bist_kind),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .part_ready   (part_ready[1]),
    .rb_in        (readback_2_1),
    .rb_out       (readback_1_0),
    .pulse_code   (part_code[47:24])
  );

  txbf_part u_part2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_target   (cfg_target),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .seq_load     (seq_load),
    .seq_line     (seq_line),
    .seq_fire     (seq_fire),
    .seq_length   (burst_length),
    .bist_enable  (bist_enable),
    .bist_kind    (bist_kind),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .part_ready   (part_ready[2]),
    .rb_in        (readback_3_2),
    .rb_out       (readback_2_1),
    .pulse_code   (part_code[71:48])
  );

  txbf_part u_part3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_target   (cfg_target),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .seq_load     (seq_load),
    .seq_line     (seq_line),
    .seq_fire     (seq_fire),
    .seq_length   (burst_length),
    .bist_enable  (bist_enable),
    .bist_kind    (bist_kind),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .part_ready   (part_ready[3]),
    .rb_in        ('0),
    .rb_out       (readback_3_2),
    .pulse_code   (part_code[95:72])
  );

  // --------------------------------------------------------------------------
  // Pulser output stage
  // --------------------------------------------------------------------------
  txbf_pulser_stage u_pulser_stage (
    .clk           (clk),
    .reset_async_n (core_reset_async_n),
    .test_mode     (test_mode),
    .fire          (seq_fire),
    .part_code     (part_code),
    .pulse_code    (pulse_code),
    .pulse_strobe  (pulse_strobe)
  );

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------
  // Chains of the top's own logic are stitched in layout
  assign scan_out[35:32] = '0;

  // --------------------------------------------------------------------------
  // Inputs without a function
  // --------------------------------------------------------------------------
  // Byte lanes and the APB phase flag are not needed, and the top chains are
  // connected in layout.
  logic unused_inputs;
  assign unused_inputs = ^{apb_paddr[1:0], apb_penable, scan_in[35:32]};

endmodule
