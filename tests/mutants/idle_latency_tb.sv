// ============================================================================
// idle_latency_tb.sv
// Result latency of single detections after idle gaps
// ============================================================================

`timescale 1ns/1ps

module idle_latency_tb;

  import bulldog_pkg::*;

  localparam real PERIOD_NS    = 7.519;
  localparam real FAB_PHASE_NS = 2.911;
  localparam int  MAX_LINES    = 2048;
  localparam int  DETECTIONS   = 8;
  localparam int  PACKET_BEATS = 5;
  localparam int  BASE_IDLE    = 120;
  localparam int  WORD_TIMEOUT = 1000;
  localparam int  ERROR_LIMIT  = 10;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                   clk_core;
  logic                   clk_fab;
  logic                   rst_core_n;
  logic                   rst_fab_n;
  logic [63:0]            s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tlast;
  logic                   s_axis_tuser;
  logic                   s_axis_tready;
  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready;
  logic [SCAN_CHAINS-1:0] scan_out;

  bulldog_var dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // clk_fab runs at the clk_core period with a fixed phase, so the crossing
  // to m_axis adds the same number of cycles to every result.
  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_PHASE_NS);
    forever begin
      clk_fab = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_fab = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Stored case
  // ==========================================================================

  logic [67:0] beat_memory   [MAX_LINES];
  logic [67:0] result_memory [MAX_LINES];
  int          errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("mismatch: %s", message);
    end
  endfunction

  // Segment 0 of the reset_core case is a configuration packet and eight
  // detection packets, with one expected word for each detection.
  task automatic load_case();
    for (int i = 0; i < MAX_LINES; i++) begin
      beat_memory[i]   = '0;
      result_memory[i] = '0;
    end
    $readmemh("tests/cases/reset_core/beats.hex", beat_memory);
    $readmemh("tests/cases/reset_core/results.hex", result_memory);

    if (beat_memory[0][66] !== 1'b1 || beat_memory[0][65] !== 1'b1
        || beat_memory[0][63:60] !== TYPE_CONFIGURATION || beat_memory[1][64] !== 1'b1) begin
      $display("BENCH FAIL: tests/cases/reset_core does not open with a configuration packet");
      $finish;
    end
    for (int d = 0; d < DETECTIONS; d++) begin
      int first;
      first = 2 + PACKET_BEATS * d;
      if (beat_memory[first][65] !== 1'b1 || beat_memory[first][63:60] !== TYPE_DETECTION
          || beat_memory[first + PACKET_BEATS - 1][64] !== 1'b1 || beat_memory[first][66] !== 1'b0
          || result_memory[d][67] !== 1'b0 || (d > 0 && result_memory[d][66] !== 1'b0)) begin
        $display("BENCH FAIL: detection %0d of tests/cases/reset_core segment 0 is not a plain detection", d);
        $finish;
      end
    end
  endtask

  // ==========================================================================
  // Source and sink
  // ==========================================================================

  realtime last_beat_time;

  // Beats change at the falling edge and are taken at the rising edge.
  task automatic send_packet(input int first, input int count);
    int index;
    index = first;
    @(negedge clk_core);
    while (index < first + count) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beat_memory[index][63:0];
      s_axis_tlast  = beat_memory[index][64];
      s_axis_tuser  = beat_memory[index][65];
      @(posedge clk_core);
      if (s_axis_tready) begin
        index++;
        last_beat_time = $realtime;
      end
      @(negedge clk_core);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
  endtask

  int          words;
  logic [64:0] word_value [DETECTIONS + 8];
  realtime     word_time  [DETECTIONS + 8];

  always @(posedge clk_fab) begin
    if (rst_fab_n && m_axis_tvalid && m_axis_tready) begin
      if (words < DETECTIONS + 8) begin
        word_value[words] = {m_axis_tlast, m_axis_tdata};
        word_time[words]  = $realtime;
      end
      words++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int latency      [DETECTIONS];
  int first_latency;

  initial begin
    errors        = 0;
    words         = 0;
    rst_core_n    = 1'b0;
    rst_fab_n     = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    m_axis_tready = 1'b1;
    load_case();

    #(61.3);
    rst_fab_n = 1'b1;
    #(22.6);
    rst_core_n = 1'b1;

    // Configuration, then one detection after each idle gap
    send_packet(0, 2);
    repeat (BASE_IDLE) @(negedge clk_core);

    for (int d = 0; d < DETECTIONS; d++) begin
      int waited;
      repeat (d) @(negedge clk_core);
      send_packet(2 + PACKET_BEATS * d, PACKET_BEATS);
      waited = 0;
      while (words <= d && waited < WORD_TIMEOUT) begin
        @(negedge clk_core);
        waited++;
      end
      if (words <= d) begin
        fail($sformatf("no result for detection %0d within %0d cycles", d, WORD_TIMEOUT));
        break;
      end

      latency[d] = int'((word_time[d] - last_beat_time) * 1000.0);
      if (word_value[d] !== {result_memory[d][64], result_memory[d][63:0]}) begin
        fail($sformatf("detection %0d: word %016h last %0b, expected %016h last %0b", d,
                       word_value[d][63:0], word_value[d][64], result_memory[d][63:0], result_memory[d][64]));
      end
      $display("idle gap %0d cycles: result %0.3f ns after the last beat", BASE_IDLE + d, latency[d] / 1000.0);
      repeat (BASE_IDLE) @(negedge clk_core);
    end

    // Every detection gives its result in the same time
    if (errors == 0) begin
      first_latency = latency[0];
      for (int d = 1; d < DETECTIONS; d++) begin
        if (latency[d] != first_latency) begin
          fail($sformatf("detection %0d after %0d idle cycles: result %0.3f ns after its last beat, detection 0: %0.3f ns",
                         d, BASE_IDLE + d, latency[d] / 1000.0, first_latency / 1000.0));
        end
      end
    end

    repeat (200) @(negedge clk_core);
    if (words != DETECTIONS) begin
      fail($sformatf("%0d words received, expected %0d", words, DETECTIONS));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("BENCH FAIL: time limit");
    $finish;
  end

endmodule
