// ============================================================================
// txbf_config_port.sv
// Configuration request handling and response generation
// ============================================================================

module txbf_config_port
  import txbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_sync_n,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [2:0]            cfg_target,
  input  logic [8:0]            cfg_address,
  input  logic [31:0]           cfg_wdata,

  output logic                  line_request,
  output logic [1:0]            line_table,
  output logic                  line_write,
  output logic [7:0]            line_index,
  output logic                  line_half,
  output logic [31:0]           line_wdata,
  input  logic                  line_grant,
  input  logic [2:0][63:0]      line_rdata,

  output logic [1:0]            wave_cfg_valid,
  output logic                  wave_cfg_write,
  output logic [8:0]            wave_cfg_address,
  output logic [31:0]           wave_cfg_wdata,
  input  logic [1:0]            wave_cfg_done,
  input  logic [63:0]           wave_cfg_rdata,

  input  logic [4:0]            bist_fail,

  output logic                  response_valid,
  output logic [31:0]           response_data
);

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------
  // The top sends one request and waits for its response before the next, so
  // a request never arrives while another is active. A request that does is
  // kept in the held register and served after the active one, so one
  // overlapping request is never lost. A further one while both registers are
  // full is not kept.
  logic        active_valid_q;
  logic        active_write_q;
  logic [2:0]  active_target_q;
  logic [8:0]  active_address_q;
  logic [31:0] active_wdata_q;

  logic        held_valid_q;
  logic        held_write_q;
  logic [2:0]  held_target_q;
  logic [8:0]  held_address_q;
  logic [31:0] held_wdata_q;

  logic        take_held;
  logic        take_new;
  logic        hold_new;

  // Active is left empty for one cycle after every response, so a waveform
  // valid always falls for at least one cycle between two requests.
  assign take_held = !active_valid_q && held_valid_q;
  assign take_new  = !active_valid_q && !held_valid_q && cfg_valid;
  assign hold_new  = cfg_valid && (take_held || (active_valid_q && !held_valid_q));

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      active_valid_q <= 1'b0;
      held_valid_q   <= 1'b0;
    end else begin
      if (take_held || take_new) begin
        active_valid_q <= 1'b1;
      end else if (response_valid) begin
        active_valid_q <= 1'b0;
      end

      if (hold_new) begin
        held_valid_q <= 1'b1;
      end else if (take_held) begin
        held_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_held) begin
      active_write_q   <= held_write_q;
      active_target_q  <= held_target_q;
      active_address_q <= held_address_q;
      active_wdata_q   <= held_wdata_q;
    end else if (take_new) begin
      active_write_q   <= cfg_write;
      active_target_q  <= cfg_target;
      active_address_q <= cfg_address;
      active_wdata_q   <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_new) begin
      held_write_q   <= cfg_write;
      held_target_q  <= cfg_target;
      held_address_q <= cfg_address;
      held_wdata_q   <= cfg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Target decode
  // --------------------------------------------------------------------------
  logic       target_line;
  logic [1:0] target_wave;
  logic       target_immediate;

  always_comb begin
    target_line = 1'b0;
    target_wave = 2'b00;

    case (active_target_q)
      TARGET_LINE0,
      TARGET_LINE1,
      TARGET_LINE2:     target_line = 1'b1;
      TARGET_WAVE0:     target_wave = 2'b01;
      TARGET_WAVE1:     target_wave = 2'b10;
      TARGET_WAVE_BOTH: target_wave = {2{active_write_q}};
      default:          ;
    endcase
  end

  // BIST flags, unmapped targets and broadcast reads answer at once
  assign target_immediate = !target_line && (target_wave == 2'b00);

  // --------------------------------------------------------------------------
  // Line table access
  // --------------------------------------------------------------------------
  // Read data is at the wrapper output three cycles after the grant. A write
  // is answered at the same point, one cycle after the macro has written it.
  logic       line_issued_q;
  logic [2:0] line_stage_q;
  logic       line_response;

  assign line_request  = active_valid_q && target_line && !line_issued_q;
  assign line_response = line_stage_q[2];

  assign line_table    = active_target_q[1:0];
  assign line_write    = active_write_q;
  assign line_index    = active_address_q[8:1];
  assign line_half     = active_address_q[0];
  assign line_wdata    = active_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      line_issued_q <= 1'b0;
      line_stage_q  <= '0;
    end else begin
      line_stage_q <= {line_stage_q[1:0], line_grant};

      if (line_grant) begin
        line_issued_q <= 1'b1;
      end else if (response_valid) begin
        line_issued_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Waveform access
  // --------------------------------------------------------------------------
  // A broadcast write is answered once both copies have reported done.
  logic [1:0] wave_wanted;
  logic [1:0] wave_done_q;
  logic [1:0] wave_finished;
  logic       wave_response;

  assign wave_wanted      = active_valid_q ? target_wave : 2'b00;
  assign wave_finished    = wave_wanted & (wave_done_q | wave_cfg_done);
  assign wave_response    = (wave_wanted != 2'b00) && (wave_finished == wave_wanted);

  assign wave_cfg_valid   = wave_wanted & ~wave_done_q;
  assign wave_cfg_write   = active_write_q;
  assign wave_cfg_address = active_address_q;
  assign wave_cfg_wdata   = active_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      wave_done_q <= 2'b00;
    end else if (response_valid) begin
      wave_done_q <= 2'b00;
    end else begin
      wave_done_q <= wave_done_q | wave_finished;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  logic [63:0] line_word;
  logic [31:0] read_data;

  always_comb begin
    case (active_target_q[1:0])
      2'd0:    line_word = line_rdata[0];
      2'd1:    line_word = line_rdata[1];
      default: line_word = line_rdata[2];
    endcase
  end

  always_comb begin
    case (active_target_q)
      TARGET_LINE0,
      TARGET_LINE1,
      TARGET_LINE2: read_data = active_address_q[0] ? line_word[63:32] : line_word[31:0];
      TARGET_WAVE0: read_data = wave_cfg_rdata[31:0];
      TARGET_WAVE1: read_data = wave_cfg_rdata[63:32];
      TARGET_BIST:  read_data = {27'd0, bist_fail};
      default:      read_data = '0;
    endcase
  end

  assign response_valid = line_response || wave_response || (active_valid_q && target_immediate);
  assign response_data  = active_write_q ? '0 : read_data;

endmodule
