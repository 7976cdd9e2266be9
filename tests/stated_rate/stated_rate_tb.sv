// ============================================================================
// stated_rate_tb.sv
// Frame fill at the stated detection rate
// ============================================================================

`timescale 1ns/1ps

module stated_rate_tb;

  import bulldog_pkg::*;

  localparam real CORE_PERIOD_NS  = 7.519;
  localparam real CORE_HIGH_NS    = 3.759;
  localparam real FAB_PERIOD_NS   = 10.0;
  localparam real DRIVE_DELAY_NS  = 0.25;
  localparam real FAB_RELEASE_NS  = 61.3;
  localparam real CORE_RELEASE_NS = 83.9;
  localparam int  MAX_LINES       = 4096;
  localparam int  DETECTIONS      = 256;
  localparam int  PACKET_BEATS    = 5;
  localparam int  CONFIG_BEATS    = 2;
  localparam int  CASE_BEATS      = CONFIG_BEATS + DETECTIONS * PACKET_BEATS;
  localparam int  STALL_LIMIT     = 2000;
  localparam int  DRAIN_LIMIT     = 5000;
  localparam int  QUIET_CYCLES    = 400;
  localparam int  ERROR_LIMIT     = 20;
  localparam int  IDLE_CYCLES     = 200;
  localparam real RESET_DELAY_NS  = 2.1;
  localparam real RESET_NS        = 40.0;

  // The configuration is applied at its last beat and its sequence takes
  // L + 10 = 22 cycles (specification, sections 2.6 and 4.3). The pin
  // register, the input queue and the parser add a few cycles more, so 100
  // cycles after the last beat is taken leaves the feeder idle with margin.
  localparam int  SETTLED_WAIT    = 100;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The high and low phases differ by 1 ps so that the period is exactly
  // 7.519 ns at the 1 ps precision.
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD_NS - CORE_HIGH_NS);
      clk_core = 1'b1;
      #(CORE_HIGH_NS);
      clk_core = 1'b0;
    end
  end

  real fab_start_ns;

  initial begin
    clk_fab = 1'b0;
    if (!$value$plusargs("fab_start=%f", fab_start_ns))
      fab_start_ns = 3.217;
    #(fab_start_ns);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  int word_errors;
  int timeouts;
  bit over_limit;

  function automatic void mismatch(string message);
    word_errors++;
    if (word_errors <= ERROR_LIMIT)
      $display("mismatch: %s", message);
  endfunction

  function automatic void timeout(string message);
    timeouts++;
    $display("time-out: %s", message);
  endfunction

  // ==========================================================================
  // Stored case
  // ==========================================================================

  logic [67:0] beat_memory   [MAX_LINES];
  logic [67:0] result_memory [MAX_LINES];
  logic [63:0] expected_data [DETECTIONS];
  logic        expected_last [DETECTIONS];
  int          frame_words;
  bit          case_broken;

  function automatic void case_error(string message);
    case_broken = 1'b1;
    $display("case error: %s", message);
  endfunction

  // The case is one configuration packet and 256 detection packets, with
  // one expected word for each detection.
  task automatic load_case(input string folder, input int corrupt_word);
    int  beats;
    int  results;
    int  beat;
    bit  parity;
    bit  first;

    for (int i = 0; i < MAX_LINES; i++) begin
      beat_memory[i]   = '0;
      result_memory[i] = '0;
    end
    $readmemh({folder, "/beats.hex"}, beat_memory);
    $readmemh({folder, "/results.hex"}, result_memory);

    beats   = -1;
    results = -1;
    for (int i = MAX_LINES - 1; i >= 0; i--) begin
      if (beat_memory[i][67] === 1'b1) beats = i;
      if (result_memory[i][67] === 1'b1) results = i;
    end
    if (beats != CASE_BEATS || results != DETECTIONS) begin
      case_error($sformatf("%s has %0d beats and %0d words, expected %0d and %0d",
                           folder, beats, results, CASE_BEATS, DETECTIONS));
      return;
    end

    // packet layout
    if (beat_memory[0][65] !== 1'b1 || beat_memory[0][63:60] !== TYPE_CONFIGURATION
        || beat_memory[0][64] !== 1'b0 || beat_memory[1][65] !== 1'b0 || beat_memory[1][64] !== 1'b1)
      case_error("the case does not open with a two-beat configuration packet");
    for (int k = 0; k < DETECTIONS; k++) begin
      for (int b = 0; b < PACKET_BEATS; b++) begin
        beat = CONFIG_BEATS + PACKET_BEATS * k + b;
        if (beat_memory[beat][65] !== (b == 0) || beat_memory[beat][64] !== (b == PACKET_BEATS - 1)
            || (b == 0 && beat_memory[beat][63:60] !== TYPE_DETECTION))
          case_error($sformatf("beat %0d is not beat %0d of a detection packet", beat, b + 1));
      end
    end
    frame_words = int'(beat_memory[0][7:0]) + 1;

    // Frame position, TLAST and parity of every word. The fab reset clears
    // P and each first word of a frame inverts it as it is loaded.
    parity = 1'b0;
    for (int i = 0; i < DETECTIONS; i++) begin
      first = (i % frame_words) == 0;
      if (result_memory[i][62] !== first)
        case_error($sformatf("word %0d has bit 62 %b, the frame count gives %b", i, result_memory[i][62], first));
      if (first)
        parity = ~parity;
      expected_data[i]     = result_memory[i][63:0];
      expected_data[i][61] = parity;
      expected_last[i]     = (i % frame_words) == frame_words - 1;
      if (result_memory[i][64] !== expected_last[i])
        case_error($sformatf("word %0d has TLAST %b in the case, the frame count gives %b",
                             i, result_memory[i][64], expected_last[i]));
    end

    // A changed expected word shows that the comparison can fail.
    if (corrupt_word >= 0 && corrupt_word < DETECTIONS) begin
      expected_data[corrupt_word][0] = ~expected_data[corrupt_word][0];
      $display("expected word %0d changed in bit 0", corrupt_word);
    end
    $display("case %s: %0d beats, %0d expected words, N = %0d", folder, beats, results, frame_words);
  endtask

  // ==========================================================================
  // Source
  // ==========================================================================

  int      core_cycle;
  int      spacing;
  bit      stated_spacing;
  int      first_header_cycle;
  int      config_done_cycle;
  int      drive_position;
  int      next_detection;
  int      late_headers;
  bit      source_done;
  int      offered_since;
  int      config_wait;
  bit      source_start;
  realtime first_header_time;
  realtime detection_end_time [DETECTIONS];

  function automatic int header_offset(int k);
    if (stated_spacing)
      return (k * HYPOTHESES) / LANES;
    return k * spacing;
  endfunction

  function automatic void present(int index);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = beat_memory[index][63:0];
    s_axis_tlast  = beat_memory[index][64];
    s_axis_tuser  = beat_memory[index][65];
  endfunction

  function automatic void present_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
  endfunction

  // Beats are taken at the rising edge and driven DRIVE_DELAY_NS after it.
  // Cycle n is the one that begins at rising edge n.
  initial begin : source
    bit taken;
    bit in_packet;
    int detection;

    present_idle();
    core_cycle         = 0;
    drive_position     = 0;
    next_detection     = 0;
    first_header_cycle = -1;
    config_done_cycle  = -1;
    late_headers       = 0;
    offered_since      = 0;
    source_done        = 1'b0;
    wait (source_start === 1'b1 && rst_core_n === 1'b1);
    forever begin
      @(posedge clk_core);
      core_cycle++;

      taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        mismatch($sformatf("s_axis_tready is %b in cycle %0d", s_axis_tready, core_cycle));
      if (taken) begin
        if (drive_position == CONFIG_BEATS)
          first_header_time = $realtime;
        if (drive_position == CONFIG_BEATS - 1)
          config_done_cycle = core_cycle;
        if (drive_position >= CONFIG_BEATS && beat_memory[drive_position][64]) begin
          detection = (drive_position - CONFIG_BEATS) / PACKET_BEATS;
          detection_end_time[detection] = $realtime;
          if (detection == DETECTIONS - 1)
            source_done = 1'b1;
        end
        drive_position++;
        offered_since = 0;
      end
      else if (s_axis_tvalid === 1'b1) begin
        offered_since++;
        if (offered_since == STALL_LIMIT)
          timeout($sformatf("beat %0d offered for %0d cycles without a transfer", drive_position, STALL_LIMIT));
      end

      #(DRIVE_DELAY_NS);
      if (s_axis_tvalid === 1'b1 && !taken)
        continue;
      in_packet = drive_position > 0 && drive_position < CASE_BEATS && !beat_memory[drive_position - 1][64];
      if (drive_position < CONFIG_BEATS || in_packet)
        present(drive_position);
      else if (drive_position < CASE_BEATS && config_done_cycle >= 0
               && core_cycle >= config_done_cycle + config_wait) begin
        if (next_detection == 0)
          first_header_cycle = core_cycle;
        if (core_cycle >= first_header_cycle + header_offset(next_detection)) begin
          if (core_cycle > first_header_cycle + header_offset(next_detection))
            late_headers++;
          present(drive_position);
          next_detection++;
        end
        else
          present_idle();
      end
      else
        present_idle();
    end
  end

  // ==========================================================================
  // Sink
  // ==========================================================================

  int      words;
  realtime word_time [DETECTIONS];

  initial begin : sink
    m_axis_tready = 1'b1;
    words         = 0;
    forever begin
      @(posedge clk_fab);
      if (rst_fab_n === 1'b1 && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        mismatch($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if (rst_fab_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (words >= DETECTIONS)
          mismatch($sformatf("word %0d: got %016h last %b after the last expected word", words, m_axis_tdata, m_axis_tlast));
        else begin
          word_time[words] = $realtime;
          if (m_axis_tdata !== expected_data[words] || m_axis_tlast !== expected_last[words])
            mismatch($sformatf("word %0d: got %016h last %b, expected %016h last %b", words,
                               m_axis_tdata, m_axis_tlast, expected_data[words], expected_last[words]));
        end
        words++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : control
    string folder;
    string spacing_text;
    string shape;
    int    limit;
    int    corrupt_word;
    int    waited;
    int    fill_ceiling;
    real   fill;
    real   interval;
    real   frame;

    word_errors  = 0;
    timeouts     = 0;
    over_limit   = 1'b0;
    case_broken  = 1'b0;
    source_start = 1'b0;
    rst_core_n   = 1'b0;
    rst_fab_n    = 1'b0;

    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/workload";
    if (!$value$plusargs("limit=%d", limit))
      limit = 300;
    if (!$value$plusargs("corrupt=%d", corrupt_word))
      corrupt_word = -1;
    if (!$value$plusargs("spacing=%s", spacing_text))
      spacing_text = "stated";
    stated_spacing = spacing_text == "stated";
    spacing        = stated_spacing ? 0 : spacing_text.atoi();
    // The process runs on to the end of the time step after $finish, so a
    // bad argument also leaves the block.
    if (!stated_spacing && spacing <= 0) begin
      $display("BENCH FAIL: +spacing=%s is neither stated nor a cycle count", spacing_text);
      $finish;
      disable control;
    end
    if (!$value$plusargs("shape=%s", shape))
      shape = "reset";
    if (shape != "reset" && shape != "configuration" && shape != "settled") begin
      $display("BENCH FAIL: +shape=%s is not reset, configuration or settled", shape);
      $finish;
      disable control;
    end
    config_wait = shape == "settled" ? SETTLED_WAIT : 0;

    load_case(folder, corrupt_word);
    if (case_broken) begin
      $display("BENCH FAIL: the case cannot be used");
      $finish;
      disable control;
    end
    if (stated_spacing)
      $display("spacing: header k at floor(k x %0d / %0d) cycles", HYPOTHESES, LANES);
    else
      $display("spacing: header k at %0d k cycles", spacing);
    $display("limit: %0d clk_core cycles", limit);

    // Both resets from power-up, released apart and off the clock edges
    #(FAB_RELEASE_NS);
    rst_fab_n = 1'b1;
    $display("shape: %s, first header %0d cycles after the configuration, clk_fab from %0.3f ns",
             shape, config_wait, fab_start_ns);
    #(CORE_RELEASE_NS - FAB_RELEASE_NS);
    rst_core_n = 1'b1;

    // The reset configuration's sequence runs after every core reset, so a
    // frame right behind a core reset and its configuration starts latest.
    if (shape != "settled")
      repeat (IDLE_CYCLES) @(posedge clk_core);
    if (shape == "reset") begin
      #(RESET_DELAY_NS);
      rst_core_n = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;
    end
    source_start = 1'b1;

    // input
    waited = 0;
    while (!source_done && timeouts == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > config_wait + header_offset(DETECTIONS) + 2 * STALL_LIMIT) begin
        timeout($sformatf("the input did not end within %0d cycles (beat %0d)", waited, drive_position));
        break;
      end
    end

    // results, then a quiet spell in which no further word may arrive
    waited = 0;
    while (words < DETECTIONS && waited < DRAIN_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (words < DETECTIONS)
      timeout($sformatf("%0d of %0d words after %0d cycles", words, DETECTIONS, waited));
    repeat (QUIET_CYCLES) @(posedge clk_core);

    if (words < DETECTIONS)
      mismatch($sformatf("%0d words missing", DETECTIONS - words));
    $display("words: %0d received, %0d expected, %0d headers offered late", words, DETECTIONS, late_headers);

    // figures
    if (source_done && words >= DETECTIONS) begin
      fill         = (word_time[DETECTIONS - 1] - detection_end_time[DETECTIONS - 1]) / CORE_PERIOD_NS;
      fill_ceiling = int'($ceil(fill));
      interval     = (word_time[DETECTIONS - 1] - word_time[0]) / CORE_PERIOD_NS / (DETECTIONS - 1);
      frame        = (word_time[DETECTIONS - 1] - first_header_time) / CORE_PERIOD_NS;
      $display("fill after the last snapshot: %0.1f clk_core cycles (%0d)", fill, fill_ceiling);
      $display("mean result interval: %0.2f clk_core cycles", interval);
      $display("frame from the first header to the last result: %0.1f clk_core cycles", frame);
      $display("FIGURE stated_rate_fill %0d", fill_ceiling);
      $display("FIGURE result_interval %0.2f", interval);
      if (fill > limit) begin
        over_limit = 1'b1;
        $display("over limit: fill %0.1f exceeds %0d clk_core cycles", fill, limit);
      end
    end
    else
      timeout("no fill figure, the frame did not complete");

    if (word_errors == 0 && timeouts == 0 && !over_limit)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d word errors, %0d time-outs, fill %0s the limit",
               word_errors, timeouts, over_limit ? "over" : "within");
    $finish;
  end

endmodule
