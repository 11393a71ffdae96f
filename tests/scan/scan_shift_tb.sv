// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, traced lengths and the design's top
  `include "scan_chains.svh"

  // --------------------------------------------------------------------------
  // Shift clock and run length
  // --------------------------------------------------------------------------
  // 25 MHz shift; clk, pclk and tck all run from the tester clock
  localparam realtime QUARTER_PERIOD = 10ns;
  localparam int      CHECK_BITS     = 256;
  localparam int      CYCLES         = 2 * LONGEST_CHAIN + CHECK_BITS;

  logic shift_clock = 1'b0;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  // Shift mode holds every reset inactive; test_mode makes rst_n reach the
  // flops without a synchronizer.
  logic                   test_mode = 1'b1;
  logic                   scan_en   = 1'b1;
  logic                   rst_n     = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

`ifdef SCAN_TOP_HULL_TXBF
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        line_ready;
  logic        tdo;
  logic [95:0] pulse_code;
  logic        pulse_strobe;

  hull_txbf dut (
    .clk          (shift_clock),
    .rst_n        (rst_n),
    .pclk         (shift_clock),
    .presetn      (1'b1),
    .trig         (1'b0),
    .line_valid   (1'b0),
    .line_index   (8'd0),
    .line_ready   (line_ready),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (16'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (shift_clock),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .trst_n       (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pulse_code   (pulse_code),
    .pulse_strobe (pulse_strobe)
  );
`elsif SCAN_TOP_TXBF_PART
  logic        part_ready;
  logic [32:0] rb_out;
  logic [23:0] pulse_code;

  txbf_part dut (
    .clk          (shift_clock),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_target   (3'd0),
    .cfg_address  (9'd0),
    .cfg_wdata    (32'd0),
    .seq_load     (1'b0),
    .seq_line     (8'd0),
    .seq_fire     (1'b0),
    .seq_length   (11'd0),
    .bist_enable  (1'b0),
    .bist_kind    (3'd0),
    .bist_valid   (1'b0),
    .bist_write   (1'b0),
    .bist_address (8'd0),
    .bist_data    (1'b0),
    .bist_checker (1'b0),
    .bist_clear   (1'b0),
    .part_ready   (part_ready),
    .rb_in        (33'd0),
    .rb_out       (rb_out),
    .pulse_code   (pulse_code)
  );
`endif

  // --------------------------------------------------------------------------
  // Pulser ports
  // --------------------------------------------------------------------------
  // Every change to a value other than idle counts. The partition alone
  // drives its codes ungated, so only the top is held to it.
  int unsigned code_active_events   = 0;
  int unsigned strobe_active_events = 0;
  realtime     first_code_active;
  realtime     first_strobe_active;

`ifdef SCAN_TOP_HULL_TXBF
  always @(pulse_code or pulse_strobe) begin
    if (pulse_code != '0) begin
      if (code_active_events == 0) begin
        first_code_active = $realtime;
      end
      code_active_events++;
    end
    if (pulse_strobe) begin
      if (strobe_active_events == 0) begin
        first_strobe_active = $realtime;
      end
      strobe_active_events++;
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  bit shifted_in  [SCAN_CHAINS][CYCLES + 1];
  bit shifted_out [SCAN_CHAINS][CYCLES + 1];

  // Self-test: +length_offset=N adds N to the expected length of chain 0,
  // and +test_mode=0 shifts with the pulser gating off.
  int length_offset   = 0;
  int test_mode_value = 1;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0100_0193);
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        state = xorshift(state);
        shifted_in[chain][cycle] = state[31];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Outputs are read and inputs changed in the middle of the low phase, after
  // `cycle` rising edges, so a chain of L flops gives
  // shifted_out[cycle] = shifted_in[cycle - L].
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("length_offset=%d", length_offset));
    void'($value$plusargs("test_mode=%d", test_mode_value));
    test_mode = test_mode_value[0];
    $display("scan shift: %0d chains, %0d cycles, longest traced chain %0d", SCAN_CHAINS, CYCLES,
             LONGEST_CHAIN);

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      #(QUARTER_PERIOD);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        scan_in[chain] = shifted_in[chain][cycle];
      end
      #(QUARTER_PERIOD);
      shift_clock = 1'b1;
      #(2 * QUARTER_PERIOD);
      shift_clock = 1'b0;
    end

    report();
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  function automatic int mismatches(int chain, int length);
    int count = 0;
    for (int cycle = length; cycle <= CYCLES; cycle++) begin
      if (shifted_out[chain][cycle] != (shifted_in[chain][cycle - length] ^ CHAIN_INVERTED[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Shortest delay at which the output repeats the input, -1 for none
  function automatic int measured_length(int chain);
    for (int length = 0; length <= CYCLES - CHECK_BITS; length++) begin
      if (mismatches(chain, length) == 0) begin
        return length;
      end
    end
    return -1;
  endfunction

  task automatic report();
    int passed = 0;
    int failed = 0;
    int expected;
    int measured;
    int errors;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      expected = CHAIN_LENGTH[chain] + (chain == 0 ? length_offset : 0);
      measured = measured_length(chain);
      if (expected < 1) begin
        $display("FAIL chain %2d  not traced in the netlist, measured %0d", chain, measured);
        failed++;
        continue;
      end
      errors = mismatches(chain, expected);
      if (errors == 0) begin
        $display("PASS chain %2d  length %4d  bits %4d", chain, expected, CYCLES + 1 - expected);
        passed++;
      end else begin
        $display("FAIL chain %2d  length %4d  bits %4d  mismatches %4d  measured %0d", chain, expected,
                 CYCLES + 1 - expected, errors, measured);
        failed++;
      end
    end

    if (SCAN_FLOPS_OFF_CHAINS == 0 && SCAN_FLOPS > 0) begin
      $display("PASS scan flops  %0d on chains, %0d plain flops", SCAN_FLOPS, PLAIN_FLOPS);
      passed++;
    end else begin
      $display("FAIL scan flops  %0d of %0d off every chain", SCAN_FLOPS_OFF_CHAINS, SCAN_FLOPS);
      failed++;
    end

`ifdef SCAN_TOP_HULL_TXBF
    if (code_active_events == 0) begin
      $display("PASS pulse_code   held at 0");
      passed++;
    end else begin
      $display("FAIL pulse_code   not idle %0d times, first at %0t", code_active_events, first_code_active);
      failed++;
    end
    if (strobe_active_events == 0) begin
      $display("PASS pulse_strobe held low");
      passed++;
    end else begin
      $display("FAIL pulse_strobe high %0d times, first at %0t", strobe_active_events, first_strobe_active);
      failed++;
    end
`endif

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  endtask

endmodule
