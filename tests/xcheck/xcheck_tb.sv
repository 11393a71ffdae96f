// ============================================================================
// xcheck_tb.sv
// Four-state reset check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks and run lengths
  // --------------------------------------------------------------------------
  localparam realtime CLK_HALF_PERIOD  = 3.7035ns;
  localparam realtime PCLK_HALF_PERIOD = 10ns;
  localparam realtime TCK_HALF_PERIOD  = 25ns;

  localparam int RESET_TCK_CYCLES = 4;
  localparam int IDLE_CLK_CYCLES  = 50;
  localparam int TAIL_CLK_CYCLES  = 10;
  localparam int APB_TIMEOUT      = 64;

  localparam int REGISTERS = 8;
  localparam logic [16*REGISTERS-1:0] REGISTER_ADDRESSES = {
    16'h0020, 16'h0018, 16'h0014, 16'h0010, 16'h000C, 16'h0008, 16'h0004, 16'h0000
  };

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic tck  = 1'b0;

  // Clocks start at different phases, as they do on the tester
  initial begin
    #1.3ns;
    forever #(CLK_HALF_PERIOD) clk = !clk;
  end

  initial begin
    #2.1ns;
    forever #(PCLK_HALF_PERIOD) pclk = !pclk;
  end

  initial begin
    #3.9ns;
    forever #(TCK_HALF_PERIOD) tck = !tck;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        rst_n;
  logic        presetn;
  logic        trst_n;
  logic        trig;
  logic        line_valid;
  logic [7:0]  line_index;
  logic        line_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic [95:0] pulse_code;
  logic        pulse_strobe;

  hull_txbf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .trig         (trig),
    .line_valid   (line_valid),
    .line_index   (line_index),
    .line_ready   (line_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pulse_code   (pulse_code),
    .pulse_strobe (pulse_strobe)
  );

  // --------------------------------------------------------------------------
  // Check items
  // --------------------------------------------------------------------------
  localparam int ITEM_LINE_READY = 0;
  localparam int ITEM_STROBE     = 1;
  localparam int ITEM_CODE       = 2;
  localparam int ITEM_PREADY     = ITEM_CODE + 96;
  localparam int ITEM_PSLVERR    = ITEM_PREADY + 1;
  localparam int ITEM_PRDATA     = ITEM_PSLVERR + 1;
  localparam int ITEM_TDO        = ITEM_PRDATA + 32;
  localparam int ITEMS           = ITEM_TDO + 1;

  string       item_name     [ITEMS];
  int unsigned item_samples  [ITEMS];
  int unsigned item_unknown  [ITEMS];
  realtime     item_first_bad[ITEMS];

  initial begin
    item_name[ITEM_LINE_READY] = "line_ready";
    item_name[ITEM_STROBE]     = "pulse_strobe";
    for (int i = 0; i < 96; i++) begin
      item_name[ITEM_CODE + i] = $sformatf("pulse_code[%0d]", i);
    end
    item_name[ITEM_PREADY]     = "apb_pready";
    item_name[ITEM_PSLVERR]    = "apb_pslverr";
    for (int i = 0; i < 32; i++) begin
      item_name[ITEM_PRDATA + i] = $sformatf("apb_prdata[%0d]", i);
    end
    item_name[ITEM_TDO]        = "tdo";
  end

  function automatic void sample(int index, logic value);
    item_samples[index]++;
    if ($isunknown(value)) begin
      if (item_unknown[index] == 0) begin
        item_first_bad[index] = $realtime;
      end
      item_unknown[index]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Samplers
  // --------------------------------------------------------------------------
  // Each output is sampled in the middle of its own clock's cycle, from the
  // release of its domain's reset to the end of the run. tdo changes on the
  // falling tck edge, so it is sampled at the rising one.
  logic core_checked = 1'b0;
  logic apb_checked  = 1'b0;
  logic tap_checked  = 1'b0;

  always @(negedge clk) begin
    if (core_checked) begin
      sample(ITEM_LINE_READY, line_ready);
      sample(ITEM_STROBE, pulse_strobe);
      for (int i = 0; i < 96; i++) begin
        sample(ITEM_CODE + i, pulse_code[i]);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      sample(ITEM_PREADY, apb_pready);
      sample(ITEM_PSLVERR, apb_pslverr);
      if (apb_pready === 1'b1) begin
        for (int i = 0; i < 32; i++) begin
          sample(ITEM_PRDATA + i, apb_prdata[i]);
        end
      end
    end
  end

  always @(posedge tck) begin
    if (tap_checked) begin
      sample(ITEM_TDO, tdo);
    end
  end

  // --------------------------------------------------------------------------
  // APB read
  // --------------------------------------------------------------------------
  task automatic apb_read(input logic [15:0] address);
    int cycles;
    @(posedge pclk);
    #1ns;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #1ns;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      $display("apb read of 0x%04h: no pready within %0d pclk cycles", address, APB_TIMEOUT);
    end
    #1ns;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Self-test faults, chosen by +fault=NAME:
  //   short_reset  rst_n is released before the first clk edge
  //   x_input      test_mode is left unknown
  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault != "none" && fault != "short_reset" && fault != "x_input") begin
      $display("unknown fault '%s'", fault);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    $display("fault: %s", fault);
    $timeformat(-9, 1, " ns", 0);
  end

  initial begin
    trig        = 1'b0;
    line_valid  = 1'b0;
    line_index  = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    tms         = 1'b1;
    tdi         = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // Resets go from unknown to low after time 0, so every asynchronous
    // clear sees a falling edge.
    rst_n   = 1'bx;
    presetn = 1'bx;
    trst_n  = 1'bx;
    #0.5ns;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;

    #0.5ns;
    if (fault == "x_input") begin
      test_mode = 1'bx;
    end
    if (fault == "short_reset") begin
      rst_n = 1'b1;
    end

    // Hold, then release away from every clock edge
    repeat (RESET_TCK_CYCLES) @(posedge tck);
    #7.1ns;
    rst_n = 1'b1;
    core_checked = 1'b1;
    #5.3ns;
    presetn = 1'b1;
    apb_checked = 1'b1;
    #3.7ns;
    trst_n = 1'b1;
    tap_checked = 1'b1;

    repeat (IDLE_CLK_CYCLES) @(posedge clk);

    // Every readable register, so that apb_prdata shows the reset state
    for (int i = 0; i < REGISTERS; i++) begin
      apb_read(REGISTER_ADDRESSES[16*i +: 16]);
    end

    repeat (TAIL_CLK_CYCLES) @(posedge clk);
    report();
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  task automatic report();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int i = 0; i < ITEMS; i++) begin
      if (item_samples[i] == 0) begin
        $display("FAIL %-16s never sampled", item_name[i]);
        failed++;
      end else if (item_unknown[i] != 0) begin
        $display("FAIL %-16s unknown in %0d of %0d samples, first at %0t", item_name[i],
                 item_unknown[i], item_samples[i], item_first_bad[i]);
        failed++;
      end else begin
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  endtask

endmodule
