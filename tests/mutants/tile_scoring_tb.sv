// ============================================================================
// tile_scoring_tb.sv
// Directed lane sum and idle hold check of resolver_tile
// ============================================================================

`timescale 1ns/1ps

module tile_scoring_tb;

  import bulldog_pkg::*;

  localparam real PERIOD_NS   = 7.519;
  localparam int  CYCLES      = 480;
  localparam int  ERROR_LIMIT = 10;
  localparam int  SUM_W       = LANES * 2 * LANE_SUM_W;

  typedef enum int {
    EXPECT_VALUE,
    EXPECT_HOLD
  } expect_t;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                        clk_core;
  logic                        rst_core_n;
  logic [2:0]                  ctl_cmd;
  logic [2*PHASE_W-1:0]        ctl_phase;
  logic [1:0]                  ctl_valid;
  logic [SUM_W-1:0]            lane_sum;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  resolver_tile dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ctl_cmd    (ctl_cmd),
    .ctl_phase  (ctl_phase),
    .ctl_valid  (ctl_valid),
    .lane_sum   (lane_sum),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  // ==========================================================================
  // Phasor table of the specification
  // ==========================================================================

  int cos_table [256];
  int sin_table [256];

  function automatic int rounded(input real value);
    return int'($floor(value + 0.5));
  endfunction

  task automatic build_tables();
    for (int r = 0; r < 256; r++) begin
      cos_table[r] = rounded(127.0 * $cos(2.0 * 3.14159265358979323846 * r / 256.0));
      sin_table[r] = rounded(127.0 * $sin(2.0 * 3.14159265358979323846 * r / 256.0));
    end
  endtask

  // ==========================================================================
  // Command plan
  // ==========================================================================

  logic [2:0]           plan_cmd   [CYCLES];
  logic [2*PHASE_W-1:0] plan_phase [CYCLES];
  logic [1:0]           plan_valid [CYCLES];
  logic [31:0]          seed;

  function automatic logic [31:0] next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  task automatic put(input int cycle, input logic [2:0] cmd, input logic [31:0] phase,
                     input logic [1:0] valid);
    plan_cmd[cycle]   = cmd;
    plan_phase[cycle] = phase;
    plan_valid[cycle] = valid;
  endtask

  task automatic put_offsets(input int first);
    for (int l = 0; l < LANES; l++) begin
      put(first + l, CMD_OFFSET, next_random(), 2'b00);
    end
  endtask

  // Detection A starts from idle, B and C run back to back with C's base
  // sent during B, and D follows a second configuration.
  task automatic build_plan();
    seed = 32'h5EED_0001;
    for (int c = 0; c < CYCLES; c++) begin
      put(c, CMD_IDLE, next_random(), 2'b11);
    end

    put_offsets(4);
    put(16, CMD_STEP_NORMAL, 32'h2C4B_0D37, 2'b00);
    put(17, CMD_STEP_WRAP,   32'h9A11_61E3, 2'b00);
    put(18, CMD_BASE,        32'h4A00_B3C0, 2'b11);
    put(20, CMD_START,       next_random(), 2'b00);

    put(60,  CMD_BASE,  32'hD740_1EA0, 2'b01);
    put(140, CMD_START, next_random(), 2'b11);
    put(200, CMD_BASE,  32'h0AC0_7F40, 2'b10);
    put(140 + DETECTION_CYCLES, CMD_START, next_random(), 2'b00);

    put_offsets(330);
    put(342, CMD_STEP_NORMAL, 32'hF1E9_3A05, 2'b00);
    put(343, CMD_STEP_WRAP,   32'h1357_C9A1, 2'b00);
    put(344, CMD_BASE,        32'h6D80_2540, 2'b11);
    put(346, CMD_START,       next_random(), 2'b00);
  endtask

  // ==========================================================================
  // Expected lane sums
  // ==========================================================================

  expect_t              expect_kind [CYCLES];
  logic [SUM_W-1:0]     expect_sum  [CYCLES];

  function automatic logic [2*LANE_SUM_W-1:0] lane_value(input logic [1:0][PHASE_W-1:0] residual,
                                                         input logic [1:0] valid);
    int sum_i;
    int sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int s = 0; s < 2; s++) begin
      if (valid[s]) begin
        sum_i += cos_table[residual[s][PHASE_W-1:PHASE_W-8]];
        sum_q += sin_table[residual[s][PHASE_W-1:PHASE_W-8]];
      end
    end
    return {LANE_SUM_W'(sum_q), LANE_SUM_W'(sum_i)};
  endfunction

  task automatic score(input int start_cycle, input logic [1:0][PHASE_W-1:0] shadow,
                       input logic [1:0] valid, input logic [LANES-1:0][1:0][PHASE_W-1:0] offset,
                       input logic [1:0][PHASE_W-1:0] normal_step,
                       input logic [1:0][PHASE_W-1:0] wrap_step);
    logic [1:0][PHASE_W-1:0] residual;
    int                      hypothesis;
    int                      cycle;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 2; s++) begin
        residual[s] = shadow[s] + PHASE_W'(128) - offset[l][s];
      end
      for (int k = 0; k < DETECTION_CYCLES; k++) begin
        hypothesis = LANES * k + l;
        if (k > 0) begin
          for (int s = 0; s < 2; s++) begin
            if ((hypothesis / 64) != ((hypothesis - LANES) / 64)) begin
              residual[s] = residual[s] - wrap_step[s];
            end else begin
              residual[s] = residual[s] - normal_step[s];
            end
          end
        end
        cycle = start_cycle + TILE_LATENCY + k;
        if (cycle < CYCLES) begin
          expect_kind[cycle] = EXPECT_VALUE;
          expect_sum[cycle][l*2*LANE_SUM_W +: 2*LANE_SUM_W] = lane_value(residual, valid);
        end
      end
    end
  endtask

  // The reset clears the lanes, and after the last cycle of a detection the
  // gated lanes hold their sums until the next start's sums arrive.
  task automatic build_expectations();
    logic [LANES-1:0][1:0][PHASE_W-1:0] offset;
    logic [1:0][PHASE_W-1:0]            normal_step;
    logic [1:0][PHASE_W-1:0]            wrap_step;
    logic [1:0][PHASE_W-1:0]            shadow;
    logic [1:0]                         shadow_valid;

    offset       = '0;
    normal_step  = '0;
    wrap_step    = '0;
    shadow       = '0;
    shadow_valid = '0;
    for (int c = 0; c < CYCLES; c++) begin
      expect_kind[c] = EXPECT_VALUE;
      expect_sum[c]  = '0;
    end

    for (int c = 0; c < CYCLES; c++) begin
      case (plan_cmd[c])
        CMD_BASE: begin
          shadow       = plan_phase[c];
          shadow_valid = plan_valid[c];
        end
        CMD_OFFSET: begin
          for (int l = 0; l < LANES - 1; l++) begin
            offset[l] = offset[l+1];
          end
          offset[LANES-1] = plan_phase[c];
        end
        CMD_STEP_NORMAL: normal_step = plan_phase[c];
        CMD_STEP_WRAP:   wrap_step   = plan_phase[c];
        CMD_START: begin
          score(c, shadow, shadow_valid, offset, normal_step, wrap_step);
          for (int hold = c + TILE_LATENCY + DETECTION_CYCLES; hold < CYCLES; hold++) begin
            expect_kind[hold] = EXPECT_HOLD;
          end
        end
        default: ;
      endcase
    end
  endtask

  // ==========================================================================
  // Drive and check
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge, half a cycle
  // away from the edge that takes the command into the port register.
  int               errors;
  int               checked_value;
  int               checked_hold;
  logic [SUM_W-1:0] previous;

  task automatic compare(input int cycle, input string kind, input logic [SUM_W-1:0] wanted);
    for (int l = 0; l < LANES; l++) begin
      if (lane_sum[l*2*LANE_SUM_W +: 2*LANE_SUM_W] !== wanted[l*2*LANE_SUM_W +: 2*LANE_SUM_W]) begin
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $display("mismatch: cycle %0d lane %0d (%s): I %0d Q %0d, expected I %0d Q %0d", cycle, l, kind,
                   $signed(lane_sum[l*2*LANE_SUM_W +: LANE_SUM_W]),
                   $signed(lane_sum[l*2*LANE_SUM_W+LANE_SUM_W +: LANE_SUM_W]),
                   $signed(wanted[l*2*LANE_SUM_W +: LANE_SUM_W]),
                   $signed(wanted[l*2*LANE_SUM_W+LANE_SUM_W +: LANE_SUM_W]));
        end
      end
    end
  endtask

  initial begin
    build_tables();
    build_plan();
    build_expectations();
    errors        = 0;
    checked_value = 0;
    checked_hold  = 0;
    rst_core_n    = 1'b0;
    ctl_cmd       = CMD_IDLE;
    ctl_phase     = '0;
    ctl_valid     = '0;

    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;

    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk_core);
      case (expect_kind[c])
        EXPECT_VALUE: begin
          compare(c, "value", expect_sum[c]);
          checked_value++;
        end
        default: begin
          compare(c, "hold", previous);
          checked_hold++;
        end
      endcase
      previous  = lane_sum;
      ctl_cmd   = plan_cmd[c];
      ctl_phase = plan_phase[c];
      ctl_valid = plan_valid[c];
    end

    $display("tile scoring: %0d value cycles and %0d hold cycles checked", checked_value, checked_hold);
    if (errors != 0 || checked_value == 0 || checked_hold == 0) begin
      $display("BENCH FAIL: %0d lane mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
