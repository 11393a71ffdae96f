// ============================================================================
// txbf_registers.sv
// Core side of the APB crossing and register file
// ============================================================================

module txbf_registers
  import txbf_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        busy,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        tables_valid,
  output logic [10:0] burst_length,
  output logic        wave_write_start,
  output logic        wave_write_active,
  input  logic        line_ready,
  input  logic        sequencer_idle,
  input  logic        loading,
  input  logic        running,
  input  logic        pending,
  input  logic        loaded,
  input  logic [7:0]  current_line,
  input  logic        trig_dropped,
  input  logic        command_dropped,
  input  logic        fire_accepted,

  output logic        bist_start_request,
  input  logic        bist_start_allowed,
  input  logic        bist_start,
  input  logic        bist_finish,
  input  logic        bist_active,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [19:0] bist_result,

  output logic        config_request,
  output logic [3:0]  config_partitions,
  output logic        config_write,
  output logic [2:0]  config_target,
  output logic [8:0]  config_address,
  output logic [31:0] config_wdata,
  input  logic        config_done,
  input  logic [31:0] config_rdata
);

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  // The synchronizer reads high until the request is sampled low, and a
  // request is taken only once it has been seen low since reset ended.
  logic request_sync;
  logic request_armed_q;

  txbf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_sync)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_armed_q <= 1'b0;
    end else if (!request_sync) begin
      request_armed_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Access state
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_MEMORY,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t state_q;
  logic          take;

  assign take = (state_q == ACCESS_IDLE) && request_sync && request_armed_q;

  // Held request, sampled once the synchronized request has risen
  logic        write_q;
  logic [15:2] address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_q   <= 1'b0;
      address_q <= '0;
      wdata_q   <= '0;
    end else if (take) begin
      write_q   <= request_write;
      address_q <= request_address;
      wdata_q   <= request_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic       register_window;
  logic [3:0] register_index;
  logic       wave_window;
  logic       line_window;
  logic [1:0] line_table;

  assign register_window = (address_q[15:6] == '0) && (address_q[5:2] <= 4'd8);
  assign register_index  = address_q[5:2];
  assign wave_window     = (address_q[15:14] == 2'b01);
  assign line_window     = address_q[15];
  assign line_table      = address_q[12:11];

  logic decode_register;
  logic decode_memory;
  logic decode_wave_write;
  logic decode_memory_error;

  assign decode_register     = (state_q == ACCESS_DECODE) && register_window;
  assign decode_memory       = (state_q == ACCESS_DECODE) && (wave_window || line_window);
  assign decode_wave_write   = decode_memory && wave_window && write_q;
  assign decode_memory_error = bist_active
                            || (wave_window && write_q && !sequencer_idle)
                            || (line_window && (line_table == 2'd3));

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  logic        write_control;
  logic        write_burst_length;
  logic        write_trig_drop;
  logic        write_command_drop;
  logic        write_fire_count;
  logic        burst_length_legal;
  logic        register_error;
  logic [31:0] register_rdata;

  logic        tables_valid_q;
  logic [10:0] burst_length_q;
  logic [15:0] trig_drop_q;
  logic [15:0] command_drop_q;
  logic [15:0] fire_count_q;

  assign write_control      = decode_register && write_q && (register_index == 4'd1);
  assign write_burst_length = decode_register && write_q && (register_index == 4'd2) && burst_length_legal;
  assign write_trig_drop    = decode_register && write_q && (register_index == 4'd4);
  assign write_command_drop = decode_register && write_q && (register_index == 4'd5);
  assign write_fire_count   = decode_register && write_q && (register_index == 4'd6);
  assign bist_start_request = decode_register && write_q && (register_index == 4'd7) && wdata_q[0];

  assign burst_length_legal = (wdata_q >= 32'd1) && (wdata_q <= 32'(LENGTH_MAX));

  always_comb begin
    register_error = 1'b0;

    if (write_q && (register_index == 4'd2)) begin
      register_error = !burst_length_legal;
    end

    if (write_q && (register_index == 4'd7) && wdata_q[0]) begin
      register_error = !bist_start_allowed;
    end
  end

  logic [31:0] status;

  assign status = {16'd0,
                   current_line,
                   loaded,
                   (bist_result != '0),
                   bist_done,
                   bist_running,
                   pending,
                   running,
                   loading,
                   line_ready};

  always_comb begin
    case (register_index)
      4'd0:    register_rdata = ID_VALUE;
      4'd1:    register_rdata = {31'd0, tables_valid_q};
      4'd2:    register_rdata = {21'd0, burst_length_q};
      4'd3:    register_rdata = status;
      4'd4:    register_rdata = {16'd0, trig_drop_q};
      4'd5:    register_rdata = {16'd0, command_drop_q};
      4'd6:    register_rdata = {16'd0, fire_count_q};
      4'd8:    register_rdata = {12'd0, bist_result};
      default: register_rdata = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  // BIST overwrites the tables, so its start and its end both clear
  // TABLES_VALID, including a write made while it ran.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tables_valid_q <= 1'b0;
      burst_length_q <= 11'(LENGTH_MAX);
    end else begin
      if (bist_start || bist_finish) begin
        tables_valid_q <= 1'b0;
      end else if (write_control) begin
        tables_valid_q <= wdata_q[0];
      end

      if (write_burst_length) begin
        burst_length_q <= wdata_q[10:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // A write clears a counter, and an event in the same cycle is not counted
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trig_drop_q    <= '0;
      command_drop_q <= '0;
      fire_count_q   <= '0;
    end else begin
      if (write_trig_drop) begin
        trig_drop_q <= '0;
      end else if (trig_dropped && (trig_drop_q != '1)) begin
        trig_drop_q <= trig_drop_q + 1'b1;
      end

      if (write_command_drop) begin
        command_drop_q <= '0;
      end else if (command_dropped && (command_drop_q != '1)) begin
        command_drop_q <= command_drop_q + 1'b1;
      end

      if (write_fire_count) begin
        fire_count_q <= '0;
      end else if (fire_accepted) begin
        fire_count_q <= fire_count_q + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory access
  // --------------------------------------------------------------------------
  // A waveform write goes to every partition, and a waveform read to the
  // copy that its address names.
  logic        memory_start;
  logic [3:0]  memory_partitions;
  logic [2:0]  memory_target;

  assign memory_start     = decode_memory && !decode_memory_error;
  assign wave_write_start = decode_wave_write && !decode_memory_error;

  always_comb begin
    if (wave_window && write_q) begin
      memory_partitions = 4'b1111;
      memory_target     = TARGET_WAVE_BOTH;
    end else if (wave_window) begin
      memory_partitions = 4'b0001 << address_q[13:12];
      memory_target     = address_q[11] ? TARGET_WAVE1 : TARGET_WAVE0;
    end else begin
      memory_partitions = 4'b0001 << address_q[14:13];
      memory_target     = {1'b0, line_table};
    end
  end

  logic        config_request_q;
  logic [3:0]  config_partitions_q;
  logic [2:0]  config_target_q;
  logic        wave_write_active_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_request_q    <= 1'b0;
      config_partitions_q <= '0;
      config_target_q     <= '0;
      wave_write_active_q <= 1'b0;
    end else if (memory_start) begin
      config_request_q    <= 1'b1;
      config_partitions_q <= memory_partitions;
      config_target_q     <= memory_target;
      wave_write_active_q <= wave_write_start;
    end else if (config_done) begin
      config_request_q    <= 1'b0;
      wave_write_active_q <= 1'b0;
    end
  end

  assign config_request    = config_request_q;
  assign config_partitions = config_partitions_q;
  assign config_write      = write_q;
  assign config_target     = config_target_q;
  assign config_address    = address_q[10:2];
  assign config_wdata      = wdata_q;
  assign wave_write_active = wave_write_active_q;

  // --------------------------------------------------------------------------
  // Access sequence and response
  // --------------------------------------------------------------------------
  // Busy is also high from reset until the request has been seen low, so the
  // bridge never raises a request that the core could not take.
  logic        acknowledge_q;
  logic        busy_q;
  logic [31:0] response_data_q;
  logic        response_error_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q          <= ACCESS_IDLE;
      acknowledge_q    <= 1'b0;
      busy_q           <= 1'b1;
      response_data_q  <= '0;
      response_error_q <= 1'b0;
    end else begin
      case (state_q)
        ACCESS_IDLE: begin
          if (take) begin
            state_q <= ACCESS_DECODE;
            busy_q  <= 1'b1;
          end else if (request_armed_q) begin
            busy_q  <= 1'b0;
          end
        end

        ACCESS_DECODE: begin
          if (memory_start) begin
            state_q <= ACCESS_MEMORY;
          end else begin
            state_q          <= ACCESS_ACKNOWLEDGE;
            acknowledge_q    <= 1'b1;
            response_error_q <= register_window ? register_error : 1'b1;
            response_data_q  <= (write_q || !register_window) ? '0 : register_rdata;
          end
        end

        ACCESS_MEMORY: begin
          if (config_done) begin
            state_q          <= ACCESS_ACKNOWLEDGE;
            acknowledge_q    <= 1'b1;
            response_error_q <= 1'b0;
            response_data_q  <= write_q ? '0 : config_rdata;
          end
        end

        ACCESS_ACKNOWLEDGE: begin
          if (!request_sync) begin
            state_q       <= ACCESS_IDLE;
            acknowledge_q <= 1'b0;
            busy_q        <= 1'b0;
          end
        end
      endcase
    end
  end

  assign acknowledge    = acknowledge_q;
  assign busy           = busy_q;
  assign response_data  = response_data_q;
  assign response_error = response_error_q;
  assign tables_valid   = tables_valid_q;
  assign burst_length   = burst_length_q;

endmodule
