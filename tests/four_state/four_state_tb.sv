// ============================================================================
// four_state_tb.sv
// Outputs known after reset from unknown register state
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = `RESET_CYCLES;
  localparam int IDLE_CYCLES  = `IDLE_CYCLES;

  logic reset_n = 1'b0;
  int   unknown;
  int   first_unknown;
  int   failing_cycles;

  `include "four_state_dut.svh"

  // Reset with clocks running, then idle inputs
  initial begin
    first_unknown  = -1;
    failing_cycles = 0;

    #(RESET_CYCLES * CYCLE);
    check_outputs(unknown, 1'b0);
    $display("unknown output bits at the end of reset: %0d of %0d", unknown, CHECKED_BITS);

    // Release a quarter cycle away from the clock edges
    #(CYCLE / 4);
    reset_n = 1'b1;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      #(CYCLE);
      check_outputs(unknown, first_unknown < 0);
      if (unknown > 0) begin
        failing_cycles++;
        if (first_unknown < 0)
          first_unknown = cycle;
      end
      $display("idle cycle %0d: %0d unknown output bits", cycle, unknown);
    end

    if (failing_cycles == 0)
      $display("four-state: PASS");
    else
      $display("four-state: FAIL, unknown outputs in %0d of %0d idle cycles, first in cycle %0d",
               failing_cycles, IDLE_CYCLES, first_unknown);
    $finish;
  end

endmodule
