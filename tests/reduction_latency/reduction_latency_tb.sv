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
  localparam int  LAST_CYCLE  = DETECTION_CYCLES - 1;
  localparam int  LAST_LANES  = HYPOTHESES - LANES * LAST_CYCLE;
  localparam int  TIE_BIT     = 60;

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
  // Detections
  // ==========================================================================

  // The running best and its tie flag are internal, so they are read through
  // the hierarchy. The edge that loads lane_sum is counted as cycle 0, as for
  // a tile output register.
  int  limit;
  int  errors;
  int  detections;
  bit  invert_tie;

  // Each entry of a detection sets I = value in one lane of one cycle, in
  // every tile, and every other lane sum is 0.
  typedef struct {
    int cycle;
    int lane;
    int value;
  } entry_t;

  task automatic drive_cycle(entry_t entries[$], int cycle);
    lane_sum = '0;
    foreach (entries[index])
      if (entries[index].cycle == cycle)
        for (int tile = 0; tile < TILES; tile++)
          lane_sum[tile][18 * entries[index].lane +: 9] = 9'(entries[index].value);
  endtask

  // One detection, checked on its result word. When watch is 0 or more, the
  // running best must take the expected magnitude (watch 0) or the expected
  // tie flag within the limit of the lane sums of cycle watch.
  task automatic run_detection(string name, entry_t entries[$], int hypothesis, int value, bit tie,
                               int watch, bit watch_tie);
    logic [MAGNITUDE_W-1:0] start_magnitude;
    logic                   start_tie;
    logic [63:0]            template_word;
    logic [63:0]            expected_word;
    int                     latency;
    int                     result_cycles;

    if (invert_tie)
      tie = !tie;
    latency       = -1;
    result_cycles = -1;
    template_word = {1'b0, 1'b0, 2'b00, 8'h00, 10'(321 + detections), 10'(654 - detections),
                     8'(8'hA5 + detections), 24'h0};

    #(DRIVE_NS);
    start_magnitude = dut.best_magnitude;
    start_tie       = dut.best_tie;
    det_first       = 1'b1;
    det_counted     = 1'b1;
    det_template    = template_word;
    drive_cycle(entries, 0);
    for (int cycle = 1; cycle <= TIMEOUT; cycle++) begin
      @(posedge clk_core);
      #(DRIVE_NS);
      det_first = 1'b0;
      drive_cycle(entries, cycle);
      if (cycle == watch)
        start_tie = dut.best_tie;
      if (watch >= 0 && cycle > watch && latency < 0) begin
        if (watch_tie ? (dut.best_tie !== start_tie) : (dut.best_magnitude !== start_magnitude))
          latency = cycle - watch;
      end
      if (result_valid === 1'b1) begin
        result_cycles = cycle;
        break;
      end
    end

    // the result word carries the running best and its flag
    expected_word                            = template_word;
    expected_word[HYP_W-1:0]                 = HYP_W'(hypothesis);
    expected_word[HYP_W+MAGNITUDE_W-1:HYP_W] = MAGNITUDE_W'(value);
    expected_word[TIE_BIT]                   = tie;
    expected_word[62]                        = detections == 0;
    if (result_cycles < 0) begin
      $display("FAIL: %s: no result within %0d cycles", name, TIMEOUT);
      errors++;
    end
    else if (result_data !== expected_word) begin
      $display("FAIL: %s: result %016h, expected %016h", name, result_data, expected_word);
      errors++;
    end
    if (dut.best_hypothesis !== HYP_W'(hypothesis) || dut.best_magnitude !== MAGNITUDE_W'(value)
        || dut.best_tie !== tie) begin
      $display("FAIL: %s: running best h %0d magnitude %0d flag %b, expected h %0d magnitude %0d flag %b",
               name, dut.best_hypothesis, dut.best_magnitude, dut.best_tie, hypothesis, value, tie);
      errors++;
    end

    if (watch >= 0) begin
      if (watch_tie)
        $display("%s: running best flag latency %0d cycles (limit %0d), result word %0d cycles after the first lane sum",
                 name, latency, limit, result_cycles);
      else
        $display("%s: running best latency %0d cycles (limit %0d), result word %0d cycles after the first lane sum",
                 name, latency, limit, result_cycles);
      if (latency < 0 || latency > limit) begin
        $display("FAIL: %s: latency %0d exceeds the limit %0d", name, latency, limit);
        errors++;
      end
    end
    else
      $display("%s: result word %0d cycles after the first lane sum, flag %b", name, result_cycles, result_data[TIE_BIT]);

    detections++;
    lane_sum = '0;
    repeat (3) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam int TIED_LANE     = 9;
  localparam int LAST_LANE     = 2;
  localparam int EXCLUDED_LANE = LAST_LANES + 2;
  localparam int LATER_CYCLE   = 10;
  localparam int LATER_LANE    = 3;
  localparam int LOWER_I       = 200;

  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = 7;
    invert_tie    = $test$plusargs("invert_tie");
    errors        = 0;
    detections    = 0;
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

    // clear winner at k = 0
    run_detection("clear winner", '{'{0, WINNER_LANE, WINNER_I}},
                  WINNER_LANE, TILES * WINNER_I, 1'b0, 0, 1'b0);

    // two lanes of different groups tied at k = 0
    run_detection("tie at k = 0", '{'{0, WINNER_LANE, WINNER_I}, '{0, TIED_LANE, WINNER_I}},
                  WINNER_LANE, TILES * WINNER_I, 1'b1, 0, 1'b1);

    // an excluded lane of the last cycle equal to the maximum
    run_detection("excluded lane", '{'{0, WINNER_LANE, WINNER_I}, '{LAST_CYCLE, EXCLUDED_LANE, WINNER_I}},
                  WINNER_LANE, TILES * WINNER_I, 1'b0, -1, 1'b0);

    // the maximum reached again in the last cycle, which sets the flag last
    run_detection("tie in the last cycle", '{'{0, WINNER_LANE, WINNER_I}, '{LAST_CYCLE, LAST_LANE, WINNER_I}},
                  WINNER_LANE, TILES * WINNER_I, 1'b1, LAST_CYCLE, 1'b1);

    // a tie at k = 0 beaten by a larger magnitude later
    run_detection("tie beaten", '{'{0, WINNER_LANE, LOWER_I}, '{0, TIED_LANE, LOWER_I},
                                  '{LATER_CYCLE, LATER_LANE, WINNER_I}},
                  LANES * LATER_CYCLE + LATER_LANE, TILES * WINNER_I, 1'b0, LATER_CYCLE, 1'b1);

    // every magnitude 0
    run_detection("all zero", '{}, 0, 0, 1'b1, -1, 1'b0);

    if (errors != 0)
      $fatal(1, "reduction latency check failed");
    $display("PASS");
    $finish;
  end

endmodule
