`timescale 1ns/1ps

// Hopeite-NCS top-level testbench
module ncs_tb;
  import ncs_tb_pkg::*;

  localparam real REG_CLK_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 60.0;
  localparam int STALL_CYCLES = 20000;
  localparam int IDLE_POLLS = 400;
  localparam int DRAIN_CYCLES = 2000;
  localparam int LATENCY_GAP_CYCLES = 40;
  localparam int LATENCY_LIMIT = 12;
  localparam int LATENCY_PAIRS = 8;
  localparam int LATENCY_FOURS = 4;
  localparam int WINDOW_SKIP = 24;
  localparam int CORE_RESET_EDGES = 4;
  localparam int REGISTER_RESET_EDGES = 2;
  localparam int CLK_PER_REG_CLK = 9;

  real clk_period_ns = 1.176;
  string test_name = "";
  // Case and floor of the rate_case test
  string rate_case_name = "";
  real rate_case_floor = 0.999;
  // Lowest rate of the run's shapes, negative until one is measured
  real run_rate = -1.0;
  int unsigned seed = 1;
  real deadline_ns = 0.0;

  // Case totals from meta.mem
  logic [127:0] meta [1];
  int case_records = 0;
  int case_beats = 0;
  longint case_entries = 0;
  int case_pages = 0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         rec_tvalid;
  logic         rec_tready;
  logic [255:0] rec_tdata;
  logic         rec_tlast;
  logic         pg_tvalid;
  logic         pg_tready;
  logic [255:0] pg_tdata;
  logic [31:0]  pg_tkeep;
  logic         pg_tlast;
  logic [5:0]   pg_tid;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #(clk_period_ns / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  ncs_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata (rec_tdata),
    .rec_tlast (rec_tlast),
    .pg_tvalid (pg_tvalid),
    .pg_tready (pg_tready),
    .pg_tdata  (pg_tdata),
    .pg_tkeep  (pg_tkeep),
    .pg_tlast  (pg_tlast),
    .pg_tid    (pg_tid),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  ncs_tb_record_driver u_records (
    .clk       (clk),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata (rec_tdata),
    .rec_tlast (rec_tlast)
  );

  ncs_tb_page_monitor u_pages (
    .clk      (clk),
    .pg_tvalid(pg_tvalid),
    .pg_tready(pg_tready),
    .pg_tdata (pg_tdata),
    .pg_tkeep (pg_tkeep),
    .pg_tlast (pg_tlast),
    .pg_tid   (pg_tid)
  );

  ncs_tb_register_driver u_registers (
    .reg_clk  (reg_clk),
    .rst_n    (rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Stream ports under core reset
  logic [2:0] core_reset_history = '0;
  bit check_known = 0;

  always @(posedge clk) begin
    if (core_reset_history[2] && rec_tready !== 1'b0) begin
      fail("rec_tready not low in core reset");
    end
    if (core_reset_history[2] && pg_tvalid !== 1'b0) begin
      fail("pg_tvalid not low in core reset");
    end
    if (check_known) begin
      if ($isunknown({rec_tready, pg_tvalid})) begin
        fail("rec_tready or pg_tvalid unknown");
      end
    end
    core_reset_history <= {core_reset_history[1:0], !rst_n};
  end

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
        Report::finish_run();
      end
    end
  end

  function automatic void extend_deadline(real budget_ns);
    deadline_ns = $realtime + budget_ns;
  endfunction

  // Move to a clk falling edge well away from both reg_clk edges
  task automatic wait_quiet();
    real phase;
    do begin
      @(negedge clk);
      phase = $realtime - (REG_CLK_PERIOD_NS / 2.0) * $floor($realtime / (REG_CLK_PERIOD_NS / 2.0));
    end while (phase < 0.5 || phase > REG_CLK_PERIOD_NS / 2.0 - 0.5);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Resets
  task automatic assert_resets(bit core, bit register);
    wait_quiet();
    if (core) begin
      rst_n = 1'b0;
      u_records.stop();
      u_pages.ignore_traffic();
    end
    if (register) begin
      reg_rst_n = 1'b0;
      u_registers.abandon = 1;
      u_registers.drop_now();
    end
  endtask

  // Called exactly RESET_MIN_NS or more after assert_resets, which keeps both clocks' edges clear
  task automatic release_resets(bit core, bit register);
    if (core) begin
      rst_n = 1'b1;
    end
    if (register) begin
      reg_rst_n = 1'b1;
      u_registers.abandon = 0;
    end
  endtask

  // A beat may still complete at the third clk edge of a core reset; from then on the port is quiet
  // until traffic starts again
  task automatic silence_pages_after_reset();
    wait_clk(3);
    @(negedge clk);
    u_pages.expect_silence();
  endtask

  // The design may start in any state, and its assertions are held off from time 0 until both
  // synchronized resets have reached every register that they guard
  task automatic power_up();
    real start_ns;

    if ($realtime > 0.0) begin
      assert_resets(1, 1);
    end
    start_ns = $realtime;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      repeat (CORE_RESET_EDGES) @(posedge clk);
      repeat (REGISTER_RESET_EDGES) @(posedge reg_clk);
    join
    @(negedge clk);
    $asserton;
    #(RESET_MIN_NS - ($realtime - start_ns));
    release_resets(1, 1);
    u_pages.check_protocol = 1;
    u_registers.check_handshake = 1;
    wait_clk(4);
    check_known = 1;
    u_registers.check_known = 1;
  endtask

  task automatic core_reset_between_cases();
    assert_resets(1, 0);
    #(RESET_MIN_NS);
    release_resets(1, 0);
    silence_pages_after_reset();
  endtask

  // Case files
  task automatic load_case(string name);
    meta[0] = {32{FILL_NIBBLE}};
    $readmemh(case_path(name, "meta.mem"), meta);
    if (meta[0] === {32{FILL_NIBBLE}}) begin
      fail($sformatf("%s: meta.mem missing", name));
    end
    case_records = int'(meta[0][127:96]);
    case_beats = int'(meta[0][95:64]);
    case_entries = longint'(meta[0][63:32]);
    case_pages = int'(meta[0][31:0]);

    u_records.load(name, seed);
    u_pages.load(name, seed);

    if (u_records.vectors.record_count != case_records || u_records.vectors.beat_count != case_beats
        || u_records.vectors.entry_count != case_entries || u_pages.reference.page_count != case_pages) begin
      fail($sformatf("%s: vector files disagree with meta.mem", name));
    end
    $display("case %s: %0d records, %0d beats, %0d entries, %0d pages", name, case_records,
             case_beats, case_entries, case_pages);

    extend_deadline(40000.0 + clk_period_ns * (40.0 * case_entries + 8.0 * case_beats)
                    + 100.0 * u_pages.reference.page_count * clk_period_ns);
  endtask

  // Traffic
  task automatic start_traffic(int gap_percent, int ready_percent);
    u_pages.ready_percent = ready_percent;
    u_records.start(gap_percent);
  endtask

  task automatic wait_traffic_done();
    while (!u_records.done()) begin
      @(posedge clk);
      if (u_records.cycle - u_records.last_take_cycle > longint'(STALL_CYCLES)) begin
        fail($sformatf("record input stalled after %0d of %0d beats", u_records.beats_taken,
                       u_records.vectors.beat_count));
        return;
      end
    end
  endtask

  task automatic wait_beats(int beats);
    while (u_records.beats_taken < beats) begin
      @(posedge clk);
      if (u_records.cycle - u_records.last_take_cycle > longint'(STALL_CYCLES)) begin
        fail($sformatf("record input stalled after %0d of %0d beats", u_records.beats_taken,
                       u_records.vectors.beat_count));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < IDLE_POLLS; i++) begin
      u_registers.read(ADDR_STATUS, status);
      if (status[0]) begin
        if (u_pages.pages_outstanding() != 0 || u_pages.page_in_progress()) begin
          fail($sformatf("STATUS idle with %0d pages not yet sent", u_pages.pages_outstanding()));
        end
        return;
      end
    end
    fail($sformatf("STATUS never idle, last read %h", status));
  endtask

  // Counter reads during traffic, bounded by what the ports showed before and after
  task automatic check_counters_in_traffic();
    logic [31:0] committed;
    logic [31:0] accepted;
    logic [31:0] pages;
    int low;

    u_registers.read(ADDR_RECORDS_COMMITTED, committed);
    low = u_records.records_taken;
    u_registers.read(ADDR_RECORDS_ACCEPTED, accepted);
    if (accepted < low || accepted > u_records.records_taken) begin
      fail($sformatf("RECORDS_ACCEPTED %0d outside %0d to %0d", accepted, low, u_records.records_taken));
    end
    if (committed > accepted) begin
      fail($sformatf("RECORDS_COMMITTED %0d ahead of RECORDS_ACCEPTED %0d", committed, accepted));
    end
    low = u_pages.pages_received;
    u_registers.read(ADDR_PAGES_SENT, pages);
    if (pages < low || pages > u_pages.pages_received) begin
      fail($sformatf("PAGES_SENT %0d outside %0d to %0d", pages, low, u_pages.pages_received));
    end
  endtask

  // Registers read at the end of every case
  localparam int FINAL_READS = 16;

  function automatic void final_read(int index, output logic [11:0] address, output logic [31:0] value,
                                     output logic [31:0] mask, output string label);
    mask = '1;
    case (index)
      0: begin address = ADDR_STATUS; value = 32'h1; mask = 32'h7; label = "STATUS"; end
      1: begin address = ADDR_CONTROL; value = 32'h0; mask = 32'h3; label = "CONTROL"; end
      2: begin address = ADDR_ERROR; value = 32'h0; mask = 32'h1; label = "ERROR"; end
      3: begin address = ADDR_RECORDS_ACCEPTED; value = case_records; label = "RECORDS_ACCEPTED"; end
      4: begin address = ADDR_RECORDS_COMMITTED; value = case_records; label = "RECORDS_COMMITTED"; end
      5: begin address = ADDR_PAGES_SENT; value = case_pages; label = "PAGES_SENT"; end
      6: begin address = ADDR_WALKER_STATUS; value = 32'h1; mask = 32'h1; label = "WALKER_STATUS"; end
      7: begin address = ADDR_WALKER_ERROR; value = 32'h0; mask = 32'h3; label = "WALKER_ERROR"; end
      default: begin
        if (index % 2 == 0) begin
          address = ADDR_LANE_STATUS + 12'((index - 8) / 2 * 'h100);
          value = 32'h1;
          mask = 32'h1;
          label = $sformatf("LANE_STATUS[%0d]", (index - 8) / 2);
        end else begin
          address = ADDR_LANE_COMMITS + 12'((index - 8) / 2 * 'h100);
          value = case_records;
          label = $sformatf("LANE_COMMITS[%0d]", (index - 8) / 2);
        end
      end
    endcase
  endfunction

  // Open pages before the flush
  // Once the output has been quiet for a while, a page still expected can only be open in its
  // column, so neither its lane nor the block may report idle.
  localparam int QUIET_CYCLES = 300;

  task automatic check_open_pages();
    int beats;
    int quiet;
    logic [31:0] status;

    u_registers.write(ADDR_CONTROL, 32'h0);
    quiet = 0;
    beats = u_pages.beats_received;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      quiet = u_pages.beats_received == beats && !u_pages.page_in_progress() ? quiet + 1 : 0;
      beats = u_pages.beats_received;
    end
    for (int l = 0; l < 4; l++) begin
      if (u_pages.reference.lane_queue[l].size() != 0) begin
        u_registers.read(ADDR_LANE_STATUS + 12'(l * 'h100), status);
        if (status[0]) begin
          fail($sformatf("LANE_STATUS[%0d] idle with %0d pages open", l, u_pages.reference.lane_queue[l].size()));
        end
      end
    end
    if (u_pages.pages_outstanding() != 0) begin
      u_registers.read(ADDR_STATUS, status);
      if (status[0]) begin
        fail($sformatf("STATUS idle with %0d pages open", u_pages.pages_outstanding()));
      end
    end
  endtask

  // End of traffic: disable, flush, wait for idle, then every count
  task automatic finish_case(string name, bit flush = 1, bit open_pages = 0);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    string label;

    if (flush && open_pages) begin
      check_open_pages();
    end
    if (flush) begin
      u_registers.write(ADDR_CONTROL, 32'h2);
    end
    wait_idle();
    for (int i = 0; i < FINAL_READS; i++) begin
      final_read(i, address, value, mask, label);
      u_registers.read_expect(address, value, mask, {name, ": ", label});
    end
    if (u_records.beats_taken != case_beats) begin
      fail($sformatf("%s: %0d beats taken, %0d sent", name, u_records.beats_taken, case_beats));
    end
    u_pages.check_complete();
    $display("case %s: done at %0.0f ns", name, $realtime);
  endtask

  task automatic check_id();
    u_registers.read_expect(ADDR_ID, ID_VALUE, '1, "ID");
  endtask

  // Cases run one after another, a core reset between them
  task automatic test_cases(string first_case, string second_case, int gap_percent, int ready_percent);
    string names [$];

    names.push_back(first_case);
    if (second_case != "") begin
      names.push_back(second_case);
    end
    power_up();
    check_id();
    foreach (names[i]) begin
      if (i > 0) begin
        core_reset_between_cases();
      end
      load_case(names[i]);
      u_registers.configure(names[i]);
      start_traffic(gap_percent, ready_percent);
      wait_traffic_done();
      finish_case(names[i], 1, 1);
    end
  endtask

  task automatic counters_until(int beats);
    while (u_records.beats_taken < beats) begin
      check_counters_in_traffic();
      if (u_records.cycle - u_records.last_take_cycle > longint'(STALL_CYCLES)) begin
        fail("record input stalled");
        break;
      end
    end
  endtask

  task automatic wait_flush_done();
    logic [31:0] control;
    for (int i = 0; i < IDLE_POLLS; i++) begin
      u_registers.read(ADDR_CONTROL, control);
      if (!control[1]) begin
        return;
      end
    end
    fail("CONTROL.flush never cleared");
  endtask

  // Enable cleared after the second beat of a record of eight beats or more, the first that has not
  // started from the given one on. The rest of the record goes in at full rate, the next record
  // waits, and with pages open and no flush, idle stays low and a schema write is refused (R2-4).
  task automatic disable_in_record(int from_record, int schema_address);
    int record;
    int next_first_beat;
    int remaining;
    int allowed_cycles;
    longint resume_cycle;
    logic [31:0] walker_status;

    record = from_record > u_records.records_taken + 1 ? from_record : u_records.records_taken + 1;
    while (record < case_records - 1 && u_records.vectors.record_first_beat[record + 1]
           - u_records.vectors.record_first_beat[record] < 8) begin
      record++;
    end
    if (record >= case_records - 1) begin
      fail($sformatf("no record of eight beats from record %0d on", from_record));
      return;
    end
    next_first_beat = u_records.vectors.record_first_beat[record + 1];

    // Stop in the record and clear enable
    u_records.stop_beat = u_records.vectors.record_first_beat[record] + 2;
    counters_until(u_records.stop_beat);
    u_registers.write(ADDR_CONTROL, 32'h0);
    u_registers.read_expect(ADDR_STATUS, 32'h2, 32'h7, "STATUS with enable cleared in a record");

    // Rest of the record, with the next record's first beat on offer behind it. The record buffer
    // has drained by now, so only the cycle after each two-slot beat may hold rec_tready low.
    remaining = next_first_beat - u_records.stop_beat;
    allowed_cycles = remaining + 2;
    for (int b = u_records.stop_beat; b < next_first_beat; b++) begin
      if (u_records.vectors.beats[b][71:70] != 2'd0 && u_records.vectors.beats[b][199:198] != 2'd0) begin
        allowed_cycles++;
      end
    end
    $display("enable cleared in record %0d with %0d of its beats to come", record, remaining);
    u_records.refuse_from = next_first_beat;
    u_records.gap_percent = 0;
    u_records.stop_beat = next_first_beat + 1;
    resume_cycle = u_records.cycle;
    wait_beats(next_first_beat);
    if (u_records.record_last_cycle[record] - resume_cycle > longint'(allowed_cycles)) begin
      fail($sformatf("record %0d: last %0d beats took %0d cycles after enable was cleared, %0d allowed",
                     record, remaining, u_records.record_last_cycle[record] - resume_cycle, allowed_cycles));
    end

    // Open pages keep idle low
    for (int i = 0; i < IDLE_POLLS; i++) begin
      u_registers.read(ADDR_WALKER_STATUS, walker_status);
      if (walker_status[0]) begin
        break;
      end
    end
    wait_clk(DRAIN_CYCLES);
    if (u_pages.pages_outstanding() == 0) begin
      fail("random_2 leaves no open page at the disabled record");
    end
    u_registers.read_expect(ADDR_STATUS, 32'h0, 32'h7, "STATUS with enable low and pages open");
    u_registers.write(12'(schema_address), u_registers.written[schema_address] ^ 32'h0000_0001);
    u_registers.read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after a schema write with pages open");
    u_registers.read_expect(12'(schema_address), u_registers.written[schema_address], '1,
                            "schema node after a write with pages open");
    u_registers.write(ADDR_ERROR, 32'h1);
    if (u_records.beats_taken != next_first_beat) begin
      fail($sformatf("%0d beats taken with enable low, expected %0d", u_records.beats_taken, next_first_beat));
    end

    // Enable again
    u_records.refuse_from = -1;
    u_records.stop_beat = u_records.vectors.beat_count;
    u_registers.write(ADDR_CONTROL, 32'h1);
  endtask

  // Pages back up, and with one of them part sent and the last record open, a flush is written. It
  // stays pending until the record has ended, and the pages that were closed before it go first.
  task automatic flush_in_last_record();
    int last_first_beat;
    int waited;

    last_first_beat = u_records.vectors.record_first_beat[case_records - 1];
    if (case_beats - last_first_beat < 2) begin
      fail("random_2's last record has one beat, so no flush can be written inside it");
      return;
    end
    u_pages.ready_percent = 20;
    u_records.stop_beat = last_first_beat + 1;
    counters_until(u_records.stop_beat);

    waited = 0;
    while (!u_pages.page_in_progress() && waited < STALL_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!u_pages.page_in_progress()) begin
      fail("no page in progress for the flush");
    end
    u_pages.hold_low = 1;
    u_registers.write(ADDR_CONTROL, 32'h3);
    u_registers.read_expect(ADDR_CONTROL, 32'h3, 32'h3, "CONTROL with a flush pending in a record");
    u_registers.read_expect(ADDR_STATUS, 32'h6, 32'h7, "STATUS with a flush pending in a record");
    u_pages.hold_low = 0;
    u_pages.ready_percent = 60;
  endtask

  // Register traffic during the stream, refused configuration, disable and flush (DR-6, DR-7, R2-4)
  task automatic test_random2();
    string name;
    int schema_address;
    int column_address;

    name = "random_2";
    power_up();
    check_id();
    load_case(name);
    u_registers.configure(name);
    schema_address = u_registers.written_address(int'(ADDR_SCHEMA) + 1, int'(ADDR_SCHEMA) + 63);
    column_address = u_registers.written_address(int'(ADDR_COLUMN), int'(ADDR_COLUMN) + 'h30F);
    if (schema_address < 0 || column_address < 0) begin
      fail("random_2 writes no schema node or column to refuse");
      return;
    end
    start_traffic(25, 60);

    // Reads in traffic
    wait_beats(case_beats / 5);
    check_counters_in_traffic();
    u_registers.read_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS in traffic");
    u_registers.read_expect(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL in traffic");
    u_registers.read_expect(ADDR_UNUSED, 32'h0, '1, "unused address");
    u_registers.write(ADDR_UNUSED, 32'hFFFF_FFFF);
    u_registers.read_expect(ADDR_UNUSED, 32'h0, '1, "unused address after a write");

    // Refused schema write, then ERROR cleared only by a 1
    u_registers.write(12'(schema_address), u_registers.written[schema_address] ^ 32'h0000_0001);
    u_registers.read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after a refused schema write");
    u_registers.read_expect(12'(schema_address), u_registers.written[schema_address], '1,
                            "schema node after a refused write");
    u_registers.write(ADDR_ERROR, 32'h0);
    u_registers.read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after writing 0");
    u_registers.write(ADDR_ERROR, 32'h1);
    u_registers.read_expect(ADDR_ERROR, 32'h0, 32'h1, "ERROR after writing 1");

    // Refused column write
    check_counters_in_traffic();
    u_registers.write(12'(column_address), u_registers.written[column_address] ^ 32'h0000_0008);
    u_registers.read_expect(12'(column_address), u_registers.written[column_address], '1,
                            "column after a refused write");
    u_registers.read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after a refused column write");
    u_registers.write(ADDR_ERROR, 32'h1);

    // Lane address past every column: no register, so no refusal
    u_registers.write(ADDR_COLUMN + 12'h03F, 32'h0000_0155);
    u_registers.read_expect(ADDR_COLUMN + 12'h03F, 32'h0, '1, "lane address past the columns");
    u_registers.read_expect(ADDR_ERROR, 32'h0, 32'h1, "ERROR after a write past the columns");

    // Disable in a record, then the stream again
    disable_in_record(case_records / 2, schema_address);
    u_records.gap_percent = 25;

    // Flush while pages drain, the last record still open
    flush_in_last_record();
    u_records.stop_beat = u_records.vectors.beat_count;
    counters_until(case_beats);
    u_pages.hold_low = 1;
    wait_flush_done();

    // Refused after enable is cleared but before idle; pages held back keep idle low
    if (u_pages.pages_outstanding() == 0) begin
      fail("random_2 leaves no page to hold back for the refused write after disable");
    end
    u_registers.write(ADDR_CONTROL, 32'h2);
    u_registers.write(12'(column_address), u_registers.written[column_address] ^ 32'h0000_0001);
    u_registers.read_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS with pages held back");
    u_registers.read_expect(ADDR_ERROR, 32'h1, 32'h1, "ERROR after a write before idle");
    u_registers.read_expect(12'(column_address), u_registers.written[column_address], '1,
                            "column after a write before idle");
    u_registers.write(ADDR_ERROR, 32'h1);
    u_pages.hold_low = 0;
    finish_case(name, 0);
  endtask

  // Sustained rate in entries per clk cycle. Records stream from the first one with the input never
  // starved and RECORDS_COMMITTED read back to back until the last record commits, so the record
  // buffer holds a backlog all through the window. The window runs from the commit of record
  // WINDOW_SKIP to the commit of the record WINDOW_SKIP before the last.
  //
  // A read is timed by the falling reg_clk edge that raises its request. The core samples the counter
  // a fixed number of clk edges later, give or take one, while the read's own length moves by a
  // reg_clk cycle with the phase of the two clocks. A read that finds record k not yet committed
  // places k's commit after it, and one that finds it committed places it before. Records also commit
  // no faster than their entries leave the top's emit stage, one a cycle, give or take the two cycles
  // of write merging. So a read that finds record j not yet committed places the commit of a later
  // record k at least entries(j + 1 .. k) - 2 cycles after it, and likewise backwards. Each end takes
  // the tightest bound of all reads, which at one entry per cycle lies within a few cycles of the
  // commit. A shape that stops before its window ends gives 0.000, so that the run's figure cannot
  // leave it out.
  localparam int MERGE_CYCLES = 2;

  // Bounds of the commit of record k, from every read: its count, its request cycle
  function automatic void commit_bounds(int k, int counts [$], longint requests [$], longint ahead [$],
                                        output real earliest, output real latest);
    longint gap;
    real bound;

    earliest = -1.0e30;
    latest = 1.0e30;
    foreach (counts[i]) begin
      if (counts[i] <= k) begin
        gap = ahead[k + 1] - ahead[counts[i] + 1] - MERGE_CYCLES;
        bound = real'(requests[i] + (gap > 0 ? gap : 0));
        if (bound > earliest) begin
          earliest = bound;
        end
      end else begin
        gap = ahead[counts[i]] - ahead[k + 1] - MERGE_CYCLES;
        bound = real'(requests[i] - (gap > 0 ? gap : 0));
        if (bound < latest) begin
          latest = bound;
        end
      end
    end
    earliest -= 1.0;
    latest += 1.0;
  endfunction

  task automatic measure_rate(string name, real minimum_rate, output real figure);
    int first;
    int last;
    longint entries;
    logic [31:0] committed;
    bit acknowledged;
    longint read_start;
    int counts [$];
    longint requests [$];
    longint ahead [$];
    real start_earliest;
    real start_latest;
    real end_earliest;
    real end_latest;
    real window;
    real uncertainty;
    real rate;
    real rate_error;

    figure = 0.0;
    power_up();
    check_id();
    load_case(name);
    u_registers.configure(name);
    first = WINDOW_SKIP;
    last = case_records - 1 - WINDOW_SKIP;
    if (last <= first) begin
      fail($sformatf("%s: %0d records are too few for the steady-state window", name, case_records));
      return;
    end

    // Commit counter polled from the first record to the last. The first read only starts the chain,
    // and the records start as it ends: a request that follows a finished one waits a reg_clk cycle
    // longer for the acknowledge to clear, so only those that follow another are timed alike.
    u_pages.ready_percent = 100;
    u_registers.access(1'b0, ADDR_RECORDS_COMMITTED, 32'h0, committed, acknowledged);
    u_records.start(0);
    forever begin
      read_start = u_records.cycle;
      u_registers.access(1'b0, ADDR_RECORDS_COMMITTED, 32'h0, committed, acknowledged, 1);
      if (counts.size() == 0 && committed > first) begin
        fail($sformatf("%s: record %0d committed before the first read", name, first));
        return;
      end
      counts.push_back(int'(committed));
      requests.push_back(read_start);
      if (committed >= case_records) begin
        break;
      end
      if (u_records.cycle - u_records.last_take_cycle > longint'(STALL_CYCLES)) begin
        fail($sformatf("%s: %0d records committed, stalled", name, committed));
        return;
      end
    end

    // Entries ahead of each record
    ahead.push_back(0);
    for (int r = 0; r < case_records; r++) begin
      ahead.push_back(ahead[r] + longint'(u_records.vectors.record_entries[r]));
    end

    // Rate and figure
    commit_bounds(first, counts, requests, ahead, start_earliest, start_latest);
    commit_bounds(last, counts, requests, ahead, end_earliest, end_latest);
    entries = ahead[last + 1] - ahead[first + 1];
    window = (end_earliest + end_latest - start_earliest - start_latest) / 2.0;
    uncertainty = (end_latest - end_earliest + start_latest - start_earliest) / 2.0;
    rate = real'(entries) / window;
    rate_error = real'(entries) / (window - uncertainty) - rate;
    $display("%s: %0d entries of records %0d to %0d in %0.1f cycles +/- %0.1f, %0.5f +/- %0.5f entries per cycle",
             name, entries, first + 1, last, window, uncertainty, rate, rate_error);

    // A rate that rounds to 1.000 while its lower bound is under 0.999 is shown as 0.999
    figure = $floor(rate * 1000.0 + 0.5) / 1000.0;
    if (rate - rate_error < 0.999 && figure > 0.999) begin
      figure = 0.999;
    end

    // Every shape but the two listed ones must keep one entry per cycle, and those must stay above
    // their floors
    if (rate + rate_error < minimum_rate) begin
      fail($sformatf("%s: %0.5f entries per cycle, under %0.3f", name, rate + rate_error, minimum_rate));
    end
    wait_traffic_done();
    finish_case(name);
  endtask

  // Nulls that visit three or more columns of a lane in turn cost a level write each and a read for
  // every closed level word. A level word holds at least 6 entries (10 bits of levels), which gives a
  // floor of 6 / 7 for the null shapes but the one below. Above that floor the top's goal judges the
  // figure.
  localparam real NULL_RATE_FLOOR = 6.0 / 7.0;

  // Empty group instances that give three columns of lane 0 a null each, in turn and with a new pair
  // of 10-bit levels every time, close a page of a column every 60 entries. Of three to six columns
  // and every level width this is the slowest such stream, taken at 0.825 entries per cycle, under
  // the floor above, so it is held just under that figure.
  localparam real LEVEL_NULL_RATE_FLOOR = 0.824;

  // Two 1-bit columns that rewrite their partial words in one value SRAM beside a 64-bit column keep
  // that SRAM busy in nearly every cycle. The stream may fall short of one entry per cycle, but not by
  // 1%.
  localparam real NARROW_RATE_FLOOR = 0.99;

  // One line for each shape, and the lowest rate of the run as its figure
  task automatic test_sustained(string name, real minimum_rate);
    real figure;

    measure_rate(name, minimum_rate, figure);
    $display("RATE %s %0.3f", name, figure);
    if (run_rate < 0.0 || figure < run_rate) begin
      run_rate = figure;
    end
  endtask

  // Unwaited records one at a time, each committed within the gap after it. Flat one-beat records
  // come first, the last of them against a COMMIT_LATENCY clear, then single tokens that open and
  // close 15 groups (DR-4, DR-7), the last of them in a dense stream with a flush pending, then
  // records of the full schema, then records read without a clear after one of higher latency.
  task automatic test_latency();
    string names [2];
    logic [31:0] latency;
    logic [31:0] largest;
    logic [31:0] case_largest;
    int timed_records;

    names = '{"single_beat", "deep_closes"};
    power_up();
    check_id();
    largest = 0;
    foreach (names[i]) begin
      if (i > 0) begin
        core_reset_between_cases();
      end
      load_case(names[i]);
      u_registers.configure(names[i]);
      u_pages.ready_percent = 100;
      case_largest = 0;
      timed_records = names[i] == "single_beat" ? case_records - CLEAR_SWEEP : case_records - FLUSH_STREAM;
      for (int r = 0; r < timed_records; r++) begin
        u_records.start_records(r, r + 1);
        wait_beats(u_records.vectors.record_first_beat[r + 1]);
        wait_clk(LATENCY_GAP_CYCLES);
        u_registers.read_expect(ADDR_RECORDS_COMMITTED, r + 1, '1,
                                $sformatf("%s: RECORDS_COMMITTED %0d cycles after record %0d", names[i],
                                          LATENCY_GAP_CYCLES, r));
        u_registers.read(ADDR_COMMIT_LATENCY, latency);
        u_registers.write(ADDR_COMMIT_LATENCY, 32'h0);
        if (latency < 1 || latency > LATENCY_LIMIT) begin
          fail($sformatf("%s record %0d: COMMIT_LATENCY %0d outside 1 to %0d", names[i], r, latency,
                         LATENCY_LIMIT));
        end
        if (latency > case_largest) begin
          case_largest = latency;
        end
      end
      if (names[i] == "single_beat") begin
        clear_against_commit(names[i], timed_records);
      end else begin
        flush_behind_stream(names[i], timed_records);
      end
      $display("%s: COMMIT_LATENCY at most %0d", names[i], case_largest);
      if (case_largest > largest) begin
        largest = case_largest;
      end
      finish_case(names[i]);
    end
    $display("FIGURE entry_latency %0d", largest);

    core_reset_between_cases();
    latency_in_groups("full_schema");
    core_reset_between_cases();
    latency_held("held_latency");
  endtask

  // A flush written while one-token records are taken every FLUSH_PITCH cycles. An entry reaches the
  // top's emit stage six edges after its beat, so each beat is taken while the record before it is
  // still on the emit path, and the input is never between records with the path empty. The flush
  // must wait for the end of the stream, and the pages come out as if it had been written after the
  // last record.
  localparam int FLUSH_STREAM = 20;
  localparam int FLUSH_AFTER = 3;
  localparam int FLUSH_PITCH = 7;

  task automatic flush_behind_stream(string name, int first);
    longint spacing;

    u_records.start_records(first, case_records, FLUSH_PITCH);
    wait_beats(u_records.vectors.record_first_beat[first + FLUSH_AFTER]);
    u_registers.write(ADDR_CONTROL, 32'h3);
    if (u_records.beats_taken >= case_beats) begin
      fail($sformatf("%s: the stream ended before the flush was written", name));
    end
    wait_beats(case_beats);
    for (int r = first + 1; r < case_records; r++) begin
      spacing = u_records.record_last_cycle[r] - u_records.record_last_cycle[r - 1];
      if (spacing != longint'(FLUSH_PITCH)) begin
        fail($sformatf("%s record %0d: taken %0d cycles after the one before, %0d offered", name, r,
                       spacing, FLUSH_PITCH));
      end
    end
    wait_flush_done();
  endtask

  // A COMMIT_LATENCY clear against a commit. The clear is requested CLEAR_DELAY reg_clk periods after
  // a reference edge, and each record starts one clk cycle later after that edge than the one before,
  // so the clear reaches the core after the record's commit at first, then in the same cycle, then
  // ahead of it. The register reads 0 while the clear comes later and the record's latency once it
  // comes earlier, and the sweep must see both. Where the two meet the specification gives no
  // order, so either reading passes there.
  localparam int CLEAR_SWEEP = 40;
  localparam int CLEAR_DELAY = 3;

  task automatic clear_against_commit(string name, int first);
    int record;
    logic [31:0] latency;
    int first_kept;

    first_kept = -1;
    for (int offset = 0; offset < CLEAR_SWEEP; offset++) begin
      record = first + offset;
      @(negedge reg_clk);
      fork
        begin
          repeat (CLEAR_DELAY) @(negedge reg_clk);
          u_registers.write(ADDR_COMMIT_LATENCY, 32'h0, 1);
        end
        begin
          wait_clk(offset);
          u_records.start_records(record, record + 1);
        end
      join
      wait_beats(u_records.vectors.record_first_beat[record + 1]);
      wait_clk(LATENCY_GAP_CYCLES);
      u_registers.read_expect(ADDR_RECORDS_COMMITTED, record + 1, '1,
                              $sformatf("%s: RECORDS_COMMITTED after record %0d", name, record));
      u_registers.read(ADDR_COMMIT_LATENCY, latency);
      if (latency == 0 && first_kept >= 0) begin
        fail($sformatf("%s record %0d: COMMIT_LATENCY 0, though an earlier clear kept record %0d's latency",
                       name, record, first_kept));
      end else if (latency > LATENCY_LIMIT) begin
        fail($sformatf("%s record %0d: COMMIT_LATENCY %0d after a clear, over %0d", name, record, latency,
                       LATENCY_LIMIT));
      end else if (latency != 0 && first_kept < 0) begin
        first_kept = record;
      end
    end
    if (first_kept <= first) begin
      fail($sformatf("%s: the clear never came after the commit, or always did", name));
    end else begin
      $display("%s: COMMIT_LATENCY kept from sweep step %0d of %0d", name, first_kept - first, CLEAR_SWEEP);
    end
  endtask

  // Records one at a time, then in pairs, then the last ones in fours, so that up to four records
  // wait for their commits at once. The walker emits at most one entry a cycle from the first beat
  // on, so COMMIT_LATENCY can be no lower than the entries left to emit when the last beat was taken.
  // Each entry behind the first adds at most one cycle to the limit.
  task automatic latency_in_groups(string name);
    int pairs_from;
    int fours_from;
    int count;
    int entries;
    int lowest;
    int highest;
    logic [31:0] latency;

    load_case(name);
    u_registers.configure(name);
    u_pages.ready_percent = 100;
    fours_from = case_records - 4 * LATENCY_FOURS;
    pairs_from = fours_from - 2 * LATENCY_PAIRS;
    if (pairs_from < 1) begin
      fail($sformatf("%s: %0d records are too few for %0d pairs and %0d fours", name, case_records,
                     LATENCY_PAIRS, LATENCY_FOURS));
      return;
    end

    for (int r = 0; r < case_records; r += count) begin
      count = r < pairs_from ? 1 : r < fours_from ? 2 : 4;
      entries = 0;
      for (int i = r; i < r + count; i++) begin
        entries += u_records.vectors.record_entries[i];
      end
      u_records.start_records(r, r + count);
      wait_beats(u_records.vectors.record_first_beat[r + count]);
      wait_clk(LATENCY_GAP_CYCLES + entries);
      u_registers.read_expect(ADDR_RECORDS_COMMITTED, r + count, '1,
                              $sformatf("%s: RECORDS_COMMITTED after records %0d to %0d", name, r,
                                        r + count - 1));
      u_registers.read(ADDR_COMMIT_LATENCY, latency);
      u_registers.write(ADDR_COMMIT_LATENCY, 32'h0);

      lowest = entries - int'(u_records.record_last_cycle[r + count - 1] - u_records.record_first_cycle[r]);
      lowest = lowest < 1 ? 1 : lowest;
      highest = LATENCY_LIMIT + entries - 1;
      if (latency < lowest || latency > highest) begin
        fail($sformatf("%s records %0d to %0d: COMMIT_LATENCY %0d outside %0d to %0d", name, r,
                       r + count - 1, latency, lowest, highest));
      end
    end
    finish_case(name);
  endtask

  // COMMIT_LATENCY keeps the largest latency until a clear. Each group of the case is a leader, a
  // one-beat record whose entries the walker emits after its beat, then followers with fewer entries,
  // one at a time. A follower's latency is at most its bound under latency_in_groups, which lies
  // under the leader's lowest latency, so the register must read what it read after the leader until
  // the clear. The last follower comes after the clear, and its own latency is read.
  localparam int HELD_GROUP = 4;

  task automatic latency_held(string name);
    int entries;
    int leader_lowest;
    int follower_highest;
    logic [31:0] held;
    logic [31:0] latency;

    load_case(name);
    u_registers.configure(name);
    u_pages.ready_percent = 100;
    if (case_records == 0 || case_records % HELD_GROUP != 0) begin
      fail($sformatf("%s: %0d records are not groups of %0d", name, case_records, HELD_GROUP));
      return;
    end

    for (int r = 0; r < case_records; r++) begin
      entries = u_records.vectors.record_entries[r];
      u_records.start_records(r, r + 1);
      wait_beats(u_records.vectors.record_first_beat[r + 1]);
      wait_clk(LATENCY_GAP_CYCLES + entries);
      u_registers.read_expect(ADDR_RECORDS_COMMITTED, r + 1, '1,
                              $sformatf("%s: RECORDS_COMMITTED after record %0d", name, r));
      u_registers.read(ADDR_COMMIT_LATENCY, latency);

      if (r % HELD_GROUP == 0) begin
        // The leader, after a reset or a clear
        leader_lowest = entries - int'(u_records.record_last_cycle[r] - u_records.record_first_cycle[r]);
        if (latency < leader_lowest || latency > LATENCY_LIMIT + entries - 1) begin
          fail($sformatf("%s record %0d: COMMIT_LATENCY %0d outside %0d to %0d", name, r, latency,
                         leader_lowest, LATENCY_LIMIT + entries - 1));
        end
        held = latency;
        continue;
      end

      follower_highest = LATENCY_LIMIT + entries - 1;
      if (follower_highest >= leader_lowest) begin
        fail($sformatf("%s record %0d: its bound %0d does not lie under the leader's lowest latency %0d",
                       name, r, follower_highest, leader_lowest));
      end
      if (r % HELD_GROUP < HELD_GROUP - 1) begin
        if (latency != held) begin
          fail($sformatf("%s record %0d: COMMIT_LATENCY %0d without a clear, after %0d for record %0d",
                         name, r, latency, held, r - r % HELD_GROUP));
        end
        if (r % HELD_GROUP == HELD_GROUP - 2) begin
          u_registers.write(ADDR_COMMIT_LATENCY, 32'h0);
        end
      end else begin
        if (latency < 1 || latency > follower_highest) begin
          fail($sformatf("%s record %0d: COMMIT_LATENCY %0d after a clear, outside 1 to %0d", name, r,
                         latency, follower_highest));
        end
        u_registers.write(ADDR_COMMIT_LATENCY, 32'h0);
        $display("%s records %0d to %0d: COMMIT_LATENCY held %0d, then %0d after the clear", name,
                 r - HELD_GROUP + 1, r, held, latency);
      end
    end
    finish_case(name);
  endtask

  // Reset at the minimum length; a beat and the configuration start the moment it ends
  task automatic restart_after_reset(string name, bit register, int gap_percent);
    assert_resets(1, register);
    #(RESET_MIN_NS);
    load_case(name);
    u_records.start(gap_percent);
    release_resets(1, register);
    u_records.offer_now();
    fork
      u_registers.configure(name, 1);
      silence_pages_after_reset();
    join
    wait_traffic_done();
    finish_case(name);
  endtask

  // Core reset alone in mid-traffic, then clean traffic from the first cycle after it (DR-9)
  task automatic test_core_reset();
    string name;
    int schema_address;
    logic [31:0] accepted;
    bit acknowledged;
    bit access_done;

    name = "random_1";
    power_up();
    check_id();
    load_case(name);
    u_registers.configure(name);
    schema_address = u_registers.written_address(int'(ADDR_SCHEMA), int'(ADDR_SCHEMA) + 63);
    start_traffic(20, 60);

    // Reset with a page on its way and an access waiting for the core
    wait_beats(case_beats / 2);
    while (!u_pages.page_in_progress() && !u_records.done()) begin
      @(negedge clk);
    end
    if (!u_pages.page_in_progress()) begin
      fail("random_1 gives no page in progress for the core reset");
    end
    assert_resets(1, 0);
    access_done = 0;
    fork
      begin
        u_registers.access(1'b0, ADDR_RECORDS_ACCEPTED, 32'h0, accepted, acknowledged);
        access_done = 1;
      end
      begin
        silence_pages_after_reset();
        #(5.0 * RESET_MIN_NS);
        if (access_done) begin
          fail("register access completed in core reset");
        end
        wait_quiet();
        release_resets(1, 0);
      end
    join
    if (accepted !== 32'h0) begin
      fail($sformatf("access from core reset read RECORDS_ACCEPTED %h", accepted));
    end

    // Everything cleared
    u_registers.read_expect(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after core reset");
    u_registers.read_expect(ADDR_STATUS, 32'h1, 32'h7, "STATUS after core reset");
    u_registers.read_expect(ADDR_PAGES_SENT, 32'h0, '1, "PAGES_SENT after core reset");
    u_registers.read_expect(ADDR_RECORDS_COMMITTED, 32'h0, '1, "RECORDS_COMMITTED after core reset");
    u_registers.read_expect(ADDR_COMMIT_LATENCY, 32'h0, '1, "COMMIT_LATENCY after core reset");
    u_registers.read_expect(12'(schema_address), 32'h0, '1, "schema node after core reset");
    u_registers.read_expect(ADDR_COLUMN, 32'h0, '1, "column after core reset");
    wait_clk(200);

    // Again in mid-traffic, at the minimum length
    load_case(name);
    u_registers.configure(name);
    start_traffic(20, 60);
    wait_beats(case_beats / 3);
    restart_after_reset(name, 0, 20);

    resets_in_test_mode();
  endtask

  // With test_mode high and scan_en low the reset synchronizers are bypassed, so a core reset holds
  // rec_tready low from its first clk edge and keeps reg_ack from rising at its first reg_clk edge,
  // and a register reset drops reg_ack at its first reg_clk edge. Through the synchronizers all of
  // them take two edges more.
  localparam int READY_WAIT_CYCLES = 40;

  task automatic resets_in_test_mode();
    real start_ns;
    int waited;
    logic [31:0] data;
    bit acknowledged;

    wait_quiet();
    test_mode = 1'b1;
    u_registers.write(ADDR_CONTROL, 32'h1);
    waited = 0;
    while (rec_tready !== 1'b1 && waited < READY_WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (rec_tready !== 1'b1) begin
      fail("rec_tready low in test mode with enable set and the block idle");
    end

    // Core reset
    assert_resets(1, 0);
    start_ns = $realtime;
    @(posedge clk);
    @(negedge clk);
    if (rec_tready !== 1'b0) begin
      fail("rec_tready high after the first clk edge of a core reset in test mode");
    end
    #(RESET_MIN_NS - ($realtime - start_ns));
    release_resets(1, 0);
    silence_pages_after_reset();

    // Register reset with a read acknowledged and its request held
    u_registers.request(1'b0, ADDR_ID, 32'h0);
    u_registers.wait_ack(data, acknowledged);
    if (!acknowledged) begin
      fail("no reg_ack in test mode");
    end
    wait_quiet();
    start_ns = $realtime;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high after the first reg_clk edge of a register reset in test mode");
    end
    #(RESET_MIN_NS - ($realtime - start_ns));
    reg_rst_n = 1'b1;
    u_registers.wait_ack(data, acknowledged);
    if (acknowledged) begin
      u_registers.finish_request();
    end
    if (data !== ID_VALUE) begin
      fail($sformatf("request held through a register reset in test mode read %h", data));
    end

    // Core reset at every reg_clk cycle of a transfer, its reg_clk copy bypassed as well
    u_registers.core_reset_bypass = 1;
    for (int offset = 0; offset <= u_registers.transfer_cycles + 1; offset++) begin
      reset_in_transfer(1, 0, offset);
    end
    u_registers.core_reset_bypass = 0;

    wait_quiet();
    test_mode = 1'b0;
    u_registers.read_expect(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after a core reset in test mode");
    u_registers.read_expect(ADDR_STATUS, 32'h1, 32'h7, "STATUS after resets in test mode");
  endtask

  // Register reset alone in mid-access while the stream runs (DR-9)
  task automatic test_register_reset();
    string name;
    logic [31:0] data;
    bit acknowledged;

    name = "random_1";
    power_up();
    check_id();
    load_case(name);
    u_registers.configure(name);
    start_traffic(20, 70);
    wait_beats(case_beats / 4);

    // Request held through the reset is taken after it
    u_registers.request(1'b0, ADDR_ID, 32'h0);
    repeat (3) @(posedge reg_clk);
    wait_quiet();
    reg_rst_n = 1'b0;
    #(RESET_MIN_NS);
    reg_rst_n = 1'b1;
    u_registers.wait_ack(data, acknowledged);
    if (acknowledged) begin
      u_registers.finish_request();
    end
    if (data !== ID_VALUE) begin
      fail($sformatf("request held through register reset read %h", data));
    end
    check_counters_in_traffic();

    // Request dropped by the reset, a new one in the first cycle after it
    fork
      u_registers.access(1'b0, ADDR_RECORDS_ACCEPTED, 32'h0, data, acknowledged);
      begin
        repeat (5) @(posedge reg_clk);
        assert_resets(0, 1);
        #(RESET_MIN_NS);
        release_resets(0, 1);
      end
    join
    u_registers.access(1'b0, ADDR_ID, 32'h0, data, acknowledged, 1);
    if (data !== ID_VALUE) begin
      fail($sformatf("access in the first cycle after register reset read %h", data));
    end
    check_counters_in_traffic();
    u_registers.read_expect(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after register reset");

    wait_traffic_done();
    finish_case(name);
  endtask

  // One reset during a register transfer: core alone, register alone or both
  task automatic reset_in_transfer(bit core, bit register, int offset, int clk_cycles = 0);
    logic [31:0] data;
    logic [31:0] pattern;
    bit acknowledged;

    pattern = 32'h0000_0102 + 32'(offset);
    u_registers.write(ADDR_SCHEMA + 12'd5, pattern);
    fork
      begin
        u_registers.access(1'b0, ADDR_ID, 32'h0, data, acknowledged);
        if (acknowledged && data !== ID_VALUE) begin
          fail($sformatf("ID read across a reset at offset %0d read %h", offset, data));
        end
        if (!acknowledged && !register) begin
          fail($sformatf("access across a core reset at offset %0d not completed", offset));
        end
      end
      begin
        @(posedge reg_clk);
        repeat (offset) @(posedge reg_clk);
        repeat (clk_cycles) @(posedge clk);
        assert_resets(core, register);
        #(RESET_MIN_NS);
        release_resets(core, register);
        if (core) begin
          u_records.offer_now();
        end
        if (register) begin
          u_registers.access(1'b0, ADDR_ID, 32'h0, data, acknowledged, 1);
          if (data !== ID_VALUE) begin
            fail($sformatf("access in the first cycle after reset at offset %0d read %h", offset, data));
          end
        end
        if (core) begin
          silence_pages_after_reset();
        end
      end
    join
    u_registers.read_expect(ADDR_SCHEMA + 12'd5, core ? 32'h0 : pattern, '1,
                            $sformatf("schema node after reset at offset %0d", offset));
  endtask

  // Both resets from a random start, and each reset in every cycle of a register transfer (DR-9)
  task automatic test_both_resets();
    string name;
    int transfer;

    name = "nested_repeats";
    power_up();
    check_id();
    transfer = u_registers.transfer_cycles;
    $display("register transfer: %0d reg_clk cycles", transfer);
    load_case(name);
    u_records.refuse_from = 0;
    u_records.start(0);
    extend_deadline(20000.0 * (transfer + 2));

    // A beat waits behind enable the whole time
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset <= transfer + 1; offset++) begin
        reset_in_transfer(mode != 1, mode != 0, offset);
      end
    end

    // Core reset at every clk cycle of a transfer, so that one lands between the core's answer and
    // the reg_clk edge that would take it
    for (int cycles = 0; cycles < (transfer + 1) * CLK_PER_REG_CLK; cycles++) begin
      reset_in_transfer(1, 0, 0, cycles);
    end
    u_registers.read_expect(ADDR_RECORDS_ACCEPTED, 32'h0, '1, "RECORDS_ACCEPTED with enable low");

    restart_after_reset(name, 1, 10);
  endtask

  // Configuration written across a core reset of an idle block. The access is the first one after
  // rst_n falls: raised at the falling reg_clk edge after rising edge WHEN_EDGE of the reset, or at
  // the first falling edge after rst_n rises (WHEN_EDGE 0). It waits for the core and then finds it
  // idle, so a write must be carried out and a STATUS read must show idle alone.
  localparam logic [11:0] RESET_COLUMN_ADDRESS = ADDR_COLUMN + 12'h101;
  localparam logic [31:0] RESET_COLUMN_DATA = 32'h0000_018D;
  localparam logic [11:0] RESET_SCHEMA_ADDRESS = ADDR_SCHEMA + 12'd5;
  localparam logic [31:0] RESET_SCHEMA_DATA = 32'h0514_2213;

  task automatic access_across_reset(bit write, logic [11:0] address, logic [31:0] data, int when_edge);
    logic [31:0] read_data;
    bit acknowledged;
    string label;

    label = write ? $sformatf("write %h", address) : $sformatf("read %h", address);
    if (when_edge == 0) begin
      label = {label, " at the first reg_clk edge after core reset"};
    end else begin
      label = {label, $sformatf(" from reg_clk edge %0d of core reset", when_edge)};
    end
    assert_resets(1, 0);
    if (when_edge == 0) begin
      #(RESET_MIN_NS);
      @(posedge reg_clk);
      @(negedge clk);
      release_resets(1, 0);
      u_registers.access(write, address, data, read_data, acknowledged);
    end else begin
      fork
        begin
          repeat (when_edge) @(posedge reg_clk);
          u_registers.access(write, address, data, read_data, acknowledged);
        end
        begin
          #(RESET_MIN_NS);
          release_resets(1, 0);
        end
      join
    end
    silence_pages_after_reset();
    if (!acknowledged) begin
      fail($sformatf("%s: not acknowledged", label));
    end

    if (write) begin
      u_registers.read_expect(ADDR_ERROR, 32'h0, 32'h1, {"ERROR after a ", label});
      u_registers.read_expect(address, data, '1, {"register after a ", label});
      u_registers.write(ADDR_ERROR, 32'h1);
    end else if ((read_data & 32'h7) !== 32'h1) begin
      fail($sformatf("STATUS %h after a %s, expected idle alone", read_data, label));
    end
  endtask

  task automatic test_reset_writes(string name);
    int edges [4];

    edges = '{3, 4, 5, 0};
    power_up();
    check_id();
    load_case(name);
    u_registers.configure(name);
    start_traffic(0, 100);
    wait_traffic_done();
    finish_case(name);

    foreach (edges[i]) begin
      access_across_reset(1'b0, ADDR_STATUS, 32'h0, edges[i]);
      access_across_reset(1'b1, RESET_COLUMN_ADDRESS, RESET_COLUMN_DATA, edges[i]);
      access_across_reset(1'b1, RESET_SCHEMA_ADDRESS, RESET_SCHEMA_DATA, edges[i]);
    end
  endtask

  // Flat cases that the testbench builds itself, each after a core reset, all on lane 0. While the
  // output is held for HOLD_CYCLES, the lane backs up until its hold rules stop its input.
  localparam int HOLD_CYCLES = 600;

  task automatic run_flat(string name, FlatCase flat, int records, int hold_from, bit flush_held,
                          int ready_percent = 100, int holds = 1);
    int pages;
    logic [11:0] addresses [$];
    logic [31:0] data [$];

    core_reset_between_cases();
    flat.build(records, seed, u_records.vectors, u_pages.reference);
    u_records.rewind(seed);
    u_pages.arm(name, seed);
    case_records = records;
    case_beats = u_records.vectors.beat_count;
    case_entries = u_records.vectors.entry_count;
    case_pages = u_pages.reference.page_count;
    $display("case %s: %0d records, %0d beats, %0d entries, %0d pages", name, case_records, case_beats,
             case_entries, case_pages);
    extend_deadline(40000.0 + clk_period_ns * (40.0 * case_entries + 8.0 * case_beats + 4.0 * HOLD_CYCLES)
                    + 100.0 * case_pages * clk_period_ns);

    flat.registers(addresses, data);
    foreach (addresses[i]) begin
      u_registers.write(addresses[i], data[i]);
    end
    foreach (addresses[i]) begin
      u_registers.read_expect(addresses[i], data[i], '1, {name, ": configuration"});
    end
    u_registers.write(ADDR_CONTROL, 32'h1);
    start_traffic(0, ready_percent);

    // Each hold after the first starts again as soon as one more page is out
    if (hold_from >= 0) begin
      while (u_records.records_taken < hold_from) begin
        @(posedge clk);
      end
      for (int h = 0; h < holds; h++) begin
        if (h > 0) begin
          pages = u_pages.pages_received;
          u_pages.hold_low = 0;
          while (u_pages.pages_received == pages) begin
            @(posedge clk);
          end
        end
        u_pages.hold_low = 1;
        wait_clk(HOLD_CYCLES);
      end
    end

    // A flush written with the output still held
    if (flush_held) begin
      if (!u_records.done()) begin
        fail($sformatf("%s: input stopped after %0d of %0d records with the output held", name,
                       u_records.records_taken, case_records));
      end
      u_registers.write(ADDR_CONTROL, 32'h0);
      u_registers.write(ADDR_CONTROL, 32'h2);
      wait_clk(HOLD_CYCLES);
      u_registers.read_expect(ADDR_STATUS, 32'h0, 32'h1, {name, ": STATUS with the output held"});
      u_pages.hold_low = 0;
      finish_case(name, 0);
    end else begin
      u_pages.hold_low = 0;
      wait_traffic_done();
      finish_case(name, 1, 1);
    end
  endtask

  task automatic test_flat_pages();
    FlatCase flat;

    // 1500 one-bit entries in one page, so the header's entry count needs bit 10
    flat = new;
    flat.add_leaf(0, 0, 3'd0, 0, 0);
    run_flat("long_column", flat, 1500, -1, 0);

    // Column 0 closes a 32-bit page in the record where column 5 closes its 64-bit page, with the
    // output held from record 60. Column 5 must not close its next page while the reader is still in
    // column 0's page, because its following page would start in a bank that is not yet read.
    flat = new;
    flat.add_leaf(0, 0, 3'd3, 0, 0);
    flat.add_leaf(0, 5, 3'd4, 0, 0);
    run_flat("held_behind_column", flat, 140, 60, 0);

    // 8-bit values with 4 bits of levels close a page every 160 entries. Held from the start, the
    // third page refills the first page's bank behind the reader and must not close there. The
    // output is let go for one page and held again, so that the fourth page refills the second one's
    // bank, and the fifth may only start once the third page has been sent.
    flat = new;
    flat.add_leaf(0, 2, 3'd1, 2, 2);
    run_flat("held_refill", flat, 700, 0, 0, 100, 2);

    // The flush finds the third page open in a bank that the reader has not left, and waits
    flat = new;
    flat.add_leaf(0, 2, 3'd1, 2, 2);
    run_flat("held_flush", flat, 420, 0, 1);

    // Two 8-bit columns of one parity keep one value SRAM busy beside a 64-bit column, so the two
    // value readers fall apart while the 64-bit column refills banks behind them
    flat = new;
    flat.add_leaf(0, 1, 3'd1, 0, 0);
    flat.add_leaf(0, 3, 3'd1, 0, 0);
    flat.add_leaf(0, 5, 3'd4, 0, 0);
    run_flat("busy_side", flat, 252, -1, 0, 60);
  endtask

  initial begin
    $assertoff;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.176;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "flat";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("cases=%s", case_folder));
    deadline_ns = 100000.0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      // DR-8 flat records at full rate, then pages of many records, then the testbench's own flat
      // cases with the page output held
      "flat": begin
        test_cases("flat", "long_pages", 0, 100);
        test_flat_pages();
      end
      // DR-10 fifteen optional and fifteen repeated levels, then DR-1 empty instances, all-absent
      // records and end steps
      "deep_empty": begin
        test_cases("deep_optional", "deep_repeated", 20, 70);
        test_cases("empty_instances", "end_step", 20, 70);
      end
      // DR-2 nested repetition, then groups left open for the end step
      "nested": test_cases("nested_repeats", "open_groups", 10, 50);
      // DR-2 and DR-3 random schemas under back-pressure
      "random_1": test_cases("random_1", "", 30, 50);
      // DR-6, DR-7 and R2-4 register traffic, disable and flush in the stream
      "random_2": test_random2();
      // DR-3, DR-4 and DR-5 sustained throughput. Each listed shape is followed by its records under
      // the host's mapping rule, which must keep one entry per cycle.
      "workload": test_sustained("workload", 0.999);
      "wide_list": test_sustained("wide_list", 0.999);
      "wide_columns": begin
        test_sustained("wide_columns", 0.999);
        test_sustained("narrow_columns", NARROW_RATE_FLOOR);
        test_sustained("narrow_columns_spread", 0.999);
      end
      "null_pairs": test_sustained("null_pairs", 0.999);
      "null_columns": begin
        test_sustained("null_columns", NULL_RATE_FLOOR);
        test_sustained("null_columns_spread", 0.999);
        test_sustained("lane_bursts", 0.999);
        test_sustained("null_levels", LEVEL_NULL_RATE_FLOOR);
      end
      "null_levels": test_sustained("null_levels", LEVEL_NULL_RATE_FLOOR);
      // One rate case of any folder, for example of the random-schema regression: +case=NAME, and
      // +floor=F for its lowest rate where the drain bound allows less than one entry per cycle
      "rate_case": begin
        void'($value$plusargs("floor=%f", rate_case_floor));
        if ($value$plusargs("case=%s", rate_case_name)) begin
          test_sustained(rate_case_name, rate_case_floor);
        end else begin
          fail("rate_case: no +case=NAME");
        end
      end
      // DR-4 and DR-7 commit latency
      "latency": test_latency();
      // DR-9 resets, the first from a random start state, and configuration written across a core
      // reset
      "resets": begin
        test_both_resets();
        test_core_reset();
        test_register_reset();
        test_reset_writes("end_step");
      end
      "reset_writes": test_reset_writes("end_step");
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (run_rate >= 0.0) begin
      $display("FIGURE leaves_per_cycle %0.3f", run_rate);
    end
    Report::finish_run();
  end

endmodule
