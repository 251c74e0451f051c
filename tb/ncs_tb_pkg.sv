`timescale 1ns/1ps

// Shared testbench constants and helpers
package ncs_tb_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_ERROR = 12'h003;
  localparam logic [11:0] ADDR_RECORDS_ACCEPTED = 12'h004;
  localparam logic [11:0] ADDR_RECORDS_COMMITTED = 12'h005;
  localparam logic [11:0] ADDR_PAGES_SENT = 12'h006;
  localparam logic [11:0] ADDR_COMMIT_LATENCY = 12'h007;
  localparam logic [11:0] ADDR_SCHEMA = 12'h400;
  localparam logic [11:0] ADDR_WALKER_STATUS = 12'h440;
  localparam logic [11:0] ADDR_WALKER_ERROR = 12'h441;
  localparam logic [11:0] ADDR_COLUMN = 12'h800;
  localparam logic [11:0] ADDR_LANE_STATUS = 12'h840;
  localparam logic [11:0] ADDR_LANE_COMMITS = 12'h841;
  localparam logic [11:0] ADDR_UNUSED = 12'h00F;

  localparam logic [31:0] ID_VALUE = 32'h4E43_5301;

  // Vector file limits
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_RECORDS = 1 << 15;
  localparam int MAX_PAGE_LINES = 1 << 18;
  localparam int MAX_REG_LINES = 1 << 10;

  // Filler for vector arrays, so that a missing or short file is noticed
  localparam logic [3:0] FILL_NIBBLE = 4'hA;

  localparam int ERROR_LIMIT = 10;

  // Failures are counted in one place and end the run after ERROR_LIMIT
  class Report;
    static int error_count = 0;

    static function void fail(string message);
      error_count++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (error_count >= ERROR_LIMIT) begin
        $error("BENCH FAIL: %0d errors, stopping", error_count);
        $finish;
      end
    endfunction

    static function void finish_run();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $error("BENCH FAIL: %0d errors", error_count);
      end
      $finish;
    endfunction
  endclass

  function automatic void fail(string message);
    Report::fail(message);
  endfunction

  // xorshift32, so that every simulator draws the same sequence from a seed
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h1234_5678;
    if (state == 0) begin
      state = 32'h2545_F491;
    end
    return state;
  endfunction

  function automatic string case_path(string case_name, string file_name);
    return {"tests/cases/", case_name, "/", file_name};
  endfunction

  // Record input vectors: beats.mem and records.mem
  class RecordVectors;
    logic [256:0] beats [MAX_BEATS];
    logic [63:0] record_lines [MAX_RECORDS];
    int beat_record [MAX_BEATS];
    int record_first_beat [MAX_RECORDS + 1];
    int record_entries [MAX_RECORDS];
    int beat_count = 0;
    int record_count = 0;
    longint entry_count = 0;

    function void load(string case_name);
      int beat;
      int record_beats;

      for (int i = 0; i < MAX_BEATS; i++) begin
        beats[i] = {1'b0, {64{FILL_NIBBLE}}};
      end
      for (int i = 0; i < MAX_RECORDS; i++) begin
        record_lines[i] = {16{FILL_NIBBLE}};
      end
      $readmemh(case_path(case_name, "beats.mem"), beats);
      $readmemh(case_path(case_name, "records.mem"), record_lines);

      // Both files end with a line of all ones
      beat_count = -1;
      for (int i = 0; i < MAX_BEATS; i++) begin
        if (&beats[i]) begin
          beat_count = i;
          break;
        end
      end
      if (beat_count < 0) begin
        fail($sformatf("%s: beats.mem missing, unterminated or over %0d beats", case_name, MAX_BEATS));
        beat_count = 0;
      end
      record_count = -1;
      for (int i = 0; i < MAX_RECORDS; i++) begin
        if (&record_lines[i]) begin
          record_count = i;
          break;
        end
      end
      if (record_count < 0) begin
        fail($sformatf("%s: records.mem missing, unterminated or over %0d records", case_name, MAX_RECORDS));
        record_count = 0;
      end

      // Record boundaries must match rec_tlast
      beat = 0;
      entry_count = 0;
      for (int r = 0; r < record_count; r++) begin
        record_first_beat[r] = beat;
        record_entries[r] = int'(record_lines[r][31:0]);
        entry_count += longint'(record_entries[r]);
        record_beats = int'(record_lines[r][63:32]);
        if (record_beats == 0) begin
          fail($sformatf("%s: record %0d has no beat", case_name, r));
        end
        for (int b = 0; b < record_beats; b++) begin
          if (beat + b < beat_count) begin
            beat_record[beat + b] = r;
            if (beats[beat + b][256] != (b == record_beats - 1)) begin
              fail($sformatf("%s: beat %0d disagrees with records.mem on rec_tlast", case_name, beat + b));
            end
          end
        end
        beat += record_beats;
      end
      record_first_beat[record_count] = beat;
      if (beat != beat_count) begin
        fail($sformatf("%s: records.mem counts %0d beats, beats.mem holds %0d", case_name, beat, beat_count));
      end
    endfunction
  endclass

  // Expected pages: pages.mem, one queue of page numbers per lane in send order
  class PageVectors;
    logic [79:0] lines [MAX_PAGE_LINES];
    logic [63:0] words [MAX_PAGE_LINES];
    int page_column [$];
    int page_words [$];
    int page_first_word [$];
    int page_in_lane [$];
    int lane_queue [4][$];
    int page_count = 0;

    function void load(string case_name);
      int page;
      int word;
      int lane;
      int lane_pages [4];
      logic [7:0] tag;

      for (int i = 0; i < MAX_PAGE_LINES; i++) begin
        lines[i] = {20{FILL_NIBBLE}};
      end
      $readmemh(case_path(case_name, "pages.mem"), lines);

      page_column.delete();
      page_words.delete();
      page_first_word.delete();
      page_in_lane.delete();
      for (int l = 0; l < 4; l++) begin
        lane_queue[l].delete();
        lane_pages[l] = 0;
      end

      page = -1;
      word = 0;
      for (int i = 0; i < MAX_PAGE_LINES; i++) begin
        tag = lines[i][79:72];
        if ((tag == 8'hFF || tag == 8'h01) && page >= 0
            && word - page_first_word[page] != page_words[page]) begin
          fail($sformatf("%s: pages.mem page %0d has %0d words, its header says %0d",
                         case_name, page, word - page_first_word[page], page_words[page]));
        end
        if (tag == 8'hFF) begin
          break;
        end else if (tag == 8'h01) begin
          page++;
          lane = int'(lines[i][69:68]);
          page_column.push_back(int'(lines[i][67:64]));
          page_words.push_back(int'(lines[i][31:0]));
          page_first_word.push_back(word);
          page_in_lane.push_back(lane_pages[lane]);
          lane_pages[lane]++;
          lane_queue[lane].push_back(page);
          if (lines[i][31:0] == 0) begin
            fail($sformatf("%s: pages.mem page %0d has no words", case_name, page));
          end
        end else if (tag == 8'h00 && page >= 0) begin
          words[word] = lines[i][63:0];
          word++;
        end else begin
          fail($sformatf("%s: pages.mem missing, unterminated or bad at line %0d", case_name, i));
          break;
        end
      end
      page_count = page + 1;
    endfunction
  endclass

endpackage
