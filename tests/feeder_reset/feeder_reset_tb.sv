// ============================================================================
// feeder_reset_tb.sv
// Core reset swept through the feeder steps
// ============================================================================

`timescale 1ns/1ps

module feeder_reset_tb;

  import bulldog_pkg::*;

  localparam real CORE_PERIOD_NS  = 7.519;
  localparam real FAB_PERIOD_NS   = 10.0;
  localparam real FAB_START_NS    = 3.217;
  localparam real RESET_PHASE_NS  = 1.0;
  localparam real MIN_RESET_NS    = 40.0;
  localparam int  MAX_LINES       = 4096;
  localparam int  MAX_SEGMENTS    = 64;
  localparam int  MAX_WORDS       = 64;
  localparam int  FEEDER_STEPS    = 57;
  localparam int  MAX_STEP        = 127;
  localparam int  WORDS_AFTER_CUT = FIFO_DEPTH;
  localparam int  PASS_TIMEOUT    = 4000;
  localparam int  SETTLE_CYCLES   = 80;
  localparam int  ERROR_LIMIT     = 20;
  localparam int  WAIT_BEFORE     = 96;
  localparam int  WAIT_AFTER      = 124;
  localparam int  CREDIT_RETURN   = 16;
  localparam int  LATE_READY      = 640;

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

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_START_NS);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("mismatch: %s", message);
    end
  endfunction

  // ==========================================================================
  // Stored case
  // ==========================================================================

  logic [67:0] beat_memory   [MAX_LINES];
  logic [67:0] result_memory [MAX_LINES];
  int          segment_count;
  int          beat_first   [MAX_SEGMENTS];
  int          beat_end     [MAX_SEGMENTS];
  int          result_first [MAX_SEGMENTS];
  int          result_end   [MAX_SEGMENTS];

  // Every segment of the case starts after a core reset, so its expected
  // words are those of a fresh core.
  task automatic load_case(input string name, input int corrupt_row);
    int beats;
    int results;
    int result_segments;

    for (int i = 0; i < MAX_LINES; i++) begin
      beat_memory[i]   = '0;
      result_memory[i] = '0;
    end
    $readmemh({"tests/cases/", name, "/beats.hex"}, beat_memory);
    $readmemh({"tests/cases/", name, "/results.hex"}, result_memory);

    beats   = -1;
    results = -1;
    for (int i = MAX_LINES - 1; i >= 0; i--) begin
      if (beat_memory[i][67] === 1'b1) beats = i;
      if (result_memory[i][67] === 1'b1) results = i;
    end
    if (beats <= 0 || results <= 0) begin
      $display("BENCH FAIL: case %s is missing or has no end line", name);
      $finish;
    end

    segment_count   = 0;
    result_segments = 0;
    for (int i = 0; i < beats; i++) begin
      if (i == 0 || beat_memory[i][66]) begin
        if (segment_count > 0) beat_end[segment_count - 1] = i;
        beat_first[segment_count] = i;
        segment_count++;
      end
    end
    beat_end[segment_count - 1] = beats;
    for (int i = 0; i < results; i++) begin
      if (result_memory[i][66]) begin
        if (result_segments > 0) result_end[result_segments - 1] = i;
        result_first[result_segments] = i;
        result_segments++;
      end
    end
    result_end[result_segments - 1] = results;
    if (segment_count < 2 || result_segments != segment_count) begin
      $display("BENCH FAIL: case %s has %0d beat and %0d result segments", name, segment_count, result_segments);
      $finish;
    end

    // A changed expected word shows that the comparison can fail.
    if (corrupt_row >= 0) begin
      result_memory[corrupt_row][0] = ~result_memory[corrupt_row][0];
      $display("expected word %0d changed in bit 0", corrupt_row);
    end
    $display("case %s: %0d beats, %0d expected words, %0d segments", name, beats, results, segment_count);
  endtask

  // ==========================================================================
  // Source
  // ==========================================================================

  // Beats change at the falling edge and are taken at the rising edge. A
  // core reset stops the source, so a cut packet is never finished.
  int drive_position;
  int drive_end;
  int beats_taken;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    forever begin
      @(posedge clk_core);
      if (rst_core_n === 1'b0 && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is high during rst_core_n");
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1 && rst_core_n === 1'b1) begin
        beats_taken++;
        drive_position++;
      end
      @(negedge clk_core);
      if (rst_core_n === 1'b1 && drive_position < drive_end) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = beat_memory[drive_position][63:0];
        s_axis_tlast  = beat_memory[drive_position][64];
        s_axis_tuser  = beat_memory[drive_position][65];
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sink
  // ==========================================================================

  int          words;
  logic [64:0] word_value [MAX_WORDS];

  always @(posedge clk_fab) begin
    if (rst_fab_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (words < MAX_WORDS) word_value[words] = {m_axis_tlast, m_axis_tdata};
      words++;
    end
  end

  // A word offered when the core reset arrives must stay offered, unchanged,
  // until m_axis_tready rises.
  logic        offer_check;
  logic [64:0] offer_value;
  int          offer_changes;

  always @(posedge clk_fab) begin
    if (offer_check && rst_fab_n === 1'b1
        && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== offer_value)) begin
      offer_changes++;
    end
  end

  task automatic set_ready(input logic value);
    @(negedge clk_fab);
    m_axis_tready = value;
  endtask

  // ==========================================================================
  // Feeder steps seen at the store and tile ports
  // ==========================================================================

  // Step 0 is the cycle in which the descriptor SRAM is read, and every
  // later step is one clk_core cycle on (specification, section 4.3). A
  // tile starts when its ctl_cmd port carries the start command.
  int steps_since_read;
  int reads;
  int starts;

  always @(negedge clk_core) begin
    if (dut.u_sram_d.enable === 1'b1 && dut.u_sram_d.write === 1'b0) begin
      steps_since_read = 0;
      reads++;
    end else if (steps_since_read < MAX_STEP) begin
      steps_since_read++;
    end
    if (dut.u_tile0.ctl_cmd === CMD_START) begin
      starts++;
    end
  end

  // Credit wait
  logic credit_wait;
  int   wait_cycle;
  int   ready_cycles;
  int   starved_cycles;

  // The feeder waits for a credit when only the credit keeps it from
  // starting a detection.
  assign credit_wait = dut.u_feeder.mode == 2'd0 && !dut.u_feeder.configuration_pending
                       && !dut.configuration_apply && dut.u_feeder.not_empty && !dut.credit_available;

  // With m_axis_tready high the FIFO drains within a few cycles, so the
  // feeder must not wait for a credit once CREDIT_RETURN cycles have passed.
  always @(negedge clk_core) begin
    if (credit_wait === 1'b1) begin
      if (wait_cycle < MAX_STEP) wait_cycle++;
    end else begin
      wait_cycle = -1;
    end
    if (m_axis_tready !== 1'b1) begin
      ready_cycles = 0;
    end else if (ready_cycles < CREDIT_RETURN) begin
      ready_cycles++;
    end
    if (credit_wait === 1'b1 && ready_cycles >= CREDIT_RETURN) begin
      starved_cycles++;
    end
  end

  int fill_before_read;
  int fill_step   [MAX_STEP + 1];
  int later_step  [MAX_STEP + 1];
  int other_places;

  // The fill lasts from the first beat to the first tile start. A later
  // detection is read while the tiles score the one before it.
  function automatic string note_place();
    if (starts == 0 && reads == 0) begin
      fill_before_read++;
      return "in the fill before the first read";
    end else if (starts == 0 && reads == 1) begin
      fill_step[steps_since_read]++;
      return $sformatf("in step %0d of the first detection", steps_since_read);
    end else if (starts >= 1 && reads >= 2) begin
      later_step[steps_since_read]++;
      return $sformatf("in step %0d of detection %0d", steps_since_read, reads);
    end
    other_places++;
    return $sformatf("%0d cycles after read %0d, %0d tile starts", steps_since_read, reads, starts);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input real length);
    rst_core_n    = 1'b0;
    drive_end     = drive_position;
    s_axis_tvalid = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  // A clean start of the next pass, with the counters cleared while the
  // core is in reset.
  task automatic pass_reset();
    @(negedge clk_core);
    #(RESET_PHASE_NS);
    rst_core_n       = 1'b0;
    drive_end        = drive_position;
    s_axis_tvalid    = 1'b0;
    words            = 0;
    beats_taken      = 0;
    reads            = 0;
    starts           = 0;
    steps_since_read = MAX_STEP;
    #(MIN_RESET_NS);
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // One pass
  // ==========================================================================

  // Segment first runs from a fresh core, and a core reset cuts it the given
  // number of cycles after its first beat was taken. Segment second then
  // runs in full. The words of first that arrive must be the start of its
  // expected list, with at most one m_axis word and three FIFO words of them
  // after the cut, and then every word of second must follow, bit-exact.
  int passes;
  int failed_passes;
  int words_checked;

  function automatic logic [64:0] expected_word(input int segment, input int index);
    return {result_memory[result_first[segment] + index][64], result_memory[result_first[segment] + index][63:0]};
  endfunction

  function automatic int leading_words(input int segment);
    int count;
    count = 0;
    while (count < words && count < MAX_WORDS && count < result_end[segment] - result_first[segment]
           && word_value[count] === expected_word(segment, count)) begin
      count++;
    end
    return count;
  endfunction

  task automatic run_pass(input int first, input int second, input int offset, input real length);
    int    errors_before;
    int    words_at_cut;
    int    second_words;
    int    cut_words;
    int    waited;
    string place;
    string pass_name;

    errors_before = errors;
    pass_reset();
    drive_position = beat_first[first];
    drive_end      = beat_end[first];
    waited = 0;
    while (beats_taken == 0 && waited < PASS_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end

    repeat (offset) @(negedge clk_core);
    #(RESET_PHASE_NS);
    place        = note_place();
    pass_name    = $sformatf("pass %0d (reset %0d cycles after the first beat, %s)", passes, offset, place);
    words_at_cut = words;
    core_reset(length);

    @(negedge clk_core);
    drive_position = beat_first[second];
    drive_end      = beat_end[second];
    second_words   = result_end[second] - result_first[second];

    waited = 0;
    while (waited < PASS_TIMEOUT && !(drive_position == drive_end && words - leading_words(first) >= second_words)) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    // Words of the cut segment
    cut_words = leading_words(first);
    if (cut_words - words_at_cut > WORDS_AFTER_CUT) begin
      fail($sformatf("%s: %0d words of segment %0d arrived after the reset, at most %0d may",
                     pass_name, cut_words - words_at_cut, first, WORDS_AFTER_CUT));
    end

    // Words after the reset
    if (drive_position != drive_end) begin
      fail($sformatf("%s: %0d of the %0d beats of segment %0d taken", pass_name,
                     drive_position - beat_first[second], beat_end[second] - beat_first[second], second));
    end
    if (words - cut_words != second_words) begin
      fail($sformatf("%s: %0d words after the %0d of segment %0d, expected the %0d of segment %0d",
                     pass_name, words - cut_words, cut_words, first, second_words, second));
    end
    for (int i = 0; i < second_words && cut_words + i < words && cut_words + i < MAX_WORDS; i++) begin
      logic [64:0] expected;
      expected = expected_word(second, i);
      if (word_value[cut_words + i] !== expected) begin
        fail($sformatf("%s: segment %0d word %0d is %016h last %0b, expected %016h last %0b", pass_name, second, i,
                       word_value[cut_words + i][63:0], word_value[cut_words + i][64], expected[63:0], expected[64]));
      end
      words_checked++;
    end

    passes++;
    if (errors != errors_before) failed_passes++;
  endtask

  // ==========================================================================
  // Passes with m_axis_tready low
  // ==========================================================================

  // With m_axis_tready low the first word waits in the m_axis register and
  // the feeder stops once the FIFO's four credits are taken. Each segment is
  // run once without a reset to find the cycle, counted from its first beat,
  // in which the feeder starts to wait, and the read count at that point.
  int wait_offset [MAX_SEGMENTS];
  int wait_reads  [MAX_SEGMENTS];

  task automatic find_credit_wait(input int segment);
    int waited;

    pass_reset();
    set_ready(1'b0);
    drive_position = beat_first[segment];
    drive_end      = beat_end[segment];
    waited = 0;
    while (beats_taken == 0 && waited < PASS_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end

    waited = 0;
    forever begin
      #(RESET_PHASE_NS);
      if (wait_cycle == 0 || waited >= PASS_TIMEOUT) break;
      @(negedge clk_core);
      waited++;
    end
    if (wait_cycle != 0) begin
      $display("BENCH FAIL: segment %0d never waits for a credit with m_axis_tready low", segment);
      $finish;
    end
    wait_offset[segment] = waited;
    wait_reads[segment]  = reads;

    // Drop the words left over before the next pass
    pass_reset();
    set_ready(1'b1);
    repeat (SETTLE_CYCLES) @(negedge clk_core);
  endtask

  int earlier_resets;
  int last_step [MAX_STEP + 1];
  int boundary_resets;
  int wait_step [MAX_STEP + 1];
  int full_resets;
  int write_resets;
  int offered_resets;

  function automatic string note_credit_place(input int segment);
    string text;

    if (wait_cycle >= 0) begin
      wait_step[wait_cycle]++;
      text = $sformatf("in cycle %0d of the credit wait", wait_cycle);
    end else if (reads == wait_reads[segment] && steps_since_read < FEEDER_STEPS) begin
      last_step[steps_since_read]++;
      text = $sformatf("in step %0d of detection %0d, the last before the credit wait", steps_since_read, reads);
    end else if (reads == wait_reads[segment]) begin
      boundary_resets++;
      text = $sformatf("waiting for the boundary after detection %0d", reads);
    end else begin
      earlier_resets++;
      text = $sformatf("%0d cycles after read %0d", steps_since_read, reads);
    end

    // The result written at the next edge is lost to the reset
    if (dut.u_fifo.write_enable === 1'b1) begin
      write_resets++;
      text = {text, ", result write"};
    end
    if (dut.u_fifo.stored == FIFO_DEPTH) begin
      full_resets++;
      text = {text, ", FIFO full"};
    end
    if (m_axis_tvalid === 1'b1) begin
      offered_resets++;
    end else begin
      text = {text, ", no word offered"};
    end
    return text;
  endfunction

  // Segment first runs with m_axis_tready low, and a core reset cuts it
  // offset cycles from the feeder's credit wait. m_axis_tready rises ready
  // cycles after the release, while segment second runs. Only the word
  // offered at the reset survives from first, since the FIFO is cleared.
  task automatic run_credit_pass(input int first, input int second, input int offset, input real length,
                                 input int ready);
    int    errors_before;
    int    second_words;
    int    cut_words;
    int    survivors;
    int    waited;
    bit    offered;
    string place;
    string pass_name;

    errors_before = errors;
    pass_reset();
    set_ready(1'b0);
    starved_cycles = 0;
    drive_position = beat_first[first];
    drive_end      = beat_end[first];
    waited = 0;
    while (beats_taken == 0 && waited < PASS_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end

    repeat (wait_offset[first] + offset) @(negedge clk_core);
    #(RESET_PHASE_NS);
    place     = note_credit_place(first);
    pass_name = $sformatf("pass %0d (reset %0d cycles from the credit wait, %s, m_axis_tready %0d cycles after)",
                          passes, offset, place, ready);
    offered       = m_axis_tvalid === 1'b1;
    offer_value   = {m_axis_tlast, m_axis_tdata};
    offer_changes = 0;
    offer_check   = offered;
    core_reset(length);

    fork
      begin
        repeat (ready) @(negedge clk_core);
        @(negedge clk_fab);
        offer_check   = 1'b0;
        m_axis_tready = 1'b1;
      end
    join_none

    @(negedge clk_core);
    drive_position = beat_first[second];
    drive_end      = beat_end[second];
    second_words   = result_end[second] - result_first[second];

    waited = 0;
    while (waited < PASS_TIMEOUT + ready
           && !(drive_position == drive_end && words - leading_words(first) >= second_words)) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    // Word offered at the reset
    if (offer_changes != 0) begin
      fail($sformatf("%s: the offered word changed or was withdrawn in %0d clk_fab cycles before m_axis_tready rose",
                     pass_name, offer_changes));
    end
    cut_words = leading_words(first);
    survivors = offered ? 1 : 0;
    if (cut_words > 1 || cut_words < survivors) begin
      fail($sformatf("%s: %0d words of segment %0d arrived after the reset, expected %0d", pass_name, cut_words,
                     first, survivors));
    end
    if (offered && cut_words > 0 && word_value[0] !== offer_value) begin
      fail($sformatf("%s: first word %016h last %0b, offered at the reset %016h last %0b", pass_name,
                     word_value[0][63:0], word_value[0][64], offer_value[63:0], offer_value[64]));
    end

    // Words after the reset
    if (drive_position != drive_end) begin
      fail($sformatf("%s: %0d of the %0d beats of segment %0d taken", pass_name,
                     drive_position - beat_first[second], beat_end[second] - beat_first[second], second));
    end
    if (words - cut_words != second_words) begin
      fail($sformatf("%s: %0d words after the %0d of segment %0d, expected the %0d of segment %0d",
                     pass_name, words - cut_words, cut_words, first, second_words, second));
    end
    for (int i = 0; i < second_words && cut_words + i < words && cut_words + i < MAX_WORDS; i++) begin
      logic [64:0] expected;
      expected = expected_word(second, i);
      if (word_value[cut_words + i] !== expected) begin
        fail($sformatf("%s: segment %0d word %0d is %016h last %0b, expected %016h last %0b", pass_name, second, i,
                       word_value[cut_words + i][63:0], word_value[cut_words + i][64], expected[63:0], expected[64]));
      end
      words_checked++;
    end

    // Credits after the reset
    if (starved_cycles != 0) begin
      fail($sformatf("%s: the feeder waited %0d cycles for a credit with m_axis_tready high", pass_name,
                     starved_cycles));
    end

    passes++;
    if (errors != errors_before) failed_passes++;
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  function automatic string step_counts(input int counts [MAX_STEP + 1], input int last);
    string text;
    text = "";
    for (int step = 0; step <= last; step++) text = {text, $sformatf(" %0d", counts[step])};
    return text;
  endfunction

  function automatic string missing_steps(input int counts [MAX_STEP + 1], input int last);
    string text;
    text = "";
    for (int step = 0; step <= last; step++) begin
      if (counts[step] == 0) text = {text, $sformatf(" %0d", step)};
    end
    return text;
  endfunction

  // The resets run from WAIT_BEFORE cycles ahead of the credit wait, through
  // the last detection's steps and its boundary, to WAIT_AFTER cycles into the
  // wait, past the result write that fills the FIFO. m_axis_tready rises at
  // the release, at four points of the FIFO's release from its clear, or late
  // enough for the next segment to fill the FIFO and wait for a credit itself.
  task automatic credit_sweep(input int pass_limit, input int last_offset);
    int    ready_delays [6];
    int    ready_passes [6];
    int    ready;
    int    waiting;
    bit    stopped;
    string missing;

    ready_delays = '{0, 2, 4, 6, 8, LATE_READY};
    ready_passes = '{0, 0, 0, 0, 0, 0};
    for (int segment = 0; segment < segment_count; segment++) begin
      find_credit_wait(segment);
      $display("- segment %0d: credit wait %0d cycles after the first beat, after read %0d", segment,
               wait_offset[segment], wait_reads[segment]);
    end

    stopped = 1'b0;
    for (int offset = -WAIT_BEFORE; offset <= last_offset; offset++) begin
      ready = (offset + WAIT_BEFORE) % 6;
      ready_passes[ready]++;
      run_credit_pass(passes % segment_count, (passes + 1) % segment_count, offset,
                      MIN_RESET_NS + CORE_PERIOD_NS * (passes % 8) / 8.0, ready_delays[ready]);
      if (failed_passes >= pass_limit) begin
        stopped = 1'b1;
        break;
      end
    end

    // Where the resets fell
    waiting = 0;
    for (int cycle = 0; cycle <= MAX_STEP; cycle++) waiting += wait_step[cycle];
    $display("resets: %0d in earlier detections, %0d in the steps of the last detection before the credit wait, %0d waiting for its boundary, %0d waiting for a credit",
             earlier_resets, last_step.sum(), boundary_resets, waiting);
    $display("resets: %0d with a word offered, %0d with the FIFO full, %0d in the cycle of a result write",
             offered_resets, full_resets, write_resets);
    $display("last detection before the credit wait, resets in steps 0 to %0d:%s", FEEDER_STEPS - 1,
             step_counts(last_step, FEEDER_STEPS - 1));
    $display("credit wait, resets in cycles 0 to %0d:%s", WAIT_AFTER, step_counts(wait_step, WAIT_AFTER));
    $display("m_axis_tready rising %0d, %0d, %0d, %0d, %0d and %0d cycles after the release: %0d, %0d, %0d, %0d, %0d and %0d passes",
             ready_delays[0], ready_delays[1], ready_delays[2], ready_delays[3], ready_delays[4], ready_delays[5],
             ready_passes[0], ready_passes[1], ready_passes[2], ready_passes[3], ready_passes[4], ready_passes[5]);
    if (stopped) begin
      $display("sweep stopped after %0d failed passes, so the places were not checked", failed_passes);
    end else begin
      missing = missing_steps(last_step, FEEDER_STEPS - 1);
      if (missing != "") fail($sformatf("no reset in the last detection's steps%s", missing));
      missing = missing_steps(wait_step, WAIT_AFTER);
      if (missing != "") fail($sformatf("no reset in the credit wait's cycles%s", missing));
      if (boundary_resets == 0) fail("no reset while the last detection waits for the boundary");
      if (full_resets == 0) fail("no reset with the FIFO full");
      if (write_resets == 0) fail("no reset in the cycle of a result write");
      if (offered_resets != passes) fail($sformatf("%0d of %0d resets found no word offered", passes - offered_resets, passes));
    end
    $display("passes: %0d, %0d failed; words checked after the resets: %0d", passes, failed_passes, words_checked);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
  endtask

  initial begin
    int    last_offset;
    int    pass_limit;
    int    corrupt_row;
    int    first_steps;
    int    later_steps;
    int    waiting;
    bit    tready_low;
    bit    stopped;
    string case_name;
    string missing;

    errors           = 0;
    passes           = 0;
    failed_passes    = 0;
    words_checked    = 0;
    words            = 0;
    beats_taken      = 0;
    drive_position   = 0;
    drive_end        = 0;
    reads            = 0;
    starts           = 0;
    fill_before_read = 0;
    other_places     = 0;
    steps_since_read = MAX_STEP;
    for (int step = 0; step <= MAX_STEP; step++) begin
      fill_step[step]  = 0;
      later_step[step] = 0;
      last_step[step]  = 0;
    end
    wait_cycle      = -1;
    ready_cycles    = 0;
    starved_cycles  = 0;
    offer_check     = 1'b0;
    offer_changes   = 0;
    earlier_resets  = 0;
    boundary_resets = 0;
    full_resets     = 0;
    write_resets    = 0;
    offered_resets  = 0;
    for (int cycle = 0; cycle <= MAX_STEP; cycle++) wait_step[cycle] = 0;
    rst_core_n    = 1'b0;
    rst_fab_n     = 1'b0;
    m_axis_tready = 1'b1;

    if (!$value$plusargs("case=%s", case_name)) case_name = "reset_core";
    if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = 200;
    if (!$value$plusargs("pass_limit=%d", pass_limit)) pass_limit = 5;
    if (!$value$plusargs("corrupt_row=%d", corrupt_row)) corrupt_row = -1;
    tready_low = $test$plusargs("tready_low");
    load_case(case_name, corrupt_row);

    #(61.3);
    rst_fab_n = 1'b1;
    #(22.6);
    rst_core_n = 1'b1;

    if (tready_low) begin
      if (!$value$plusargs("wait_after=%d", last_offset)) last_offset = WAIT_AFTER;
      credit_sweep(pass_limit, last_offset);
      $finish;
    end

    // The reset length steps through one clk_core period, so that its
    // release falls at eight phases of the clock in turn.
    stopped = 1'b0;
    for (int offset = 0; offset <= last_offset; offset++) begin
      run_pass(offset % segment_count, (offset + 1) % segment_count, offset,
               MIN_RESET_NS + CORE_PERIOD_NS * (offset % 8) / 8.0);
      if (failed_passes >= pass_limit) begin
        stopped = 1'b1;
        break;
      end
    end

    // Where the resets fell
    first_steps = 0;
    later_steps = 0;
    waiting     = 0;
    for (int step = 0; step <= MAX_STEP; step++) begin
      first_steps += fill_step[step];
      if (step < FEEDER_STEPS) later_steps += later_step[step];
      else waiting += later_step[step];
    end
    $display("resets: %0d in the fill before the first read, %0d in the first detection's steps, %0d in later detections' steps, %0d waiting for the boundary, %0d elsewhere",
             fill_before_read, first_steps, later_steps, waiting, other_places);
    $display("first detection, resets in steps 0 to %0d:%s", FEEDER_STEPS, step_counts(fill_step, FEEDER_STEPS));
    $display("later detections, resets in steps 0 to %0d:%s", FEEDER_STEPS - 1, step_counts(later_step, FEEDER_STEPS - 1));
    if (stopped) begin
      $display("sweep stopped after %0d failed passes, so the places were not checked", failed_passes);
    end else begin
      missing = missing_steps(fill_step, FEEDER_STEPS);
      if (missing != "") fail($sformatf("no reset in the first detection's steps%s", missing));
      missing = missing_steps(later_step, FEEDER_STEPS - 1);
      if (missing != "") fail($sformatf("no reset in a later detection's steps%s", missing));
      if (fill_before_read == 0) fail("no reset in the fill before the first read");
      if (waiting == 0) fail("no reset while a later detection waits for the boundary");
    end
    $display("passes: %0d, %0d failed; words checked after the resets: %0d", passes, failed_passes, words_checked);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(5.0e7);
    $display("BENCH FAIL: time limit");
    $finish;
  end

endmodule
