// ============================================================================
// fault_top.sv
// Testbench wrapper that plants self-test faults
// ============================================================================

`timescale 1ns/1ps

module netsim_fault_top;

  hull_txbf_tb bench ();

  // Output pin stuck at 0
  initial begin
    if ($test$plusargs("tdo_fault")) begin
      $display("NETSIM FAULT tdo stuck at 0");
      force bench.dut.tdo = 1'b0;
    end
  end

endmodule
