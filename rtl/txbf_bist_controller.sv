// ============================================================================
// txbf_bist_controller.sv
// March C- memory BIST sequencer for all macros
// ============================================================================

module txbf_bist_controller
  import txbf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      tap_start_level,
  input  logic                      apb_start_request,
  output logic                      start_allowed,
  output logic                      start,
  output logic                      finish,
  input  logic                      sequencer_idle,
  input  logic                      config_idle,

  output logic                      active,
  output logic                      running,
  output logic                      done,
  output logic [MACROS-1:0]         result,

  output logic                      config_request,
  output logic [PARTITIONS-1:0]     config_partitions,
  input  logic                      config_done,
  input  logic [MACROS_PER_PART-1:0] config_flags,

  output logic                      bist_enable,
  output logic [2:0]                bist_kind,
  output logic                      bist_valid,
  output logic                      bist_write,
  output logic [7:0]                bist_address,
  output logic                      bist_data,
  output logic                      bist_checker,
  output logic                      bist_clear
);

  // --------------------------------------------------------------------------
  // TAP start synchronizer
  // --------------------------------------------------------------------------
  // The level reads high until sampled low, and only a rise after a low
  // sample starts BIST, so a level held across a core reset does not.
  logic tap_start_sync;
  logic tap_armed_q;
  logic tap_start_edge;

  txbf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_tap_start_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (tap_start_level),
    .q       (tap_start_sync)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_armed_q <= 1'b0;
    end else begin
      tap_armed_q <= !tap_start_sync;
    end
  end

  assign tap_start_edge = tap_start_sync && tap_armed_q;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------
  logic       running_q;
  logic [1:0] start_delay_q;
  logic [1:0] finish_delay_q;

  assign start_allowed = sequencer_idle && !running_q && (finish_delay_q == '0);
  assign start         = (apb_start_request || tap_start_edge) && start_allowed;

  // --------------------------------------------------------------------------
  // Sequence state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_LOW_BEFORE,
    BIST_HIGH_BEFORE,
    BIST_MARCH,
    BIST_HIGH_AFTER,
    BIST_LOW_AFTER,
    BIST_COLLECT
  } bist_state_t;

  bist_state_t state_q;
  logic        wait_q;
  logic [2:0]  kind_q;
  logic [1:0]  partition_q;

  // --------------------------------------------------------------------------
  // March C- operation
  // --------------------------------------------------------------------------
  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0),
  // run once on a solid and once on a checkerboard background.
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       operation_q;
  logic       background_q;

  logic       two_operations;
  logic       read_ones;
  logic       descending;
  logic       march_write;
  logic       march_data;
  logic [7:0] march_address;
  logic       march_last;

  assign two_operations = (element_q >= 3'd1) && (element_q <= 3'd4);
  assign read_ones      = (element_q == 3'd2) || (element_q == 3'd4);
  assign descending     = (element_q == 3'd3) || (element_q == 3'd4);

  assign march_write    = (element_q == 3'd0) || (two_operations && operation_q);
  assign march_data     = two_operations && (read_ones ^ operation_q);
  assign march_address  = descending ? ~address_q : address_q;
  assign march_last     = background_q && (element_q == 3'd5) && (address_q == 8'hFF);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      element_q    <= '0;
      address_q    <= '0;
      operation_q  <= 1'b0;
      background_q <= 1'b0;
    end else if (state_q != BIST_MARCH) begin
      element_q    <= '0;
      address_q    <= '0;
      operation_q  <= 1'b0;
      background_q <= 1'b0;
    end else if (two_operations && !operation_q) begin
      operation_q <= 1'b1;
    end else begin
      operation_q <= 1'b0;
      address_q   <= address_q + 1'b1;
      if (address_q == 8'hFF) begin
        if (element_q == 3'd5) begin
          element_q    <= '0;
          background_q <= !background_q;
        end else begin
          element_q <= element_q + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Each macro kind gets two cycles with every enable low, bist_enable high
  // for two idle cycles, the march, two more idle cycles, and bist_enable low
  // for two cycles, so A_BIST_EN never changes next to an access.
  logic                  status_running_q;
  logic                  done_q;
  logic [MACROS-1:0]     result_q;
  logic                  collect_last;

  assign collect_last = (state_q == BIST_COLLECT) && config_done && (partition_q == 2'd3);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q     <= BIST_IDLE;
      wait_q      <= 1'b0;
      kind_q      <= '0;
      partition_q <= '0;
      running_q   <= 1'b0;
      result_q    <= '0;
    end else begin
      case (state_q)
        BIST_IDLE: begin
          if (start) begin
            state_q   <= BIST_DRAIN;
            running_q <= 1'b1;
            kind_q    <= KIND_LINE0;
          end
        end

        // An APB table access taken before the start finishes first
        BIST_DRAIN: begin
          if (config_idle) begin
            state_q <= BIST_LOW_BEFORE;
            wait_q  <= 1'b1;
          end
        end

        BIST_LOW_BEFORE: begin
          wait_q <= 1'b0;
          if (!wait_q) begin
            state_q <= BIST_HIGH_BEFORE;
            wait_q  <= 1'b1;
          end
        end

        BIST_HIGH_BEFORE: begin
          wait_q <= 1'b0;
          if (!wait_q) begin
            state_q <= BIST_MARCH;
          end
        end

        BIST_MARCH: begin
          if (march_last) begin
            state_q <= BIST_HIGH_AFTER;
            wait_q  <= 1'b1;
          end
        end

        BIST_HIGH_AFTER: begin
          wait_q <= 1'b0;
          if (!wait_q) begin
            state_q <= BIST_LOW_AFTER;
            wait_q  <= 1'b1;
          end
        end

        BIST_LOW_AFTER: begin
          wait_q <= 1'b0;
          if (!wait_q) begin
            if (kind_q == KIND_WAVE1) begin
              state_q     <= BIST_COLLECT;
              partition_q <= '0;
            end else begin
              state_q <= BIST_LOW_BEFORE;
              wait_q  <= 1'b1;
              kind_q  <= kind_q + 1'b1;
            end
          end
        end

        // Fail flags of macro m of partition p land in bit 5p+m
        BIST_COLLECT: begin
          if (config_done) begin
            for (int p = 0; p < PARTITIONS; p++) begin
              if (partition_q == 2'(p)) begin
                result_q[MACROS_PER_PART*p +: MACROS_PER_PART] <= config_flags;
              end
            end

            if (collect_last) begin
              state_q   <= BIST_IDLE;
              running_q <= 1'b0;
            end else begin
              partition_q <= partition_q + 1'b1;
            end
          end
        end
      endcase

      if (start_delay_q[1]) begin
        result_q <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status levels
  // --------------------------------------------------------------------------
  // Running and done cross to tck through separate synchronizers, and done
  // qualifies the fail flags there. Done therefore rises two cycles after running
  // falls and the last flags are written, and falls two cycles before running
  // rises and the flags clear. Nothing else changes while done is 1.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_delay_q    <= '0;
      finish_delay_q   <= '0;
      status_running_q <= 1'b0;
      done_q           <= 1'b0;
    end else begin
      start_delay_q  <= {start_delay_q[0], start};
      finish_delay_q <= {finish_delay_q[0], collect_last};

      if (start) begin
        done_q <= 1'b0;
      end else if (finish_delay_q[1]) begin
        done_q <= 1'b1;
      end

      if (start_delay_q[1]) begin
        status_running_q <= 1'b1;
      end else if (collect_last) begin
        status_running_q <= 1'b0;
      end
    end
  end

  assign finish            = collect_last;
  assign active            = running_q;
  assign running           = status_running_q;
  assign done              = done_q;
  assign result            = result_q;

  assign config_request    = (state_q == BIST_COLLECT);
  assign config_partitions = PARTITIONS'(1) << partition_q;

  // --------------------------------------------------------------------------
  // Partition bus registers
  // --------------------------------------------------------------------------
  // The bus repeats the state one cycle later, so its enable and idle
  // cycles are those of the sequence above.
  logic       bist_enable_q;
  logic [2:0] bist_kind_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_address_q;
  logic       bist_data_q;
  logic       bist_checker_q;
  logic       bist_clear_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_enable_q  <= 1'b0;
      bist_kind_q    <= '0;
      bist_valid_q   <= 1'b0;
      bist_write_q   <= 1'b0;
      bist_address_q <= '0;
      bist_data_q    <= 1'b0;
      bist_checker_q <= 1'b0;
      bist_clear_q   <= 1'b0;
    end else begin
      bist_enable_q  <= (state_q == BIST_HIGH_BEFORE)
                     || (state_q == BIST_MARCH)
                     || (state_q == BIST_HIGH_AFTER);
      bist_kind_q    <= kind_q;
      bist_valid_q   <= (state_q == BIST_MARCH);
      bist_write_q   <= march_write;
      bist_address_q <= march_address;
      bist_data_q    <= march_data;
      bist_checker_q <= background_q;
      bist_clear_q   <= start;
    end
  end

  assign bist_enable  = bist_enable_q;
  assign bist_kind    = bist_kind_q;
  assign bist_valid   = bist_valid_q;
  assign bist_write   = bist_write_q;
  assign bist_address = bist_address_q;
  assign bist_data    = bist_data_q;
  assign bist_checker = bist_checker_q;
  assign bist_clear   = bist_clear_q;

endmodule
