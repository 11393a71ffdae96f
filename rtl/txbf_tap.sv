// ============================================================================
// txbf_tap.sv
// IEEE 1149.1 test access port with BIST registers
// ============================================================================

module txbf_tap
  import txbf_pkg::*;
(
  input  logic        tck,
  input  logic        reset_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_start_level,
  input  logic [21:0] bist_status
);

  // --------------------------------------------------------------------------
  // Instructions
  // --------------------------------------------------------------------------
  localparam logic [3:0] INSTRUCTION_IDCODE       = 4'h1;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'h8;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS  = 4'h9;

  // Every other code, 0xF among them, selects BYPASS

  // Two low bits 01 as the standard requires
  localparam logic [3:0] IR_CAPTURE_VALUE         = 4'b0001;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state_q;
  logic [3:0] state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  logic [3:0] ir_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      ir_shift_q    <= IR_CAPTURE_VALUE;
      instruction_q <= INSTRUCTION_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: instruction_q <= INSTRUCTION_IDCODE;
        CAPTURE_IR:       ir_shift_q    <= IR_CAPTURE_VALUE;
        SHIFT_IR:         ir_shift_q    <= {tdi, ir_shift_q[3:1]};
        UPDATE_IR:        instruction_q <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // BIST status crossing
  // --------------------------------------------------------------------------
  // The core holds the fail flags from two clk edges before done rises until
  // two edges after it falls, so flags taken while the synchronized done is
  // still 0 are final once it reads 1. They are held while it reads 1 and
  // read as 0 while it reads 0.
  logic        bist_running_sync;
  logic        bist_done_sync;
  logic [19:0] bist_result_q;
  logic [21:0] bist_status_captured;

  txbf_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b0)
  ) u_bist_status_sync (
    .clk     (tck),
    .reset_n (reset_n),
    .d       (bist_status[1:0]),
    .q       ({bist_done_sync, bist_running_sync})
  );

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      bist_result_q <= '0;
    end else if (!bist_done_sync) begin
      bist_result_q <= bist_status[21:2];
    end
  end

  assign bist_status_captured = {bist_done_sync ? bist_result_q : 20'd0,
                                 bist_done_sync,
                                 bist_running_sync};

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  // One shift register serves every data register. Its length follows the
  // instruction (32, 22 or 1), with TDI entering at its top bit.
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_shifted;
  logic        bist_start_level_q;

  assign select_idcode  = (instruction_q == INSTRUCTION_IDCODE);
  assign select_control = (instruction_q == INSTRUCTION_BIST_CONTROL);
  assign select_status  = (instruction_q == INSTRUCTION_BIST_STATUS);

  always_comb begin
    dr_shifted = {tdi, dr_shift_q[31:1]};
    if (select_status) begin
      dr_shifted[21] = tdi;
    end else if (!select_idcode) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift_q <= IDCODE_VALUE;
      end else if (select_status) begin
        dr_shift_q <= {10'd0, bist_status_captured};
      end else if (select_control) begin
        dr_shift_q <= {31'd0, bist_start_level_q};
      end else begin
        dr_shift_q <= '0;
      end
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // Test-Logic-Reset clears the start level as trst_n does
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      bist_start_level_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      bist_start_level_q <= 1'b0;
    end else if ((state_q == UPDATE_DR) && select_control) begin
      bist_start_level_q <= dr_shift_q[0];
    end
  end

  assign bist_start_level = bist_start_level_q;

  // --------------------------------------------------------------------------
  // TDO port register
  // --------------------------------------------------------------------------
  logic tdo_q;

  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
