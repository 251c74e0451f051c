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

  // Folder that holds the case folders, moved with +cases=FOLDER
  string case_folder = "tests/cases";

  function automatic string case_path(string case_name, string file_name);
    return {case_folder, "/", case_name, "/", file_name};
  endfunction

  // Format version in header word 1 of every page
  localparam int PAGE_VERSION = 1;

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

    // Records that the testbench builds itself
    function void clear();
      beat_count = 0;
      record_count = 0;
      entry_count = 0;
      record_first_beat[0] = 0;
    endfunction

    function void add_record(logic [256:0] record_beats [$], int entries);
      record_first_beat[record_count] = beat_count;
      record_entries[record_count] = entries;
      foreach (record_beats[b]) begin
        beats[beat_count] = record_beats[b];
        beat_record[beat_count] = record_count;
        beat_count++;
      end
      record_count++;
      record_first_beat[record_count] = beat_count;
      entry_count += longint'(entries);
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

    // Pages that the testbench works out itself
    function void clear();
      page_column.delete();
      page_words.delete();
      page_first_word.delete();
      page_in_lane.delete();
      for (int l = 0; l < 4; l++) begin
        lane_queue[l].delete();
      end
      page_count = 0;
    endfunction

    function void add_page(int lane, int column, logic [63:0] page_data [$]);
      int first_word;

      first_word = page_count == 0 ? 0 : page_first_word[page_count - 1] + page_words[page_count - 1];
      page_column.push_back(column);
      page_words.push_back(page_data.size());
      page_first_word.push_back(first_word);
      page_in_lane.push_back(0);
      foreach (page_data[i]) begin
        words[first_word + i] = page_data[i];
      end
      for (int p = 0; p < page_count; p++) begin
        if (page_lane(p) == lane) begin
          page_in_lane[page_count]++;
        end
      end
      lane_queue[lane].push_back(page_count);
      page_count++;
    endfunction

    function int page_lane(int page);
      for (int l = 0; l < 4; l++) begin
        foreach (lane_queue[l][i]) begin
          if (lane_queue[l][i] == page) begin
            return l;
          end
        end
      end
      return -1;
    endfunction
  endclass

  // Flat directed cases: required leaves right under the root, each in every record, so that every
  // level is 0 and the pages follow from the entry counts alone. The testbench builds the records
  // and the expected pages itself.
  localparam int PAGE_VALUE_BITS = 42 * 64;
  localparam int PAGE_LEVEL_WORDS = 10;
  localparam int PAGE_ENTRY_LIMIT = 4095;

  class FlatCase;
    int leaf_lane [$];
    int leaf_column [$];
    int leaf_width [$];
    int leaf_level_bits [$];
    logic [9:0] leaf_settings [$];

    // Open page of each leaf's column
    localparam int MAX_LEAVES = 16;
    int open_entries [MAX_LEAVES];
    int page_sequence [MAX_LEAVES];
    logic [63:0] open_values [MAX_LEAVES][PAGE_ENTRY_LIMIT];

    function void add_leaf(int lane, int column, logic [2:0] width_code, int rep_bits, int def_bits);
      int widths [5] = '{1, 8, 16, 32, 64};
      leaf_lane.push_back(lane);
      leaf_column.push_back(column);
      leaf_width.push_back(widths[width_code]);
      leaf_level_bits.push_back(rep_bits + def_bits);
      leaf_settings.push_back({3'(def_bits), 3'(rep_bits), 1'b0, width_code});
    endfunction

    function int leaves();
      return leaf_lane.size();
    endfunction

    // Schema nodes and column settings, in the order they are written
    function void registers(output logic [11:0] addresses [$], output logic [31:0] data [$]);
      addresses.delete();
      data.delete();
      addresses.push_back(ADDR_SCHEMA);
      data.push_back(32'(leaves()) << 18);
      for (int i = 0; i < leaves(); i++) begin
        addresses.push_back(ADDR_SCHEMA + 12'(i + 1));
        data.push_back(32'h1 | (32'h1 << 3) | (32'(i + 1) << 18) | (32'(leaf_lane[i]) << 24)
                       | (32'(leaf_column[i]) << 26));
        addresses.push_back(ADDR_COLUMN + 12'(leaf_lane[i] * 'h100 + leaf_column[i]));
        data.push_back({22'd0, leaf_settings[i]});
      end
    endfunction

    function logic [63:0] value_mask(int leaf);
      return leaf_width[leaf] == 64 ? '1 : (64'h1 << leaf_width[leaf]) - 1;
    endfunction

    // Entries that fill a level word, and whether the page's levels can close it
    function int level_entries(int leaf);
      return leaf_level_bits[leaf] == 0 ? 0 : 64 / leaf_level_bits[leaf];
    endfunction

    function bit page_full(int leaf, int entries);
      if (entries * leaf_width[leaf] == PAGE_VALUE_BITS || entries == PAGE_ENTRY_LIMIT) begin
        return 1;
      end
      // Levels that are all 0 make one run in the second stepping, which never fills the region
      return PAGE_VERSION == 1 && leaf_level_bits[leaf] != 0
             && entries == PAGE_LEVEL_WORDS * level_entries(leaf);
    endfunction

    function void close_page(int leaf, PageVectors pages);
      logic [63:0] page [$];
      logic [63:0] minimum;
      logic [63:0] maximum;
      logic [63:0] word;
      int entries;
      int level_words;
      int value_words;
      int bit_offset;

      entries = open_entries[leaf];
      value_words = (entries * leaf_width[leaf] + 63) / 64;
      if (leaf_level_bits[leaf] == 0) begin
        level_words = 0;
      end else if (PAGE_VERSION == 1) begin
        level_words = (entries + level_entries(leaf) - 1) / level_entries(leaf);
      end else begin
        level_words = 2;
      end
      minimum = '1;
      maximum = '0;
      for (int i = 0; i < entries; i++) begin
        if (open_values[leaf][i] < minimum) begin
          minimum = open_values[leaf][i];
        end
        if (open_values[leaf][i] > maximum) begin
          maximum = open_values[leaf][i];
        end
      end

      // Header
      page.push_back({16'(page_sequence[leaf]), 16'(entries), 16'd0, 16'(entries)});
      page.push_back({8'd0, 8'(PAGE_VERSION), 16'(value_words), 16'(level_words), 2'd0, leaf_settings[leaf],
                      4'(leaf_column[leaf])});
      page.push_back(minimum);
      page.push_back(maximum);

      // Levels: all 0, or in the second stepping one run of every entry
      if (PAGE_VERSION == 1) begin
        repeat (level_words) page.push_back('0);
      end else if (level_words != 0) begin
        page.push_back({27'd0, 5'(leaf_level_bits[leaf] + 12), 16'(entries), 16'd1});
        page.push_back(64'(entries) << leaf_level_bits[leaf]);
      end

      // Values
      word = '0;
      bit_offset = 0;
      for (int i = 0; i < entries; i++) begin
        word |= open_values[leaf][i] << bit_offset;
        bit_offset += leaf_width[leaf];
        if (bit_offset == 64) begin
          page.push_back(word);
          word = '0;
          bit_offset = 0;
        end
      end
      if (bit_offset != 0) begin
        page.push_back(word);
      end

      pages.add_page(leaf_lane[leaf], leaf_column[leaf], page);
      page_sequence[leaf]++;
      open_entries[leaf] = 0;
    endfunction

    // Records of one entry per leaf, two token slots a beat, then the pages of a flush
    function void build(int records, int unsigned seed, RecordVectors vectors, PageVectors pages);
      int unsigned state;
      logic [256:0] record_beats [$];
      logic [127:0] slot;
      logic [63:0] value;

      state = seed_state(seed, 3);
      vectors.clear();
      pages.clear();
      for (int i = 0; i < MAX_LEAVES; i++) begin
        open_entries[i] = 0;
        page_sequence[i] = 0;
      end

      for (int r = 0; r < records; r++) begin
        record_beats.delete();
        for (int i = 0; i < leaves(); i++) begin
          value = {32'(next_random(state)), 32'(next_random(state))};
          slot = {48'd0, 4'd0, 4'd0, 2'd1, 6'(i + 1), value};
          if (i % 2 == 0) begin
            record_beats.push_back({1'b0, 128'd0, slot});
          end else begin
            record_beats[$][255:128] = slot;
          end
          open_values[i][open_entries[i]] = value & value_mask(i);
          open_entries[i]++;
          if (page_full(i, open_entries[i])) begin
            close_page(i, pages);
          end
        end
        record_beats[$][256] = 1'b1;
        vectors.add_record(record_beats, leaves());
      end

      // The flush closes the open pages of a lane in one cycle, in column order
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 16; c++) begin
          for (int i = 0; i < leaves(); i++) begin
            if (leaf_lane[i] == l && leaf_column[i] == c && open_entries[i] != 0) begin
              close_page(i, pages);
            end
          end
        end
      end
    endfunction
  endclass

endpackage
