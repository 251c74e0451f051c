`timescale 1ns/1ps

// Hopeite-NCS lane testbench: one lane driven from the model's lane vectors
module ncs_lane_tb;
  import ncs_lane_tb_pkg::*;

  localparam int ENTRY_LINES = 1 << 18;
  localparam int BEAT_LINES = 1 << 17;
  localparam int REGISTER_LINES = 4096;
  localparam int SENDER_LATEST = 4;
  localparam int RESET_CYCLES = 52;
  localparam int ACK_TIMEOUT = 64;
  localparam int IDLE_TIMEOUT = 200;
  localparam int FLUSH_GAP = 6;
  localparam int RATE_SKIP = 1000;

  real clk_period_ns = 1.176;
  string test_name = "flat";
  int unsigned seed = 1;
  int version = 1;
  string case_root = "tests/cases";
  real deadline_ns = 0.0;

  int sender_delay = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  bit checking = 0;

  logic         em_valid = 1'b0;
  logic         em_ready;
  logic [3:0]   em_col = '0;
  logic         em_null = 1'b0;
  logic [63:0]  em_value = '0;
  logic [4:0]   em_rep = '0;
  logic [4:0]   em_def = '0;
  logic         em_commit = 1'b0;
  logic         lp_valid;
  logic         lp_ready = 1'b0;
  logic [127:0] lp_data;
  logic         lp_first;
  logic         lp_last;
  logic         lp_single;
  logic [3:0]   lp_col;
  logic         lp_idle;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_flush = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  always #(clk_period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (failures != 0) begin
      $finish;
    end
  end

  ncs_lane dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .em_valid (em_valid),
    .em_ready (em_ready),
    .em_col   (em_col),
    .em_null  (em_null),
    .em_value (em_value),
    .em_rep   (em_rep),
    .em_def   (em_def),
    .em_commit(em_commit),
    .lp_valid (lp_valid),
    .lp_ready (lp_ready),
    .lp_data  (lp_data),
    .lp_first (lp_first),
    .lp_last  (lp_last),
    .lp_single(lp_single),
    .lp_col   (lp_col),
    .lp_idle  (lp_idle),
    .cfg_req  (cfg_req),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack  (cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_flush(cfg_flush),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  ncs_lane_tb_emit_port u_emit_port (
    .clk      (clk),
    .delay    (sender_delay),
    .rst_n    (rst_n),
    .checking (checking),
    .em_valid (em_valid),
    .em_ready (em_ready),
    .em_commit(em_commit),
    .lp_idle  (lp_idle)
  );

  ncs_lane_tb_page_port u_page_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .lp_valid (lp_valid),
    .lp_ready (lp_ready),
    .lp_data  (lp_data),
    .lp_first (lp_first),
    .lp_last  (lp_last),
    .lp_single(lp_single),
    .lp_col   (lp_col)
  );

  ncs_lane_tb_config_port u_config_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking),
    .cfg_req  (cfg_req),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack  (cfg_ack)
  );

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: test %s still running", test_name));
      end
    end
  end

  task automatic allow_cycles(longint cycles);
    deadline_ns = $realtime + cycles * clk_period_ns + 2000.0;
  endtask

  // Case vectors
  logic [ITEM_BITS-1:0] item_memory [ENTRY_LINES];
  logic [BEAT_BITS-1:0] beat_memory [BEAT_LINES];
  logic [47:0] register_memory [REGISTER_LINES];
  string loaded_case = "";
  string case_name = "";
  int case_lane = 0;
  int item_first = 0;
  int item_last = 0;
  int beat_first = 0;
  int beat_last = 0;
  logic [9:0] settings [COLUMNS];
  int case_entries = 0;
  int case_commits = 0;

  task automatic load_case(string name);
    string folder;
    if (name == loaded_case) begin
      return;
    end
    folder = {case_root, "/", name};
    item_memory[0] = '1;
    beat_memory[0] = '1;
    register_memory[0] = '1;
    $readmemh({folder, "/lane_entries.mem"}, item_memory);
    $readmemh({folder, "/lane_beats.mem"}, beat_memory);
    $readmemh({folder, "/regs.mem"}, register_memory);
    if (item_memory[0][95:92] == 4'hF || $isunknown(item_memory[0]) || $isunknown(beat_memory[0])
        || $isunknown(register_memory[0])) begin
      fail($sformatf("case %s: vectors missing in %s", name, folder));
    end
    loaded_case = name;
  endtask

  // Lines of one lane, its column settings and its totals
  task automatic select_lane(string name, int lane);
    int index;
    load_case(name);
    case_name = name;
    case_lane = lane;

    index = 0;
    while (item_memory[index][95:92] != 4'hF && item_memory[index][95:92] != lane[3:0]) begin
      index++;
    end
    item_first = index;
    while (item_memory[index][95:92] == lane[3:0]) begin
      index++;
    end
    item_last = index;
    if (item_first == item_last || index >= ENTRY_LINES - 1) begin
      fail($sformatf("case %s: no lines for lane %0d", name, lane));
    end

    index = 0;
    while (beat_memory[index][139:136] != 4'hF && beat_memory[index][139:136] != lane[3:0]) begin
      index++;
    end
    beat_first = index;
    while (beat_memory[index][139:136] == lane[3:0]) begin
      index++;
    end
    beat_last = index;

    case_entries = 0;
    case_commits = 0;
    for (int i = item_first; i < item_last; i++) begin
      if (item_memory[i][KIND_ENTRY]) begin
        case_entries++;
        if (item_memory[i][KIND_COMMIT]) begin
          case_commits++;
        end
      end else if (item_memory[i][KIND_COMMIT]) begin
        case_commits += int'(item_memory[i][31:0]);
      end
    end

    for (int c = 0; c < COLUMNS; c++) begin
      settings[c] = '0;
    end
    for (int i = 0; register_memory[i][47:44] != 4'hF; i++) begin
      if (register_memory[i][47:44] == 4'h1 && register_memory[i][43:40] == 4'(8 + lane)
          && register_memory[i][39:36] == 4'h0 && register_memory[i][35:32] < COLUMNS) begin
        settings[register_memory[i][35:32]] = register_memory[i][9:0];
      end
    end
  endtask

  // State since the last reset
  int column_open [COLUMNS];
  int column_fill [COLUMNS];
  int column_headers [COLUMNS];
  int column_sent [COLUMNS];
  int header_need [COLUMNS];
  longint header_deadline [COLUMNS];
  int last_need [COLUMNS];
  longint last_deadline [COLUMNS];
  int sequence_base [COLUMNS];
  longint entries_sent = 0;
  longint entries_paged = 0;
  longint commits_sent = 0;
  longint entries_sent_history [3];
  longint commits_sent_history [4];

  task automatic clear_counts();
    for (int c = 0; c < COLUMNS; c++) begin
      column_open[c] = 0;
      column_fill[c] = 0;
      column_headers[c] = 0;
      column_sent[c] = 0;
      header_need[c] = 0;
      last_need[c] = 0;
      sequence_base[c] = 0;
    end
    entries_sent = 0;
    entries_paged = 0;
    commits_sent = 0;
    for (int i = 0; i < 3; i++) begin
      entries_sent_history[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      commits_sent_history[i] = 0;
    end
  endtask

  // Sender
  // A high em_ready allows a transfer sender_delay cycles later. The top's emit stage registers
  // em_ready once and sends from its output register, which is two cycles.
  bit sending = 0;
  int send_percent = 100;
  int item_index = 0;
  int commit_count = 0;
  int flush_state = 0;
  int flush_wait = 0;
  int flush_gap_max = 8;
  bit noise = 1;
  int commit_pulses = 0;
  logic [SENDER_LATEST-1:0] sender_ready = '0;
  longint send_blocked = 0;
  longint send_commit_cycles = 0;
  longint rate_first_cycle = 0;
  longint rate_last_cycle = 0;
  longint rate_blocked = 0;
  longint rate_commit_cycles = 0;
  int rate_entries = 0;
  int case_sent = 0;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  always @(posedge clk) begin
    logic allowed;
    logic [ITEM_BITS-1:0] item;
    int column;

    allowed = sender_ready[sender_delay - 2];
    sender_ready <= {sender_ready[SENDER_LATEST-2:0], em_ready};
    entries_sent_history <= '{entries_sent, entries_sent_history[0], entries_sent_history[1]};
    commits_sent_history <= '{commits_sent, commits_sent_history[0], commits_sent_history[1],
                              commits_sent_history[2]};

    em_valid <= 1'b0;
    em_commit <= 1'b0;
    cfg_flush <= 1'b0;
    if (noise) begin
      em_col <= 4'($urandom);
      em_null <= 1'($urandom);
      em_value <= {$urandom, $urandom};
      em_rep <= 5'($urandom);
      em_def <= 5'($urandom);
    end

    if (!sending && rst_n && commit_pulses != 0 && chance(50)) begin
      em_commit <= 1'b1;
      commits_sent++;
      commit_pulses--;
    end

    if (sending && rst_n && item_index < item_last) begin
      item = item_memory[item_index];

      if (item[KIND_FLUSH]) begin
        // A quiet gap, the flush pulse, then a gap before the next entry. The first gap may be none,
        // so the last entry is still in the lane's input register when the flush comes.
        if (flush_state == 0) begin
          flush_wait = $urandom_range(flush_gap_max);
          flush_state = 1;
        end
        if (flush_state == 1) begin
          if (flush_wait != 0) begin
            flush_wait--;
          end else begin
            cfg_flush <= 1'b1;
            for (int c = 0; c < COLUMNS; c++) begin
              if (column_fill[c] != 0) begin
                column_open[c]++;
                column_fill[c] = 0;
              end
            end
            flush_wait = FLUSH_GAP + $urandom_range(4);
            flush_state = 2;
          end
        end else begin
          flush_wait--;
          if (flush_wait == 0) begin
            flush_state = 0;
            item_index++;
          end
        end

      end else if (item[KIND_ENTRY]) begin
        if (!allowed) begin
          send_blocked++;
        end else if (chance(send_percent)) begin
          column = int'(item[91:88]);
          em_valid <= 1'b1;
          em_col <= item[91:88];
          em_null <= item[KIND_NULL];
          em_value <= item[63:0];
          em_rep <= item[76:72];
          em_def <= item[68:64];
          em_commit <= item[KIND_COMMIT];
          entries_sent++;
          case_sent++;
          if (item[KIND_COMMIT]) begin
            commits_sent++;
          end

          // The first entry of a page enters a bank whose previous page must have sent its header,
          // and the entry that closes a page must find that previous page sent
          if (column_fill[column] == 0 && column_open[column] >= 2 && header_need[column] <= column_headers[column]) begin
            header_need[column] = column_open[column] - 1;
            header_deadline[column] = cycle + 2;
          end
          column_fill[column]++;
          if (item[CLOSES]) begin
            if (column_open[column] >= 2 && last_need[column] <= column_sent[column]) begin
              last_need[column] = column_open[column] - 1;
              last_deadline[column] = cycle + 2;
            end
            column_open[column]++;
            column_fill[column] = 0;
          end

          if (case_sent == RATE_SKIP) begin
            rate_first_cycle = cycle + 1;
            rate_blocked = send_blocked;
            rate_commit_cycles = send_commit_cycles;
          end
          if (case_sent == case_entries - RATE_SKIP) begin
            rate_last_cycle = cycle + 1;
            rate_blocked = send_blocked - rate_blocked;
            rate_commit_cycles = send_commit_cycles - rate_commit_cycles;
            rate_entries = case_entries - 2 * RATE_SKIP + 1;
          end
          item_index++;
        end

      end else begin
        if (chance(send_percent)) begin
          em_commit <= 1'b1;
          commits_sent++;
          send_commit_cycles++;
          commit_count++;
          if (commit_count == int'(item[31:0])) begin
            commit_count = 0;
            item_index++;
          end
        end
      end
    end
  end

  // Page ready
  int ready_percent = 100;
  int ready_run_max = 1;
  int hold_percent_per_mille = 0;
  int hold_min = 200;
  int hold_max = 2000;
  bit ready_low = 0;
  int ready_run = 0;
  bit ready_value = 1;

  always @(posedge clk) begin
    if (ready_run > 0) begin
      ready_run--;
    end else if ($urandom_range(999) < hold_percent_per_mille) begin
      ready_value = 0;
      ready_run = $urandom_range(hold_max, hold_min);
    end else begin
      ready_value = chance(ready_percent);
      ready_run = $urandom_range(ready_run_max - 1);
    end
    lp_ready <= ready_value && !ready_low;
  end

  // Page scoreboard
  bit scoring = 0;
  int beat_index = 0;
  int beat_in_page = 0;
  int page_number = 0;
  int page_entries = 0;

  always @(posedge clk) begin
    logic [BEAT_BITS-1:0] expected;
    logic [127:0] data;
    int column;

    if (scoring && rst_n) begin
      // Idle only with every entry taken sent in a page
      if (lp_idle === 1'b1 && entries_sent_history[1] > entries_paged) begin
        fail($sformatf("%s lane %0d: lp_idle high with %0d entries not yet sent in pages", case_name,
                       case_lane, entries_sent_history[1] - entries_paged));
      end

      if (lp_valid === 1'b1) begin
        if (beat_index >= beat_last) begin
          fail($sformatf("%s lane %0d: beat after the last expected page", case_name, case_lane));
        end
        expected = beat_memory[beat_index];
        column = int'(expected[135:132]);
        data = expected[127:0];
        if (expected[BEAT_FIRST]) begin
          data[63:48] = data[63:48] + 16'(sequence_base[column]);
          page_entries = int'(data[15:0]);
        end
        if (lp_col != expected[135:132] || lp_data != data || lp_first != expected[BEAT_FIRST]
            || lp_last != expected[BEAT_LAST] || lp_single != expected[BEAT_SINGLE]) begin
          $display("expected column %0d first %0d last %0d single %0d data %h", column,
                   expected[BEAT_FIRST], expected[BEAT_LAST], expected[BEAT_SINGLE], data);
          $display("received column %0d first %0d last %0d single %0d data %h", lp_col, lp_first,
                   lp_last, lp_single, lp_data);
          fail($sformatf("%s lane %0d: page %0d beat %0d differs", case_name, case_lane, page_number,
                         beat_in_page));
        end

        if (beat_in_page == 1) begin
          column_headers[column]++;
        end
        beat_in_page++;
        if (expected[BEAT_LAST]) begin
          column_sent[column]++;
          entries_paged += page_entries;
          beat_in_page = 0;
          page_number++;
        end
        beat_index++;
      end

      for (int c = 0; c < COLUMNS; c++) begin
        if (column_headers[c] < header_need[c] && cycle >= header_deadline[c]) begin
          fail($sformatf("%s lane %0d: column %0d started page %0d before page %0d sent its header",
                         case_name, case_lane, c, header_need[c] + 1, header_need[c] - 1));
        end
        if (column_sent[c] < last_need[c] && cycle >= last_deadline[c]) begin
          fail($sformatf("%s lane %0d: column %0d closed page %0d before page %0d was sent",
                         case_name, case_lane, c, last_need[c] + 1, last_need[c] - 1));
        end
      end
    end
  end

  // Configuration bus
  // Tasks change the lane's inputs and sample its outputs at falling edges, away from the edges at
  // which the lane and the testbench's own always blocks act.
  bit idle_seen [2];

  task automatic cfg_access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    idle_seen = '{0, 0};
    idle_seen[lp_idle] = 1;
    @(negedge clk);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      idle_seen[lp_idle] = 1;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no cfg_ack for %s of %h", write ? "a write" : "a read", address));
      end
      @(negedge clk);
    end
    idle_seen[lp_idle] = 1;
    rdata = cfg_rdata;
    cfg_we = 1'($urandom);
    cfg_addr = 10'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic cfg_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_expect(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    cfg_access(1'b0, address, '0, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s: read %h at %h, expected %h", what, rdata, address, expected));
    end
  endtask

  // Reads in traffic: the status bit is one that lp_idle showed during the access, and the commit
  // count lies between the commits sent before the request and those sent by the acknowledge
  task automatic read_in_traffic();
    logic [31:0] rdata;
    longint low;
    int column;
    case ($urandom_range(2))
      0: begin
        low = commits_sent_history[3];
        cfg_access(1'b0, COMMITS_ADDRESS, '0, rdata);
        if (rdata < low || rdata > commits_sent) begin
          fail($sformatf("%s lane %0d: commit count %0d outside %0d to %0d", case_name, case_lane,
                         rdata, low, commits_sent));
        end
      end
      1: begin
        cfg_access(1'b0, STATUS_ADDRESS, '0, rdata);
        if (rdata[31:1] != '0 || !idle_seen[rdata[0]]) begin
          fail($sformatf("%s lane %0d: status %h, lp_idle did not show it", case_name, case_lane, rdata));
        end
      end
      default: begin
        column = $urandom_range(COLUMNS - 1);
        cfg_expect(10'(column), 32'(settings[column]), "column settings in traffic");
      end
    endcase
  endtask

  // Column settings of the lane at idle: every column written with reserved bits set and read
  // back, then the case's settings
  task automatic configure(bit scramble);
    logic [31:0] data;
    if (scramble) begin
      for (int c = 0; c < COLUMNS; c++) begin
        data = $urandom;
        cfg_write(10'(c), data);
        cfg_expect(10'(c), {22'd0, data[9:0]}, "column settings");
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      cfg_write(10'(c), {$urandom_range(1) ? 22'h3FFFFF : 22'd0, settings[c]});
    end
    for (int c = 0; c < COLUMNS; c++) begin
      cfg_expect(10'(c), {22'd0, settings[c]}, "column settings");
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Traffic options of a case
  int option_send_percent = 100;
  bit option_reads = 0;
  bit option_scramble = 0;
  int option_flush_hold = 0;

  // One lane's stream of a case, from idle to idle
  task automatic run_case(string name, int lane);
    longint budget;
    select_lane(name, lane);
    budget = longint'(item_last - item_first) * (option_send_percent < 50 ? 8 : 3)
             + longint'(beat_last - beat_first) * (ready_percent < 50 ? 20 : 4) + 20000;
    if (hold_percent_per_mille != 0) begin
      budget += budget * hold_max / 200;
    end
    budget += longint'(option_flush_hold) * 50;
    allow_cycles(budget);
    $display("case %s lane %0d: sender %0d%%, ready %0d%% in runs up to %0d, holds %0d per mille of %0d to %0d, flush hold %0d, reads %0d",
             name, lane, option_send_percent, ready_percent, ready_run_max, hold_percent_per_mille, hold_min,
             hold_max, option_flush_hold, option_reads);
    configure(option_scramble);

    start_case();
    finish_case();
  endtask

  task automatic start_case();
    @(negedge clk);
    for (int c = 0; c < COLUMNS; c++) begin
      sequence_base[c] = column_sent[c];
    end
    beat_index = beat_first;
    beat_in_page = 0;
    page_number = 0;
    item_index = item_first;
    commit_count = 0;
    flush_state = 0;
    case_sent = 0;
    send_percent = option_send_percent;
    sending = 1;
    scoring = 1;
  endtask

  task automatic finish_case();
    int waited;
    int held_flush;

    // A flush waits behind held pages when a hold is asked for
    held_flush = -1;
    while (item_index < item_last) begin
      if (option_flush_hold != 0 && item_memory[item_index][KIND_FLUSH] && item_index != held_flush) begin
        held_flush = item_index;
        ready_low = 1;
        wait_cycles(option_flush_hold);
        ready_low = 0;
      end
      if (option_reads && chance(20)) begin
        read_in_traffic();
      end else begin
        @(negedge clk);
      end
    end
    sending = 0;

    while (beat_index < beat_last) begin
      @(negedge clk);
    end
    waited = 0;
    while (lp_idle !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > IDLE_TIMEOUT) begin
        fail($sformatf("%s lane %0d: lp_idle low %0d cycles after the last page", case_name, case_lane,
                       waited));
      end
    end
    scoring = 0;

    for (int c = 0; c < COLUMNS; c++) begin
      if (column_fill[c] != 0) begin
        fail($sformatf("%s lane %0d: column %0d left open by the vectors", case_name, case_lane, c));
      end
    end
    cfg_expect(STATUS_ADDRESS, 32'd1, $sformatf("%s lane %0d: status at the end", case_name, case_lane));
    cfg_expect(COMMITS_ADDRESS, 32'(commits_sent), $sformatf("%s lane %0d: commits at the end", case_name,
               case_lane));
    $display("case %s lane %0d: %0d entries, %0d commits, %0d pages", case_name, case_lane, case_entries,
             case_commits, page_number);
  endtask

  task automatic run_lanes(string name);
    for (int lane = 0; lane < LANES; lane++) begin
      select_lane(name, lane);
      if (case_entries != 0) begin
        run_case(name, lane);
      end
    end
  endtask

  // Resets
  // The sender stops at the falling edge before the reset, so nothing is sent in it

  task automatic assert_reset();
    @(negedge clk);
    sending = 0;
    scoring = 0;
    commit_pulses = 0;
    @(negedge clk);
    rst_n = 1'b0;
    checking = 0;
    ready_low = 0;
    clear_counts();
  endtask

  task automatic release_reset(int cycles);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    checking = 1;
  endtask

  // The lane registers rst_n at its boundary, so its logic leaves reset one cycle after rst_n rises,
  // and the access goes out in the first cycle after that
  task automatic release_with_access(int cycles, bit write, logic [9:0] address, logic [31:0] data,
                                     output logic [31:0] rdata);
    release_reset(cycles);
    cfg_access(write, address, data, rdata);
  endtask

  // The lane may start in any state, so its own assertions are held off from time 0 until the
  // reset has reached every register
  task automatic power_up();
    allow_cycles(10 * RESET_CYCLES);
    assert_reset();
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (!$test$plusargs("assertions_off")) $asserton;
    release_reset(RESET_CYCLES - 5);
    wait_cycles(2);
  endtask

  // Entries per cycle over a case's steady window, with commit-only cycles left out
  real case_rate = 0.0;

  task automatic measure_rate(real minimum);
    case_rate = real'(rate_entries) / real'(rate_last_cycle - rate_first_cycle + 1 - rate_commit_cycles);
    $display("%s lane %0d: %0d entries in %0d cycles, %0d commit-only cycles, %0d cycles held, %0.5f per cycle",
             case_name, case_lane, rate_entries, rate_last_cycle - rate_first_cycle + 1,
             rate_commit_cycles, rate_blocked, case_rate);
    if (case_rate < minimum) begin
      fail($sformatf("%s lane %0d: %0.5f entries per cycle, under %0.3f", case_name, case_lane, case_rate,
                     minimum));
    end
  endtask

  // Traffic settings
  task automatic traffic(int send, int ready, int run, int holds);
    option_send_percent = send;
    ready_percent = ready;
    ready_run_max = run;
    hold_percent_per_mille = holds;
  endtask

  task automatic full_rate();
    traffic(100, 100, 1, 0);
    option_reads = 0;
    option_flush_hold = 0;
  endtask

  task automatic random_traffic();
    traffic(chance(30) ? 100 : $urandom_range(100, 30), chance(25) ? 100 : $urandom_range(95, 10), chance(50) ? 1 : $urandom_range(24, 2),
            chance(30) ? $urandom_range(3, 1) : 0);
    hold_min = 50;
    hold_max = 600;
    option_reads = chance(50);
    option_flush_hold = chance(30) ? $urandom_range(400, 20) : 0;
  endtask

  // Tests
  // Every width at full rate and a page of 1000 records, then levels up to 16, empty instances and
  // lists, end steps, one-token records and the full schema
  task automatic test_levels();
    string names [$];
    names = '{"deep_optional", "deep_repeated", "empty_instances", "end_step", "deep_closes",
              "single_beat", "full_schema", "open_groups"};
    if (version == 2) begin
      names.push_back("run_one_page");
      names.push_back("run_latency");
      names.push_back("run_across_close");
    end
    power_up();
    full_rate();
    run_lanes("flat");
    run_lanes("long_pages");
    foreach (names[i]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        select_lane(names[i], lane);
        if (case_entries != 0) begin
          random_traffic();
          run_case(names[i], lane);
        end
      end
    end
  endtask

  // Flushes every few records, some behind held pages, and reads in traffic
  task automatic test_flushes();
    string names [$];
    names = '{"nested_repeats", "random_2"};
    if (version == 2) begin
      names.push_back("run_flush");
    end
    power_up();
    foreach (names[i]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        random_traffic();
        option_flush_hold = (lane % 2 == 0) ? $urandom_range(300, 40) : 0;
        option_reads = 1;
        run_case(names[i], lane);
      end
    end
  endtask

  // Random schema: page ready at random, in bursts and in long holds, against an eager sender
  task automatic test_random();
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      traffic(100, 50, 1, 0);
      run_case("random_1", lane);
      traffic(100, 60, 40, 0);
      run_case("random_1", lane);
      traffic($urandom_range(100, 50), 90, 8, 4);
      hold_min = 300;
      hold_max = 3000;
      option_reads = 1;
      run_case("random_1", lane);
      option_reads = 0;
    end
  endtask

  // Page ready in single-cycle pulses and short runs, so the lane sends the pairs it may still
  // send after lp_ready falls, and long holds against a 64-bit column that refills behind the reader
  task automatic test_back_pressure();
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      traffic(100, 20, 1, 0);
      run_case("flat", lane);
      traffic(100, 50, 3, 0);
      run_case("full_schema", lane);
    end
    traffic(100, 100, 1, 2);
    hold_min = 500;
    hold_max = 3000;
    run_case("long_pages", 0);
    run_case("long_pages", 1);
    traffic(100, 70, 5, 1);
    hold_min = 100;
    hold_max = 1500;
    run_case("wide_columns", 1);

    // A page closes on its 4095-entry limit only in the second stepping, where one run counts them
    if (version == 2) begin
      traffic(100, 50, 1, 0);
      run_case("run_saturation", 0);
      run_case("run_saturation", 1);
    end
  endtask

  // Page ready held from the start, let go for one page and held again, so that a column refills the
  // bank of the page being sent and runs into its next close while the reader waits
  task automatic run_case_held(string name, int lane, int hold);
    int sent;
    select_lane(name, lane);
    allow_cycles(longint'(item_last - item_first) * 4 + 4 * hold + 40000);
    configure(0);
    ready_low = 1;
    start_case();
    wait_cycles(hold);
    ready_low = 0;
    sent = page_number;
    while (page_number == sent) begin
      @(negedge clk);
    end
    ready_low = 1;
    wait_cycles(hold);
    ready_low = 0;
    finish_case();
  endtask

  // Columns that close pages faster than the page port drains them: each refills a bank behind the
  // reader or waits for it, and flushes find open pages in busy banks
  task automatic test_refill();
    int percents [4];
    percents = '{3, 8, 20, 45};
    power_up();
    foreach (percents[i]) begin
      traffic(100, percents[i], i == 3 ? 6 : 1, 0);
      option_flush_hold = (i % 2 == 0) ? 200 : 0;
      run_case("single_beat", 3);
      run_case("single_beat", 1);
    end
    traffic(100, 100, 1, 0);
    option_flush_hold = 0;
    run_case_held("level_pages", 0, 600);
    traffic(100, 2, 1, 0);
    option_flush_hold = 300;
    run_case("level_pages", 0);
    traffic(100, 1, 1, 0);
    option_flush_hold = 150;
    run_case("bit_pages", 1);
    traffic(100, 100, 1, 5);
    hold_min = 300;
    hold_max = 1500;
    option_flush_hold = 0;
    run_case("bit_pages", 1);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic(100, 5, 1, 0);
      option_flush_hold = 100;
      run_case("flat", lane);
    end
    traffic(100, 15, 2, 0);
    run_case("full_schema", 2);
    run_case("random_2", 0);
    if (version == 2) begin
      traffic(100, 5, 1, 0);
      run_case("run_refill", 0);
      traffic(100, 100, 1, 0);
      run_case_held("run_refill", 0, 300);
      run_case_held("run_across_close", 2, 300);
      traffic(100, 3, 1, 0);
      run_case("run_across_close", 2);
      traffic(100, 5, 1, 0);
      run_case("run_close_ahead", 0);
    end
  endtask

  task automatic test_rate(string name, int lane, real minimum);
    power_up();
    full_rate();
    run_case(name, lane);
    measure_rate(minimum);
    $display("FIGURE leaves_per_cycle %0.3f", case_rate);
  endtask

  // The sustained workload on its busy lane, then its other lanes under back-pressure
  task automatic test_workload();
    test_rate("workload", 0, 0.999);
    for (int lane = 1; lane < LANES; lane++) begin
      random_traffic();
      run_case("workload", lane);
    end
  endtask

  // Nulls over four columns of one lane are the listed exception of the rate. Each null writes its
  // level word within two cycles, so the lane can take at most e / (e + 1) entries per cycle, where
  // a closed level word holds e entries: 8 with 8-bit levels in the first stepping and 28 on average
  // in this case's runs in the second. A faster lane has left out writes that the commit needs. In
  // the second stepping no null stream may fall under 5 / 6.
  task automatic test_null_columns();
    real ceiling;
    power_up();
    full_rate();
    run_case("null_columns", 3);
    measure_rate(version == 2 ? 5.0 / 6.0 : 0.85);
    ceiling = version == 2 ? 28.0 / 29.0 : 8.0 / 9.0;
    if (case_rate > ceiling + 0.002) begin
      fail($sformatf("null_columns lane 3: %0.5f entries per cycle, over the drain bound of %0.4f", case_rate,
                     ceiling));
    end
    if (version == 2) begin
      run_case("run_null_columns", 0);
      measure_rate(5.0 / 6.0);

      // Level word bursts, pages only
      run_case("rates/rule_lane_nulls", 0);
    end
  endtask

  // Six nulls of one lane in consecutive cycles, each starting a level word while the word before
  // holds a present entry not yet written, then a page close. The level write queue takes a spilled
  // word for each null beside their write-throughs. Lane 0 alone runs at the drain bound here, so the
  // pages are checked and the rate is not.
  task automatic test_level_bursts();
    if (version != 2) begin
      fail("level_bursts runs on the second stepping only");
    end
    power_up();
    full_rate();
    run_case("rates/rule_lane_nulls", 0);
  endtask

  task automatic test_null_pairs();
    real lowest;
    power_up();
    full_rate();
    lowest = 1.0;
    for (int lane = 0; lane < LANES; lane++) begin
      run_case("null_pairs", lane);
      measure_rate(0.999);
      if (case_rate < lowest) begin
        lowest = case_rate;
      end
    end
    $display("FIGURE leaves_per_cycle %0.3f", lowest);
  endtask

  // Resets in traffic, each followed by an access in the first cycle after it
  task automatic test_resets();
    string names [4];
    int lanes [4];
    int lengths [5];
    logic [31:0] rdata;
    logic [31:0] data;
    int length;
    int column;
    names = '{"random_1", "nested_repeats", "flat", "long_pages"};
    lanes = '{2, 1, 0, 0};
    lengths = '{2, 3, 4, 8, RESET_CYCLES};
    power_up();

    for (int round = 0; round < 12; round++) begin
      random_traffic();
      option_flush_hold = 0;
      option_reads = 0;
      if (round % 3 == 1) begin
        traffic(100, 100, 1, 0);
        ready_low = 1;
      end
      select_lane(names[round / 3], lanes[round / 3]);
      allow_cycles(20000);
      configure(0);
      start_case();
      wait_cycles($urandom_range(round % 3 == 2 ? 3000 : 600, 5));

      assert_reset();
      length = lengths[round % 5];
      column = $urandom_range(COLUMNS - 1);
      data = $urandom;
      case (round % 4)
        0: begin
          release_with_access(length, 1'b0, 10'(column), '0, rdata);
          if (rdata !== '0) begin
            fail($sformatf("column %0d settings %h after reset", column, rdata));
          end
        end
        1: begin
          release_with_access(length, 1'b1, 10'(column), data, rdata);
          cfg_expect(10'(column), {22'd0, data[9:0]}, "column written in the first cycle after reset");
        end
        2: begin
          release_with_access(length, 1'b0, COMMITS_ADDRESS, '0, rdata);
          if (rdata !== '0) begin
            fail($sformatf("commit count %0d after reset", rdata));
          end
        end
        default: begin
          release_with_access(length, 1'b0, STATUS_ADDRESS, '0, rdata);
          if (rdata !== 32'd1) begin
            fail($sformatf("status %h after reset", rdata));
          end
        end
      endcase
      for (int c = 0; c < COLUMNS; c++) begin
        if (!(round % 4 == 1 && c == column)) begin
          cfg_expect(10'(c), '0, "column settings after reset");
        end
      end
      cfg_expect(COMMITS_ADDRESS, '0, "commit count after reset");
      $display("reset %0d of %0d cycles in %s lane %0d", round, length, case_name, case_lane);
    end

    // Page sequence numbers start again from 0
    random_traffic();
    run_case("nested_repeats", 1);
    full_rate();
    run_case("flat", 3);
  endtask

  // Register reset values, addresses without a register, settings with reserved bits, and commits
  // without entries
  task automatic test_registers();
    logic [9:0] unused [16];
    logic [31:0] data;
    unused = '{10'h006, 10'h007, 10'h008, 10'h00F, 10'h010, 10'h03F, 10'h042, 10'h043, 10'h050, 10'h07F,
               10'h080, 10'h0C0, 10'h140, 10'h200, 10'h241, 10'h3FF};
    power_up();
    allow_cycles(50000);
    for (int c = 0; c < COLUMNS; c++) begin
      cfg_expect(10'(c), '0, "column settings after reset");
    end
    cfg_expect(STATUS_ADDRESS, 32'd1, "status after reset");
    cfg_expect(COMMITS_ADDRESS, '0, "commit count after reset");

    foreach (unused[i]) begin
      cfg_expect(unused[i], '0, "address without a register");
      cfg_write(unused[i], $urandom | 32'h1);
      cfg_expect(unused[i], '0, "address without a register after a write");
    end
    for (int c = 0; c < COLUMNS; c++) begin
      cfg_expect(10'(c), '0, "column settings after writes elsewhere");
    end
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        data = $urandom;
        cfg_write(10'(c), data);
        cfg_expect(10'(c), {22'd0, data[9:0]}, "column settings");
        settings[c] = data[9:0];
      end
    end

    commit_pulses = 300;
    while (commit_pulses != 0) begin
      read_in_traffic();
    end
    wait_cycles(4);
    cfg_expect(COMMITS_ADDRESS, 32'd300, "commit count after commits alone");

    for (int lane = 0; lane < LANES; lane++) begin
      random_traffic();
      option_reads = 1;
      option_scramble = 1;
      run_case("empty_instances", lane);
      option_scramble = 0;
    end
  endtask

  initial begin
    $assertoff;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("version=%d", version)) begin
    end
    if ($value$plusargs("sender_delay=%d", sender_delay) && (sender_delay < 2 || sender_delay > SENDER_LATEST)) begin
      fail($sformatf("sender_delay %0d outside 2 to %0d", sender_delay, SENDER_LATEST));
    end
    if (version == 2) begin
      case_root = "tests/cases/v2";
    end
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    void'($urandom(seed));
    clear_counts();

    case (test_name)
      "refill": test_refill();
      "levels": test_levels();
      "flushes": test_flushes();
      "random": test_random();
      "back_pressure": test_back_pressure();
      "workload": test_workload();
      "wide_list": test_rate("wide_list", 2, 0.999);
      "wide_columns": test_rate("wide_columns", 1, 0.999);
      "null_columns": test_null_columns();
      "null_pairs": test_null_pairs();
      "level_bursts": test_level_bursts();
      "resets": test_resets();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    @(negedge clk);
    if (failures == 0) begin
      $display("test %s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
