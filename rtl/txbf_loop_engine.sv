// ============================================================================
// txbf_loop_engine.sv
// Fourth-order five-level noise-shaping loop
// ============================================================================

module txbf_loop_engine
  import txbf_pkg::*;
#(
  parameter int ENGINE_ELEMENTS = ELEMENTS_PER_ENGINE,
  parameter int TAG_WIDTH       = $clog2(ENGINE_ELEMENTS)
) (
  input  logic                     clk,
  input  logic                     reset_async_n,
  input  logic                     scan_en,

  input  logic                     product_valid,
  input  logic                     product_first,
  input  logic [TAG_WIDTH-1:0]     product_tag,
  input  logic [PRODUCT_WIDTH-1:0] product,

  output logic [CODE_WIDTH-1:0]    code,
  output logic [TAG_WIDTH-1:0]     code_tag
);

  // --------------------------------------------------------------------------
  // Loop constants
  // --------------------------------------------------------------------------
  localparam int ORDER         = 4;
  localparam int INPUT_SHIFT   = 8;
  localparam int INPUT_WIDTH   = PRODUCT_WIDTH - INPUT_SHIFT;
  localparam int STEP_SHIFT    = 15;
  localparam int QUANT_WIDTH   = 21;
  localparam int ERROR_WIDTH   = 18;
  localparam int STATE_WIDTH   = 20;
  localparam int SUM_WIDTH     = 22;
  localparam int ROUND_WIDTH   = QUANT_WIDTH - STEP_SHIFT;
  localparam int LEVEL_MAX     = 2;

  // Feed of the error into integrator i, a sum of one or two powers of two
  localparam int A1_SHIFT      = 0;
  localparam int A2_SHIFT_HIGH = 2;
  localparam int A2_SHIFT_LOW  = 0;
  localparam int A3_SHIFT_HIGH = 1;
  localparam int A3_SHIFT_LOW  = 0;
  localparam int A4_SHIFT      = 1;

  // Gain 2^-C_SHIFT of integrator i into integrator i+1, with a floor shift
  localparam int C1_SHIFT      = 0;
  localparam int C2_SHIFT      = 2;
  localparam int C3_SHIFT      = 1;

  localparam logic signed [STATE_WIDTH-1:0]  STATE_MAX = {1'b0, {(STATE_WIDTH-1){1'b1}}};
  localparam logic signed [STATE_WIDTH-1:0]  STATE_MIN = {1'b1, {(STATE_WIDTH-1){1'b0}}};
  localparam logic signed [QUANT_WIDTH-1:0]  HALF_STEP = QUANT_WIDTH'(1) <<< (STEP_SHIFT - 1);
  localparam logic signed [ROUND_WIDTH-1:0]  ROUND_MAX = ROUND_WIDTH'(LEVEL_MAX);
  localparam logic signed [ROUND_WIDTH-1:0]  ROUND_MIN = ROUND_WIDTH'(-LEVEL_MAX);

  // --------------------------------------------------------------------------
  // Integrator state per element
  // --------------------------------------------------------------------------
  logic [ORDER-1:0][STATE_WIDTH-1:0] state [ENGINE_ELEMENTS];
  logic [ORDER-1:0][STATE_WIDTH-1:0] state_next;
  logic                              stage_a_valid;
  logic                              stage_a_first;
  logic [TAG_WIDTH-1:0]              stage_a_tag;

  for (genvar e = 0; e < ENGINE_ELEMENTS; e++) begin : g_state
    logic                              state_clk;
    logic [ORDER-1:0][STATE_WIDTH-1:0] element_state;

    txbf_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (stage_a_valid && (stage_a_tag == TAG_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      element_state <= state_next;
    end

    assign state[e] = element_state;
  end

  // --------------------------------------------------------------------------
  // Stage A: quantizer and error
  // --------------------------------------------------------------------------
  // A burst starts from cleared state, so the first sample reads zero in
  // place of the state left by the previous burst. Adding half a step before
  // the shift rounds ties upwards.
  logic signed [INPUT_WIDTH-1:0]     loop_input;
  logic signed [STATE_WIDTH-1:0]     last_state;
  logic signed [QUANT_WIDTH-1:0]     quantizer_sum;
  logic signed [ROUND_WIDTH-1:0]     rounded;
  logic signed [CODE_WIDTH-1:0]      level;
  logic signed [ERROR_WIDTH-1:0]     error;
  logic signed [ERROR_WIDTH-1:0]     stage_a_error;
  logic signed [CODE_WIDTH-1:0]      stage_a_level;

  assign loop_input    = INPUT_WIDTH'($signed(product) >>> INPUT_SHIFT);
  assign last_state    = product_first ? '0 : $signed(state[product_tag][ORDER-1]);
  assign quantizer_sum = QUANT_WIDTH'(last_state) + QUANT_WIDTH'(loop_input) + HALF_STEP;
  assign rounded       = ROUND_WIDTH'(quantizer_sum >>> STEP_SHIFT);

  always_comb begin
    if (rounded > ROUND_MAX) begin
      level = CODE_WIDTH'(ROUND_MAX);
    end else if (rounded < ROUND_MIN) begin
      level = CODE_WIDTH'(ROUND_MIN);
    end else begin
      level = CODE_WIDTH'(rounded);
    end
  end

  assign error = ERROR_WIDTH'(loop_input) - (ERROR_WIDTH'(level) <<< STEP_SHIFT);

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      stage_a_valid <= 1'b0;
      stage_a_first <= 1'b0;
      stage_a_tag   <= '0;
    end else begin
      stage_a_valid <= product_valid;
      stage_a_first <= product_first;
      stage_a_tag   <= product_tag;
    end
  end

  always_ff @(posedge clk) begin
    stage_a_error <= error;
    stage_a_level <= level;
  end

  // --------------------------------------------------------------------------
  // Stage B: integrator update
  // --------------------------------------------------------------------------
  // Every integrator takes the state before this update, and each sum is
  // exact in SUM_WIDTH bits and saturated once.
  logic signed [SUM_WIDTH-1:0]       stage_b_error;
  logic signed [STATE_WIDTH-1:0]     integrator [ORDER];
  logic signed [SUM_WIDTH-1:0]       feed [ORDER];
  logic signed [SUM_WIDTH-1:0]       chain [ORDER];
  logic signed [SUM_WIDTH-1:0]       integrator_sum [ORDER];
  logic                              overflow [ORDER];

  assign stage_b_error = SUM_WIDTH'(stage_a_error);

  always_comb begin
    for (int i = 0; i < ORDER; i++) begin
      integrator[i] = stage_a_first ? '0 : $signed(state[stage_a_tag][i]);
    end

    feed[0]  = stage_b_error <<< A1_SHIFT;
    feed[1]  = (stage_b_error <<< A2_SHIFT_HIGH) + (stage_b_error <<< A2_SHIFT_LOW);
    feed[2]  = (stage_b_error <<< A3_SHIFT_HIGH) + (stage_b_error <<< A3_SHIFT_LOW);
    feed[3]  = stage_b_error <<< A4_SHIFT;

    chain[0] = '0;
    chain[1] = SUM_WIDTH'(integrator[0] >>> C1_SHIFT);
    chain[2] = SUM_WIDTH'(integrator[1] >>> C2_SHIFT);
    chain[3] = SUM_WIDTH'(integrator[2] >>> C3_SHIFT);

    for (int i = 0; i < ORDER; i++) begin
      integrator_sum[i] = SUM_WIDTH'(integrator[i]) + chain[i] + feed[i];
      overflow[i]       = (integrator_sum[i][SUM_WIDTH-1:STATE_WIDTH-1] != '0)
                       && (integrator_sum[i][SUM_WIDTH-1:STATE_WIDTH-1] != '1);
      if (!overflow[i]) begin
        state_next[i] = integrator_sum[i][STATE_WIDTH-1:0];
      end else if (integrator_sum[i][SUM_WIDTH-1]) begin
        state_next[i] = STATE_MIN;
      end else begin
        state_next[i] = STATE_MAX;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Code
  // --------------------------------------------------------------------------
  // Two elements per engine meet the trigger latency of 13 cycles with this
  // register. Four elements need two more alignment cycles, so there the code
  // leaves from stage A to stay within 14.
  logic [CODE_WIDTH-1:0] stage_a_code;

  assign stage_a_code = stage_a_valid ? stage_a_level : '0;

  if (ENGINE_ELEMENTS == 2) begin : g_code_register
    always_ff @(posedge clk or negedge reset_async_n) begin
      if (!reset_async_n) begin
        code     <= '0;
        code_tag <= '0;
      end else begin
        code     <= stage_a_code;
        code_tag <= stage_a_tag;
      end
    end
  end else begin : g_code_direct
    assign code     = stage_a_code;
    assign code_tag = stage_a_tag;
  end

endmodule
