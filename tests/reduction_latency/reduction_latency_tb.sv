// ============================================================================
// reduction_latency_tb.sv
// Lane sum to running best latency of center_reduction
// ============================================================================

`timescale 1ns/1ps

module reduction_latency_tb;

  import bulldog_pkg::*;

  localparam real PERIOD_NS   = 7.519;
  localparam real DRIVE_NS    = 0.25;
  localparam int  WINNER_LANE = 5;
  localparam int  WINNER_I    = 254;
  localparam int  TIMEOUT     = 4 * DETECTION_CYCLES;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                           clk_core;
  logic                           rst_n;
  logic [TILES-1:0][LANES*18-1:0] lane_sum;
  logic                           det_first;
  logic [63:0]                    det_template;
  logic                           det_counted;
  logic                           frame_restart;
  logic [8:0]                     frame_count;
  logic                           result_valid;
  logic [63:0]                    result_data;
  logic                           result_last;
  logic                           idle;

  center_reduction dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lane_sum      (lane_sum),
    .det_first     (det_first),
    .det_template  (det_template),
    .det_counted   (det_counted),
    .frame_restart (frame_restart),
    .frame_count   (frame_count),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_last   (result_last),
    .idle          (idle)
  );

  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================

  // The running best is internal, so it is read through the hierarchy. The
  // edge that loads lane_sum is counted as cycle 0, as for a tile output
  // register.
  int                     limit;
  int                     latency;
  int                     result_cycles;
  int                     cycle;
  int                     errors;
  logic [MAGNITUDE_W-1:0] start_magnitude;
  logic [63:0]            expected_word;

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = 7;
    errors        = 0;
    latency       = -1;
    result_cycles = -1;
    rst_n         = 1'b0;
    lane_sum      = '0;
    det_first     = 1'b0;
    det_template  = 64'h0000_0000_0000_0000;
    det_counted   = 1'b0;
    frame_restart = 1'b0;
    frame_count   = 9'd256;
    repeat (3) @(posedge clk_core);
    #(DRIVE_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #(DRIVE_NS);
    frame_restart = 1'b1;
    @(posedge clk_core);
    #(DRIVE_NS);
    frame_restart = 1'b0;
    repeat (2) @(posedge clk_core);

    // one detection, clear winner at k = 0
    #(DRIVE_NS);
    start_magnitude = dut.best_magnitude;
    det_first       = 1'b1;
    det_counted     = 1'b1;
    det_template    = {1'b0, 1'b0, 2'b00, 8'h00, 10'd321, 10'd654, 8'hA5, 24'h0};
    for (int tile = 0; tile < TILES; tile++)
      lane_sum[tile][18 * WINNER_LANE +: 9] = 9'(WINNER_I);
    for (cycle = 1; cycle <= TIMEOUT; cycle++) begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (cycle == 1) begin
        det_first = 1'b0;
        lane_sum  = '0;
      end
      if (latency < 0 && dut.best_magnitude !== start_magnitude)
        latency = cycle;
      if (result_cycles < 0 && result_valid === 1'b1) begin
        result_cycles = cycle;
        break;
      end
    end

    // the winner must still be held at the end of the detection
    expected_word = det_template;
    expected_word[9:0]   = HYP_W'(WINNER_LANE);
    expected_word[20:10] = MAGNITUDE_W'(TILES * WINNER_I);
    expected_word[62]    = 1'b1;
    if (result_cycles < 0) begin
      $display("FAIL: no result within %0d cycles", TIMEOUT);
      errors++;
    end
    else if (result_data !== expected_word) begin
      $display("FAIL: result %016h, expected %016h", result_data, expected_word);
      errors++;
    end
    if (dut.best_hypothesis !== HYP_W'(WINNER_LANE) || dut.best_magnitude !== MAGNITUDE_W'(TILES * WINNER_I)) begin
      $display("FAIL: running best h %0d magnitude %0d, expected h %0d magnitude %0d",
               dut.best_hypothesis, dut.best_magnitude, WINNER_LANE, TILES * WINNER_I);
      errors++;
    end

    $display("running best latency %0d cycles (limit %0d), result word %0d cycles after the first lane sum",
             latency, limit, result_cycles);
    if (latency < 0 || latency > limit) begin
      $display("FAIL: latency %0d exceeds the limit %0d", latency, limit);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "reduction latency check failed");
    $display("PASS");
    $finish;
  end

endmodule
