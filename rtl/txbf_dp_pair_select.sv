// ============================================================================
// txbf_dp_pair_select.sv
// Sample pair register of one engine
// ============================================================================

module txbf_dp_pair_select
  import txbf_pkg::*;
#(
  parameter int ENGINE_ELEMENTS = ELEMENTS_PER_ENGINE,
  parameter int TAG_WIDTH       = $clog2(ENGINE_ELEMENTS)
) (
  input  logic                                         clk,
  input  logic                                         reset_async_n,
  input  logic [TAG_WIDTH-1:0]                         phase,

  input  logic [ENGINE_ELEMENTS-1:0]                   element_valid,
  input  logic [ENGINE_ELEMENTS-1:0]                   element_first,
  input  logic [ENGINE_ELEMENTS-1:0][SAMPLE_WIDTH-1:0] element_sample,

  output logic                                         pair_valid,
  output logic                                         pair_first,
  output logic [TAG_WIDTH-1:0]                         pair_tag,
  output logic [SAMPLE_WIDTH-1:0]                      pair_sample,
  output logic [SAMPLE_WIDTH-1:0]                      pair_previous
);

  // --------------------------------------------------------------------------
  // Element whose turn it is
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_tag   <= '0;
    end else begin
      pair_valid <= element_valid[phase];
      pair_first <= element_first[phase];
      pair_tag   <= phase;
    end
  end

  always_ff @(posedge clk) begin
    pair_sample <= element_sample[phase];
  end

  // --------------------------------------------------------------------------
  // Previous sample
  // --------------------------------------------------------------------------
  // The same element's last sample left the pair register one turn ago.
  // Elements send zero outside their bursts, so this is zero for the first
  // sample of every burst.
  logic [SAMPLE_WIDTH-1:0] history [ENGINE_ELEMENTS];

  always_ff @(posedge clk) begin
    history[0] <= pair_sample;
    for (int i = 1; i < ENGINE_ELEMENTS; i++) begin
      history[i] <= history[i-1];
    end
  end

  assign pair_previous = history[ENGINE_ELEMENTS-1];

endmodule
