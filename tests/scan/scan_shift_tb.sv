// ============================================================================
// scan_shift_tb.sv
// Random pattern through every scan chain in shift mode
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = `SCAN_CHAINS;
  localparam int  CYCLES = `SHIFT_CYCLES;
  localparam real PERIOD = 40.0;

  logic              scan_clock   = 1'b0;
  logic [CHAINS-1:0] scan_data_in = '0;
  wire  [CHAINS-1:0] scan_data_out;
  integer            seed;
  integer            record;

  `include "scan_shift_dut.svh"

  always #(PERIOD / 2) scan_clock = ~scan_clock;

  // Drive 5 ns after the falling edge, sample 5 ns before the rising edge
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    record = $fopen(`SHIFT_RECORD, "w");

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_data_in[chain] = $random(seed) & 1;

      #10;
      $fdisplay(record, "%0d %b %b", cycle, scan_data_in, scan_data_out);

      #25;
    end

    $fclose(record);
    $finish;
  end

endmodule
