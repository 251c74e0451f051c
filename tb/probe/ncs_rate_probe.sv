`timescale 1ns/1ps

// Cycle trace of the emit stage and of every lane's input hold, level and value ports and page reader
module ncs_rate_probe;
  import ncs_pkg::*;

  ncs_tb bench ();

  typedef struct packed {
    logic       walker_valid;
    logic       walker_ready;
    logic       head_valid;
    logic [1:0] head_lane;
    logic       head_commit_only;
    logic [1:0] held;
    logic [3:0] lane_ready;
    logic [3:0] out_valid;
    logic       out_commit;
  } top_trace_t;

  typedef struct packed {
    logic       em_valid;
    logic       em_ready;
    logic       flush;
    logic       hold_pending;
    logic       hold_reader;
    logic       hold_close;
    logic       hold_next;
    logic       null_waiting;
    logic       write_through;
    logic       write_queued;
    logic       write_closed;
    logic       read;
    logic [2:0] queued;
    logic       send_loaded;
    logic       header_phase;
    logic       levels_read;
    logic [2:0] level_count;
    logic       level_returning;
    logic       issue;
    logic       page_ready;
    logic       page_end;
    logic       page_waiting;
    logic       page_pending;
    logic [2:0] closes;
    logic [1:0] value_enable;
  } lane_trace_t;

  typedef struct packed {
    logic               write_0;
    logic               write_due_0;
    logic [3:0]         write_column_0;
    logic [2:0]         write_width_0;
    logic               read_0;
    logic               request_0;
    logic               loaded_0;
    logic               done_0;
    logic               pending_0;
    logic [4:0]         buffered_0;
    logic               returning_0;
    logic               queued_0;
    logic [4:0]         ahead_0;
    logic [3:0]         side_column_0;
    logic               side_bank_0;
    logic               write_1;
    logic               write_due_1;
    logic [3:0]         write_column_1;
    logic [2:0]         write_width_1;
    logic               read_1;
    logic               request_1;
    logic               loaded_1;
    logic               done_1;
    logic               pending_1;
    logic [4:0]         buffered_1;
    logic               returning_1;
    logic               queued_1;
    logic [4:0]         ahead_1;
    logic [3:0]         side_column_1;
    logic               side_bank_1;
    logic               send_loaded;
    logic               issue;
    logic               page_ready;
    logic               header_beat;
    logic [1:0]         sides_needed;
    logic [3:0]         send_column;
    logic               send_bank;
    logic [COLUMNS-1:0] column_hold;
    logic [COLUMNS-1:0] column_reader;
    logic [COLUMNS-1:0] column_close;
    logic [COLUMNS-1:0] column_next;
    logic [COLUMNS-1:0] column_closes;
    logic [COLUMNS-1:0] column_bank;
  } value_trace_t;

  // Field names for the script, in the order of the structs above, most significant first
  localparam string TOP_FIELDS = {"walker_valid:1 walker_ready:1 head_valid:1 head_lane:2 ",
                                  "head_commit_only:1 held:2 lane_ready:4 out_valid:4 out_commit:1"};
  localparam string LANE_FIELDS = {"em_valid:1 em_ready:1 flush:1 hold_pending:1 hold_reader:1 ",
                                   "hold_close:1 hold_next:1 null_waiting:1 write_through:1 write_queued:1 ",
                                   "write_closed:1 read:1 queued:3 send_loaded:1 header_phase:1 ",
                                   "levels_read:1 level_count:3 level_returning:1 issue:1 page_ready:1 ",
                                   "page_end:1 page_waiting:1 page_pending:1 closes:3 value_enable:2"};

  // Value port fields, built at run time because the column vectors are COLUMNS wide
  localparam int VALUE_REGION = 256 / COLUMNS;

  function automatic string value_fields();
    string fields = "";
    string vectors [6] = '{"column_hold", "column_reader", "column_close", "column_next", "column_closes",
                           "column_bank"};

    for (int s = 0; s < 2; s++) begin
      fields = {fields, $sformatf({"write_%0d:1 write_due_%0d:1 write_column_%0d:4 write_width_%0d:3 ",
                                   "read_%0d:1 request_%0d:1 loaded_%0d:1 done_%0d:1 pending_%0d:1 ",
                                   "buffered_%0d:5 returning_%0d:1 queued_%0d:1 ahead_%0d:5 ",
                                   "side_column_%0d:4 side_bank_%0d:1 "},
                                  s, s, s, s, s, s, s, s, s, s, s, s, s, s, s)};
    end
    fields = {fields, "send_loaded:1 issue:1 page_ready:1 header_beat:1 sides_needed:2 send_column:4 send_bank:1"};
    foreach (vectors[i]) begin
      fields = {fields, $sformatf(" %s:%0d", vectors[i], COLUMNS)};
    end
    return fields;
  endfunction

  top_trace_t   top_trace;
  lane_trace_t  lane_trace [LANES];
  value_trace_t value_trace [LANES];

  // Emit stage
  assign top_trace.walker_valid = bench.dut.u_emit_stage.in_valid;
  assign top_trace.walker_ready = bench.dut.u_emit_stage.in_ready;
  assign top_trace.head_valid = bench.dut.u_emit_stage.head_valid;
  assign top_trace.head_lane = bench.dut.u_emit_stage.head.lane;
  assign top_trace.head_commit_only = bench.dut.u_emit_stage.head.col == COMMIT_ONLY_COL;
  assign top_trace.held = bench.dut.u_emit_stage.held_count;
  assign top_trace.lane_ready = bench.dut.u_emit_stage.lane_ready;
  assign top_trace.out_valid = bench.dut.u_emit_stage.out_valid;
  assign top_trace.out_commit = bench.dut.u_emit_stage.out_commit;

  // One lane: the hold terms of its columns and the state of its level port and reader
  `define NCS_PROBE_LANE(N) \
    logic [COLUMNS-1:0] hold_reader_``N; \
    logic [COLUMNS-1:0] hold_close_``N; \
    logic [COLUMNS-1:0] hold_next_``N; \
    logic [COLUMNS-1:0] null_waiting_``N; \
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column_``N \
      assign hold_reader_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.busy[bench.dut.u_lane``N.g_column[c].u_column.bank_q] \
        && !bench.dut.u_lane``N.g_column[c].u_column.reader_ahead; \
      assign hold_close_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.busy[bench.dut.u_lane``N.g_column[c].u_column.bank_q] \
        && bench.dut.u_lane``N.g_column[c].u_column.close_within_five; \
      assign hold_next_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.close_within_four \
        && bench.dut.u_lane``N.g_column[c].u_column.busy[!bench.dut.u_lane``N.g_column[c].u_column.bank_q] \
        && !bench.dut.u_lane``N.g_column[c].u_column.reader_ahead_of_next; \
      assign null_waiting_``N[c] = bench.dut.u_lane``N.g_column[c].u_column.level_urgent \
        && bench.dut.u_lane``N.g_column[c].u_column.level_slack != 2'd0; \
    end \
    assign lane_trace[N].em_valid = bench.dut.u_lane``N.em_valid; \
    assign lane_trace[N].em_ready = bench.dut.u_lane``N.em_ready; \
    assign lane_trace[N].flush = bench.dut.u_lane``N.flush_request; \
    assign lane_trace[N].hold_pending = bench.dut.u_lane``N.pending != '0; \
    assign lane_trace[N].hold_reader = hold_reader_``N != '0; \
    assign lane_trace[N].hold_close = hold_close_``N != '0; \
    assign lane_trace[N].hold_next = hold_next_``N != '0; \
    assign lane_trace[N].null_waiting = null_waiting_``N != '0; \
    assign lane_trace[N].write_through = (bench.dut.u_lane``N.u_level_port.pack_grant & bench.dut.u_lane``N.u_level_port.pack_due) != '0; \
    assign lane_trace[N].write_queued = bench.dut.u_lane``N.u_level_port.slot_grant != '0; \
    assign lane_trace[N].write_closed = (bench.dut.u_lane``N.u_level_port.pack_grant & ~bench.dut.u_lane``N.u_level_port.pack_due) != '0; \
    assign lane_trace[N].read = bench.dut.u_lane``N.u_level_port.read_grant; \
    assign lane_trace[N].queued = 3'($countones(bench.dut.u_lane``N.u_level_port.slot_valid)); \
    assign lane_trace[N].send_loaded = bench.dut.u_lane``N.u_reader.send_loaded; \
    assign lane_trace[N].header_phase = bench.dut.u_lane``N.u_reader.send_loaded && !bench.dut.u_lane``N.u_reader.read_active; \
    assign lane_trace[N].levels_read = bench.dut.u_lane``N.u_reader.send_loaded && bench.dut.u_lane``N.u_reader.read_level_passed == '1; \
    assign lane_trace[N].level_count = bench.dut.u_lane``N.u_reader.level_count; \
    assign lane_trace[N].level_returning = bench.dut.u_lane``N.u_reader.level_returning; \
    assign lane_trace[N].issue = bench.dut.u_lane``N.u_reader.issue; \
    assign lane_trace[N].page_ready = bench.dut.u_lane``N.u_reader.ready_q; \
    assign lane_trace[N].page_end = bench.dut.u_lane``N.u_reader.send_advance; \
    assign lane_trace[N].page_waiting = bench.dut.u_lane``N.u_reader.send_load_slot != bench.dut.u_lane``N.u_reader.queue_write; \
    assign lane_trace[N].page_pending = bench.dut.u_lane``N.u_reader.page_pending; \
    assign lane_trace[N].closes = 3'($countones(bench.dut.u_lane``N.close)); \
    assign lane_trace[N].value_enable = bench.dut.u_lane``N.value_sram_enable;

  `NCS_PROBE_LANE(0)
  `NCS_PROBE_LANE(1)
  `NCS_PROBE_LANE(2)
  `NCS_PROBE_LANE(3)

  `undef NCS_PROBE_LANE

  // One lane's value ports: the access of each value SRAM, its reader side, the sender and each column's
  // hold terms. A write's column comes from its row, because queued words carry no column. Fields of an
  // idle port or of a reader with no page loaded read as zero, so the window has no unknown bits.
  `define NCS_PROBE_VALUE(N) \
    logic [1:0][3:0] written_column_``N; \
    for (genvar s = 0; s < 2; s++) begin : g_value_side_``N \
      assign written_column_``N[s] = 4'(bench.dut.u_lane``N.value_sram_address[s] / VALUE_REGION); \
    end \
    assign value_trace[N].write_0 = bench.dut.u_lane``N.value_sram_write[0]; \
    assign value_trace[N].write_due_0 = bench.dut.u_lane``N.value_pack_grant[0] != '0; \
    assign value_trace[N].write_column_0 = bench.dut.u_lane``N.value_sram_write[0] ? written_column_``N[0] : '0; \
    assign value_trace[N].write_width_0 = bench.dut.u_lane``N.value_sram_write[0] ? bench.dut.u_lane``N.settings[written_column_``N[0]][2:0] : '0; \
    assign value_trace[N].read_0 = bench.dut.u_lane``N.value_read_grant[0]; \
    assign value_trace[N].request_0 = bench.dut.u_lane``N.reader_value_request[0]; \
    assign value_trace[N].loaded_0 = bench.dut.u_lane``N.u_reader.side_loaded[0]; \
    assign value_trace[N].done_0 = bench.dut.u_lane``N.u_reader.side_loaded[0] && bench.dut.u_lane``N.u_reader.side_done[0]; \
    assign value_trace[N].pending_0 = bench.dut.u_lane``N.u_reader.g_side[0].column_pending; \
    assign value_trace[N].buffered_0 = 5'(bench.dut.u_lane``N.u_reader.buffer_count[0]); \
    assign value_trace[N].returning_0 = bench.dut.u_lane``N.u_reader.side_returning[0]; \
    assign value_trace[N].queued_0 = bench.dut.u_lane``N.u_reader.side_load_slot[0] != bench.dut.u_lane``N.u_reader.queue_write; \
    assign value_trace[N].ahead_0 = 5'(bench.dut.u_lane``N.u_reader.side_slot[0] - bench.dut.u_lane``N.u_reader.send_slot); \
    assign value_trace[N].side_column_0 = bench.dut.u_lane``N.u_reader.side_loaded[0] ? bench.dut.u_lane``N.u_reader.side_column[0] : '0; \
    assign value_trace[N].side_bank_0 = bench.dut.u_lane``N.u_reader.side_loaded[0] && bench.dut.u_lane``N.u_reader.side_bank[0]; \
    assign value_trace[N].write_1 = bench.dut.u_lane``N.value_sram_write[1]; \
    assign value_trace[N].write_due_1 = bench.dut.u_lane``N.value_pack_grant[1] != '0; \
    assign value_trace[N].write_column_1 = bench.dut.u_lane``N.value_sram_write[1] ? written_column_``N[1] : '0; \
    assign value_trace[N].write_width_1 = bench.dut.u_lane``N.value_sram_write[1] ? bench.dut.u_lane``N.settings[written_column_``N[1]][2:0] : '0; \
    assign value_trace[N].read_1 = bench.dut.u_lane``N.value_read_grant[1]; \
    assign value_trace[N].request_1 = bench.dut.u_lane``N.reader_value_request[1]; \
    assign value_trace[N].loaded_1 = bench.dut.u_lane``N.u_reader.side_loaded[1]; \
    assign value_trace[N].done_1 = bench.dut.u_lane``N.u_reader.side_loaded[1] && bench.dut.u_lane``N.u_reader.side_done[1]; \
    assign value_trace[N].pending_1 = bench.dut.u_lane``N.u_reader.g_side[1].column_pending; \
    assign value_trace[N].buffered_1 = 5'(bench.dut.u_lane``N.u_reader.buffer_count[1]); \
    assign value_trace[N].returning_1 = bench.dut.u_lane``N.u_reader.side_returning[1]; \
    assign value_trace[N].queued_1 = bench.dut.u_lane``N.u_reader.side_load_slot[1] != bench.dut.u_lane``N.u_reader.queue_write; \
    assign value_trace[N].ahead_1 = 5'(bench.dut.u_lane``N.u_reader.side_slot[1] - bench.dut.u_lane``N.u_reader.send_slot); \
    assign value_trace[N].side_column_1 = bench.dut.u_lane``N.u_reader.side_loaded[1] ? bench.dut.u_lane``N.u_reader.side_column[1] : '0; \
    assign value_trace[N].side_bank_1 = bench.dut.u_lane``N.u_reader.side_loaded[1] && bench.dut.u_lane``N.u_reader.side_bank[1]; \
    assign value_trace[N].send_loaded = bench.dut.u_lane``N.u_reader.send_loaded; \
    assign value_trace[N].issue = bench.dut.u_lane``N.u_reader.issue; \
    assign value_trace[N].page_ready = bench.dut.u_lane``N.u_reader.ready_q; \
    assign value_trace[N].header_beat = bench.dut.u_lane``N.u_reader.header_beat; \
    assign value_trace[N].sides_needed = bench.dut.u_lane``N.u_reader.send_loaded ? bench.dut.u_lane``N.u_reader.sides_needed : 2'b00; \
    assign value_trace[N].send_column = bench.dut.u_lane``N.u_reader.send_loaded ? bench.dut.u_lane``N.u_reader.send_column : '0; \
    assign value_trace[N].send_bank = bench.dut.u_lane``N.u_reader.send_loaded && bench.dut.u_lane``N.u_reader.send_bank; \
    assign value_trace[N].column_hold = bench.dut.u_lane``N.hold; \
    assign value_trace[N].column_reader = hold_reader_``N; \
    assign value_trace[N].column_close = hold_close_``N; \
    assign value_trace[N].column_next = hold_next_``N; \
    assign value_trace[N].column_closes = bench.dut.u_lane``N.close; \
    assign value_trace[N].column_bank = bench.dut.u_lane``N.bank;

  `NCS_PROBE_VALUE(0)
  `NCS_PROBE_VALUE(1)
  `NCS_PROBE_VALUE(2)
  `NCS_PROBE_VALUE(3)

  `undef NCS_PROBE_VALUE

  // Trace file
  int   trace_file = 0;
  bit   traffic = 1'b0;
  longint cycle = 0;

  initial begin
    string trace_path;

    if (!$value$plusargs("probe_trace=%s", trace_path)) begin
      trace_path = "rate_trace.txt";
    end
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) begin
      $fatal(1, "cannot open %s", trace_path);
    end
    $fdisplay(trace_file, "top %0d %s", $bits(top_trace_t), TOP_FIELDS);
    $fdisplay(trace_file, "lane %0d %s", $bits(lane_trace_t), LANE_FIELDS);
    $fdisplay(trace_file, "value %0d %s", $bits(value_trace_t), value_fields());
  end

  // One line per clk cycle out of core reset; a start line when the record driver begins a case
  always @(posedge bench.clk) begin
    if (trace_file != 0) begin
      if (bench.u_records.active && !traffic) begin
        $fdisplay(trace_file, "start %0d %0d", cycle, bench.case_records);
      end
      traffic <= bench.u_records.active;
      if (bench.rst_n === 1'b1) begin
        $fdisplay(trace_file, "%0d %h %h %h %h %h %h %h %h %h", cycle, top_trace, lane_trace[0], lane_trace[1],
                  lane_trace[2], lane_trace[3], value_trace[0], value_trace[1], value_trace[2], value_trace[3]);
      end else begin
        $fdisplay(trace_file, "reset %0d", cycle);
      end
      cycle <= cycle + 1;
    end
  end

  final begin
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
  end

endmodule
