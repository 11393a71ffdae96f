// ============================================================================
// bist_order_tb.sv
// Order of the BIST status levels, RTL only
// ============================================================================

`timescale 1ns/1ps

module bist_order_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam realtime     CLK_PERIOD        = 7.407;
  localparam realtime     PCLK_PERIOD       = 20.0;
  localparam realtime     TCK_PERIOD        = 50.0;
  localparam realtime     CLK_OFFSET        = 3.1;
  localparam realtime     PCLK_OFFSET       = 5.3;
  localparam realtime     TCK_OFFSET        = 11.7;

  localparam logic [3:0]  IR_BIST_CONTROL   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS    = 4'h9;
  localparam int          STATUS_BITS       = 22;
  localparam int          RUNS              = 2;
  localparam int          POLL_LIMIT        = 400;
  localparam int          LEAST_DONE_EDGES  = 2;

  // Stuck-at-1 read data bit of line table 1 in partition 3, fail flag 5 * 3 + 1
  localparam int          FAIL_FLAG         = 16;
  localparam int          PART3_FLAGS_LOW   = 15;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        pclk         = 1'b0;
  logic        presetn      = 1'b1;
  logic        tck          = 1'b0;
  logic        tms          = 1'b1;
  logic        tdi          = 1'b0;
  logic        trst_n       = 1'b1;
  wire         tdo;
  wire         line_ready;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [35:0] scan_out;
  wire  [95:0] pulse_code;
  wire         pulse_strobe;

  hull_txbf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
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
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out),
    .pulse_code   (pulse_code),
    .pulse_strobe (pulse_strobe)
  );

  // Forced fail
  initial
    force dut.u_part3.u_line_loader.g_table[1].u_sram.macro_read_data[5] = 1'b1;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    #(CLK_OFFSET);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(PCLK_OFFSET);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(TCK_OFFSET);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int error_count = 0;
  int check_count = 0;

  function automatic void check(bit condition, string reason);
    check_count++;
    if (!condition) begin
      error_count++;
      if (error_count <= 20)
        $display("FAIL %0.3f ns: %s", $realtime, reason);
    end
  endfunction

  // ==========================================================================
  // Order checker
  // ==========================================================================
  // Levels are read at the falling edge, so a change seen there was made at
  // the rising edge just before it.
  wire              level_running = dut.u_bist_controller.running;
  wire              level_done    = dut.u_bist_controller.done;
  wire [19:0]       level_flags   = dut.u_bist_controller.result;

  bit               checker_on    = 1'b0;
  longint           edge_count    = 0;
  longint           other_change  = -1000;
  logic             running_prev  = 1'b0;
  logic             done_prev     = 1'b0;
  logic [19:0]      flags_prev    = '0;
  int               done_rises    = 0;
  int               done_falls    = 0;
  int               part3_changes = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(negedge clk) begin
    bit other_changed;
    if (checker_on) begin
      other_changed = (level_running !== running_prev) || (level_flags !== flags_prev);

      check(!(done_prev === 1'b1 && other_changed),
            $sformatf("edge %0d: running %0b to %0b or flags 0x%05h to 0x%05h while done is 1",
                      edge_count, running_prev, level_running, flags_prev, level_flags));

      if (other_changed)
        other_change = edge_count;

      if (level_done !== done_prev) begin
        check(edge_count - other_change >= LEAST_DONE_EDGES,
              $sformatf("edge %0d: done %0b to %0b %0d edges after running or a fail flag changed",
                        edge_count, done_prev, level_done, edge_count - other_change));
        if (level_done === 1'b1) begin
          done_rises++;
          check(level_flags[FAIL_FLAG] === 1'b1,
                $sformatf("edge %0d: done rose with fail flags 0x%05h, without the forced fail", edge_count,
                          level_flags));
        end
        else
          done_falls++;
      end

      if (level_flags[PART3_FLAGS_LOW +: 5] !== flags_prev[PART3_FLAGS_LOW +: 5])
        part3_changes++;
    end
    running_prev = level_running;
    done_prev    = level_done;
    flags_prev   = level_flags;
  end

  // ==========================================================================
  // TAP driver
  // ==========================================================================
  // TMS and TDI change at the falling edge, TDO is taken at the rising edge
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_sample);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_sample = tdo;
  endtask

  task automatic tap_step(input logic tms_value);
    logic unused;
    tap_clock(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction);
    logic unused;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, instruction[i], unused);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_set_bist_level(input logic level);
    logic [31:0] unused;
    tap_shift_ir(IR_BIST_CONTROL);
    tap_shift_dr(1, {31'd0, level}, unused);
  endtask

  // Polls BIST_STATUS until done, as a tester does
  task automatic tap_wait_done(input int run);
    logic [31:0] status;
    int          polls;
    tap_shift_ir(IR_BIST_STATUS);
    polls  = 0;
    status = '0;
    while (status[1] !== 1'b1 && polls < POLL_LIMIT) begin
      tap_shift_dr(STATUS_BITS, '0, status);
      polls++;
    end
    check(status[1] === 1'b1, $sformatf("run %0d: BIST_STATUS did not show done in %0d captures", run, polls));
    check(status[0] === 1'b0, $sformatf("run %0d: BIST_STATUS shows running with done", run));
    check(status[2 + FAIL_FLAG] === 1'b1,
          $sformatf("run %0d: BIST_STATUS 0x%06h shows done without the fail of partition 3", run, status));
    $display("NOTE run %0d: BIST_STATUS 0x%06h after %0d captures", run, status, polls);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : main
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #250.0;
    @(negedge tck);
    trst_n  = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n   = 1'b1;
    repeat (4)
      @(negedge clk);
    checker_on = 1'b1;

    // Test-Logic-Reset is held for two edges after trst_n, then Run-Test/Idle
    repeat (6)
      tap_step(1'b1);
    tap_step(1'b0);

    for (int run = 1; run <= RUNS; run++) begin
      tap_set_bist_level(1'b0);
      tap_set_bist_level(1'b1);
      tap_wait_done(run);
    end
    repeat (20)
      @(negedge clk);

    check(done_rises == RUNS, $sformatf("done rose %0d times in %0d BIST runs", done_rises, RUNS));
    check(done_falls == RUNS - 1, $sformatf("done fell %0d times between %0d BIST runs", done_falls, RUNS));
    check(part3_changes >= 2 * RUNS - 1,
          $sformatf("the fail flags of partition 3 changed %0d times in %0d runs", part3_changes, RUNS));

    $display("SUMMARY edges=%0d done_rises=%0d part3_flag_changes=%0d checks=%0d failures=%0d",
             edge_count, done_rises, part3_changes, check_count, error_count);
    if (error_count == 0)
      $display("BIST ORDER PASS");
    else
      $display("BIST ORDER FAIL %0d failures", error_count);
    $finish;
  end

  initial begin : watchdog
    #5ms;
    check(1'b0, "watchdog: the run did not end");
    $display("BIST ORDER FAIL %0d failures", error_count);
    $finish;
  end

endmodule
