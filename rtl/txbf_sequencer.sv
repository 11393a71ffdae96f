// ============================================================================
// txbf_sequencer.sv
// Line commands, triggers and burst sequencing
// ============================================================================

module txbf_sequencer
  import txbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_async_n,
  input  logic                  reset_n,

  input  logic                  trig,
  input  logic                  line_valid,
  input  logic [LINE_WIDTH-1:0] line_index,
  output logic                  line_ready,

  input  logic [PARTITIONS-1:0] part_ready,
  output logic                  seq_load,
  output logic [LINE_WIDTH-1:0] seq_line,
  output logic                  seq_fire,

  input  logic                  tables_valid,
  input  logic                  bist_running,
  input  logic                  bist_start,
  input  logic                  wave_write_start,
  input  logic                  wave_write_active,

  output logic                  idle,
  output logic                  loading,
  output logic                  running,
  output logic                  pending,
  output logic                  loaded,
  output logic [LINE_WIDTH-1:0] current_line,

  output logic                  trig_dropped,
  output logic                  command_dropped,
  output logic                  fire_accepted
);

  // --------------------------------------------------------------------------
  // Ready blanking
  // --------------------------------------------------------------------------
  // part_ready is not read for this many cycles after seq_load or seq_fire.
  // It covers a partition whose part_ready pin register falls up to six
  // edges after its seq_load or seq_fire pin register has taken the pulse.
  localparam int READY_BLANK_CYCLES = 8;
  localparam int BLANK_WIDTH        = 4;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  // The trigger history resets high, so a trigger needs trig sampled low
  // after the core reset.
  logic                  trig_pin_q;
  logic                  trig_previous_q;
  logic                  line_valid_pin_q;
  logic [LINE_WIDTH-1:0] line_index_pin_q;

  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      trig_pin_q       <= 1'b1;
      trig_previous_q  <= 1'b1;
      line_valid_pin_q <= 1'b0;
      line_index_pin_q <= '0;
    end else begin
      trig_pin_q       <= trig;
      trig_previous_q  <= trig_pin_q;
      line_valid_pin_q <= line_valid;
      line_index_pin_q <= line_index;
    end
  end

  // --------------------------------------------------------------------------
  // Partition ready registers
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0] part_ready_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      part_ready_q <= '0;
    end else begin
      part_ready_q <= part_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------
  logic                   loading_q;
  logic                   running_q;
  logic                   pending_q;
  logic                   loaded_q;
  logic                   line_ready_q;
  logic [LINE_WIDTH-1:0]  pending_line_q;
  logic [LINE_WIDTH-1:0]  current_line_q;
  logic [BLANK_WIDTH-1:0] blank_count_q;

  logic trig_rise;
  logic ready_all;
  logic blank_done;
  logic wave_hold;
  logic burst_end;
  logic load_done;
  logic fire_accept;
  logic command_accept;

  assign trig_rise      = trig_pin_q && !trig_previous_q;
  assign ready_all      = &part_ready_q;
  assign blank_done     = (blank_count_q == '0);
  assign wave_hold      = wave_write_start || wave_write_active;
  assign burst_end      = running_q && blank_done && ready_all;
  assign load_done      = loading_q && blank_done && ready_all;

  // BIST start and a waveform write each win over a trigger in their cycle
  assign fire_accept    = trig_rise && line_ready_q && !bist_start && !wave_write_start;

  assign command_accept = line_valid_pin_q
                       && tables_valid
                       && !bist_running
                       && !bist_start
                       && !loading_q
                       && !pending_q;

  // --------------------------------------------------------------------------
  // Load selection
  // --------------------------------------------------------------------------
  // At the end of a burst the pending line is loaded, or a command of that
  // cycle, or else the current line again to prefetch its first words.
  logic                  load_start;
  logic [LINE_WIDTH-1:0] load_line;
  logic                  command_held;

  always_comb begin
    load_start = 1'b0;
    load_line  = current_line_q;

    if (burst_end) begin
      load_start = 1'b1;
      if (pending_q) begin
        load_line = pending_line_q;
      end else if (command_accept) begin
        load_line = line_index_pin_q;
      end
    end else if (pending_q && !running_q && !loading_q && !wave_hold) begin
      load_start = 1'b1;
      load_line  = pending_line_q;
    end else if (command_accept && !running_q && !wave_hold && !fire_accept) begin
      load_start = 1'b1;
      load_line  = line_index_pin_q;
    end
  end

  assign command_held = command_accept && !burst_end && (running_q || wave_hold || fire_accept);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      loading_q      <= 1'b0;
      running_q      <= 1'b0;
      pending_q      <= 1'b0;
      loaded_q       <= 1'b0;
      pending_line_q <= '0;
      current_line_q <= '0;
      blank_count_q  <= '0;
    end else begin
      if (load_start) begin
        loading_q <= 1'b1;
      end else if (load_done) begin
        loading_q <= 1'b0;
      end

      if (fire_accept) begin
        running_q <= 1'b1;
      end else if (burst_end) begin
        running_q <= 1'b0;
      end

      if (command_held) begin
        pending_q      <= 1'b1;
        pending_line_q <= line_index_pin_q;
      end else if (load_start) begin
        pending_q      <= 1'b0;
      end

      if (load_start || bist_start || wave_write_start) begin
        loaded_q <= 1'b0;
      end else if (load_done) begin
        loaded_q <= 1'b1;
      end

      if (load_start) begin
        current_line_q <= load_line;
      end

      if (load_start || fire_accept) begin
        blank_count_q <= BLANK_WIDTH'(READY_BLANK_CYCLES);
      end else if (!blank_done) begin
        blank_count_q <= blank_count_q - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line ready port register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      line_ready_q <= 1'b0;
    end else if (fire_accept || command_accept || load_start || bist_start || wave_write_start) begin
      line_ready_q <= 1'b0;
    end else if (load_done) begin
      line_ready_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Partition bus registers
  // --------------------------------------------------------------------------
  logic                  seq_load_q;
  logic [LINE_WIDTH-1:0] seq_line_q;
  logic                  seq_fire_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seq_load_q <= 1'b0;
      seq_line_q <= '0;
      seq_fire_q <= 1'b0;
    end else begin
      seq_load_q <= load_start;
      seq_fire_q <= fire_accept;
      if (load_start) begin
        seq_line_q <= load_line;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign line_ready      = line_ready_q;
  assign seq_load        = seq_load_q;
  assign seq_line        = seq_line_q;
  assign seq_fire        = seq_fire_q;

  assign idle            = !loading_q && !pending_q && !running_q;
  assign loading         = loading_q;
  assign running         = running_q;
  assign pending         = pending_q;
  assign loaded          = loaded_q;
  assign current_line    = current_line_q;

  assign trig_dropped    = trig_rise && !fire_accept;
  assign command_dropped = line_valid_pin_q && !command_accept;
  assign fire_accepted   = fire_accept;

endmodule
