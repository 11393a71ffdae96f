// ============================================================================
// txbf_element.sv
// Element delay control, word buffers and sample selection
// ============================================================================

module txbf_element
  import txbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_sync_n,
  input  logic                          scan_en,

  input  logic                          load,
  input  logic [DELAY_WIDTH-1:0]        load_delay,
  input  logic [WEIGHT_WIDTH-1:0]       load_weight,
  input  logic                          fire,
  input  logic [LENGTH_WIDTH-1:0]       length,
  input  logic                          turn,

  output logic                          sample_valid,
  output logic                          sample_first,
  output logic [SAMPLE_WIDTH-1:0]       sample,
  output logic [FINE_WIDTH-1:0]         fine_delay,
  output logic [WEIGHT_WIDTH-1:0]       weight,

  output logic                          refill_request,
  output logic                          prefetch_request,
  output logic [SRAM_ADDRESS_WIDTH-1:0] fetch_address,
  output logic [1:0]                    fetch_buffer,
  input  logic                          fetch_grant,
  input  logic [2:0]                    buffer_write,
  input  logic [SRAM_DATA_WIDTH-1:0]    buffer_data,

  output logic                          idle
);

  localparam int BUFFERS = 3;

  // --------------------------------------------------------------------------
  // Element clock gate
  // --------------------------------------------------------------------------
  logic element_clk;
  logic element_enable;
  logic running;

  // The synchronous reset needs the clock, so reset opens the gate
  assign element_enable = !reset_sync_n || load || fire || running || prefetch_request;

  txbf_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (element_enable),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  // --------------------------------------------------------------------------
  // Coarse delay and sample pointer
  // --------------------------------------------------------------------------
  // One counter serves both. Loaded with -D-1 and advanced by the fire and
  // by every turn of the burst, it reaches sample 0 after D turns and then
  // counts the samples.
  localparam int POSITION_WIDTH = COARSE_WIDTH + 1;

  logic [POSITION_WIDTH-1:0] position;
  logic                      loaded;
  logic                      last_sample;
  logic                      advance;
  logic                      word_done;

  assign sample_valid = running && !position[POSITION_WIDTH-1];
  assign sample_first = (position == '0);
  assign last_sample  = (position == POSITION_WIDTH'(length));
  assign advance      = turn && sample_valid;
  assign word_done    = advance && (position[1:0] == 2'd3);

  always_ff @(posedge element_clk) begin
    if (!reset_sync_n) begin
      position <= '0;
    end else if (load) begin
      position <= ~{1'b0, load_delay[DELAY_WIDTH-1:FINE_WIDTH]};
    end else if (fire || (turn && running)) begin
      position <= position + 1'b1;
    end
  end

  always_ff @(posedge element_clk) begin
    if (!reset_sync_n) begin
      running <= 1'b0;
    end else if (fire) begin
      running <= 1'b1;
    end else if (advance && last_sample) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge element_clk) begin
    if (!reset_sync_n) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------
  always_ff @(posedge element_clk) begin
    if (load) begin
      fine_delay <= load_delay[FINE_WIDTH-1:0];
      weight     <= load_weight;
    end
  end

  // --------------------------------------------------------------------------
  // Fetch state
  // --------------------------------------------------------------------------
  // Words land in the three buffers in turn. A buffer is free again once
  // lane 3 of its word has been selected, because the engine keeps the
  // previous sample. Refills stop only when the burst ends, which reads at
  // most three words past its end and saves a length compare per element.
  logic [SRAM_ADDRESS_WIDTH:0] fetch_count;
  logic [1:0]                  free_buffers;
  logic [1:0]                  read_buffer;
  logic [1:0]                  next_fetch_buffer;
  logic [1:0]                  next_read_buffer;

  assign next_fetch_buffer = (fetch_buffer == 2'd2) ? 2'd0 : fetch_buffer + 1'b1;
  assign next_read_buffer  = (read_buffer == 2'd2) ? 2'd0 : read_buffer + 1'b1;

  always_ff @(posedge element_clk) begin
    if (!reset_sync_n) begin
      fetch_count  <= '0;
      fetch_buffer <= '0;
    end else if (load) begin
      fetch_count  <= '0;
      fetch_buffer <= '0;
    end else if (fetch_grant) begin
      fetch_count  <= fetch_count + 1'b1;
      fetch_buffer <= next_fetch_buffer;
    end
  end

  always_ff @(posedge element_clk) begin
    if (!reset_sync_n) begin
      free_buffers <= '0;
    end else if (load) begin
      free_buffers <= 2'(BUFFERS);
    end else if (fetch_grant && !word_done) begin
      free_buffers <= free_buffers - 1'b1;
    end else if (word_done && !fetch_grant) begin
      free_buffers <= free_buffers + 1'b1;
    end
  end

  always_ff @(posedge element_clk) begin
    if (!reset_sync_n) begin
      read_buffer <= '0;
    end else if (load) begin
      read_buffer <= '0;
    end else if (word_done) begin
      read_buffer <= next_read_buffer;
    end
  end

  assign fetch_address    = fetch_count[SRAM_ADDRESS_WIDTH-1:0];
  assign refill_request   = running && (free_buffers != '0);
  assign prefetch_request = loaded && !running && (fetch_count < 2);
  assign idle             = loaded && !running && (fetch_count >= 2);

  // --------------------------------------------------------------------------
  // Word buffers
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic                       buffer_clk;
    logic [SRAM_DATA_WIDTH-1:0] word;

    txbf_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_write[b]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word <= buffer_data;
    end
  end

  // --------------------------------------------------------------------------
  // Sample selection
  // --------------------------------------------------------------------------
  // Samples from the burst length on read as zero, and so does an element
  // without a sample in its turn, so the engine's previous sample is zero
  // at the start of a burst.
  logic [SRAM_DATA_WIDTH-1:0] read_word;

  always_comb begin
    case (read_buffer)
      2'd0:    read_word = g_buffer[0].word;
      2'd1:    read_word = g_buffer[1].word;
      default: read_word = g_buffer[2].word;
    endcase
  end

  assign sample = (sample_valid && !last_sample) ? read_word[SAMPLE_WIDTH*position[1:0] +: SAMPLE_WIDTH] : '0;

endmodule
