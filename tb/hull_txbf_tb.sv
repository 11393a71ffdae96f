// ============================================================================
// hull_txbf_tb.sv
// Self-checking top-level testbench of hull_txbf
// ============================================================================

`timescale 1ns/1ps

module hull_txbf_tb;

  // ==========================================================================
  // Interface constants
  // ==========================================================================
  localparam int          ELEMENTS             = 32;
  localparam int          PARTITIONS           = 4;
  localparam int          LINES                = 256;
  localparam int          WAVE_SAMPLES         = 1024;
  localparam int          CODES_PER_BURST      = 1025;
  localparam int          MAX_SHOTS            = 64;
  localparam int          CODE_EDGES           = 12;
  localparam int          LATENCY_CYCLES       = 13;

  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL      = 16'h0004;
  localparam logic [15:0] ADDRESS_BURST_LENGTH = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h000C;
  localparam logic [15:0] ADDRESS_TRIG_DROP    = 16'h0010;
  localparam logic [15:0] ADDRESS_CMD_DROP     = 16'h0014;
  localparam logic [15:0] ADDRESS_FIRE_COUNT   = 16'h0018;
  localparam logic [15:0] ADDRESS_BIST_CONTROL = 16'h001C;
  localparam logic [15:0] ADDRESS_BIST_RESULT  = 16'h0020;
  localparam logic [15:0] WAVEFORM_BASE        = 16'h4000;
  localparam logic [15:0] LINE_TABLE_BASE      = 16'h8000;

  localparam logic [31:0] ID_VALUE             = 32'h5458_4246;
  localparam logic [31:0] IDCODE_VALUE         = 32'h1A7B_5001;
  localparam int          RESET_BURST_LENGTH   = 1024;
  localparam logic [31:0] WAVE_FILL            = 32'h8001_7FFF;

  localparam int          STATUS_LINE_READY    = 0;
  localparam int          STATUS_LOADING       = 1;
  localparam int          STATUS_RUNNING       = 2;
  localparam int          STATUS_PENDING       = 3;
  localparam int          STATUS_BIST_RUNNING  = 4;
  localparam int          STATUS_BIST_DONE     = 5;
  localparam int          STATUS_BIST_FAIL     = 6;
  localparam int          STATUS_LOADED        = 7;

  localparam logic [3:0]  IR_IDCODE            = 4'h1;
  localparam logic [3:0]  IR_BIST_CONTROL      = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS       = 4'h9;
  localparam logic [3:0]  IR_BYPASS            = 4'hF;
  localparam int          BIST_STATUS_BITS     = 22;

  // ==========================================================================
  // Bench settings
  // ==========================================================================
  localparam realtime     PCLK_PERIOD          = 20.0;
  localparam realtime     TCK_PERIOD           = 50.0;
  localparam realtime     CLK_OFFSET           = 3.1;
  localparam realtime     PCLK_OFFSET          = 5.3;
  localparam realtime     TCK_OFFSET           = 11.7;
  localparam realtime     APB_DRIVE            = 2.0;
  localparam int          APB_TIMEOUT          = 400;
  localparam int          READY_TIMEOUT        = 200;
  localparam int          BIST_TIMEOUT         = 60000;
  localparam longint      WATCHDOG_CYCLES      = 150000;
  localparam int          MAX_PRINTED_FAILS    = 40;
  localparam int          SPACING_SWEEP        = 24;

  // Clocks of apb_reset_sweep, with each pclk edge 28 ns before the next clk edge at the start
  localparam realtime     SWEEP_CLK_PERIOD     = 40.0;
  localparam realtime     SWEEP_PCLK_PERIOD    = 40.002;
  localparam realtime     SWEEP_PCLK_OFFSET    = 15.1;

  // Strobe alternation is judged from the cycle of the fourth edge after rst_n rises against the one before,
  // the first cycle after the core has left reset
  localparam int          STROBE_FROM_RELEASE  = 4;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        pclk         = 1'b0;
  logic        presetn      = 1'b1;
  logic        trig         = 1'b0;
  logic        line_valid   = 1'b0;
  logic [7:0]  line_index   = 8'd0;
  wire         line_ready;
  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [15:0] apb_paddr    = 16'd0;
  logic [31:0] apb_pwdata   = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        tck          = 1'b0;
  logic        tms          = 1'b1;
  logic        tdi          = 1'b0;
  wire         tdo;
  logic        trst_n       = 1'b1;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [35:0] scan_in      = 36'd0;
  wire  [35:0] scan_out;
  wire  [95:0] pulse_code;
  wire         pulse_strobe;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The run's selection sets the periods before the clocks start
  realtime clk_period  = 7.407;
  realtime pclk_period = PCLK_PERIOD;
  realtime pclk_offset = PCLK_OFFSET;
  bit      clocks_set  = 1'b0;

  initial begin
    wait (clocks_set);
    #(CLK_OFFSET);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    wait (clocks_set);
    #(pclk_offset);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  initial begin
    wait (clocks_set);
    #(TCK_OFFSET);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  longint cycle      = 0;
  longint pclk_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // Time of the latest rising clk edge, read at the falling edge
  realtime clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // Edges since rst_n rose, as the two-flop release of the core reset sees them
  int release_edges = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      release_edges <= 0;
    else if (release_edges < 1000)
      release_edges <= release_edges + 1;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  string test_name    = "";
  bit    monitor_on   = 1'b0;
  int    error_count  = 0;
  int    check_count  = 0;

  function automatic void fail(string reason);
    error_count++;
    if (error_count <= MAX_PRINTED_FAILS)
      $display("BENCH FAIL %0.3f ns (cycle %0d): %s", $realtime, cycle, reason);
    else if (error_count == MAX_PRINTED_FAILS + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic void check(bit condition, string reason);
    check_count++;
    if (!condition)
      fail(reason);
  endfunction

  function automatic void check_value(string what, longint got, longint want);
    check_count++;
    if (got != want)
      fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, want, got));
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  // ==========================================================================
  // Case vectors
  // ==========================================================================
  logic [15:0] wave_mem   [WAVE_SAMPLES];
  logic [23:0] table_mem  [LINES * ELEMENTS];
  logic [19:0] shot_mem   [MAX_SHOTS];
  logic [3:0]  expect_mem [MAX_SHOTS * ELEMENTS * CODES_PER_BURST];
  int          shot_count = 0;
  string       case_name  = "";

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int shot_length(int shot);
    return int'(shot_mem[shot][18:8]);
  endfunction

  function automatic int shot_line(int shot);
    return int'(shot_mem[shot][7:0]);
  endfunction

  function automatic logic [15:0] element_delay(int line, int element);
    return table_mem[line * ELEMENTS + element][23:8];
  endfunction

  function automatic int coarse_delay(int line, int element);
    return int'(table_mem[line * ELEMENTS + element][23:12]);
  endfunction

  function automatic logic [7:0] element_weight(int line, int element);
    return table_mem[line * ELEMENTS + element][7:0];
  endfunction

  function automatic logic [3:0] expected_digit(int shot, int element, int k);
    return expect_mem[(shot * ELEMENTS + element) * CODES_PER_BURST + k];
  endfunction

  function automatic int code_value(logic [2:0] code);
    return int'($signed(code));
  endfunction

  function automatic int max_coarse_delay(int line);
    int result = 0;
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++)
      if (coarse_delay(line, e) > result)
        result = coarse_delay(line, e);
    return result;
  endfunction

  function automatic int min_coarse_delay(int line);
    int result = 4095;
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++)
      if (coarse_delay(line, e) < result)
        result = coarse_delay(line, e);
    return result;
  endfunction

  function automatic int find_shot(int line, int length);
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++)
      if (shot_line(s) == line && shot_length(s) == length)
        return s;
    return -1;
  endfunction

  // Cycles from the trigger edge to the end of the last code of a shot
  function automatic int shot_cycles(int shot);
    return CODE_EDGES + 2 * max_coarse_delay(shot_line(shot)) + 2 * (shot_length(shot) + 1);
  endfunction

  function automatic int max_shot_length();
    int result = 1;
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++)
      if (shot_length(s) > result)
        result = shot_length(s);
    return result;
  endfunction

  task automatic read_case(string name);
    string directory;
    bit    digits_valid;

    case_name = name;
    directory = {"tests/cases/", name};
    /*verilator unroll_disable*/
    foreach (shot_mem[i])
      shot_mem[i] = '1;
    /*verilator unroll_disable*/
    foreach (expect_mem[i])
      expect_mem[i] = 4'hF;
    /*verilator unroll_disable*/
    foreach (wave_mem[i])
      wave_mem[i] = '0;
    /*verilator unroll_disable*/
    foreach (table_mem[i])
      table_mem[i] = '0;

    if (!file_present({directory, "/wave.hex"}) || !file_present({directory, "/table.hex"}) ||
        !file_present({directory, "/shots.hex"}) || !file_present({directory, "/expect.hex"})) begin
      fail({"case vectors missing under ", directory});
      finish_run();
    end
    $readmemh({directory, "/wave.hex"}, wave_mem);
    $readmemh({directory, "/table.hex"}, table_mem);
    $readmemh({directory, "/shots.hex"}, shot_mem);
    $readmemh({directory, "/expect.hex"}, expect_mem);

    shot_count = 0;
    while (shot_count < MAX_SHOTS && shot_mem[shot_count] != '1)
      shot_count++;
    check(shot_count > 0, {"no shots in case ", name});

    // Vector sanity
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++) begin
      check(shot_length(s) >= 1 && shot_length(s) <= WAVE_SAMPLES,
            $sformatf("case %s shot %0d has burst length %0d", name, s, shot_length(s)));
      digits_valid = 1'b1;
      /*verilator unroll_disable*/
      for (int e = 0; e < ELEMENTS; e++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < CODES_PER_BURST; k++)
          if (!(expected_digit(s, e, k) inside {4'h0, 4'h1, 4'h2, 4'h6, 4'h7}) ||
              (k > shot_length(s) && expected_digit(s, e, k) != 4'h0))
            digits_valid = 1'b0;
      end
      check(digits_valid, $sformatf("case %s shot %0d: expect.hex short or holds an illegal code", name, s));
    end
    note($sformatf("case %s: %0d shots, longest burst %0d samples", name, shot_count, max_shot_length()));
  endtask

  bit    case_request      = 1'b0;
  string case_request_name = "";

  initial begin : case_reader
    forever begin
      wait (case_request);
      read_case(case_request_name);
      case_request = 1'b0;
    end
  end

  task automatic load_case(input string name);
    case_request_name = name;
    case_request      = 1'b1;
    wait (!case_request);
  endtask

  // ==========================================================================
  // DUT memory image kept by the bench
  // ==========================================================================
  logic [31:0] table_image       [PARTITIONS * 3 * LINES * 2];
  bit          table_known       [PARTITIONS * 3 * LINES * 2];
  bit          line_from_case    [LINES];
  int          wave_case_samples = 0;
  logic [31:0] wave_image        [WAVE_SAMPLES / 2];
  bit          wave_known        [WAVE_SAMPLES / 2];
  int          burst_length_set  = RESET_BURST_LENGTH;

  function automatic int table_slot(int partition, int table_number, int line, int half);
    return ((partition * 3 + table_number) * LINES + line) * 2 + half;
  endfunction

  function automatic logic [15:0] table_address(int partition, int table_number, int line, int half);
    return LINE_TABLE_BASE | 16'(partition << 13) | 16'(table_number << 11) | 16'(line << 3) | 16'(half << 2);
  endfunction

  function automatic logic [15:0] wave_address(int copy, int word);
    return WAVEFORM_BASE | 16'(copy << 11) | 16'(word << 2);
  endfunction

  function automatic logic [31:0] wave_word(int word);
    return {wave_mem[2 * word + 1], wave_mem[2 * word]};
  endfunction

  // Half word of a line table as the case defines it
  function automatic logic [31:0] case_table_word(int line, int partition, int table_number, int half);
    int first;
    case (table_number)
      0: begin
        first = 8 * partition + 2 * half;
        return {element_delay(line, first + 1), element_delay(line, first)};
      end
      1: begin
        first = 8 * partition + 4 + 2 * half;
        return {element_delay(line, first + 1), element_delay(line, first)};
      end
      default: begin
        first = 8 * partition + 4 * half;
        return {element_weight(line, first + 3), element_weight(line, first + 2),
                element_weight(line, first + 1), element_weight(line, first)};
      end
    endcase
  endfunction

  function automatic logic [31:0] pattern_word(int line, int partition, int table_number, int half, int seed);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (line + 1) ^ 32'h85EB_CA6B * (partition * 6 + table_number * 2 + half + 1);
    return value ^ (32'hC2B2_AE35 * (seed + 1));
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================
  semaphore apb_lock            = new(1);
  realtime  apb_idle_at         = -1.0;
  int       apb_transfer_id     = 0;
  longint   apb_setup_edge      = 0;
  int       apb_wait_cycles     = 0;
  longint   apb_end_edge        = 0;

  // Bridge outputs while presetn is low
  always @(negedge pclk)
    if (monitor_on && !presetn)
      check(apb_pready === 1'b0 && apb_pslverr === 1'b0 && apb_prdata === '0,
            "apb_pready, apb_pslverr or apb_prdata not 0 while presetn is low");

  // apb_prdata changes only as apb_pready rises, or when presetn clears it. A presetn pulse may fall
  // between two sampling points, so its falling edge is remembered.
  logic [31:0] prdata_prev  = '0;
  bit          presetn_fell = 1'b0;

  always @(negedge presetn)
    presetn_fell = 1'b1;

  always @(negedge pclk) begin
    if (monitor_on && presetn && !presetn_fell && apb_prdata !== prdata_prev && apb_pready !== 1'b1)
      fail($sformatf("apb_prdata changed from 0x%08h to 0x%08h with apb_pready low", prdata_prev, apb_prdata));
    prdata_prev  = apb_prdata;
    presetn_fell = !presetn;
  end

  bit          apb_request         = 1'b0;
  bit          apb_request_write   = 1'b0;
  logic [15:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata   = '0;
  int          apb_request_expect  = 0;
  logic [31:0] apb_request_want    = '0;
  logic [31:0] apb_request_mask    = '0;
  string       apb_request_what    = "";
  logic [31:0] apb_reply_rdata     = '0;
  bit          apb_reply_error     = 1'b0;
  bit          apb_reply_aborted   = 1'b0;

  localparam int APB_ANY     = 0;
  localparam int APB_OKAY    = 1;
  localparam int APB_REFUSED = 2;
  localparam int APB_VALUE   = 3;

  function automatic void apb_judge();
    string kind;
    kind = apb_request_write ? "write to" : "read of";
    case (apb_request_expect)
      APB_OKAY:
        check(!apb_reply_error && !apb_reply_aborted,
              $sformatf("%s: APB %s 0x%04h ended with pslverr", apb_request_what, kind, apb_request_address));
      APB_REFUSED:
        check(apb_reply_error && !apb_reply_aborted,
              $sformatf("%s: APB %s 0x%04h was not refused with pslverr", apb_request_what, kind, apb_request_address));
      APB_VALUE: begin
        check(!apb_reply_error && !apb_reply_aborted,
              $sformatf("%s: APB %s 0x%04h ended with pslverr", apb_request_what, kind, apb_request_address));
        check_value($sformatf("%s (0x%04h)", apb_request_what, apb_request_address),
                    apb_reply_rdata & apb_request_mask, apb_request_want & apb_request_mask);
      end
      default: ;
    endcase
  endfunction

  // One process drives the bus, so the transfer code exists once.
  // Setup after a rising pclk edge, pready and pslverr judged at the falling edge.
  initial begin : apb_master
    int waited;
    forever begin
      wait (apb_request);
      apb_reply_rdata   = '0;
      apb_reply_error   = 1'b0;
      apb_reply_aborted = 1'b0;
      if ($realtime != apb_idle_at) begin
        @(posedge pclk);
        #(APB_DRIVE);
      end
      apb_transfer_id++;
      apb_setup_edge = pclk_cycle + 1;
      apb_psel       = 1'b1;
      apb_penable    = 1'b0;
      apb_pwrite     = apb_request_write;
      apb_paddr      = apb_request_address;
      apb_pwdata     = apb_request_write ? apb_request_wdata : ~{apb_request_address, apb_request_address};

      @(posedge pclk);
      #(APB_DRIVE);
      apb_penable = 1'b1;

      // presetn ends the transfer at once, also a pulse shorter than a pclk period
      waited = 0;
      forever begin
        @(negedge pclk or negedge presetn);
        if (!presetn) begin
          apb_reply_aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          apb_reply_rdata = apb_prdata;
          apb_reply_error = apb_pslverr;
          apb_end_edge    = pclk_cycle + 1;
          check(!apb_pslverr || apb_prdata == '0,
                $sformatf("apb_prdata 0x%08h with apb_pslverr at 0x%04h", apb_prdata, apb_request_address));
          break;
        end
        waited++;
        if (waited >= APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%04h hangs: no pready in %0d pclk cycles",
                         apb_request_write ? "write" : "read", apb_request_address, APB_TIMEOUT));
          apb_reply_aborted = 1'b1;
          break;
        end
      end
      apb_wait_cycles = waited;

      if (apb_reply_aborted) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_idle_at = -1.0;
      end
      else begin
        @(posedge pclk);
        #(APB_DRIVE);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_idle_at = $realtime;
      end
      apb_judge();
      apb_request = 1'b0;
    end
  end

  task automatic apb_request_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                      input int expect_kind, input logic [31:0] want, input logic [31:0] mask,
                                      input string what);
    apb_lock.get(1);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_wdata   = wdata;
    apb_request_expect  = expect_kind;
    apb_request_want    = want;
    apb_request_mask    = mask;
    apb_request_what    = what;
    apb_request         = 1'b1;
    wait (!apb_request);
    apb_lock.put(1);
  endtask

  // Outcome returned, judged by the caller
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    apb_request_transfer(write, address, wdata, APB_ANY, '0, '0, "");
    rdata   = apb_reply_rdata;
    error   = apb_reply_error;
    aborted = apb_reply_aborted;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    apb_request_transfer(1'b1, address, data, APB_OKAY, '0, '0, "register or memory write");
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_request_transfer(1'b0, address, '0, APB_OKAY, '0, '0, "register or memory read");
    data = apb_reply_rdata;
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    apb_request_transfer(1'b0, address, '0, APB_VALUE, want, mask, what);
  endtask

  task automatic apb_write_refused(input logic [15:0] address, input logic [31:0] data, input string what);
    apb_request_transfer(1'b1, address, data, APB_REFUSED, '0, '0, what);
  endtask

  task automatic apb_read_refused(input logic [15:0] address, input string what);
    apb_request_transfer(1'b0, address, '0, APB_REFUSED, '0, '0, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDRESS_STATUS, status);
  endtask

  task automatic set_burst_length(input int length);
    if (length != burst_length_set) begin
      apb_write(ADDRESS_BURST_LENGTH, 32'(length));
      burst_length_set = length;
    end
  endtask

  // Waits until an access has waited the given number of pclk cycles in its access phase
  bit apb_watch_stop = 1'b0;

  task automatic wait_apb_waiting(input int cycles, input int timeout, output bit caught);
    int waiting;
    int id;
    caught  = 1'b0;
    waiting = 0;
    id      = -1;
    /*verilator unroll_disable*/
    for (int n = 0; n < timeout && !apb_watch_stop; n++) begin
      @(negedge pclk);
      if (apb_psel && apb_penable && !apb_pready) begin
        if (apb_transfer_id != id) begin
          id      = apb_transfer_id;
          waiting = 0;
        end
        waiting++;
        if (waiting >= cycles) begin
          caught = 1'b1;
          return;
        end
      end
      else
        waiting = 0;
    end
  endtask

  // ==========================================================================
  // Memory loading
  // ==========================================================================
  task automatic write_table_word(input int partition, input int table_number, input int line, input int half,
                                  input logic [31:0] data);
    apb_write(table_address(partition, table_number, line, half), data);
    table_image[table_slot(partition, table_number, line, half)] = data;
    table_known[table_slot(partition, table_number, line, half)] = 1'b1;
  endtask

  task automatic check_table_word(input int partition, input int table_number, input int line, input int half);
    if (table_known[table_slot(partition, table_number, line, half)])
      apb_expect(table_address(partition, table_number, line, half),
                 table_image[table_slot(partition, table_number, line, half)], '1,
                 $sformatf("line table p%0d t%0d line %0d half %0d", partition, table_number, line, half));
  endtask

  // Half words of a line, partition by partition: index n is partition n / 6, table (n % 6) / 2, half n % 2
  localparam int LINE_WORDS = PARTITIONS * 6;

  task automatic load_line(input int line);
    /*verilator unroll_disable*/
    for (int n = 0; n < LINE_WORDS; n++)
      write_table_word(n / 6, (n % 6) / 2, line, n % 2, case_table_word(line, n / 6, (n % 6) / 2, n % 2));
    line_from_case[line] = 1'b1;
  endtask

  task automatic load_pattern_line(input int line, input int seed);
    line_from_case[line] = 1'b0;
    /*verilator unroll_disable*/
    for (int n = 0; n < LINE_WORDS; n++)
      write_table_word(n / 6, (n % 6) / 2, line, n % 2, pattern_word(line, n / 6, (n % 6) / 2, n % 2, seed));
  endtask

  task automatic check_line(input int line);
    /*verilator unroll_disable*/
    for (int n = 0; n < LINE_WORDS; n++)
      check_table_word(n / 6, (n % 6) / 2, line, n % 2);
  endtask

  // Samples from 'samples' on are never read by a burst that short, so two words of full-scale
  // data follow the case's words to show that the datapath reads them as zero.
  task automatic write_wave_word(input int copy, input int word, input logic [31:0] data);
    apb_write(wave_address(copy, word), data);
    wave_image[word] = data;
    wave_known[word] = 1'b1;
  endtask

  task automatic check_wave_word(input int copy, input int word, input string what);
    if (wave_known[word])
      apb_expect(wave_address(copy, word), wave_image[word], '1,
                 $sformatf("%s: waveform copy %0d word %0d", what, copy, word));
  endtask

  task automatic load_waveform(input int samples);
    int words;
    words = (samples + 1) / 2;
    /*verilator unroll_disable*/
    for (int j = 0; j < words; j++)
      write_wave_word(j % 8, j, wave_word(j));
    /*verilator unroll_disable*/
    for (int j = words; j < words + 2 && j < WAVE_SAMPLES / 2; j++)
      write_wave_word(7 - j % 8, j, WAVE_FILL);
    wave_case_samples = 2 * words;
    note($sformatf("waveform loaded: %0d case words", words));
  endtask

  task automatic load_lines_of_shots();
    bit done [LINES];
    /*verilator unroll_disable*/
    foreach (done[i])
      done[i] = 1'b0;
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++)
      if (!done[shot_line(s)]) begin
        load_line(shot_line(s));
        done[shot_line(s)] = 1'b1;
      end
  endtask

  function automatic bit line_of_shots(int line);
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++)
      if (shot_line(s) == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // Lines that no shot of the case uses, from the top of the table down
  function automatic int spare_line(int index);
    int found = 0;
    /*verilator unroll_disable*/
    for (int line = LINES - 1; line >= 0; line--)
      if (!line_of_shots(line)) begin
        if (found == index)
          return line;
        found++;
      end
    return 0;
  endfunction

  // ==========================================================================
  // Line control
  // ==========================================================================
  int fire_line   = 0;
  int fire_length = RESET_BURST_LENGTH;

  // Inputs of the clk domain change an eighth of a period after the falling edge, where the monitor
  // samples. Verilator may commit a drive at the falling edge itself before the monitor reads it.
  task automatic drive_point();
    @(negedge clk);
    #(clk_period / 8.0);
  endtask

  task automatic line_command(input int line, output longint sample_edge);
    drive_point();
    line_valid  = 1'b1;
    line_index  = 8'(line);
    sample_edge = cycle + 1;
    drive_point();
    line_valid  = 1'b0;
  endtask

  task automatic trigger_now(input int line, input int length, output longint sample_edge);
    fire_line   = line;
    fire_length = length;
    drive_point();
    trig        = 1'b1;
    sample_edge = cycle + 1;
    drive_point();
    trig        = 1'b0;
  endtask

  task automatic wait_line_ready(input int timeout, input string what);
    int n;
    n = 0;
    while (line_ready !== 1'b1 && n < timeout) begin
      @(negedge clk);
      n++;
    end
    check(line_ready === 1'b1, $sformatf("%s: line_ready did not rise within %0d cycles", what, timeout));
  endtask

  // Trigger at the first edge that samples line_ready high
  task automatic trigger_when_ready(input int line, input int length, input int timeout, output longint sample_edge);
    int n;
    fire_line   = line;
    fire_length = length;
    n = 0;
    forever begin
      @(negedge clk);
      if (line_ready === 1'b1)
        break;
      n++;
      if (n >= timeout) begin
        fail($sformatf("line %0d: line_ready did not rise within %0d cycles", line, timeout));
        break;
      end
    end
    #(clk_period / 8.0);
    trig        = 1'b1;
    sample_edge = cycle + 1;
    drive_point();
    trig        = 1'b0;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // A trigger sampled at edge t0 is accepted exactly when line_ready as sampled at edge t0 + 1 is 1,
  // that is the value the monitor reads in the cycle of t0.
  localparam int SLOTS          = 8;
  localparam int SEARCH_SPAN    = 40;
  localparam int MAX_STRIDE     = 4;
  localparam int OBS_DEPTH      = SEARCH_SPAN + MAX_STRIDE * CODES_PER_BURST + 8;

  logic        trig_sampled_prev   = 1'b0;
  int          release_prev        = 0;
  logic        strobe_prev         = 1'b0;
  bit          strobe_prev_valid   = 1'b0;
  bit          core_active_prev    = 1'b0;
  bit          phase_valid         = 1'b0;
  longint      phase_edge          = 0;

  longint      fall_check_edge     = -1;
  logic        line_ready_seen     = 1'b0;
  longint      ready_rise_edge     = -1;
  longint      ready_fall_edge     = -1;
  realtime     ready_fall_time     = -1.0;
  longint      last_code_edge      = -1;
  localparam int RELOAD_MAX_CYCLES = 20;
  int          reload_min          = 1 << 30;
  int          reload_max          = -1;

  bit          trigger_outcome [longint];
  int          triggers_accepted   = 0;

  bit          slot_busy       [SLOTS];
  bit          slot_disturbed  [SLOTS];
  longint      slot_t0         [SLOTS];
  int          slot_shot       [SLOTS];
  int          slot_line       [SLOTS];
  int          slot_length     [SLOTS];
  int          slot_delay      [SLOTS][ELEMENTS];
  longint      slot_burst_end  [SLOTS];
  longint      slot_end        [SLOTS];
  logic [2:0]  slot_obs        [SLOTS][ELEMENTS][OBS_DEPTH];

  longint      code_checks         = 0;
  int          shots_checked       = 0;
  int          latency_min         = 1 << 30;
  int          latency_max         = -1;
  int          latency_count       = 0;
  int          stride_sum          = 0;
  int          stride_count        = 0;
  int          unmeasured          = 0;
  realtime     first_accept_time   = -1.0;
  realtime     last_burst_end_time = 0.0;

  initial
    foreach (slot_busy[i])
      slot_busy[i] = 1'b0;

  function automatic int active_bursts();
    int count = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < SLOTS; i++)
      if (slot_busy[i] && cycle <= slot_burst_end[i])
        count++;
    return count;
  endfunction

  function automatic void clear_fire_count();
    triggers_accepted = 0;
  endfunction

  // Reference code at offset 'index' from edge t0 + 2D
  function automatic logic [2:0] reference_at(int slot, int element, longint index);
    longint relative;
    relative = index - CODE_EDGES;
    if (slot_shot[slot] < 0 || relative < 0 || relative >= 2 * (slot_length[slot] + 1))
      return 3'd0;
    return expected_digit(slot_shot[slot], element, int'(relative / 2))[2:0];
  endfunction

  function automatic void start_slot(longint t0, int line, int length);
    int slot;
    int deepest;
    slot = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < SLOTS; i++)
      if (!slot_busy[i] && slot < 0)
        slot = i;
    if (slot < 0) begin
      fail("monitor: more overlapping bursts than it can follow");
      return;
    end
    slot_busy[slot]       = 1'b1;
    slot_disturbed[slot]  = 1'b0;
    slot_t0[slot]         = t0;
    slot_line[slot]       = line;
    slot_length[slot]     = length;
    slot_shot[slot]       = find_shot(line, length);
    deepest               = 0;
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      slot_delay[slot][e] = coarse_delay(line, e);
      if (slot_delay[slot][e] > deepest)
        deepest = slot_delay[slot][e];
      /*verilator unroll_disable*/
      for (int r = 0; r < OBS_DEPTH; r++)
        slot_obs[slot][e][r] = 3'd0;
    end
    slot_burst_end[slot] = t0 + CODE_EDGES + 2 * deepest + 2 * (length + 1);
    slot_end[slot]       = t0 + 2 * deepest + SEARCH_SPAN + MAX_STRIDE * (length + 1) + 8;
    if (slot_shot[slot] < 0)
      fail($sformatf("trigger at edge %0d would fire line %0d with length %0d, for which the case has no reference",
                     t0, line, length));
    if (!line_from_case[line])
      fail($sformatf("trigger at edge %0d would fire line %0d, which does not hold case data", t0, line));
    if (length > wave_case_samples)
      fail($sformatf("trigger at edge %0d: burst of %0d samples but only %0d case samples loaded",
                     t0, length, wave_case_samples));
  endfunction

  function automatic void accept_trigger(longint t0);
    triggers_accepted++;
    trigger_outcome[t0] = 1'b1;
    phase_valid         = 1'b1;
    phase_edge          = t0;
    if (first_accept_time < 0.0)
      first_accept_time = $realtime;
  endfunction

  function automatic void ignore_trigger(longint t0);
    trigger_outcome[t0] = 1'b0;
  endfunction

  // Aligns each element's recorded stream with its reference to measure latency and code period
  function automatic void measure_slot(int slot);
    int shot;
    int length;
    int nonzero;
    int match_count;
    int found_offset;
    int found_stride;
    bit ok;

    shot   = slot_shot[slot];
    length = slot_length[slot];
    shots_checked++;
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      nonzero = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k <= length; k++)
        if (expected_digit(shot, e, k) != 4'h0)
          nonzero++;
      if (nonzero < 4)
        continue;

      match_count  = 0;
      found_offset = -1;
      found_stride = 0;
      /*verilator unroll_disable*/
      for (int stride = 1; stride <= MAX_STRIDE; stride++) begin
        /*verilator unroll_disable*/
        for (int offset = 0; offset <= SEARCH_SPAN; offset++) begin
          if (offset + stride * (length + 1) > OBS_DEPTH)
            continue;
          ok = 1'b1;
          /*verilator unroll_disable*/
          for (int k = 0; k <= length && ok; k++) begin
            /*verilator unroll_disable*/
            for (int j = 0; j < stride; j++)
              if (slot_obs[slot][e][offset + stride * k + j] != expected_digit(shot, e, k)[2:0])
                ok = 1'b0;
          end
          if (ok) begin
            match_count++;
            if (found_offset < 0) begin
              found_offset = offset;
              found_stride = stride;
            end
          end
        end
      end

      if (match_count == 0)
        fail($sformatf("element %0d shot %0d (edge %0d): stream matches the reference at no latency and code period",
                       e, shot, slot_t0[slot]));
      else if (match_count > 1)
        unmeasured++;
      else begin
        latency_count++;
        if (found_offset + 1 < latency_min)
          latency_min = found_offset + 1;
        if (found_offset + 1 > latency_max)
          latency_max = found_offset + 1;
        stride_sum += found_stride;
        stride_count++;
        if (found_offset + 1 != LATENCY_CYCLES || found_stride != 2)
          fail($sformatf("element %0d shot %0d: measured latency %0d cycles at %0d cycles per code, expected %0d at 2",
                         e, shot, found_offset + 1, found_stride, LATENCY_CYCLES));
      end
    end
  endfunction

  function automatic void finalize_slot(int slot, bit complete);
    slot_busy[slot] = 1'b0;
    if (complete && !slot_disturbed[slot] && slot_shot[slot] >= 0)
      measure_slot(slot);
  endfunction

  function automatic void flush_slots();
    /*verilator unroll_disable*/
    for (int i = 0; i < SLOTS; i++)
      if (slot_busy[i])
        finalize_slot(i, 1'b0);
    fall_check_edge = -1;
    last_code_edge  = -1;
  endfunction

  function automatic void monitor_cycle();
    longint     c;
    bit         in_reset;
    bit         gated;
    bit         core_active;
    logic       trig_sampled;
    logic [2:0] got;
    logic [2:0] want;
    int         owner;
    longint     index;
    bit         want_strobe;

    c            = cycle;
    in_reset     = !rst_n;
    gated        = in_reset || test_mode;
    trig_sampled = trig;
    core_active  = (release_prev >= 2) && rst_n;

    if (!monitor_on) begin
      trig_sampled_prev = trig_sampled;
      release_prev      = release_edges;
      core_active_prev  = 1'b0;
      return;
    end

    // Reset
    if (in_reset) begin
      flush_slots();
      phase_valid       = 1'b0;
      strobe_prev_valid = 1'b0;
      check(line_ready === 1'b0, "line_ready high while rst_n is low");
    end

    // Reload time, from the edge that drives the last code of a burst to the rise of line_ready
    if (line_ready === 1'b1 && line_ready_seen !== 1'b1) begin
      ready_rise_edge = c;
      if (last_code_edge >= 0) begin
        if (c - last_code_edge < reload_min)
          reload_min = int'(c - last_code_edge);
        if (c - last_code_edge > reload_max)
          reload_max = int'(c - last_code_edge);
        last_code_edge = -1;
      end
    end
    if (line_ready === 1'b0 && line_ready_seen === 1'b1) begin
      ready_fall_edge = c;
      ready_fall_time = clk_rise_time;
    end
    line_ready_seen = line_ready;

    // line_ready falls at t0 + 1 after an accepted trigger
    if (fall_check_edge == c) begin
      check(line_ready === 1'b0, $sformatf("line_ready still high at edge %0d after the trigger at edge %0d",
                                           c, c - 1));
      fall_check_edge = -1;
    end

    // Trigger sampled at edge c, judged by line_ready after edge c
    if (trig_sampled === 1'b1 && trig_sampled_prev === 1'b0) begin
      // A trigger also needs trig sampled low after the core has left reset
      if (!core_active || !core_active_prev || line_ready !== 1'b1)
        ignore_trigger(c);
      else begin
        accept_trigger(c);
        start_slot(c, fire_line, fire_length);
        fall_check_edge = c + 1;
        last_code_edge  = c + CODE_EDGES + 2 * max_coarse_delay(fire_line) + 2 * fire_length;
      end
    end

    // Codes
    /*verilator unroll_disable*/
    for (int e = 0; e < ELEMENTS; e++) begin
      got   = pulse_code[3 * e +: 3];
      want  = 3'd0;
      owner = -1;
      /*verilator unroll_disable*/
      for (int s = 0; s < SLOTS; s++)
        if (slot_busy[s]) begin
          index = c - slot_t0[s] - 2 * slot_delay[s][e];
          if (index >= 0 && index < OBS_DEPTH)
            slot_obs[s][e][index] = got;
          if (index >= CODE_EDGES && index < CODE_EDGES + 2 * (slot_length[s] + 1) && !gated) begin
            if (owner >= 0)
              fail($sformatf("monitor: element %0d in two bursts at once", e));
            owner = s;
            want  = reference_at(s, e, index);
          end
          if (gated && index >= CODE_EDGES && c <= slot_burst_end[s])
            slot_disturbed[s] = 1'b1;
        end
      code_checks++;
      if (got !== want) begin
        if (owner >= 0)
          fail($sformatf("element %0d shot %0d (line %0d, trigger edge %0d) code %0d: expected %0d, got %0d",
                         e, slot_shot[owner], slot_line[owner], slot_t0[owner],
                         (c - slot_t0[owner] - 2 * slot_delay[owner][e] - CODE_EDGES) / 2,
                         code_value(want), code_value(got)));
        else
          fail($sformatf("element %0d: expected 0 outside bursts%s, got %0d",
                         e, gated ? (in_reset ? " (rst_n low)" : " (test_mode 1)") : "", code_value(got)));
      end
    end

    // Strobe: phase of the last accepted trigger from t0 + 2, else alternating from the reset release
    if (gated) begin
      if (pulse_strobe !== 1'b0)
        fail($sformatf("pulse_strobe high while %s", in_reset ? "rst_n is low" : "test_mode is 1"));
      strobe_prev_valid = 1'b0;
    end
    else if (phase_valid) begin
      if (c >= phase_edge + 2) begin
        want_strobe = ((c - phase_edge) % 2) == 0;
        if (pulse_strobe !== want_strobe)
          fail($sformatf("pulse_strobe %0b in the cycle from edge %0d, expected %0b (trigger edge %0d)",
                         pulse_strobe, c, want_strobe, phase_edge));
      end
      strobe_prev_valid = 1'b1;
    end
    else if (release_edges >= STROBE_FROM_RELEASE) begin
      if (strobe_prev_valid && pulse_strobe === strobe_prev)
        fail($sformatf("pulse_strobe %0b in two cycles running at edge %0d with no trigger since the reset",
                       pulse_strobe, c));
      strobe_prev_valid = 1'b1;
    end
    strobe_prev = pulse_strobe;

    // Retire bursts
    /*verilator unroll_disable*/
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s]) begin
        if (c == slot_burst_end[s])
          last_burst_end_time = $realtime;
        if (c >= slot_end[s])
          finalize_slot(s, 1'b1);
      end

    trig_sampled_prev = trig_sampled;
    release_prev      = release_edges;
    core_active_prev  = core_active;
  endfunction

  always @(negedge clk)
    monitor_cycle();

  // TDO may change only while tck is low
  always @(tdo)
    if (monitor_on && trst_n && tck === 1'b1)
      fail("tdo changed while tck is high");

  task automatic wait_trigger_result(input longint sample_edge, output bit accepted);
    while (!trigger_outcome.exists(sample_edge))
      @(negedge clk);
    accepted = trigger_outcome[sample_edge];
  endtask

  task automatic wait_bursts_done();
    longint start;
    start = cycle;
    while (active_bursts() != 0 && cycle - start < 40000)
      @(negedge clk);
    check(active_bursts() == 0, "bursts still running after 40,000 cycles");
  endtask

  // ==========================================================================
  // Shots
  // ==========================================================================
  task automatic fire_and_check(input int line, input int length, input string what);
    longint sample_edge;
    bit     accepted;
    trigger_when_ready(line, length, READY_TIMEOUT, sample_edge);
    wait_trigger_result(sample_edge, accepted);
    check(accepted, $sformatf("%s: trigger at edge %0d with line_ready high was ignored", what, sample_edge));
    wait_bursts_done();
  endtask

  task automatic play_shot(input int shot);
    longint sample_edge;
    set_burst_length(shot_length(shot));
    line_command(shot_line(shot), sample_edge);
    fire_and_check(shot_line(shot), shot_length(shot), $sformatf("shot %0d", shot));
    wait_line_ready(READY_TIMEOUT, $sformatf("shot %0d reload", shot));
  endtask

  // Cheapest shot, optionally on a line other than 'avoid_line'
  function automatic int short_shot(int avoid_line);
    int best = -1;
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++)
      if (shot_line(s) != avoid_line && (best < 0 || shot_cycles(s) < shot_cycles(best)))
        best = s;
    return best;
  endfunction

  // Shot that keeps the sequencer busy for at least 600 cycles at the least cost in waveform words
  function automatic int busy_shot(int avoid_line);
    int best = -1;
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++)
      if (shot_line(s) != avoid_line && shot_cycles(s) >= 600 && shot_length(s) >= 4 &&
          (best < 0 || shot_cycles(s) + 14 * shot_length(s) < shot_cycles(best) + 14 * shot_length(best)))
        best = s;
    return best;
  endfunction

  function automatic int long_shot();
    int best = 0;
    /*verilator unroll_disable*/
    for (int s = 1; s < shot_count; s++)
      if (shot_cycles(s) > shot_cycles(best))
        best = s;
    return best;
  endfunction

  // Repeats one shot whenever line_ready allows, until told to stop
  bit traffic_stop = 1'b0;
  int traffic_shots = 0;

  task automatic traffic(input int shot);
    longint sample_edge;
    bit     accepted;
    int     n;
    traffic_shots = 0;
    while (!traffic_stop) begin
      fire_line   = shot_line(shot);
      fire_length = shot_length(shot);
      // line_ready is still high in the cycle of the last trigger, so it is read from the next cycle on
      n = 0;
      do begin
        @(negedge clk);
        n++;
      end while (line_ready !== 1'b1 && !traffic_stop && n < 10000);
      if (traffic_stop)
        break;
      check(n < 10000, "traffic: line_ready stayed low");
      #(clk_period / 8.0);
      trig        = 1'b1;
      sample_edge = cycle + 1;
      drive_point();
      trig        = 1'b0;
      wait_trigger_result(sample_edge, accepted);
      check(accepted, $sformatf("traffic: trigger at edge %0d with line_ready high was ignored", sample_edge));
      traffic_shots++;
    end
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================
  // Reference TAP controller, which holds Test-Logic-Reset for two edges after trst_n rises
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state         = TEST_LOGIC_RESET;
  int         tap_release_edges = 0;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms_value);
    case (state)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms_value ? UPDATE_IR : SHIFT_IR;
      default:          return tms_value ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo is 0 outside Shift-IR and Shift-DR
  always @(posedge tck or negedge trst_n)
    if (!trst_n) begin
      tap_state         <= TEST_LOGIC_RESET;
      tap_release_edges <= 0;
    end
    else begin
      if (monitor_on && tap_state != SHIFT_DR && tap_state != SHIFT_IR)
        check(tdo === 1'b0, $sformatf("tdo is 1 outside the shift states (TAP state %s)", tap_state.name()));
      if (tap_release_edges < 2)
        tap_release_edges <= tap_release_edges + 1;
      else
        tap_state <= tap_next(tap_state, tms);
    end

  // Capture-DR loads BIST_STATUS as the synchronizer took it two rising edges before the capture edge
  realtime tck_rise [3]          = '{-1.0, -1.0, -1.0};
  realtime capture_sample_time   = -1.0;

  always @(posedge tck) begin
    tck_rise[2] = tck_rise[1];
    tck_rise[1] = tck_rise[0];
    tck_rise[0] = $realtime;
    if (trst_n && tap_state == CAPTURE_DR)
      capture_sample_time = tck_rise[2];
  end

  bit   tap_request     = 1'b0;
  logic tap_request_tms = 1'b1;
  logic tap_request_tdi = 1'b0;
  logic tap_reply_tdo   = 1'b0;

  // TMS and TDI change at the falling edge, TDO is taken at the rising edge
  initial begin : tap_driver
    forever begin
      wait (tap_request);
      @(negedge tck);
      tms <= tap_request_tms;
      tdi <= tap_request_tdi;
      @(posedge tck);
      tap_reply_tdo = tdo;
      tap_request   = 1'b0;
    end
  end

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_sample);
    tap_request_tms = tms_value;
    tap_request_tdi = tdi_value;
    tap_request     = 1'b1;
    wait (!tap_request);
    tdo_sample = tap_reply_tdo;
  endtask

  task automatic tap_step(input logic tms_value);
    logic unused;
    tap_clock(tms_value, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5)
      tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    /*verilator unroll_disable*/
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    check_value($sformatf("TAP Capture-IR before instruction 0x%0h", instruction), captured, 4'b0001);
  endtask

  task automatic tap_read_bist_status(output logic [BIST_STATUS_BITS-1:0] status);
    logic [63:0] data_out;
    tap_instruction(IR_BIST_STATUS);
    tap_shift_dr(BIST_STATUS_BITS, '0, data_out);
    status = data_out[BIST_STATUS_BITS-1:0];
  endtask

  task automatic tap_set_bist_level(input logic level);
    logic [63:0] data_out;
    tap_instruction(IR_BIST_CONTROL);
    tap_shift_dr(1, {63'd0, level}, data_out);
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] data_out;
    tap_shift_dr(32, 64'h0, data_out);
    check_value({what, ": IDCODE"}, data_out[31:0], IDCODE_VALUE);
  endtask

  // ==========================================================================
  // Bring-up and end of run
  // ==========================================================================
  // Resets start high so that their falling edge acts on asynchronous flops in gate-level runs
  task automatic bring_up();
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    tms     = 1'b1;
    repeat (3)
      @(negedge clk);
    monitor_on = 1'b1;

    repeat (4)
      @(posedge tck);
    @(negedge pclk);
    #(pclk_period / 8.0);
    presetn = 1'b1;
    @(negedge tck);
    #(TCK_PERIOD / 8.0);
    trst_n = 1'b1;
    drive_point();
    rst_n = 1'b1;

    repeat (20)
      @(negedge clk);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // Verdict of the run, printed by one process
  bit finish_request = 1'b0;

  // The caller stops here, the finisher ends the simulation
  task automatic finish_run();
    finish_request = 1'b1;
    wait (1'b0);
  endtask

  initial begin : finisher
    wait (finish_request);
    /*verilator unroll_disable*/
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s] && cycle >= slot_burst_end[s])
        finalize_slot(s, 1'b1);
      else if (slot_busy[s])
        fail($sformatf("run ended inside the burst of the trigger at edge %0d", slot_t0[s]));
    $display("SUMMARY test=%s case=%s codes_checked=%0d shots_checked=%0d latency_measured=%0d unmeasured=%0d checks=%0d failures=%0d",
             test_name, case_name, code_checks, shots_checked, latency_count, unmeasured, check_count, error_count);
    if (reload_max >= 0)
      note($sformatf("reload after a burst took %0d to %0d cycles", reload_min, reload_max));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in test %s", error_count, test_name);
    $finish;
  end

  initial begin : watchdog
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run exceeded %0d cycles (APB request %0b at 0x%04h, TAP request %0b, line_ready %0b, %0d bursts open)",
                   WATCHDOG_CYCLES, apb_request, apb_request_address, tap_request, line_ready, active_bursts()));
    finish_run();
  end

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  bit workload_done = 1'b0;

  task automatic run_workload();
    longint      sample_edge;
    longint      accept_edges [$];
    bit          accepted;
    int          spare [4];
    int          writes;
    int          slot;
    real         interval;
    int          reload;

    load_case("workload");
    bring_up();
    load_waveform(max_shot_length());
    load_lines_of_shots();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      spare[i] = spare_line(i);
    apb_write(ADDRESS_CONTROL, 32'h1);
    apb_expect(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL.TABLES_VALID");
    set_burst_length(shot_length(0));
    line_command(shot_line(0), sample_edge);

    fork
      begin : player
        /*verilator unroll_disable*/
        for (int s = 0; s < shot_count; s++) begin
          trigger_when_ready(shot_line(s), shot_length(s), READY_TIMEOUT + 2 * shot_cycles(long_shot()), sample_edge);
          wait_trigger_result(sample_edge, accepted);
          check(accepted, $sformatf("workload shot %0d: trigger at edge %0d was ignored", s, sample_edge));
          accept_edges.push_back(sample_edge);
          if (s + 1 < shot_count) begin
            set_burst_length(shot_length(s + 1));
            line_command(shot_line(s + 1), sample_edge);
          end
        end
        wait_bursts_done();
        workload_done = 1'b1;
      end
      begin : table_writer
        writes = 0;
        while (!workload_done) begin
          slot = writes % (4 * PARTITIONS * 6);
          write_table_word((slot / 6) % PARTITIONS, (slot % 6) / 2, spare[slot / (6 * PARTITIONS)], slot % 2,
                           pattern_word(spare[slot / (6 * PARTITIONS)], (slot / 6) % PARTITIONS,
                                        (slot % 6) / 2, slot % 2, writes));
          if (writes >= 48 && writes % 4 == 0) begin
            slot = (writes - 48) % (4 * PARTITIONS * 6);
            check_table_word((slot / 6) % PARTITIONS, (slot % 6) / 2, spare[slot / (6 * PARTITIONS)], slot % 2);
          end
          writes++;
        end
        note($sformatf("workload: %0d line-table writes to unused lines during the bursts", writes));
      end
    join

    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      check_line(spare[i]);
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++)
      check_line(shot_line(s));
    apb_expect(ADDRESS_TRIG_DROP, 32'd0, 32'hFFFF, "TRIG_DROP after workload");
    apb_expect(ADDRESS_CMD_DROP, 32'd0, 32'hFFFF, "CMD_DROP after workload");
    apb_expect(ADDRESS_FIRE_COUNT, 32'(shot_count), 32'hFFFF, "FIRE_COUNT after workload");

    // Each trigger came at the first edge after line_ready rose, so the reload time of a burst is the
    // gap from the edge of its last code to the next trigger edge, less one
    /*verilator unroll_disable*/
    for (int s = 1; s < accept_edges.size(); s++) begin
      reload = int'(accept_edges[s] - accept_edges[s - 1]) - CODE_EDGES
               - 2 * max_coarse_delay(shot_line(s - 1)) - 2 * shot_length(s - 1) - 1;
      note($sformatf("workload: shot %0d to %0d, %0d cycles between triggers, reload %0d cycles",
                     s - 1, s, accept_edges[s] - accept_edges[s - 1], reload));
    end

    check(latency_count > 0, "workload: no trigger latency could be measured");
    check(stride_count > 0, "workload: no code period could be measured");
    if (latency_count > 0 && stride_count > 0) begin
      interval = 0.0;
      if (accept_edges.size() > 1)
        interval = real'(accept_edges[accept_edges.size() - 1] - accept_edges[0]) / real'(accept_edges.size() - 1);
      $display("FIGURE cycles_per_code %0.3f", real'(stride_sum) / real'(stride_count));
      $display("FIGURE trigger_latency_cycles %0d", latency_max);
      $display("FIGURE trigger_latency_spread_cycles %0d", latency_max - latency_min);
      $display("FIGURE line_interval_cycles %0.1f", interval);
      $display("FIGURE peak_start_ns %0.1f", first_accept_time);
      $display("FIGURE peak_end_ns %0.1f", last_burst_end_time);
    end
  endtask

  // ==========================================================================
  // Run: extremes
  // ==========================================================================
  task automatic run_extremes();
    bit seen_fine [16];
    bit sweep;
    int delay_low;
    int delay_high;
    int weight_low;
    int weight_high;
    int length_low;
    int length_high;
    int line;

    load_case("extremes");

    // What the case covers
    /*verilator unroll_disable*/
    foreach (seen_fine[i])
      seen_fine[i] = 1'b0;
    delay_low   = 4095;
    delay_high  = 0;
    weight_low  = 255;
    weight_high = 0;
    length_low  = WAVE_SAMPLES;
    length_high = 0;
    sweep       = 1'b0;
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++) begin
      line = shot_line(s);
      if (shot_length(s) < length_low)
        length_low = shot_length(s);
      if (shot_length(s) > length_high)
        length_high = shot_length(s);
      /*verilator unroll_disable*/
      for (int e = 0; e < ELEMENTS; e++) begin
        seen_fine[element_delay(line, e)[3:0]] = 1'b1;
        if (coarse_delay(line, e) < delay_low)
          delay_low = coarse_delay(line, e);
        if (coarse_delay(line, e) > delay_high)
          delay_high = coarse_delay(line, e);
        if (element_weight(line, e) < weight_low)
          weight_low = element_weight(line, e);
        if (element_weight(line, e) > weight_high)
          weight_high = element_weight(line, e);
      end
      /*verilator unroll_disable*/
      for (int e = 0; e + 15 < ELEMENTS; e++) begin
        bit run = 1'b1;
        /*verilator unroll_disable*/
        for (int j = 0; j < 16; j++)
          if (element_delay(line, e + j)[3:0] != 4'(j))
            run = 1'b0;
        if (run)
          sweep = 1'b1;
      end
    end
    note($sformatf("extremes case: coarse delay %0d..%0d, weight %0d..%0d, burst length %0d..%0d, fine sweep %0s",
                   delay_low, delay_high, weight_low, weight_high, length_low, length_high, sweep ? "yes" : "no"));
    check(delay_low == 0 && delay_high == 4095, "extremes case lacks coarse delay 0 or 4095");
    check(weight_low == 0 && weight_high == 255, "extremes case lacks weight 0 or 255");
    check(length_low == 1 && length_high == WAVE_SAMPLES, "extremes case lacks burst length 1 or 1024");
    check(sweep, "extremes case has no fine delay 0..15 swept across 16 neighbouring elements");
    /*verilator unroll_disable*/
    for (int f = 0; f < 16; f++)
      check(seen_fine[f], $sformatf("extremes case never uses fine delay %0d", f));

    bring_up();
    load_waveform(max_shot_length());
    load_lines_of_shots();
    apb_write(ADDRESS_CONTROL, 32'h1);
    /*verilator unroll_disable*/
    for (int s = 0; s < shot_count; s++)
      play_shot(s);
    apb_expect(ADDRESS_FIRE_COUNT, 32'(shot_count), 32'hFFFF, "FIRE_COUNT after extremes");
    apb_expect(ADDRESS_TRIG_DROP, 32'd0, 32'hFFFF, "TRIG_DROP after extremes");
    apb_expect(ADDRESS_CMD_DROP, 32'd0, 32'hFFFF, "CMD_DROP after extremes");
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  task automatic run_core_reset();
    int          shot;
    int          line;
    int          keep_line [2];
    int          busy_line;
    bit          caught;
    bit          writer_stop;
    int          writer_count;
    int          writer_errors;
    int          reset_id;
    bit          last_error;
    int          last_id;
    int          last_slot;
    logic [31:0] last_data;
    longint      fall_pclk;
    longint      sample_edge;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          ok_value;
    bit          ok_seen;
    longint      release_pclk;
    longint      setup_edge;
    logic [31:0] status;

    load_case("extremes");
    shot = busy_shot(-1);
    line = shot_line(shot);
    keep_line[0] = spare_line(0);
    keep_line[1] = spare_line(1);
    busy_line    = spare_line(2);

    bring_up();
    load_waveform(shot_length(shot));
    load_line(line);
    load_pattern_line(keep_line[0], 1);
    load_pattern_line(keep_line[1], 2);
    load_pattern_line(busy_line, 3);
    apb_write(ADDRESS_CONTROL, 32'h1);
    play_shot(shot);

    // Burst and line-table writes in flight
    trigger_now(line, shot_length(shot), sample_edge);
    writer_stop   = 1'b0;
    writer_count  = 0;
    writer_errors = 0;
    reset_id      = -1;
    caught        = 1'b0;
    last_slot     = 0;
    fork
      begin : writer
        while (!writer_stop && writer_count < 200) begin
          last_slot = writer_count % 6;
          last_data = pattern_word(busy_line, 1, last_slot / 2, last_slot % 2, 100 + writer_count);
          apb_transfer(1'b1, table_address(1, last_slot / 2, busy_line, last_slot % 2), last_data,
                       rdata, last_error, aborted);
          last_id  = apb_transfer_id;
          if (!writer_stop || last_id != reset_id) begin
            if (last_error)
              writer_errors++;
            table_image[table_slot(1, last_slot / 2, busy_line, last_slot % 2)] = last_data;
          end
          writer_count++;
        end
        apb_watch_stop = 1'b1;
      end
      begin : resetter
        repeat (CODE_EDGES + 2 * min_coarse_delay(line) + 8)
          @(negedge clk);
        wait_apb_waiting(2, 4000, caught);
        if (caught) begin
          @(posedge clk);
          #0.4;
          rst_n     = 1'b0;
          fall_pclk = pclk_cycle;
          reset_id  = apb_transfer_id;
        end
        writer_stop = 1'b1;
      end
    join

    apb_watch_stop = 1'b0;
    check(caught, "core_reset: no APB access was seen waiting, so the reset could not be placed");
    check(writer_errors == 0, $sformatf("core_reset: %0d line-table writes before the reset ended with pslverr",
                                        writer_errors));
    if (caught) begin
      check(last_id == reset_id, "core_reset: bench lost the access that was waiting at the reset");
      check(last_error, "core_reset: the APB write waiting when rst_n fell ended without pslverr");
      check(apb_end_edge - fall_pclk <= 2,
            $sformatf("core_reset: the waiting APB write ended at the pclk edge %0d after rst_n fell, expected 2 at most",
                      apb_end_edge - fall_pclk));
      // Written or not, the word the reset met is unknown
      table_known[table_slot(1, last_slot / 2, busy_line, last_slot % 2)] = 1'b0;
    end

    // Requests during the reset end in their first access cycle
    apb_read_refused(ADDRESS_ID, "core_reset: read while rst_n low");
    check(apb_wait_cycles == 0, "core_reset: read while rst_n low was not refused in its first access cycle");
    apb_write_refused(table_address(2, 1, keep_line[0], 1), 32'hDEAD_0001, "core_reset: write while rst_n low");
    check(apb_wait_cycles == 0, "core_reset: write while rst_n low was not refused in its first access cycle");
    apb_write_refused(ADDRESS_BURST_LENGTH, 32'd7, "core_reset: register write while rst_n low");
    trigger_now(line, shot_length(shot), sample_edge);
    line_command(line, sample_edge);
    repeat (4)
      @(negedge clk);
    check(line_ready === 1'b0, "core_reset: line_ready high during reset");

    // The core leaves reset at the second edge after rst_n rises. A line command is sampled at the third
    // edge, and trig low there and high at the fourth, since a trigger needs a low sample after the reset.
    ok_value = RESET_BURST_LENGTH;
    ok_seen  = 1'b0;
    fork
      begin
        drive_point();
        rst_n = 1'b1;
        drive_point();
        drive_point();
        fire_line   = line;
        fire_length = shot_length(shot);
        line_valid  = 1'b1;
        line_index  = 8'(line);
        drive_point();
        line_valid  = 1'b0;
        trig        = 1'b1;
        drive_point();
        trig        = 1'b0;
      end
      begin
        wait (rst_n === 1'b1);
        release_pclk = pclk_cycle;
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) begin
          apb_transfer(1'b1, ADDRESS_BURST_LENGTH, 32'(101 + i), rdata, error, aborted);
          setup_edge = apb_setup_edge - release_pclk;
          note($sformatf("core_reset: write with setup at pclk edge %0d after rst_n rose: %s",
                         setup_edge, error ? "pslverr" : "okay"));
          if (setup_edge >= 3)
            check(!error, $sformatf("core_reset: APB write with setup at pclk edge %0d after rst_n rose ended with pslverr",
                                    setup_edge));
          else
            check(error, "core_reset: APB write that started in the first pclk cycle after rst_n rose was not refused");
          if (!error) begin
            ok_value = 101 + i;
            ok_seen  = 1'b1;
          end
        end
      end
    join
    burst_length_set = ok_value;
    check(ok_seen, "core_reset: no APB access right after the reset completed");

    // Core state after the reset
    apb_expect(ADDRESS_BURST_LENGTH, 32'(ok_value), 32'h7FF, "core_reset: BURST_LENGTH holds the last accepted write");
    apb_expect(ADDRESS_CONTROL, 32'h0, 32'h1, "core_reset: CONTROL after reset");
    apb_expect(ADDRESS_TRIG_DROP, 32'd1, 32'hFFFF, "core_reset: TRIG_DROP counts only the trigger after the reset");
    apb_expect(ADDRESS_CMD_DROP, 32'd1, 32'hFFFF, "core_reset: CMD_DROP counts only the command after the reset");
    apb_expect(ADDRESS_FIRE_COUNT, 32'd0, 32'hFFFF, "core_reset: FIRE_COUNT after reset");
    read_status(status);
    check(status[STATUS_LINE_READY] == 1'b0 && status[STATUS_LOADED] == 1'b0 && status[STATUS_RUNNING] == 1'b0,
          $sformatf("core_reset: STATUS 0x%08h shows a line or burst after reset", status));
    check(line_ready === 1'b0, "core_reset: line_ready high after reset with no line command");

    // Memories survive the reset
    check_line(line);
    check_line(keep_line[0]);
    check_line(keep_line[1]);
    check_line(busy_line);
    /*verilator unroll_disable*/
    for (int j = 0; j < wave_case_samples / 2 + 2; j++)
      check_wave_word(j % 8, j, "core_reset: after the reset");

    // Line fires with intact tables
    apb_write(ADDRESS_CONTROL, 32'h1);
    clear_fire_count();
    apb_write(ADDRESS_TRIG_DROP, 32'h0);
    apb_write(ADDRESS_CMD_DROP, 32'h0);
    play_shot(shot);
    apb_expect(ADDRESS_FIRE_COUNT, 32'd1, 32'hFFFF, "core_reset: FIRE_COUNT after the shot");
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================
  // Drops presetn while the access waits, and returns as presetn rises, so that the next transfer starts in
  // the first pclk cycle after it
  task automatic interrupted_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                    output bit caught);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    caught         = 1'b0;
    apb_watch_stop = 1'b0;
    fork
      begin
        apb_transfer(write, address, wdata, rdata, error, aborted);
        apb_watch_stop = 1'b1;
      end
      begin
        wait_apb_waiting(4, 200, caught);
        if (caught) begin
          #3.0;
          presetn = 1'b0;
        end
      end
    join
    apb_watch_stop = 1'b0;
    if (caught) begin
      check(aborted, "apb_reset: access completed although presetn fell while it waited");
      repeat (3)
        @(posedge pclk);
      #7.0;
      presetn = 1'b1;
    end
  endtask

  // presetn low for 4 ns, from 3 ns after the rising pclk edge that ends the given cycle after the setup
  // phase of a line-table read, so that no rising edge samples it. An ID read follows with its setup phase
  // ending at the next rising edge.
  task automatic short_apb_reset(input int cycles_after_setup, input logic [15:0] address, input string what);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          id;

    repeat (8)
      @(posedge pclk);
    id = apb_transfer_id;
    fork
      apb_transfer(1'b0, address, '0, rdata, error, aborted);
      begin
        wait (apb_transfer_id != id);
        repeat (cycles_after_setup + 1)
          @(posedge pclk);
        #3.0;
        presetn = 1'b0;
        #4.0;
        presetn = 1'b1;
      end
    join
    check(aborted, $sformatf("%s: read completed although presetn fell while it waited", what));

    #1.5;
    apb_idle_at = $realtime;
    apb_expect(ADDRESS_ID, ID_VALUE, '1, $sformatf("%s: ID read set up as presetn rose", what));
  endtask

  task automatic run_apb_reset();
    longint      command_edge;
    int          shot;
    int          line;
    int          spare;
    bit          caught;
    logic [31:0] data;
    logic [31:0] rdata;
    int          tries;

    load_case("basic");
    shot  = long_shot();
    line  = shot_line(shot);
    spare = spare_line(0);

    bring_up();
    load_waveform(shot_length(shot));
    load_line(line);
    load_pattern_line(spare, 5);
    apb_write(ADDRESS_CONTROL, 32'h1);
    set_burst_length(shot_length(shot));
    line_command(line, command_edge);

    traffic_stop = 1'b0;
    fork
      traffic(shot);
      begin
        // Interrupted write, then a read of the same word as the first request after the reset
        tries  = 0;
        caught = 1'b0;
        while (!caught && tries < 12) begin
          data = pattern_word(spare, tries % 4, 0, 0, 200 + tries);
          interrupted_access(1'b1, table_address(tries % 4, 0, spare, 0), data, caught);
          if (!caught) begin
            table_image[table_slot(tries % 4, 0, spare, 0)] = data;
            tries++;
          end
        end
        check(caught, "apb_reset: no line-table write was seen waiting, so presetn could not be placed");
        if (caught) begin
          apb_read(table_address(tries % 4, 0, spare, 0), rdata);
          check_value("apb_reset: word written by the interrupted write (the core had taken it)", rdata, data);
          table_image[table_slot(tries % 4, 0, spare, 0)] = data;
        end

        // Interrupted read, then a read of another word
        tries  = 0;
        caught = 1'b0;
        while (!caught && tries < 12) begin
          interrupted_access(1'b0, table_address(tries % 4, 1, spare, 1), '0, caught);
          if (!caught)
            tries++;
        end
        check(caught, "apb_reset: no line-table read was seen waiting");
        if (caught) begin
          apb_read(table_address((tries + 1) % 4, 2, spare, 0), rdata);
          check_value("apb_reset: first read after the reset returns its own word",
                      rdata, table_image[table_slot((tries + 1) % 4, 2, spare, 0)]);
        end

        // Interrupted write followed by a write of the same word
        tries  = 0;
        caught = 1'b0;
        while (!caught && tries < 12) begin
          data = 32'hA5A5_0000 | 32'(tries);
          interrupted_access(1'b1, table_address(tries % 4, 1, spare, 0), data, caught);
          if (!caught) begin
            table_image[table_slot(tries % 4, 1, spare, 0)] = data;
            tries++;
          end
        end
        check(caught, "apb_reset: no second line-table write was seen waiting");
        if (caught) begin
          write_table_word(tries % 4, 1, spare, 0, 32'h5A5A_FFFF);
          check_table_word(tries % 4, 1, spare, 0);
        end

        // Register write interrupted, then a register read
        tries  = 0;
        caught = 1'b0;
        while (!caught && tries < 12) begin
          interrupted_access(1'b1, ADDRESS_BURST_LENGTH, 32'(shot_length(shot)), caught);
          if (!caught)
            tries++;
        end
        check(caught, "apb_reset: no register write was seen waiting");
        apb_expect(ADDRESS_ID, ID_VALUE, '1, "apb_reset: ID right after the reset");
        traffic_stop = 1'b1;
      end
    join

    // The core side kept its state
    apb_expect(ADDRESS_CONTROL, 32'h1, 32'h1, "apb_reset: CONTROL survives presetn");
    apb_expect(ADDRESS_BURST_LENGTH, 32'(shot_length(shot)), 32'h7FF, "apb_reset: BURST_LENGTH survives presetn");
    wait_bursts_done();
    check(traffic_shots > 0, "apb_reset: no burst ran during the APB resets");
    apb_expect(ADDRESS_FIRE_COUNT, 32'(triggers_accepted), 32'hFFFF, "apb_reset: FIRE_COUNT");
    apb_expect(ADDRESS_TRIG_DROP, 32'd0, 32'hFFFF, "apb_reset: TRIG_DROP");
    check_line(spare);
    check_line(line);
    wait_line_ready(READY_TIMEOUT, "apb_reset: reload");
    fire_and_check(line, shot_length(shot), "apb_reset: shot after the APB resets");

    // presetn shorter than a pclk period while the core works on a cut read
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      short_apb_reset(i, table_address(i, 2, spare, 1), $sformatf("apb_reset: short presetn %0d", i));
    check_line(spare);
  endtask

  // ==========================================================================
  // Run: apb_reset_sweep
  // ==========================================================================
  localparam int          SWEEP_EDGES          = 10;
  localparam int          SWEEP_OFFSETS        = 16;
  localparam realtime     SWEEP_FIRST_OFFSET   = 0.1;
  localparam realtime     SWEEP_LAST_OFFSET    = 3.0;
  localparam realtime     SWEEP_PULSE          = 7.0;
  localparam int          SWEEP_IDLE_CYCLES    = 8;
  localparam int          SWEEP_LENGTH         = 32'h37C;

  // A BURST_LENGTH read starts after an idle bus, so the request rises at the edge that ends its setup
  // phase. presetn falls 'offset' after the given clk edge counted from that pclk edge, and an ID read
  // follows with its setup phase ending at the second rising pclk edge after presetn rises.
  task automatic swept_apb_reset(input int clk_edges, input realtime offset, input string what,
                                 output bit cut, output bit failed);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          id;
    int          errors_before;
    longint      edge_after_reset;

    errors_before = error_count;
    repeat (SWEEP_IDLE_CYCLES)
      @(posedge pclk);

    id = apb_transfer_id;
    fork
      apb_transfer(1'b0, ADDRESS_BURST_LENGTH, '0, rdata, error, aborted);
      begin
        wait (apb_transfer_id != id);
        @(posedge pclk);
        repeat (clk_edges)
          @(posedge clk);
        #(offset);
        presetn = 1'b0;
        #(SWEEP_PULSE);
        presetn = 1'b1;
        @(posedge pclk);
        #(APB_DRIVE);
        edge_after_reset = pclk_cycle;
      end
    join

    // A read that ended before presetn fell is a normal transfer, and a cut one may have any outcome
    cut = aborted;
    if (!aborted) begin
      check(!error, $sformatf("%s: BURST_LENGTH read ended with apb_pslverr before presetn fell", what));
      check_value($sformatf("%s: BURST_LENGTH read that ended before presetn fell", what), rdata, SWEEP_LENGTH);
    end

    apb_idle_at = $realtime;
    apb_expect(ADDRESS_ID, ID_VALUE, '1, $sformatf("%s: ID read set up at the second pclk edge", what));
    check(apb_setup_edge == edge_after_reset + 1,
          $sformatf("%s: ID read set up at pclk edge %0d, not %0d", what, apb_setup_edge, edge_after_reset + 1));
    failed = (error_count != errors_before);
  endtask

  task automatic run_apb_reset_sweep();
    realtime offset;
    bit      cut;
    bit      failed;
    int      cut_rounds;
    int      failed_rounds;
    string   what;

    load_case("basic");
    bring_up();

    /*verilator unroll_disable*/
    for (int mode = 1; mode >= 0; mode--) begin
      drive_point();
      test_mode = 1'(mode);
      set_burst_length(SWEEP_LENGTH);

      cut_rounds    = 0;
      failed_rounds = 0;
      /*verilator unroll_disable*/
      for (int edge_number = 1; edge_number <= SWEEP_EDGES; edge_number++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < SWEEP_OFFSETS; i++) begin
          offset = SWEEP_FIRST_OFFSET + i * (SWEEP_LAST_OFFSET - SWEEP_FIRST_OFFSET) / (SWEEP_OFFSETS - 1);
          what   = $sformatf("apb_reset_sweep: test_mode %0d, presetn %0.2f ns after clk edge %0d",
                             mode, offset, edge_number);
          swept_apb_reset(edge_number, offset, what, cut, failed);
          if (cut)
            cut_rounds++;
          if (failed)
            failed_rounds++;
        end
      end
      note($sformatf("apb_reset_sweep: test_mode %0d, %0d of %0d rounds failed, %0d reads cut",
                     mode, failed_rounds, SWEEP_EDGES * SWEEP_OFFSETS, cut_rounds));
    end

    drive_point();
    test_mode = 1'b0;
    apb_expect(ADDRESS_BURST_LENGTH, SWEEP_LENGTH, '1, "apb_reset_sweep: BURST_LENGTH after the sweep");
  endtask

  // ==========================================================================
  // Run: short_reset
  // ==========================================================================
  task automatic run_short_reset();
    int          spare;
    bit          caught;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    bit          kind_write [4];
    logic [15:0] kind_address [4];
    int          tries;
    realtime     offset;

    load_case("basic");
    spare = spare_line(0);
    bring_up();
    load_pattern_line(spare, 9);

    kind_write[0]   = 1'b1;
    kind_address[0] = table_address(0, 0, spare, 0);
    kind_write[1]   = 1'b0;
    kind_address[1] = ADDRESS_ID;
    kind_write[2]   = 1'b1;
    kind_address[2] = ADDRESS_BURST_LENGTH;
    kind_write[3]   = 1'b0;
    kind_address[3] = table_address(3, 2, spare, 1);

    // Half the pulses meet a transfer that follows the previous one back to back, while the bridge
    // still waits for the core to close that handshake. The other half follow an idle gap, so the
    // request has been issued to the core.
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      apb_write(ADDRESS_CONTROL, 32'h1);
      apb_write(ADDRESS_BURST_LENGTH, 32'(500 + i));
      offset = 0.7 + 2.3 * (i % 4);
      tries  = 0;
      caught = 1'b0;
      while (!caught && tries < 10) begin
        if (i >= 4)
          repeat (6)
            @(posedge pclk);
        apb_watch_stop = 1'b0;
        fork
          begin
            apb_transfer(kind_write[i % 4], kind_address[i % 4], 32'(600 + i), rdata, error, aborted);
            apb_watch_stop = 1'b1;
          end
          begin
            wait_apb_waiting(i >= 4 ? 2 : 1, 40, caught);
            if (caught) begin
              #(offset);
              rst_n = 1'b0;
              #(clk_period);
              rst_n = 1'b1;
            end
          end
        join
        tries++;
      end
      check(caught, $sformatf("short_reset %0d: no access was seen waiting", i));
      if (caught)
        check(error && !aborted,
              $sformatf("short_reset %0d: %s of 0x%04h waiting during a one-cycle rst_n pulse ended without pslverr",
                        i, kind_write[i % 4] ? "write" : "read", kind_address[i % 4]));
      apb_watch_stop = 1'b0;
      if (kind_write[i % 4] && kind_address[i % 4] >= LINE_TABLE_BASE)
        table_known[table_slot(0, 0, spare, 0)] = 1'b0;
      repeat (4)
        @(posedge pclk);
      apb_expect(ADDRESS_CONTROL, 32'h0, 32'h1, $sformatf("short_reset %0d: CONTROL cleared by the pulse", i));
      apb_expect(ADDRESS_BURST_LENGTH, RESET_BURST_LENGTH, 32'h7FF,
                 $sformatf("short_reset %0d: BURST_LENGTH reset by the pulse", i));
    end

    // Pulse with the bus idle, then an access in the first pclk cycle after it
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      @(negedge pclk);
      #(1.3 + 3.1 * i);
      rst_n = 1'b0;
      #(clk_period);
      rst_n = 1'b1;
      apb_transfer(1'b0, ADDRESS_ID, '0, rdata, error, aborted);
      check(!aborted, "short_reset: access right after a pulse hangs");
      if (!error)
        check_value("short_reset: ID right after a pulse", rdata, ID_VALUE);
      apb_expect(ADDRESS_ID, ID_VALUE, '1, "short_reset: ID after a pulse");
    end
    burst_length_set = RESET_BURST_LENGTH;
    check_line(spare);
  endtask

  // ==========================================================================
  // Run: tap
  // ==========================================================================
  task automatic run_tap();
    logic [63:0]                 data_out;
    logic [63:0]                 pattern;
    logic [3:0]                  others [3];
    logic [BIST_STATUS_BITS-1:0] bist_status;
    logic [31:0]                 status;
    int                          shot;
    int                          reads;
    bit                          reader_stop;
    longint                      command_edge;

    load_case("basic");
    bring_up();

    // Reset instruction
    tap_check_idcode("tap after trst_n");
    tap_instruction(IR_IDCODE);
    pattern = 64'h0000_0000_0000_00C5;
    tap_shift_dr(40, pattern, data_out);
    check_value("tap: IDCODE register", data_out[31:0], IDCODE_VALUE);
    check_value("tap: IDCODE register is 32 bits long", data_out[39:32], pattern[7:0]);

    // Bypass and unused codes
    others[0] = 4'h0;
    others[1] = 4'h5;
    others[2] = 4'hE;
    pattern   = 64'h0000_0000_0000_00B3;
    tap_instruction(IR_BYPASS);
    tap_shift_dr(9, pattern, data_out);
    check_value("tap: BYPASS shifts through one bit", data_out[8:0], {pattern[7:0], 1'b0});
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      tap_instruction(others[i]);
      tap_shift_dr(9, pattern, data_out);
      check_value($sformatf("tap: instruction 0x%0h acts as BYPASS", others[i]), data_out[8:0], {pattern[7:0], 1'b0});
    end

    // BIST registers
    tap_instruction(IR_BIST_STATUS);
    tap_shift_dr(BIST_STATUS_BITS + 8, 64'h0000_0000_0000_005A, data_out);
    check_value("tap: BIST_STATUS after reset", data_out[BIST_STATUS_BITS-1:0], 0);
    check_value("tap: BIST_STATUS is 22 bits long", data_out[BIST_STATUS_BITS+7:BIST_STATUS_BITS], 8'h5A);
    tap_instruction(IR_BIST_CONTROL);
    tap_shift_dr(2, 64'h1, data_out);
    check_value("tap: BIST_CONTROL captures the level 0", data_out[0], 1'b0);
    check_value("tap: BIST_CONTROL is one bit long", data_out[1], 1'b1);
    repeat (40)
      @(negedge clk);
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b0, "tap: BIST started although the level was written 0");

    // Test-Logic-Reset by TMS
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_check_idcode("tap after five TMS ones");

    // trst_n alone in mid-traffic
    shot = short_shot(-1);
    load_waveform(shot_length(shot));
    load_line(shot_line(shot));
    apb_write(ADDRESS_CONTROL, 32'h1);
    set_burst_length(shot_length(shot));
    line_command(shot_line(shot), command_edge);
    traffic_stop = 1'b0;
    reader_stop  = 1'b0;
    reads        = 0;
    fork
      traffic(shot);
      begin
        while (!reader_stop) begin
          apb_expect(ADDRESS_ID, ID_VALUE, '1, "tap: ID read during trst_n");
          reads++;
        end
      end
      begin
        repeat (2)
          @(posedge tck);
        tap_instruction(IR_BYPASS);
        fork
          tap_shift_dr(32, 64'hFFFF_FFFF, data_out);
          begin
            repeat (8)
              @(posedge tck);
            #7.0;
            trst_n = 1'b0;
          end
        join
        repeat (2)
          @(posedge tck);
        #13.0;
        trst_n = 1'b1;
        // TMS is ignored at the first two edges and obeyed from the third, so this ends in Run-Test/Idle
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_check_idcode("tap: first access after trst_n");
        tap_read_bist_status(bist_status);
        check_value("tap: BIST_STATUS after trst_n", bist_status, 0);
        reader_stop  = 1'b1;
        traffic_stop = 1'b1;
      end
    join
    check(reads > 0 && traffic_shots > 0, "tap: no APB or burst traffic during trst_n");
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b0, "tap: BIST running after trst_n");
    wait_bursts_done();
    apb_expect(ADDRESS_FIRE_COUNT, 32'(triggers_accepted), 32'hFFFF, "tap: FIRE_COUNT");
  endtask

  // ==========================================================================
  // Run: line_spacing
  // ==========================================================================
  task automatic run_line_spacing();
    int          shot_a;
    int          shot_b;
    int          shot_of [2];
    int          target;
    longint      command_edge;
    longint      sample_edge;
    bit          accepted;
    int          first_accepted;
    int          spacing;
    bit          monotonic;
    int          drops;
    logic [31:0] status;
    int          other_line;
    longint      last_edge;
    int          load_cycles;

    load_case("extremes");
    shot_a = busy_shot(-1);
    shot_b = busy_shot(shot_line(shot_a));
    check(shot_b >= 0, "line_spacing: case basic needs shots on two lines");
    if (shot_b < 0)
      return;
    shot_of[0] = shot_a;
    shot_of[1] = shot_b;
    other_line = spare_line(0);

    bring_up();
    load_waveform(shot_length(shot_a) > shot_length(shot_b) ? shot_length(shot_a) : shot_length(shot_b));
    load_line(shot_line(shot_a));
    load_line(shot_line(shot_b));
    load_pattern_line(other_line, 11);
    apb_write(ADDRESS_CONTROL, 32'h1);
    play_shot(shot_a);

    // Trigger n cycles after a line command
    first_accepted = -1;
    spacing        = -1;
    monotonic      = 1'b1;
    drops          = 0;
    /*verilator unroll_disable*/
    for (int n = 1; n <= SPACING_SWEEP; n++) begin
      target = shot_of[n % 2];
      set_burst_length(shot_length(target));
      wait_line_ready(READY_TIMEOUT, "line_spacing: idle before command");
      fire_line   = shot_line(target);
      fire_length = shot_length(target);
      drive_point();
      line_valid   = 1'b1;
      line_index   = 8'(shot_line(target));
      command_edge = cycle + 1;
      /*verilator unroll_disable*/
      for (int i = 1; i <= n; i++) begin
        drive_point();
        if (i == 1)
          line_valid = 1'b0;
        if (i == 2)
          check(line_ready === 1'b0, $sformatf("line_spacing: line_ready still high at edge %0d after the command at %0d",
                                               cycle, command_edge));
        if (i == n) begin
          trig        = 1'b1;
          sample_edge = cycle + 1;
        end
      end
      drive_point();
      trig = 1'b0;
      wait_trigger_result(sample_edge, accepted);
      if (accepted && first_accepted < 0)
        first_accepted = n;
      if (!accepted && first_accepted >= 0)
        monotonic = 1'b0;
      if (!accepted) begin
        drops++;
        apb_expect(ADDRESS_TRIG_DROP, 32'(drops), 32'hFFFF,
                   $sformatf("line_spacing: TRIG_DROP after the trigger %0d cycles after a command", n));
        wait_line_ready(READY_TIMEOUT, "line_spacing: load after command");
        load_cycles = int'(ready_rise_edge - command_edge);
        if (spacing < 0)
          spacing = load_cycles;
        check(load_cycles == spacing, $sformatf("line_spacing: line_ready rose %0d cycles after a command, before %0d",
                                                load_cycles, spacing));

        // The line of a command met by an early trigger fires with its own values
        if (n == 1)
          fire_and_check(shot_line(target), shot_length(target), "line_spacing: line after a trigger in the next cycle");
      end
      else
        wait_bursts_done();
    end
    note($sformatf("line_spacing: triggers 1 to %0d cycles after a command ignored, %0d and later accepted",
                   first_accepted - 1, first_accepted));
    check(first_accepted > 0, $sformatf("line_spacing: no trigger within %0d cycles of a line command was accepted",
                                        SPACING_SWEEP));
    check(monotonic, "line_spacing: a later trigger was ignored after an earlier one had been accepted");
    check(first_accepted == spacing,
          $sformatf("line_spacing: first accepted trigger %0d cycles after the command, but line_ready rose after %0d",
                    first_accepted, spacing));
    $display("FIGURE line_load_cycles %0d", spacing);
    wait_line_ready(READY_TIMEOUT, "line_spacing: reload");
    apb_expect(ADDRESS_FIRE_COUNT, 32'(triggers_accepted), 32'hFFFF, "line_spacing: FIRE_COUNT");

    // Command during a burst is held, a further one is dropped
    apb_write(ADDRESS_CMD_DROP, 32'h0);
    apb_write(ADDRESS_TRIG_DROP, 32'h0);
    apb_write(ADDRESS_FIRE_COUNT, 32'h0);
    clear_fire_count();
    set_burst_length(shot_length(shot_a));
    line_command(shot_line(shot_a), command_edge);
    trigger_when_ready(shot_line(shot_a), shot_length(shot_a), READY_TIMEOUT, sample_edge);
    wait_trigger_result(sample_edge, accepted);
    check(accepted, "line_spacing: trigger of line A ignored");
    line_command(shot_line(shot_b), command_edge);
    line_command(other_line, command_edge);
    trigger_now(shot_line(shot_a), shot_length(shot_a), sample_edge);
    read_status(status);
    if (active_bursts() != 0) begin
      check(status[STATUS_PENDING] == 1'b1, $sformatf("line_spacing: STATUS 0x%08h shows no pending command", status));
      check(status[STATUS_RUNNING] == 1'b1, $sformatf("line_spacing: STATUS 0x%08h shows no burst", status));
    end
    else
      note("line_spacing: burst ended before STATUS was read, pending bit unchecked");
    wait_bursts_done();
    apb_expect(ADDRESS_CMD_DROP, 32'd1, 32'hFFFF, "line_spacing: CMD_DROP after a command while one is pending");
    apb_expect(ADDRESS_TRIG_DROP, 32'd1, 32'hFFFF, "line_spacing: TRIG_DROP after a trigger during a burst");
    wait_line_ready(READY_TIMEOUT, "line_spacing: pending line load");
    read_status(status);
    check_value("line_spacing: STATUS current line after the pending load", status[15:8], shot_line(shot_b));
    check(status[STATUS_LOADED] == 1'b1 && status[STATUS_PENDING] == 1'b0,
          $sformatf("line_spacing: STATUS 0x%08h after the pending load", status));
    set_burst_length(shot_length(shot_b));
    fire_and_check(shot_line(shot_b), shot_length(shot_b), "line_spacing: pending line");

    // Same line again after its burst, and the reload time after the last code
    wait_line_ready(READY_TIMEOUT, "line_spacing: reload of the same line");
    trigger_when_ready(shot_line(shot_b), shot_length(shot_b), READY_TIMEOUT, sample_edge);
    wait_trigger_result(sample_edge, accepted);
    check(accepted, "line_spacing: second trigger on the same line ignored");
    last_edge = sample_edge + CODE_EDGES + 2 * max_coarse_delay(shot_line(shot_b)) + 2 * shot_length(shot_b);
    do
      @(negedge clk);
    while (line_ready !== 1'b1 && cycle < last_edge + 400);
    check(line_ready === 1'b1, "line_spacing: line_ready did not rise after the burst");
    check(cycle > last_edge, "line_spacing: line_ready rose before the edge of the last code of the burst");
    $display("FIGURE line_reload_cycles %0d", cycle - last_edge);

    // Command while a load is in progress
    wait_line_ready(READY_TIMEOUT, "line_spacing: idle");
    set_burst_length(shot_length(shot_a));
    line_command(shot_line(shot_a), command_edge);
    @(negedge clk);
    line_command(other_line, command_edge);
    apb_expect(ADDRESS_CMD_DROP, 32'd2, 32'hFFFF, "line_spacing: CMD_DROP after a command during a load");
    wait_line_ready(READY_TIMEOUT, "line_spacing: load");
    read_status(status);
    check_value("line_spacing: STATUS current line after the dropped command", status[15:8], shot_line(shot_a));
    fire_and_check(shot_line(shot_a), shot_length(shot_a), "line_spacing: line whose load met a second command");
    wait_line_ready(READY_TIMEOUT, "line_spacing: final reload");
    apb_expect(ADDRESS_FIRE_COUNT, 32'(triggers_accepted), 32'hFFFF, "line_spacing: FIRE_COUNT at the end");

    // The reload time depends on the slot phase at burst end and has a stated bound
    check(reload_max <= RELOAD_MAX_CYCLES,
          $sformatf("line_spacing: reload after a burst took %0d to %0d cycles, over the bound of %0d",
                    reload_min, reload_max, RELOAD_MAX_CYCLES));
  endtask

  // ==========================================================================
  // BIST run length
  // ==========================================================================
  // BIST ends BIST_CYCLES rising clk edges after the edge at which its start took effect, which is the edge
  // at which line_ready fell when a line was loaded. A capture judged within half a nanosecond of the end
  // is left unjudged.
  localparam int BIST_CYCLES = 25681;

  task automatic capture_bist_levels(input realtime end_time, input string what, output realtime sample_time);
    logic [63:0] data_out;
    tap_shift_dr(2, '0, data_out);
    sample_time = capture_sample_time;
    if (sample_time < end_time - 0.5)
      check_value($sformatf("%s: BIST_STATUS {done, running} sampled %0.1f ns before the end of BIST",
                            what, end_time - sample_time), data_out[1:0], 2'b01);
    else if (sample_time > end_time + 0.5)
      check_value($sformatf("%s: BIST_STATUS {done, running} sampled %0.1f ns after the end of BIST",
                            what, sample_time - end_time), data_out[1:0], 2'b10);
  endtask

  // Captures well before the end, at the last rising tck edge before it, and after it
  task automatic check_bist_length(input longint start_edge, input realtime start_time, input string what);
    realtime period;
    realtime end_time;
    realtime probe;
    realtime sample;
    realtime sample_before;

    tap_instruction(IR_BIST_STATUS);
    while (cycle < start_edge + BIST_CYCLES - 1000)
      @(negedge clk);

    // Period as simulated, since each half period is rounded to the time precision
    period   = (clk_rise_time - start_time) / real'(cycle - start_edge);
    end_time = start_time + period * BIST_CYCLES;
    capture_bist_levels(end_time, what, sample);

    @(posedge tck);
    probe = $realtime + TCK_PERIOD * $floor((end_time - 0.5 - $realtime) / TCK_PERIOD);
    while ($realtime + TCK_PERIOD < probe - 0.1)
      @(posedge tck);
    capture_bist_levels(end_time, what, sample);
    check(sample > probe - 0.1 && sample < probe + 0.1,
          $sformatf("%s: the capture before the end of BIST sampled at %0.3f ns, not at %0.3f ns", what, sample, probe));
    sample_before = sample;
    capture_bist_levels(end_time, what, sample);
    note($sformatf("%s: BIST_STATUS sampled %0.2f cycles before and %0.2f cycles after the end of BIST",
                   what, (end_time - sample_before) / period, (sample - end_time) / period));
  endtask

  // ==========================================================================
  // BIST backgrounds
  // ==========================================================================
  // March C- ends with up(r0), so a macro holds the 0 word of the background it last ran. The solid
  // background is 0 in every bit and the checkerboard sets bit i to i[0] xor address[0], so both halves of
  // a checkerboard word read 0xAAAAAAAA at an even address and 0x55555555 at an odd one.
  localparam int          BIST_KIND_CYCLES     = 2 + 2 + 5120 + 2 + 2;
  localparam int          BIST_SOLID_CYCLES    = 2560;
  localparam logic [31:0] CHECKER_EVEN         = 32'hAAAA_AAAA;
  localparam logic [31:0] CHECKER_ODD          = 32'h5555_5555;
  localparam int          BACKGROUND_LINES [4] = '{0, 1, 254, 255};
  localparam int          BACKGROUND_WORDS [4] = '{0, 3, 508, 511};

  function automatic logic [31:0] checker_word(int address);
    return address % 2 == 0 ? CHECKER_EVEN : CHECKER_ODD;
  endfunction

  // Both ends of every table in every partition, both parities of the address
  task automatic check_table_background(input int table_number, input bit solid, input string what);
    logic [31:0] data;
    int          line;
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      line = BACKGROUND_LINES[n];
      /*verilator unroll_disable*/
      for (int k = 0; k < 2 * PARTITIONS; k++) begin
        int p;
        int half;
        p    = k / 2;
        half = k % 2;
        if (solid) begin
          apb_read(table_address(p, table_number, line, half), data);
          check(data == 32'h0 || data == 32'hFFFF_FFFF,
                $sformatf("%s: line table p%0d t%0d line %0d half %0d reads 0x%08h, not a solid word",
                          what, p, table_number, line, half, data));
        end
        else
          apb_expect(table_address(p, table_number, line, half), checker_word(line), '1,
                     $sformatf("%s: checkerboard in line table p%0d t%0d line %0d half %0d",
                               what, p, table_number, line, half));
      end
    end
  endtask

  // APB word j is half j mod 2 of memory word j / 2
  task automatic check_wave_background(input string what);
    int copy;
    int word;
    /*verilator unroll_disable*/
    for (int n = 0; n < 8 * PARTITIONS; n++) begin
      copy = n / 4;
      word = BACKGROUND_WORDS[n % 4];
      apb_expect(wave_address(copy, word), checker_word(word / 2), '1,
                 $sformatf("%s: checkerboard in waveform copy %0d word %0d", what, copy, word));
    end
  endtask

  // ==========================================================================
  // Run: bist_apb
  // ==========================================================================
  task automatic wait_bist_done_apb(input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      repeat (200)
        @(negedge clk);
      read_status(status);
      if (status[STATUS_BIST_DONE] || cycle - start > BIST_TIMEOUT)
        break;
    end
    check(status[STATUS_BIST_DONE] == 1'b1, $sformatf("%s: BIST not done within %0d cycles", what, BIST_TIMEOUT));
    check(status[STATUS_BIST_RUNNING] == 1'b0, $sformatf("%s: STATUS 0x%08h shows BIST running when done", what, status));
    check(status[STATUS_BIST_FAIL] == 1'b0, $sformatf("%s: STATUS 0x%08h shows a BIST failure", what, status));
    note($sformatf("%s: BIST done after about %0d cycles", what, cycle - start));
  endtask

  task automatic run_bist_apb();
    int                          shot;
    int                          line;
    int                          other;
    longint                      command_edge;
    longint                      sample_edge;
    bit                          accepted;
    logic [31:0]                 status;
    logic [BIST_STATUS_BITS-1:0] bist_status;
    realtime                     start_request;
    longint                      start_edge;
    realtime                     start_time;

    load_case("extremes");
    shot  = busy_shot(-1);
    line  = shot_line(shot);
    other = busy_shot(line);
    if (other < 0)
      other = shot;

    bring_up();
    load_waveform(shot_length(shot) > shot_length(other) ? shot_length(shot) : shot_length(other));
    load_line(line);
    load_line(shot_line(other));
    apb_write(ADDRESS_CONTROL, 32'h1);
    set_burst_length(shot_length(shot));
    line_command(line, command_edge);

    // Refused during a burst and while a command is pending
    trigger_when_ready(line, shot_length(shot), READY_TIMEOUT, sample_edge);
    wait_trigger_result(sample_edge, accepted);
    check(accepted, "bist_apb: trigger ignored");
    apb_write_refused(ADDRESS_BIST_CONTROL, 32'h1, "bist_apb: BIST start during a burst");
    line_command(shot_line(other), command_edge);
    if (active_bursts() != 0)
      apb_write_refused(ADDRESS_BIST_CONTROL, 32'h1, "bist_apb: BIST start during a burst with a command pending");
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b0, "bist_apb: BIST running after refused starts");
    wait_bursts_done();
    wait_line_ready(READY_TIMEOUT, "bist_apb: pending line load");
    set_burst_length(shot_length(other));
    fire_and_check(shot_line(other), shot_length(other), "bist_apb: pending line after refused starts");
    wait_line_ready(READY_TIMEOUT, "bist_apb: reload");

    // Start when idle
    check(line_ready === 1'b1, "bist_apb: no line loaded before the BIST start");
    start_request = $realtime;
    apb_write(ADDRESS_BIST_CONTROL, 32'h1);
    repeat (4)
      @(negedge clk);
    check(line_ready === 1'b0, "bist_apb: line_ready high after BIST start");
    check(ready_fall_time > start_request, "bist_apb: line_ready did not fall at the BIST start");
    start_edge = ready_fall_edge;
    start_time = ready_fall_time;
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b1, $sformatf("bist_apb: STATUS 0x%08h shows BIST not running", status));
    apb_expect(ADDRESS_CONTROL, 32'h0, 32'h1, "bist_apb: TABLES_VALID cleared by BIST start");
    apb_expect(ADDRESS_BIST_CONTROL, 32'h0, '1, "bist_apb: BIST_CONTROL reads 0");
    apb_read_refused(table_address(1, 2, line, 1), "bist_apb: line-table read during BIST");
    apb_write_refused(table_address(2, 0, line, 0), 32'h1234_5678, "bist_apb: line-table write during BIST");
    apb_read_refused(wave_address(5, 3), "bist_apb: waveform read during BIST");
    apb_write_refused(wave_address(0, 3), 32'h1234_5678, "bist_apb: waveform write during BIST");
    apb_write_refused(ADDRESS_BIST_CONTROL, 32'h1, "bist_apb: BIST start while BIST runs");
    apb_expect(ADDRESS_ID, ID_VALUE, '1, "bist_apb: ID during BIST");
    apb_write(ADDRESS_TRIG_DROP, 32'h0);
    apb_write(ADDRESS_CMD_DROP, 32'h0);
    clear_fire_count();
    trigger_now(line, shot_length(shot), sample_edge);
    wait_trigger_result(sample_edge, accepted);
    check(!accepted, "bist_apb: trigger accepted during BIST");
    line_command(line, command_edge);
    repeat (8)
      @(negedge clk);
    check(line_ready === 1'b0, "bist_apb: line_ready high during BIST");
    apb_expect(ADDRESS_TRIG_DROP, 32'd1, 32'hFFFF, "bist_apb: TRIG_DROP during BIST");
    apb_expect(ADDRESS_CMD_DROP, 32'd1, 32'hFFFF, "bist_apb: CMD_DROP during BIST");
    tap_read_bist_status(bist_status);
    check(bist_status[0] == 1'b1, $sformatf("bist_apb: TAP BIST_STATUS 0x%06h shows BIST not running", bist_status));
    apb_write(ADDRESS_CONTROL, 32'h1);
    apb_expect(ADDRESS_CONTROL, 32'h1, '1, "bist_apb: CONTROL written during BIST");

    check_bist_length(start_edge, start_time, "bist_apb");
    wait_bist_done_apb("bist_apb");
    apb_expect(ADDRESS_BIST_RESULT, 32'h0, 32'hF_FFFF, "bist_apb: BIST_RESULT");
    apb_expect(ADDRESS_CONTROL, 32'h0, 32'h1, "bist_apb: TABLES_VALID cleared again when BIST ends");
    tap_read_bist_status(bist_status);
    check_value("bist_apb: TAP BIST_STATUS after BIST (done, no fail)", bist_status, 22'h2);
    check(line_ready === 1'b0, "bist_apb: line_ready high after BIST");

    // Line commands refused until TABLES_VALID is set again
    line_command(line, command_edge);
    repeat (40)
      @(negedge clk);
    check(line_ready === 1'b0, "bist_apb: line command accepted with TABLES_VALID 0 after BIST");
    apb_expect(ADDRESS_CMD_DROP, 32'd2, 32'hFFFF, "bist_apb: CMD_DROP after a command with TABLES_VALID 0");

    // Every macro holds the checkerboard, the background that ran last
    /*verilator unroll_disable*/
    for (int t = 0; t < 3; t++)
      check_table_background(t, 1'b0, "bist_apb: after BIST");
    check_wave_background("bist_apb: after BIST");

    // Core reset halfway through the solid march of line table 1, the second kind. Table 0 has finished
    // its march and table 2 has not started, so both still hold the checkerboard.
    apb_write(ADDRESS_BIST_CONTROL, 32'h1);
    start_edge = cycle;
    while (cycle < start_edge + BIST_KIND_CYCLES + BIST_SOLID_CYCLES / 2)
      @(negedge clk);
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b1,
          $sformatf("bist_apb: STATUS 0x%08h shows BIST not running before the core reset", status));
    drive_point();
    rst_n = 1'b0;
    repeat (20)
      @(negedge clk);
    drive_point();
    rst_n = 1'b1;
    burst_length_set = RESET_BURST_LENGTH;
    repeat (300)
      @(negedge clk);
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b0,
          $sformatf("bist_apb: STATUS 0x%08h shows BIST running after the core reset", status));
    check_table_background(0, 1'b0, "bist_apb: BIST cut in table 1, table 0");
    check_table_background(1, 1'b1, "bist_apb: BIST cut in the solid march of table 1");
    check_table_background(2, 1'b0, "bist_apb: BIST cut in table 1, table 2");

    // March patterns overwrote every macro
    load_waveform(shot_length(shot) > shot_length(other) ? shot_length(shot) : shot_length(other));
    load_line(line);
    load_line(shot_line(other));
    apb_write(ADDRESS_CONTROL, 32'h1);
    play_shot(shot);
  endtask

  // ==========================================================================
  // Run: bist_tap
  // ==========================================================================
  task automatic wait_bist_done_tap(input string what);
    logic [BIST_STATUS_BITS-1:0] bist_status;
    longint                      start;
    start = cycle;
    forever begin
      tap_read_bist_status(bist_status);
      if (bist_status[1] || cycle - start > BIST_TIMEOUT)
        break;
      repeat (400)
        @(negedge clk);
    end
    check_value({what, ": TAP BIST_STATUS when done (done, no fail)"}, bist_status, 22'h2);
    note($sformatf("%s: BIST done after about %0d cycles", what, cycle - start));
  endtask

  task automatic run_bist_tap();
    int                          shot;
    int                          line;
    longint                      command_edge;
    longint                      sample_edge;
    bit                          accepted;
    logic [31:0]                 status;
    logic [BIST_STATUS_BITS-1:0] bist_status;
    logic [63:0]                 data_out;
    bit                          started;
    realtime                     start_request;

    load_case("extremes");
    shot = busy_shot(-1);
    line = shot_line(shot);

    bring_up();
    load_waveform(shot_length(shot));
    load_line(line);
    apb_write(ADDRESS_CONTROL, 32'h1);
    set_burst_length(shot_length(shot));
    line_command(line, command_edge);

    // Level raised during a burst is ignored
    trigger_when_ready(line, shot_length(shot), READY_TIMEOUT, sample_edge);
    wait_trigger_result(sample_edge, accepted);
    check(accepted, "bist_tap: trigger ignored");
    line_command(line, command_edge);
    tap_set_bist_level(1'b1);
    check(active_bursts() != 0 || line_ready === 1'b0,
          "bist_tap: the burst and pending load ended before the TAP level rose, so the refusal is untested");
    repeat (20)
      @(negedge clk);
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b0, "bist_tap: BIST started by a TAP level raised during a burst");
    wait_bursts_done();
    wait_line_ready(READY_TIMEOUT, "bist_tap: reload");
    fire_and_check(line, shot_length(shot), "bist_tap: burst after the ignored BIST level");
    wait_line_ready(READY_TIMEOUT, "bist_tap: reload");
    repeat (50)
      @(negedge clk);
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b0, "bist_tap: BIST started without a new edge of the TAP level");

    // trst_n clears the level, so the next 1 is an edge
    check(line_ready === 1'b1, "bist_tap: no line loaded before the BIST start");
    start_request = $realtime;
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2)
      @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_set_bist_level(1'b1);
    started = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 10 && !started; i++) begin
      read_status(status);
      started = status[STATUS_BIST_RUNNING];
    end
    check(started, "bist_tap: BIST did not start on a TAP level edge with the sequencer idle");
    check(line_ready === 1'b0, "bist_tap: line_ready high during BIST");
    check(ready_fall_time > start_request, "bist_tap: line_ready did not fall at the BIST start");
    apb_read_refused(table_address(0, 0, line, 0), "bist_tap: line-table read during BIST");

    check_bist_length(ready_fall_edge, ready_fall_time, "bist_tap");
    wait_bist_done_tap("bist_tap");
    apb_expect(ADDRESS_BIST_RESULT, 32'h0, 32'hF_FFFF, "bist_tap: BIST_RESULT");
    read_status(status);
    check(status[STATUS_BIST_DONE] == 1'b1 && status[STATUS_BIST_FAIL] == 1'b0,
          $sformatf("bist_tap: STATUS 0x%08h after BIST", status));
    apb_expect(ADDRESS_CONTROL, 32'h0, 32'h1, "bist_tap: TABLES_VALID after BIST");

    // Core reset alone with the level still high
    drive_point();
    rst_n = 1'b0;
    repeat (20)
      @(negedge clk);
    drive_point();
    rst_n = 1'b1;
    repeat (300)
      @(negedge clk);
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b0, "bist_tap: BIST restarted after a core reset with the TAP level high");
    tap_read_bist_status(bist_status);
    check_value("bist_tap: TAP BIST_STATUS after the core reset", bist_status, 22'h0);
    tap_instruction(IR_BIST_CONTROL);
    tap_shift_dr(1, 64'h1, data_out);
    check_value("bist_tap: BIST_CONTROL captures the level held through the core reset", data_out[0], 1'b1);
    burst_length_set = RESET_BURST_LENGTH;

    // Memories usable again
    load_waveform(shot_length(shot));
    load_line(line);
    check_line(line);
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b0, "bist_tap: BIST running at the end");
    apb_write(ADDRESS_CONTROL, 32'h1);
    play_shot(shot);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic run_registers();
    logic [15:0] unmapped [10];
    logic [31:0] status;
    logic [31:0] rdata;
    int          shot;
    int          line;
    int          spare;
    int          other;
    int          busy;
    longint      command_edge;
    longint      sample_edge;
    bit          accepted;
    int          words;

    load_case("extremes");
    shot  = busy_shot(-1);
    line  = shot_line(shot);
    other = busy_shot(line);
    busy  = shot;
    spare = spare_line(0);

    bring_up();

    // Reset values
    apb_expect(ADDRESS_ID, ID_VALUE, '1, "ID");
    apb_expect(ADDRESS_CONTROL, 32'h0, '1, "CONTROL reset value");
    apb_expect(ADDRESS_BURST_LENGTH, RESET_BURST_LENGTH, '1, "BURST_LENGTH reset value");
    apb_expect(ADDRESS_STATUS, 32'h0, '1, "STATUS reset value");
    apb_expect(ADDRESS_TRIG_DROP, 32'h0, '1, "TRIG_DROP reset value");
    apb_expect(ADDRESS_CMD_DROP, 32'h0, '1, "CMD_DROP reset value");
    apb_expect(ADDRESS_FIRE_COUNT, 32'h0, '1, "FIRE_COUNT reset value");
    apb_expect(ADDRESS_BIST_CONTROL, 32'h0, '1, "BIST_CONTROL reads 0");
    apb_expect(ADDRESS_BIST_RESULT, 32'h0, '1, "BIST_RESULT reset value");
    check(line_ready === 1'b0, "line_ready high after reset");

    // Byte offsets ignored
    /*verilator unroll_disable*/
    for (int i = 1; i < 4; i++)
      apb_expect(16'(i), ID_VALUE, '1, $sformatf("ID at byte offset %0d", i));
    apb_expect(ADDRESS_BURST_LENGTH | 16'h3, RESET_BURST_LENGTH, '1, "BURST_LENGTH at byte offset 3");

    // Unmapped addresses
    unmapped[0] = 16'h0024;
    unmapped[1] = 16'h0028;
    unmapped[2] = 16'h003C;
    unmapped[3] = 16'h0100;
    unmapped[4] = 16'h2000;
    unmapped[5] = 16'h3FFC;
    unmapped[6] = table_address(0, 3, 0, 0);
    unmapped[7] = table_address(1, 3, 17, 1);
    unmapped[8] = table_address(2, 3, 128, 0);
    unmapped[9] = table_address(3, 3, 255, 1);
    /*verilator unroll_disable*/
    foreach (unmapped[i]) begin
      apb_read_refused(unmapped[i], $sformatf("unmapped address 0x%04h", unmapped[i]));
      apb_write_refused(unmapped[i], 32'hFFFF_FFFF, $sformatf("unmapped address 0x%04h", unmapped[i]));
    end

    // Read-write registers
    apb_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_CONTROL, 32'h1, '1, "CONTROL after writing all ones (unlisted bits read 0)");
    apb_write(ADDRESS_CONTROL, 32'h0);
    apb_expect(ADDRESS_CONTROL, 32'h0, 32'h1, "CONTROL after writing 0");
    apb_write(ADDRESS_BURST_LENGTH, 32'd1);
    apb_expect(ADDRESS_BURST_LENGTH, 32'd1, '1, "BURST_LENGTH 1");
    apb_write(ADDRESS_BURST_LENGTH, 32'd1024);
    apb_expect(ADDRESS_BURST_LENGTH, 32'd1024, '1, "BURST_LENGTH 1024");
    apb_write(ADDRESS_BURST_LENGTH, 32'd777);
    apb_expect(ADDRESS_BURST_LENGTH, 32'd777, '1, "BURST_LENGTH 777");
    apb_write_refused(ADDRESS_BURST_LENGTH, 32'd0, "BURST_LENGTH 0");
    apb_write_refused(ADDRESS_BURST_LENGTH, 32'd1025, "BURST_LENGTH 1025");
    apb_write_refused(ADDRESS_BURST_LENGTH, 32'd2047, "BURST_LENGTH 2047");
    apb_write_refused(ADDRESS_BURST_LENGTH, 32'h0000_0801, "BURST_LENGTH 0x801 (bits 10:0 legal, 32-bit value not)");
    apb_write_refused(ADDRESS_BURST_LENGTH, 32'h8000_0010, "BURST_LENGTH 0x80000010");
    apb_expect(ADDRESS_BURST_LENGTH, 32'd777, '1, "BURST_LENGTH unchanged by refused writes");
    burst_length_set = 777;

    // Read-only registers keep their values
    apb_write(ADDRESS_ID, 32'h0);
    apb_expect(ADDRESS_ID, ID_VALUE, '1, "ID after a write");
    apb_write(ADDRESS_BIST_RESULT, 32'hF_FFFF);
    apb_expect(ADDRESS_BIST_RESULT, 32'h0, '1, "BIST_RESULT after a write");
    apb_write(ADDRESS_BIST_CONTROL, 32'h0);
    repeat (20)
      @(negedge clk);
    read_status(status);
    check(status[STATUS_BIST_RUNNING] == 1'b0, "writing 0 to BIST_CONTROL started BIST");

    // Line tables: every partition, table and half at distinct values
    load_pattern_line(spare, 21);
    load_pattern_line(0, 22);
    load_pattern_line(LINES - 1, 23);
    check_line(spare);
    check_line(0);
    check_line(LINES - 1);

    // Waveform copies
    load_waveform(other >= 0 && shot_length(other) > shot_length(shot) ? shot_length(other) : shot_length(shot));
    words = wave_case_samples / 2;
    /*verilator unroll_disable*/
    for (int c = 0; c < 8; c++) begin
      apb_expect(wave_address(c, 0), wave_word(0), '1, $sformatf("waveform copy %0d word 0", c));
      apb_expect(wave_address(c, words - 1), wave_word(words - 1), '1,
                 $sformatf("waveform copy %0d word %0d", c, words - 1));
      apb_expect(wave_address(c, words), WAVE_FILL, '1, $sformatf("waveform copy %0d word %0d", c, words));
    end

    // Drop counters
    load_line(line);
    load_line(shot_line(busy));
    if (other >= 0)
      load_line(shot_line(other));
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      trigger_now(line, shot_length(shot), sample_edge);
      @(negedge clk);
    end
    line_command(line, command_edge);
    line_command(line, command_edge);
    apb_expect(ADDRESS_TRIG_DROP, 32'd3, 32'hFFFF, "TRIG_DROP after three triggers with no line");
    apb_expect(ADDRESS_CMD_DROP, 32'd2, 32'hFFFF, "CMD_DROP after two commands with TABLES_VALID 0");
    check(line_ready === 1'b0, "line command accepted with TABLES_VALID 0");
    apb_write(ADDRESS_TRIG_DROP, 32'h1234);
    apb_write(ADDRESS_CMD_DROP, 32'h1234);
    apb_expect(ADDRESS_TRIG_DROP, 32'd0, '1, "TRIG_DROP after a write");
    apb_expect(ADDRESS_CMD_DROP, 32'd0, '1, "CMD_DROP after a write");
    clear_fire_count();

    // Status while loaded and bursting
    apb_write(ADDRESS_CONTROL, 32'h1);
    play_shot(shot);
    read_status(status);
    check(status[STATUS_LINE_READY] == 1'b1 && status[STATUS_LOADED] == 1'b1 && status[STATUS_RUNNING] == 1'b0 &&
          status[STATUS_PENDING] == 1'b0 && status[STATUS_LOADING] == 1'b0,
          $sformatf("STATUS 0x%08h with a line loaded", status));
    check_value("STATUS current line", status[15:8], line);
    apb_expect(ADDRESS_FIRE_COUNT, 32'd1, '1, "FIRE_COUNT after one shot");
    apb_write(ADDRESS_FIRE_COUNT, 32'h0);
    apb_expect(ADDRESS_FIRE_COUNT, 32'd0, '1, "FIRE_COUNT after a write");
    clear_fire_count();

    // Waveform write refused during a burst and while a command is pending
    check(shot_cycles(busy) >= 200, "registers: case basic has no shot long enough to meet a burst with APB writes");
    set_burst_length(shot_length(busy));
    line_command(shot_line(busy), command_edge);
    trigger_when_ready(shot_line(busy), shot_length(busy), READY_TIMEOUT, sample_edge);
    wait_trigger_result(sample_edge, accepted);
    check(accepted, "registers: trigger ignored");
    apb_write_refused(wave_address(2, 0), ~wave_word(0), "waveform write during a burst");
    read_status(status);
    check(status[STATUS_RUNNING] == 1'b1, $sformatf("STATUS 0x%08h during a burst", status));
    check_value("STATUS current line during a burst", status[15:8], shot_line(busy));
    line_command(shot_line(busy), command_edge);
    apb_write_refused(wave_address(4, 0), ~wave_word(0), "waveform write during a burst with a command pending");
    check(active_bursts() != 0, "registers: the burst ended before the refused waveform writes were checked");
    wait_bursts_done();
    wait_line_ready(READY_TIMEOUT, "registers: pending line");
    /*verilator unroll_disable*/
    for (int c = 0; c < 8; c++)
      apb_expect(wave_address(c, 0), wave_word(0), '1, $sformatf("waveform copy %0d word 0 after refused writes", c));
    fire_and_check(shot_line(busy), shot_length(busy), "registers: burst after refused waveform writes");
    wait_line_ready(READY_TIMEOUT, "registers: reload");

    // Waveform write unloads the line
    read_status(status);
    check(status[STATUS_LOADED] == 1'b1, $sformatf("STATUS 0x%08h before the waveform write", status));
    apb_write(wave_address(6, 0), wave_word(0));
    check(line_ready === 1'b0, "line_ready still high after a waveform write");
    read_status(status);
    check(status[STATUS_LOADED] == 1'b0 && status[STATUS_LINE_READY] == 1'b0,
          $sformatf("STATUS 0x%08h after a waveform write", status));
    apb_write(ADDRESS_TRIG_DROP, 32'h0);
    clear_fire_count();
    trigger_now(line, shot_length(shot), sample_edge);
    wait_trigger_result(sample_edge, accepted);
    check(!accepted, "trigger accepted after a waveform write unloaded the line");
    apb_expect(ADDRESS_TRIG_DROP, 32'd1, 32'hFFFF, "TRIG_DROP after a trigger with the line unloaded");
    play_shot(shot);
    if (other >= 0)
      play_shot(other);
  endtask

  // ==========================================================================
  // Run: test_mode
  // ==========================================================================
  task automatic run_test_mode();
    int     shot;
    int     line;
    int     length;
    longint sample_edge;
    longint command_edge;
    bit     accepted;
    int     hold;

    load_case("basic");
    shot   = long_shot();
    line   = shot_line(shot);
    length = shot_length(shot);

    bring_up();
    load_waveform(length);
    load_line(line);
    apb_write(ADDRESS_CONTROL, 32'h1);
    set_burst_length(length);

    // Idle
    drive_point();
    test_mode = 1'b1;
    repeat (30)
      @(negedge clk);
    drive_point();
    test_mode = 1'b0;
    repeat (10)
      @(negedge clk);

    // With test_mode 1 presetn reaches the bridge's flops directly, so a pulse shorter than a pclk period
    // must still hold the next transfer until the core has closed the cut one
    drive_point();
    test_mode = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      short_apb_reset(i, table_address(i, 2, line, 1), $sformatf("test_mode: short presetn %0d", i));
    drive_point();
    test_mode = 1'b0;
    check_line(line);

    // Mid-burst
    line_command(line, command_edge);
    trigger_when_ready(line, length, READY_TIMEOUT, sample_edge);
    wait_trigger_result(sample_edge, accepted);
    check(accepted, "test_mode: trigger ignored");
    while (cycle < sample_edge + CODE_EDGES + 2 * min_coarse_delay(line) + length)
      @(negedge clk);
    hold = length < 60 ? length : 60;
    #(clk_period / 8.0);
    test_mode = 1'b1;
    repeat (hold)
      @(negedge clk);
    drive_point();
    test_mode = 1'b0;
    wait_bursts_done();

    // Whole burst
    wait_line_ready(READY_TIMEOUT, "test_mode: reload");
    drive_point();
    test_mode = 1'b1;
    fire_and_check(line, length, "test_mode: burst with test_mode 1");
    repeat (4)
      @(negedge clk);
    drive_point();
    test_mode = 1'b0;

    wait_line_ready(READY_TIMEOUT, "test_mode: reload");
    fire_and_check(line, length, "test_mode: burst after test_mode");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // Each run sits in its own process, which keeps the generated code of any one process small
  bit tests_started = 1'b0;

  initial begin : main
    /*verilator unroll_disable*/
    foreach (table_known[i])
      table_known[i] = 1'b0;
    /*verilator unroll_disable*/
    foreach (line_from_case[i])
      line_from_case[i] = 1'b0;
    foreach (wave_known[i])
      wave_known[i] = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", clk_period));
    if (test_name == "apb_reset_sweep") begin
      clk_period  = SWEEP_CLK_PERIOD;
      pclk_period = SWEEP_PCLK_PERIOD;
      pclk_offset = SWEEP_PCLK_OFFSET;
    end
    $display("RUN test=%s period_ns=%0.3f pclk_period_ns=%0.3f", test_name, clk_period, pclk_period);
    if (!(test_name inside {"workload", "extremes", "core_reset", "apb_reset", "apb_reset_sweep", "short_reset",
                            "tap", "line_spacing", "bist_apb", "bist_tap", "registers", "test_mode"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    clocks_set    = 1'b1;
    tests_started = 1'b1;
  end

  task automatic end_run();
    repeat (20)
      @(negedge clk);
    finish_run();
  endtask

  initial begin : workload_process
    wait (tests_started);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin : extremes_process
    wait (tests_started);
    if (test_name == "extremes") begin
      run_extremes();
      end_run();
    end
  end

  initial begin : core_reset_process
    wait (tests_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      end_run();
    end
  end

  initial begin : apb_reset_process
    wait (tests_started);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      end_run();
    end
  end

  initial begin : apb_reset_sweep_process
    wait (tests_started);
    if (test_name == "apb_reset_sweep") begin
      run_apb_reset_sweep();
      end_run();
    end
  end

  initial begin : short_reset_process
    wait (tests_started);
    if (test_name == "short_reset") begin
      run_short_reset();
      end_run();
    end
  end

  initial begin : tap_process
    wait (tests_started);
    if (test_name == "tap") begin
      run_tap();
      end_run();
    end
  end

  initial begin : line_spacing_process
    wait (tests_started);
    if (test_name == "line_spacing") begin
      run_line_spacing();
      end_run();
    end
  end

  initial begin : bist_apb_process
    wait (tests_started);
    if (test_name == "bist_apb") begin
      run_bist_apb();
      end_run();
    end
  end

  initial begin : bist_tap_process
    wait (tests_started);
    if (test_name == "bist_tap") begin
      run_bist_tap();
      end_run();
    end
  end

  initial begin : registers_process
    wait (tests_started);
    if (test_name == "registers") begin
      run_registers();
      end_run();
    end
  end

  initial begin : test_mode_process
    wait (tests_started);
    if (test_name == "test_mode") begin
      run_test_mode();
      end_run();
    end
  end

endmodule
