`timescale 1ns/1ps

// Page output monitor and scoreboard
module ncs_tb_page_monitor
  import ncs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         pg_tvalid,
  output logic         pg_tready,
  input  logic [255:0] pg_tdata,
  input  logic [31:0]  pg_tkeep,
  input  logic         pg_tlast,
  input  logic [5:0]   pg_tid
);

  typedef enum int {
    IGNORE,
    SILENT,
    ARMED
  } mode_t;

  PageVectors reference = new;

  // Reassembly
  int current_page [4];
  int current_offset [4];
  int pages_received = 0;
  int beats_received = 0;
  int lane_pages_received [4];

  mode_t mode = IGNORE;
  bit check_protocol = 0;
  string case_name = "";

  // Back-pressure
  int ready_percent = 100;
  bit hold_low = 0;
  int unsigned random_state = 1;

  // Previous cycle, for the stability rule
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [255:0] previous_data = '0;
  logic [31:0] previous_keep = '0;
  logic previous_last = 1'b0;
  logic [5:0] previous_id = '0;

  initial begin
    pg_tready <= 1'b0;
    for (int l = 0; l < 4; l++) begin
      current_page[l] = -1;
      current_offset[l] = 0;
      lane_pages_received[l] = 0;
    end
  end

  function automatic void load(string name, int unsigned seed);
    reference.load(name);
    arm(name, seed);
  endfunction

  // Compare from the first page on, also against pages that the testbench worked out itself
  function automatic void arm(string name, int unsigned seed);
    case_name = name;
    for (int l = 0; l < 4; l++) begin
      current_page[l] = -1;
      current_offset[l] = 0;
      lane_pages_received[l] = 0;
    end
    pages_received = 0;
    beats_received = 0;
    random_state = seed_state(seed, 2);
    mode = ARMED;
  endfunction

  // Around a core reset
  function automatic void ignore_traffic();
    mode = IGNORE;
    check_protocol = 0;
  endfunction

  function automatic void expect_silence();
    if (mode == IGNORE) begin
      mode = SILENT;
    end
    check_protocol = 1;
  endfunction

  // Pages expected but not yet complete
  function automatic int pages_outstanding();
    return reference.page_count - pages_received;
  endfunction

  function automatic bit page_in_progress();
    for (int l = 0; l < 4; l++) begin
      if (current_page[l] >= 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_complete();
    for (int l = 0; l < 4; l++) begin
      if (current_page[l] >= 0) begin
        fail($sformatf("%s: lane %0d page %0d is incomplete", case_name, l,
                       reference.page_in_lane[current_page[l]]));
      end
      if (reference.lane_queue[l].size() != 0) begin
        fail($sformatf("%s: lane %0d sent %0d of its %0d pages", case_name, l,
                       lane_pages_received[l], lane_pages_received[l] + reference.lane_queue[l].size()));
      end
    end
    if (pages_received != reference.page_count) begin
      fail($sformatf("%s: %0d pages received, %0d expected", case_name, pages_received, reference.page_count));
    end
  endfunction

  function automatic void take_beat();
    int lane;
    int column;
    int page;
    int remaining;
    int valid_words;
    bit last;
    logic [31:0] keep;
    logic [63:0] expected;
    logic [63:0] received;

    lane = int'(pg_tid[5:4]);
    column = int'(pg_tid[3:0]);
    if ($isunknown({pg_tdata, pg_tkeep, pg_tlast, pg_tid})) begin
      fail("page beat with unknown bits");
      return;
    end

    if (current_page[lane] < 0) begin
      if (reference.lane_queue[lane].size() == 0) begin
        fail($sformatf("%s: extra page beat on lane %0d column %0d", case_name, lane, column));
        return;
      end
      current_page[lane] = reference.lane_queue[lane].pop_front();
      current_offset[lane] = 0;
    end
    page = current_page[lane];

    if (column != reference.page_column[page]) begin
      fail($sformatf("%s: lane %0d page %0d on column %0d, expected column %0d",
                     case_name, lane, reference.page_in_lane[page], column, reference.page_column[page]));
    end

    remaining = reference.page_words[page] - current_offset[lane];
    valid_words = remaining < 4 ? remaining : 4;
    last = remaining <= 4;
    keep = valid_words == 4 ? '1 : (32'h1 << (8 * valid_words)) - 1;

    if (pg_tlast != last) begin
      fail($sformatf("%s: lane %0d page %0d word %0d: pg_tlast %0b, expected %0b",
                     case_name, lane, reference.page_in_lane[page], current_offset[lane], pg_tlast, last));
    end
    if (pg_tkeep != keep) begin
      fail($sformatf("%s: lane %0d page %0d word %0d: pg_tkeep %h, expected %h",
                     case_name, lane, reference.page_in_lane[page], current_offset[lane], pg_tkeep, keep));
    end

    for (int i = 0; i < 4; i++) begin
      received = pg_tdata[64 * i +: 64];
      if (i < valid_words) begin
        expected = reference.words[reference.page_first_word[page] + current_offset[lane] + i];
        if (received != expected) begin
          fail($sformatf("%s: lane %0d column %0d page %0d word %0d: %h, expected %h",
                         case_name, lane, reference.page_column[page], reference.page_in_lane[page],
                         current_offset[lane] + i, received, expected));
        end
      end else if (received != 0) begin
        fail($sformatf("%s: lane %0d page %0d: data above pg_tkeep", case_name, lane,
                       reference.page_in_lane[page]));
      end
    end

    beats_received++;
    current_offset[lane] += valid_words;
    if (last) begin
      current_page[lane] = -1;
      pages_received++;
      lane_pages_received[lane]++;
    end
  endfunction

  // Check, take and drive ready
  always @(posedge clk) begin
    if (check_protocol) begin
      if ($isunknown(pg_tvalid)) begin
        fail("pg_tvalid unknown");
      end
      if (previous_valid && !previous_ready) begin
        if (!pg_tvalid) begin
          fail("pg_tvalid fell before the beat was taken");
        end else if (pg_tdata != previous_data || pg_tkeep != previous_keep
                     || pg_tlast != previous_last || pg_tid != previous_id) begin
          fail("page beat changed before it was taken");
        end
      end
    end

    if (pg_tvalid && mode == SILENT) begin
      fail($sformatf("pg_tvalid on lane %0d with no traffic since the core reset", pg_tid[5:4]));
    end else if (pg_tvalid && pg_tready && mode == ARMED) begin
      take_beat();
    end

    previous_valid = check_protocol && pg_tvalid;
    previous_ready = pg_tready;
    previous_data = pg_tdata;
    previous_keep = pg_tkeep;
    previous_last = pg_tlast;
    previous_id = pg_tid;

    if (hold_low) begin
      pg_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      pg_tready <= 1'b1;
    end else begin
      pg_tready <= next_random(random_state) % 100 < ready_percent;
    end
  end

endmodule
