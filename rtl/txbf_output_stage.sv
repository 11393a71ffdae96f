// ============================================================================
// txbf_output_stage.sv
// Code alignment and partition output register
// ============================================================================

module txbf_output_stage
  import txbf_pkg::*;
#(
  parameter int ENGINE_ELEMENTS = ELEMENTS_PER_ENGINE,
  parameter int ENGINES         = ELEMENTS_PER_PART / ENGINE_ELEMENTS,
  parameter int TAG_WIDTH       = $clog2(ENGINE_ELEMENTS)
) (
  input  logic                                    clk,
  input  logic                                    reset_async_n,

  input  logic [ENGINES-1:0][CODE_WIDTH-1:0]      engine_code,
  input  logic [ENGINES-1:0][TAG_WIDTH-1:0]       engine_tag,

  output logic [ELEMENTS_PER_PART*CODE_WIDTH-1:0] pulse_code
);

  localparam int LAST = ENGINE_ELEMENTS - 1;

  for (genvar g = 0; g < ENGINES; g++) begin : g_engine

    // ------------------------------------------------------------------------
    // Alignment
    // ------------------------------------------------------------------------
    // The last element of an engine goes straight to the output register,
    // every earlier one waits here for it.
    logic [CODE_WIDTH-1:0] aligned [ENGINE_ELEMENTS];

    for (genvar i = 0; i < LAST; i++) begin : g_align
      always_ff @(posedge clk or negedge reset_async_n) begin
        if (!reset_async_n) begin
          aligned[i] <= '0;
        end else if (engine_tag[g] == TAG_WIDTH'(i)) begin
          aligned[i] <= engine_code[g];
        end
      end
    end

    assign aligned[LAST] = engine_code[g];

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    for (genvar i = 0; i < ENGINE_ELEMENTS; i++) begin : g_code
      localparam int ELEMENT = g * ENGINE_ELEMENTS + i;

      always_ff @(posedge clk or negedge reset_async_n) begin
        if (!reset_async_n) begin
          pulse_code[ELEMENT*CODE_WIDTH +: CODE_WIDTH] <= '0;
        end else if (engine_tag[g] == TAG_WIDTH'(LAST)) begin
          pulse_code[ELEMENT*CODE_WIDTH +: CODE_WIDTH] <= aligned[i];
        end
      end
    end
  end

endmodule
