`timescale 1ns/1ps

// Cycle trace of one lane's level write port: the entry, the jobs each column offers and the queue
module ncs_queue_probe;
  import ncs_pkg::*;

  ncs_tb bench ();

  // Slots of the level write queue of revision B
  localparam int SLOTS = COLUMNS + 1;

  int    lane = 1;
  real   from_ns = 0.0;
  real   to_ns = 0.0;
  real   period_ns = 1.176;

  initial begin
    void'($value$plusargs("probe_lane=%d", lane));
    void'($value$plusargs("probe_from_ns=%f", from_ns));
    void'($value$plusargs("probe_to_ns=%f", to_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("PROBE columns: time_ns | entry col null rep def | start grow extend word_start offset words close | spill(col,lazy,slack) push(col,slack) | due closed | grant | queue before (slot:lazy/slack) | read_request em_ready");
  end

  // Lane signals, sampled half a cycle before the edge that acts on them
  `define NCS_QUEUE_LANE(N) \
    logic              in_valid_``N; \
    logic [3:0]        in_column_``N; \
    logic              in_null_``N; \
    logic [4:0]        in_rep_``N; \
    logic [4:0]        in_def_``N; \
    logic [COLUMNS-1:0] run_start_``N, run_grow_``N, run_extend_``N, word_start_``N, close_``N; \
    logic [COLUMNS-1:0][5:0] offset_``N; \
    logic [COLUMNS-1:0][3:0] words_``N; \
    for (genvar c = 0; c < COLUMNS; c++) begin : g_probe_``N \
      assign run_start_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.run_start; \
      assign run_grow_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.run_grow; \
      assign run_extend_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.run_extend; \
      assign word_start_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.word_start; \
      assign close_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.close; \
      assign offset_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.level_offset_q; \
      assign words_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.level_words; \
    end \
    assign in_valid_``N = bench.dut.u_lane``N.in_valid; \
    assign in_column_``N = bench.dut.u_lane``N.in_column; \
    assign in_null_``N = bench.dut.u_lane``N.in_null; \
    assign in_rep_``N = bench.dut.u_lane``N.in_rep; \
    assign in_def_``N = bench.dut.u_lane``N.in_def; \
    always @(negedge bench.clk) begin \
      if (lane == N && $realtime >= from_ns && $realtime <= to_ns) begin \
        show($realtime + period_ns / 2.0, in_valid_``N, in_column_``N, in_null_``N, in_rep_``N, in_def_``N, \
             run_start_``N, run_grow_``N, run_extend_``N, word_start_``N, offset_``N, words_``N, close_``N, \
             bench.dut.u_lane``N.level_spill, bench.dut.u_lane``N.level_spill_lazy, bench.dut.u_lane``N.level_spill_slack, \
             bench.dut.u_lane``N.level_push, bench.dut.u_lane``N.level_push_slack, \
             bench.dut.u_lane``N.level_due, bench.dut.u_lane``N.level_closed, \
             bench.dut.u_lane``N.u_level_port.pack_grant, bench.dut.u_lane``N.u_level_port.slot_grant, \
             bench.dut.u_lane``N.u_level_port.read_grant, bench.dut.u_lane``N.u_level_port.read_request, \
             bench.dut.u_lane``N.u_level_port.slot_valid, bench.dut.u_lane``N.u_level_port.slot_lazy, \
             bench.dut.u_lane``N.u_level_port.slot_slack, bench.dut.u_lane``N.em_ready); \
      end \
    end

  // Emit stage output, to place the lane's entries among the other lanes'
  always @(negedge bench.clk) begin
    if ($realtime >= from_ns && $realtime <= to_ns && bench.dut.u_emit_stage.out_valid != '0) begin
      $display("EMIT  %10.3f | lanes %b col %0d %s r%0d d%0d ready %b", $realtime + period_ns / 2.0,
               bench.dut.u_emit_stage.out_valid, bench.dut.u_emit_stage.out_col,
               bench.dut.u_emit_stage.out_null ? "null" : "pres", bench.dut.u_emit_stage.out_rep,
               bench.dut.u_emit_stage.out_def, bench.dut.u_emit_stage.out_ready);
    end
  end

  `NCS_QUEUE_LANE(0)
  `NCS_QUEUE_LANE(1)
  `NCS_QUEUE_LANE(2)
  `NCS_QUEUE_LANE(3)

  `undef NCS_QUEUE_LANE

  function automatic string columns(input logic [COLUMNS-1:0] bits);
    string text = "";
    for (int c = 0; c < COLUMNS; c++) begin
      if (bits[c]) text = {text, $sformatf("%0d", c)};
    end
    return text == "" ? "-" : text;
  endfunction

  function automatic void show(
    input real time_ns, input logic valid, input logic [3:0] column, input logic is_null, input logic [4:0] rep,
    input logic [4:0] def, input logic [COLUMNS-1:0] run_start, input logic [COLUMNS-1:0] run_grow,
    input logic [COLUMNS-1:0] run_extend, input logic [COLUMNS-1:0] word_start,
    input logic [COLUMNS-1:0][5:0] offset, input logic [COLUMNS-1:0][3:0] words, input logic [COLUMNS-1:0] close,
    input logic [COLUMNS-1:0] spill, input logic [COLUMNS-1:0] spill_lazy, input logic [COLUMNS-1:0][1:0] spill_slack,
    input logic [COLUMNS-1:0] push, input logic [COLUMNS-1:0][1:0] push_slack,
    input logic [COLUMNS-1:0] due, input logic [COLUMNS-1:0] closed,
    input logic [COLUMNS-1:0] pack_grant, input logic [SLOTS-1:0] slot_grant, input logic read_grant,
    input logic read_request, input logic [SLOTS-1:0] slot_valid, input logic [SLOTS-1:0] slot_lazy,
    input logic [SLOTS-1:0][1:0] slot_slack, input logic em_ready);
    string entry = "          -          ";
    string jobs = "";
    string grant = "idle";
    string queue = "";
    int c;

    if (valid) begin
      c = column;
      entry = $sformatf("c%0d %s r%0d d%0d off%2d w%0d %s%s%s", c, is_null ? "null" : "pres", rep, def,
                        offset[c], words[c], run_start[c] ? (word_start[c] ? "start-next-word" : "start") :
                        run_grow[c] ? "grow" : run_extend[c] ? "extend" : "?", close[c] ? " CLOSE" : "", "");
    end
    for (int k = 0; k < COLUMNS; k++) begin
      if (spill[k]) jobs = {jobs, $sformatf("spill c%0d %s ", k, spill_lazy[k] ? "lazy" : $sformatf("slack%0d", spill_slack[k]))};
      if (push[k]) jobs = {jobs, $sformatf("push c%0d slack%0d ", k, push_slack[k])};
    end
    if (jobs == "") jobs = "-";
    if (pack_grant != '0) grant = $sformatf("%s c%s", (pack_grant & due) != '0 ? "write-through" : "flushed", columns(pack_grant));
    else if (slot_grant != '0) grant = $sformatf("queue slot%0d", $clog2(slot_grant));
    else if (read_grant) grant = "read";
    for (int j = 0; j < SLOTS; j++) begin
      queue = {queue, slot_valid[j] ? $sformatf("%0d:%s ", j, slot_lazy[j] ? "L" : $sformatf("%0d", slot_slack[j])) : ". "};
    end
    $display("PROBE %10.3f | %s | %s| due %s closed %s | %s | n=%0d %s| rq%0d rdy%0d", time_ns, entry, jobs,
             columns(due), columns(closed), grant, $countones(slot_valid), queue, read_request, em_ready);
  endfunction

endmodule
