// ============================================================================
// txbf_config_master.sv
// Partition configuration requests and readback responses
// ============================================================================

module txbf_config_master
  import txbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  input  logic                         apb_request,
  input  logic [PARTITIONS-1:0]        apb_partitions,
  input  logic                         apb_write,
  input  logic [2:0]                   apb_target,
  input  logic [CFG_ADDRESS_WIDTH-1:0] apb_address,
  input  logic [CFG_DATA_WIDTH-1:0]    apb_wdata,
  output logic                         apb_done,

  input  logic                         bist_request,
  input  logic [PARTITIONS-1:0]        bist_partitions,
  output logic                         bist_done,

  output logic [CFG_DATA_WIDTH-1:0]    response_data,
  output logic                         idle,

  output logic [PARTITIONS-1:0]        cfg_valid,
  output logic                         cfg_write,
  output logic [2:0]                   cfg_target,
  output logic [CFG_ADDRESS_WIDTH-1:0] cfg_address,
  output logic [CFG_DATA_WIDTH-1:0]    cfg_wdata,
  input  logic [READBACK_WIDTH-1:0]    readback
);

  // --------------------------------------------------------------------------
  // Readback input register
  // --------------------------------------------------------------------------
  logic [READBACK_WIDTH-1:0] readback_q;
  logic                      response_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readback_q <= '0;
    end else begin
      readback_q <= readback;
    end
  end

  assign response_valid = readback_q[READBACK_WIDTH-1];

  // --------------------------------------------------------------------------
  // Request sequence
  // --------------------------------------------------------------------------
  // Partitions are served one at a time, lowest first, and the next request
  // leaves only when the previous response has arrived. A partition's own
  // response overwrites whatever follows it on the readback chain, so two
  // responses must never travel on it together.
  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_WAIT,
    MASTER_RESPOND
  } master_state_t;

  master_state_t                state_q;
  logic                         owner_bist_q;
  logic [PARTITIONS-1:0]        remaining_q;
  logic [PARTITIONS-1:0]        cfg_valid_q;
  logic                         cfg_write_q;
  logic [2:0]                   cfg_target_q;
  logic [CFG_ADDRESS_WIDTH-1:0] cfg_address_q;
  logic [CFG_DATA_WIDTH-1:0]    cfg_wdata_q;
  logic [CFG_DATA_WIDTH-1:0]    response_data_q;

  logic                         accept_apb;
  logic                         accept_bist;
  logic [PARTITIONS-1:0]        first_set;
  logic [PARTITIONS-1:0]        next_set;
  logic [PARTITIONS-1:0]        first_issue;
  logic [PARTITIONS-1:0]        next_issue;

  assign accept_apb  = (state_q == MASTER_IDLE) && apb_request;
  assign accept_bist = (state_q == MASTER_IDLE) && bist_request && !apb_request;
  assign first_set   = apb_request ? apb_partitions : bist_partitions;
  assign next_set    = remaining_q;

  // Lowest set bit
  assign first_issue = first_set & (~first_set + 1'b1);
  assign next_issue  = next_set & (~next_set + 1'b1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q         <= MASTER_IDLE;
      owner_bist_q    <= 1'b0;
      remaining_q     <= '0;
      cfg_valid_q     <= '0;
      cfg_write_q     <= 1'b0;
      cfg_target_q    <= '0;
      cfg_address_q   <= '0;
      cfg_wdata_q     <= '0;
      response_data_q <= '0;
    end else begin
      cfg_valid_q <= '0;

      case (state_q)
        MASTER_IDLE: begin
          if (accept_apb || accept_bist) begin
            state_q      <= MASTER_WAIT;
            owner_bist_q <= accept_bist;
            cfg_valid_q  <= first_issue;
            remaining_q  <= first_set & ~first_issue;
          end

          if (accept_apb) begin
            cfg_write_q   <= apb_write;
            cfg_target_q  <= apb_target;
            cfg_address_q <= apb_address;
            cfg_wdata_q   <= apb_wdata;
          end else if (accept_bist) begin
            cfg_write_q   <= 1'b0;
            cfg_target_q  <= TARGET_BIST;
            cfg_address_q <= '0;
            cfg_wdata_q   <= '0;
          end
        end

        MASTER_WAIT: begin
          if (response_valid) begin
            response_data_q <= readback_q[CFG_DATA_WIDTH-1:0];
            if (next_set != '0) begin
              cfg_valid_q <= next_issue;
              remaining_q <= next_set & ~next_issue;
            end else begin
              state_q <= MASTER_RESPOND;
            end
          end
        end

        MASTER_RESPOND: begin
          state_q <= MASTER_IDLE;
        end

        default: begin
          state_q <= MASTER_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign apb_done      = (state_q == MASTER_RESPOND) && !owner_bist_q;
  assign bist_done     = (state_q == MASTER_RESPOND) && owner_bist_q;
  assign response_data = response_data_q;
  assign idle          = (state_q == MASTER_IDLE) && !apb_request;

  assign cfg_valid     = cfg_valid_q;
  assign cfg_write     = cfg_write_q;
  assign cfg_target    = cfg_target_q;
  assign cfg_address   = cfg_address_q;
  assign cfg_wdata     = cfg_wdata_q;

endmodule
