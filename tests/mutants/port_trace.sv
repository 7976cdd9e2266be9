// ============================================================================
// port_trace.sv
// Port value trace around the project bench
// ============================================================================

`timescale 1ns/1ps

module port_trace;

  bulldog_var_tb bench ();

  int    changes;
  int    transfers;
  string changes_path;
  string transfers_path;

  initial begin
    if (!$value$plusargs("changes=%s", changes_path)) changes_path = "changes.txt";
    if (!$value$plusargs("transfers=%s", transfers_path)) transfers_path = "transfers.txt";
    changes   = $fopen(changes_path, "w");
    transfers = $fopen(transfers_path, "w");
  end

  // ==========================================================================
  // Port values
  // ==========================================================================

  // Every port is sampled at the falling edge of its clock, where the bench's
  // drives and the registered outputs are settled, and a line is written
  // whenever one of them has changed.
  string core_line;
  string core_last;
  string fab_line;
  string fab_last;

  always @(negedge bench.clk_core) begin
    core_line = $sformatf("%b %b %b %b %b %h %h", bench.rst_core_n, bench.s_axis_tvalid,
                          bench.s_axis_tlast, bench.s_axis_tuser, bench.s_axis_tready,
                          bench.s_axis_tdata, bench.scan_out);
    if (core_line != core_last) begin
      $fdisplay(changes, "core %0.3f %s", $realtime, core_line);
      core_last = core_line;
    end
  end

  always @(negedge bench.clk_fab) begin
    fab_line = $sformatf("%b %b %b %b %h", bench.rst_fab_n, bench.m_axis_tvalid, bench.m_axis_tready,
                         bench.m_axis_tlast, bench.m_axis_tdata);
    if (fab_line != fab_last) begin
      $fdisplay(changes, "fab %0.3f %s", $realtime, fab_line);
      fab_last = fab_line;
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // A process woken by the clock edge still reads the values from before
  // the edge, which are those of the handshake.
  always @(posedge bench.clk_core) begin
    if (bench.s_axis_tvalid && bench.s_axis_tready) begin
      $fdisplay(transfers, "s %h %b %b", bench.s_axis_tdata, bench.s_axis_tlast, bench.s_axis_tuser);
    end
  end

  always @(posedge bench.clk_fab) begin
    if (bench.m_axis_tvalid && bench.m_axis_tready) begin
      $fdisplay(transfers, "m %h %b", bench.m_axis_tdata, bench.m_axis_tlast);
    end
  end

  final begin
    $fclose(changes);
    $fclose(transfers);
  end

endmodule
