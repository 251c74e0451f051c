// Lane partition: packs the entries of its columns into ping-pong pages and sends the closed pages.
// An entry taken at input register edge T is merged into its column's pack registers at T+1, and its
// value word (its level word for a null) is written to memory at T+2, or up to two edges later when
// the word waits to merge with the next entries. Pages are striped word by word over the two value
// SRAMs, so the reader takes whichever SRAM the writes leave free. The lane never stalls an entry it
// has taken, so em_ready falls instead while a column's next entries could overtake the reader in a
// bank it refills.
module ncs_lane
  import ncs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        em_valid,
  output logic        em_ready,
  input  logic [3:0]  em_col,
  input  logic        em_null,
  input  logic [63:0] em_value,
  input  logic [4:0]  em_rep,
  input  logic [4:0]  em_def,
  input  logic        em_commit,

  output logic        lp_valid,
  input  logic        lp_ready,
  output logic [127:0] lp_data,
  output logic        lp_first,
  output logic        lp_last,
  output logic        lp_single,
  output logic [3:0]  lp_col,
  output logic        lp_idle,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Column settings use bits 9:0, the rest are reserved
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_flush,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched into the netlist after synthesis
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam logic [9:0] STATUS_ADDRESS = 10'h040;
  localparam logic [9:0] COMMITS_ADDRESS = 10'h041;

  assign scan_out = '0;

  // Boundary reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Input register
  logic        in_valid;
  logic [3:0]  in_column;
  logic        in_null;
  logic [63:0] in_value;
  logic [4:0]  in_rep;
  logic [4:0]  in_def;
  logic        in_commit;
  logic        in_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_commit <= 1'b0;
      in_flush <= 1'b0;
    end else begin
      in_valid <= em_valid;
      in_commit <= em_commit;
      in_flush <= cfg_flush;
    end
    in_column <= em_col;
    in_null <= em_null;
    in_value <= em_value;
    in_rep <= em_rep;
    in_def <= em_def;
  end

  // Configuration slave
  logic [COLUMNS-1:0][9:0] settings;
  logic        cfg_pending;
  logic        cfg_we_q;
  logic [9:0]  cfg_addr_q;
  logic [9:0]  cfg_wdata_q;
  logic [31:0] commit_count;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (cfg_addr_q == 10'(c)) begin
        read_data = {22'd0, settings[c]};
      end
    end
    if (cfg_addr_q == STATUS_ADDRESS) begin
      read_data = {31'd0, lp_idle};
    end
    if (cfg_addr_q == COMMITS_ADDRESS) begin
      read_data = commit_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_pending <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      settings <= '0;
      commit_count <= '0;
    end else begin
      cfg_pending <= cfg_req;
      cfg_ack <= cfg_pending;
      cfg_rdata <= cfg_pending ? read_data : '0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (cfg_pending && cfg_we_q && cfg_addr_q == 10'(c)) begin
          settings[c] <= cfg_wdata_q;
        end
      end
      if (in_commit) begin
        commit_count <= commit_count + 32'd1;
      end
    end
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[9:0];
  end

  // Column outputs
  logic [COLUMNS-1:0][5:0]        value_offset;
  logic [COLUMNS-1:0][5:0]        level_offset;
  logic [COLUMNS-1:0]             bank;
  logic [COLUMNS-1:0]             value_due;
  logic [COLUMNS-1:0]             value_side;
  logic [COLUMNS-1:0][7:0]        value_address;
  logic [COLUMNS-1:0][63:0]       value_word;
  logic [COLUMNS-1:0]             level_due;
  logic [COLUMNS-1:0]             level_closed;
  logic [COLUMNS-1:0][6:0]        level_address;
  logic [COLUMNS-1:0][63:0]       level_word;
  logic [COLUMNS-1:0]             value_push;
  logic [COLUMNS-1:0]             value_push_side;
  logic [COLUMNS-1:0][7:0]        value_push_address;
  logic [COLUMNS-1:0][63:0]       value_push_word;
  logic [COLUMNS-1:0][1:0]        value_push_slack;
  logic [COLUMNS-1:0]             level_push;
  logic [COLUMNS-1:0][6:0]        level_push_address;
  logic [COLUMNS-1:0][63:0]       level_push_word;
  logic [COLUMNS-1:0][1:0]        level_push_slack;
  logic [COLUMNS-1:0]             close;
  logic [COLUMNS-1:0]             hold;
  logic [COLUMNS-1:0]             flush_blocked;
  logic [COLUMNS-1:0]             pending;
  logic [COLUMNS-1:0]             active;
  logic [COLUMNS-1:0][1:0][11:0]  header_entries;
  logic [COLUMNS-1:0][1:0][11:0]  header_nulls;
  logic [COLUMNS-1:0][1:0][11:0]  header_records;
  logic [COLUMNS-1:0][1:0][15:0]  header_sequence;
  logic [COLUMNS-1:0][1:0][5:0]   header_value_words;
  logic [COLUMNS-1:0][1:0][3:0]   header_level_words;
  logic [COLUMNS-1:0][1:0][63:0]  header_minimum;
  logic [COLUMNS-1:0][1:0][63:0]  header_maximum;

  // Entry decode
  logic [COLUMNS-1:0] column_entry;
  logic [9:0]         entry_settings;
  logic [5:0]         entry_value_offset;
  logic [5:0]         entry_level_offset;
  logic               entry_bank;

  always_comb begin
    entry_settings = '0;
    entry_value_offset = '0;
    entry_level_offset = '0;
    entry_bank = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      column_entry[c] = in_valid && in_column == 4'(c);
      if (in_column == 4'(c)) begin
        entry_settings = settings[c];
        entry_value_offset = value_offset[c];
        entry_level_offset = level_offset[c];
        entry_bank = bank[c];
      end
    end
  end

  // Value shift and extension
  logic [63:0] value_mask;
  logic        value_sign;
  logic [63:0] value_masked;
  logic [63:0] value_extended;
  logic [63:0] value_shifted;

  always_comb begin
    case (entry_settings[2:0])
      WIDTH_1: begin
        value_mask = 64'h1;
        value_sign = in_value[0];
      end
      WIDTH_8: begin
        value_mask = 64'hFF;
        value_sign = in_value[7];
      end
      WIDTH_16: begin
        value_mask = 64'hFFFF;
        value_sign = in_value[15];
      end
      WIDTH_32: begin
        value_mask = 64'hFFFF_FFFF;
        value_sign = in_value[31];
      end
      default: begin
        value_mask = '1;
        value_sign = in_value[63];
      end
    endcase
  end

  assign value_masked = in_value & value_mask;
  assign value_extended = value_masked | ((entry_settings[3] && value_sign) ? ~value_mask : 64'd0);
  assign value_shifted = value_masked << entry_value_offset;

  // Level entry: rep in the low bits, def above it
  logic [2:0]  rep_bits;
  logic [2:0]  def_bits;
  logic [4:0]  rep_kept;
  logic [4:0]  def_kept;
  logic [11:0] level_entry;
  logic [63:0] level_shifted;

  assign rep_bits = entry_settings[6:4];
  assign def_bits = entry_settings[9:7];
  assign rep_kept = in_rep & 5'((8'd1 << rep_bits) - 8'd1);
  assign def_kept = in_def & 5'((8'd1 << def_bits) - 8'd1);
  assign level_entry = {7'd0, rep_kept} | ({7'd0, def_kept} << rep_bits);
  assign level_shifted = {52'd0, level_entry} << entry_level_offset;

  // Statistics stage
  logic [COLUMNS-1:0] stats_valid;
  logic               stats_bank;
  logic [63:0]        stats_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      stats_valid <= '0;
    end else begin
      stats_valid <= column_entry & {COLUMNS{!in_null}};
    end
    stats_bank <= entry_bank;
    stats_value <= value_extended;
  end

  // Flush
  // A flush closes every open page in one cycle, which keeps their order. It waits while a column's
  // open page sits in a bank whose previous page is still being read, and the input is held meanwhile.
  logic flush_waiting;
  logic flush_request;
  logic flush_stalled;
  logic column_flush;

  assign flush_request = in_flush || flush_waiting;
  assign flush_stalled = flush_request && flush_blocked != '0;
  assign column_flush = flush_request && !flush_stalled;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_waiting <= 1'b0;
    end else begin
      flush_waiting <= flush_stalled;
    end
  end

  // Reader position
  logic               reader_active;
  logic [3:0]         reader_column;
  logic               reader_bank;
  logic [5:0]         reader_level_passed;
  logic [5:0]         reader_value_passed;
  logic [COLUMNS-1:0] reader_here;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      reader_here[c] = reader_active && reader_column == 4'(c);
    end
  end

  // Columns
  logic [COLUMNS-1:0] value_grant;
  logic [COLUMNS-1:0] level_grant;
  logic [COLUMNS-1:0] page_done;
  logic               page_done_bank;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    ncs_lane_column #(
      .COLUMN(c)
    ) u_column (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .settings          (settings[c]),
      .entry_valid       (column_entry[c]),
      .entry_null        (in_null),
      .entry_record      (in_rep == 5'd0),
      .value_shifted     (value_shifted),
      .level_shifted     (level_shifted),
      .flush             (column_flush),
      .stats_valid       (stats_valid[c]),
      .stats_bank        (stats_bank),
      .stats_value       (stats_value),
      .value_grant       (value_grant[c]),
      .level_grant       (level_grant[c]),
      .page_done         (page_done[c]),
      .page_done_bank    (page_done_bank),
      .reader_here       (reader_here[c]),
      .reader_bank       (reader_bank),
      .reader_level_passed(reader_level_passed),
      .reader_value_passed(reader_value_passed),
      .value_offset      (value_offset[c]),
      .level_offset      (level_offset[c]),
      .bank              (bank[c]),
      .value_due         (value_due[c]),
      .value_side        (value_side[c]),
      .value_address     (value_address[c]),
      .value_word        (value_word[c]),
      .level_due         (level_due[c]),
      .level_closed      (level_closed[c]),
      .level_address     (level_address[c]),
      .level_word        (level_word[c]),
      .value_push        (value_push[c]),
      .value_push_side   (value_push_side[c]),
      .value_push_address(value_push_address[c]),
      .value_push_word   (value_push_word[c]),
      .value_push_slack  (value_push_slack[c]),
      .level_push        (level_push[c]),
      .level_push_address(level_push_address[c]),
      .level_push_word   (level_push_word[c]),
      .level_push_slack  (level_push_slack[c]),
      .close             (close[c]),
      .hold              (hold[c]),
      .flush_blocked     (flush_blocked[c]),
      .pending           (pending[c]),
      .active            (active[c]),
      .header_entries    (header_entries[c]),
      .header_nulls      (header_nulls[c]),
      .header_records    (header_records[c]),
      .header_sequence   (header_sequence[c]),
      .header_value_words(header_value_words[c]),
      .header_level_words(header_level_words[c]),
      .header_minimum    (header_minimum[c]),
      .header_maximum    (header_maximum[c])
    );
  end

  // Push select: only the entry's column pushes in a cycle
  logic        value_push_target;
  logic [7:0]  value_job_address;
  logic [63:0] value_job_word;
  logic [1:0]  value_job_slack;
  logic [6:0]  level_job_address;
  logic [63:0] level_job_word;
  logic [1:0]  level_job_slack;

  always_comb begin
    value_push_target = 1'b0;
    value_job_address = '0;
    value_job_word = '0;
    value_job_slack = '0;
    level_job_address = '0;
    level_job_word = '0;
    level_job_slack = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      value_push_target = value_push_target | (value_push[c] & value_push_side[c]);
      value_job_address = value_job_address | ({8{value_push[c]}} & value_push_address[c]);
      value_job_word = value_job_word | ({64{value_push[c]}} & value_push_word[c]);
      value_job_slack = value_job_slack | ({2{value_push[c]}} & value_push_slack[c]);
      level_job_address = level_job_address | ({7{level_push[c]}} & level_push_address[c]);
      level_job_word = level_job_word | ({64{level_push[c]}} & level_push_word[c]);
      level_job_slack = level_job_slack | ({2{level_push[c]}} & level_push_slack[c]);
    end
  end

  // Reader requests
  logic [1:0]      reader_value_request;
  logic [1:0][7:0] reader_value_address;
  logic        reader_level_request;
  logic [6:0]  reader_level_address;
  logic [1:0]  value_read_grant;
  logic        level_read_grant;
  logic [1:0]  value_queue_empty;
  logic        level_queue_empty;
  logic [1:0][COLUMNS-1:0] value_pack_grant;

  // Value memories
  logic [1:0]       value_sram_enable;
  logic [1:0]       value_sram_write;
  logic [1:0][7:0]  value_sram_address;
  logic [1:0][63:0] value_sram_wdata;
  logic [1:0][63:0] value_sram_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_value_port
    ncs_lane_write_port #(
      .ADDRESS_WIDTH(8)
    ) u_port (
      .clk         (clk),
      .reset       (reset),
      .pack_due    (value_due & (m == 0 ? ~value_side : value_side)),
      .pack_closed ('0),
      .pack_address(value_address),
      .pack_word   (value_word),
      .pack_grant  (value_pack_grant[m]),
      .push        ((value_push != '0) && value_push_target == 1'(m)),
      .push_address(value_job_address),
      .push_word   (value_job_word),
      .push_slack  (value_job_slack),
      .read_request(reader_value_request[m]),
      .read_address(reader_value_address[m]),
      .read_grant  (value_read_grant[m]),
      .queue_empty (value_queue_empty[m]),
      .sram_enable (value_sram_enable[m]),
      .sram_write  (value_sram_write[m]),
      .sram_address(value_sram_address[m]),
      .sram_data   (value_sram_wdata[m])
    );
  end

  assign value_grant = value_pack_grant[0] | value_pack_grant[1];

  ncs_sram_256x64 u_value_sram0 (
    .clk  (clk),
    .ce   (value_sram_enable[0]),
    .we   (value_sram_write[0]),
    .addr (value_sram_address[0]),
    .wdata(value_sram_wdata[0]),
    .rdata(value_sram_rdata[0])
  );

  ncs_sram_256x64 u_value_sram1 (
    .clk  (clk),
    .ce   (value_sram_enable[1]),
    .we   (value_sram_write[1]),
    .addr (value_sram_address[1]),
    .wdata(value_sram_wdata[1]),
    .rdata(value_sram_rdata[1])
  );

  // Level memory
  logic        level_sram_enable;
  logic        level_sram_write;
  logic [6:0]  level_sram_address;
  logic [63:0] level_sram_wdata;
  logic [63:0] level_sram_rdata;

  ncs_lane_write_port #(
    .ADDRESS_WIDTH(7)
  ) u_level_port (
    .clk         (clk),
    .reset       (reset),
    .pack_due    (level_due),
    .pack_closed (level_closed),
    .pack_address(level_address),
    .pack_word   (level_word),
    .pack_grant  (level_grant),
    .push        (level_push != '0),
    .push_address(level_job_address),
    .push_word   (level_job_word),
    .push_slack  (level_job_slack),
    .read_request(reader_level_request),
    .read_address(reader_level_address),
    .read_grant  (level_read_grant),
    .queue_empty (level_queue_empty),
    .sram_enable (level_sram_enable),
    .sram_write  (level_sram_write),
    .sram_address(level_sram_address),
    .sram_data   (level_sram_wdata)
  );

  ncs_sram_128x64 u_level_sram (
    .clk  (clk),
    .ce   (level_sram_enable),
    .we   (level_sram_write),
    .addr (level_sram_address),
    .wdata(level_sram_wdata),
    .rdata(level_sram_rdata)
  );

  // Page reader
  logic reader_idle;

  ncs_lane_reader u_reader (
    .clk               (clk),
    .reset             (reset),
    .close             (close),
    .close_bank        (bank),
    .pending           (pending),
    .settings          (settings),
    .header_entries    (header_entries),
    .header_nulls      (header_nulls),
    .header_records    (header_records),
    .header_sequence   (header_sequence),
    .header_value_words(header_value_words),
    .header_level_words(header_level_words),
    .header_minimum    (header_minimum),
    .header_maximum    (header_maximum),
    .value_request     (reader_value_request),
    .value_address     (reader_value_address),
    .value_grant       (value_read_grant),
    .level_request     (reader_level_request),
    .level_address     (reader_level_address),
    .level_grant       (level_read_grant),
    .value_data        (value_sram_rdata),
    .level_data        (level_sram_rdata),
    .page_done         (page_done),
    .page_done_bank    (page_done_bank),
    .read_active       (reader_active),
    .read_column       (reader_column),
    .read_bank         (reader_bank),
    .read_level_passed (reader_level_passed),
    .read_value_passed (reader_value_passed),
    .lp_ready          (lp_ready),
    .lp_valid          (lp_valid),
    .lp_data           (lp_data),
    .lp_first          (lp_first),
    .lp_last           (lp_last),
    .lp_single         (lp_single),
    .lp_col            (lp_col),
    .idle              (reader_idle)
  );

  // Ready and idle
  always_ff @(posedge clk) begin
    if (reset) begin
      em_ready <= 1'b0;
      lp_idle <= 1'b0;
    end else begin
      em_ready <= hold == '0 && !flush_request;
      lp_idle <= !in_valid && !flush_request && stats_valid == '0 && active == '0 && value_queue_empty == 2'b11 && level_queue_empty && reader_idle;
    end
  end

  one_push_per_memory : assert property (@(posedge clk) disable iff (reset !== 1'b0) $countones(value_push) <= 1 && $countones(level_push) <= 1);

endmodule
