// Walker partition of Hopeite-NCS. Record beats are decoded into steps, buffered, looked
// up in the schema table and walked through the depth stack, which gives every leaf its
// repetition and definition levels; nulls for absent leaves follow each step. Entries
// leave one per cycle on the em_ stream, and the schema table is loaded through cfg_.
module ncs_walker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_tvalid,
  output logic         rec_tready,
  input  logic [255:0] rec_tdata,
  input  logic         rec_tlast,

  output logic         em_valid,
  input  logic         em_ready,
  output logic [1:0]   em_lane,
  output logic [3:0]   em_col,
  output logic         em_null,
  output logic [63:0]  em_value,
  output logic [4:0]   em_rep,
  output logic [4:0]   em_def,
  output logic         em_commit,
  output logic         em_idle,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import ncs_pkg::*;

  localparam logic [9:0] STATUS_ADDRESS = 10'h040;
  localparam logic [9:0] ERROR_ADDRESS = 10'h041;

  // Boundary registers
  logic reset_n_q;
  logic rst;
  logic ready_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign rst = !reset_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= em_ready;
    end
  end

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // Schema table
  for (genvar n = 0; n < NODES; n++) begin : g_schema
    logic        write_enable;
    logic        schema_clock;
    logic [31:0] row;

    assign write_enable = rst || (request && request_write && request_address == 10'(n));

    ncs_clock_gate u_gate (
      .clk    (clk),
      .enable (write_enable),
      .scan_en(scan_en),
      .gclk   (schema_clock)
    );

    always_ff @(posedge schema_clock) begin
      row <= rst ? 32'd0 : {2'd0, request_data[29:0]};
    end
  end

  logic [NODES-1:0][31:0] schema;

  logic [63:0]      node_is_leaf;
  logic [63:0][1:0] node_repetition;
  logic [63:0][4:0] node_depth;
  logic [63:0][4:0] node_def_level;
  logic [63:0][4:0] node_rep_level;
  logic [63:0][5:0] node_last;
  logic [63:0][1:0] node_lane;
  logic [63:0][3:0] node_column;

  for (genvar n = 0; n < NODES; n++) begin : g_fields
    assign schema[n] = g_schema[n].row;
    assign node_is_leaf[n] = schema[n][0];
    assign node_repetition[n] = schema[n][2:1];
    assign node_depth[n] = schema[n][7:3];
    assign node_def_level[n] = schema[n][12:8];
    assign node_rep_level[n] = schema[n][17:13];
    assign node_last[n] = schema[n][23:18];
    assign node_lane[n] = schema[n][25:24];
    assign node_column[n] = schema[n][29:26];
  end

  // Input register, decoder and step queue
  logic        head_valid;
  logic [63:0] head_value;
  logic [5:0]  head_node;
  logic [1:0]  head_kind;
  logic [3:0]  head_opens;
  logic [3:0]  head_closes;
  logic        head_end_of_record;
  logic        head_pop;
  logic        error_reserved_kind;
  logic        error_mismatch;
  logic        input_busy;

  ncs_walker_input u_input (
    .clk                (clk),
    .rst                (rst),
    .rec_tvalid         (rec_tvalid),
    .rec_tready         (rec_tready),
    .rec_tdata          (rec_tdata),
    .rec_tlast          (rec_tlast),
    .node_is_leaf       (node_is_leaf),
    .head_valid         (head_valid),
    .head_value         (head_value),
    .head_node          (head_node),
    .head_kind          (head_kind),
    .head_opens         (head_opens),
    .head_closes        (head_closes),
    .head_end_of_record (head_end_of_record),
    .head_pop           (head_pop),
    .error_reserved_kind(error_reserved_kind),
    .error_mismatch     (error_mismatch),
    .busy               (input_busy)
  );

  // Record buffer
  logic        buffered_valid;
  logic [63:0] buffered_value;
  logic [5:0]  buffered_node;
  logic [1:0]  buffered_kind;
  logic        buffered_end_of_record;
  logic        buffered_has_open;
  logic        buffered_has_close;
  logic [3:0]  buffered_open_depth;
  logic [3:0]  buffered_parent_depth;
  logic [3:0]  buffered_top_depth;
  logic [5:0]  buffered_open_group;
  logic [5:0]  buffered_open_group_last;
  logic [5:0]  buffered_close_group;
  logic [5:0]  buffered_close_group_last;
  logic        buffered_pop;
  logic        buffer_busy;

  ncs_walker_buffer u_buffer (
    .clk                 (clk),
    .rst                 (rst),
    .in_valid            (head_valid),
    .in_value            (head_value),
    .in_node             (head_node),
    .in_kind             (head_kind),
    .in_opens            (head_opens),
    .in_closes           (head_closes),
    .in_end_of_record    (head_end_of_record),
    .in_pop              (head_pop),
    .node_is_leaf        (node_is_leaf),
    .node_depth          (node_depth),
    .node_last           (node_last),
    .out_valid           (buffered_valid),
    .out_value           (buffered_value),
    .out_node            (buffered_node),
    .out_kind            (buffered_kind),
    .out_end_of_record   (buffered_end_of_record),
    .out_has_open        (buffered_has_open),
    .out_has_close       (buffered_has_close),
    .out_open_depth      (buffered_open_depth),
    .out_parent_depth    (buffered_parent_depth),
    .out_top_depth       (buffered_top_depth),
    .out_open_group      (buffered_open_group),
    .out_open_group_last (buffered_open_group_last),
    .out_close_group     (buffered_close_group),
    .out_close_group_last(buffered_close_group_last),
    .out_pop             (buffered_pop),
    .busy                (buffer_busy)
  );

  // Schema lookup
  logic        take;
  logic        step_valid;
  logic [1:0]  step_kind;
  logic        step_end_of_record;
  logic [5:0]  step_node;
  logic [63:0] step_value;
  logic [1:0]  step_lane;
  logic [3:0]  step_column;
  logic [4:0]  step_def_level;
  logic [5:0]  step_low;
  logic [5:0]  step_high;
  logic        step_repeat_allowed;
  logic [4:0]  step_repeat_level;
  logic [15:0] step_read_select;
  logic [15:0] step_level_write;
  logic [15:0] step_child_write;
  logic [63:0] step_close_set;
  logic        step_null_valid;
  logic [5:0]  step_null_node;
  logic [63:0] step_null_rest;

  ncs_walker_lookup u_lookup (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (buffered_valid),
    .in_value           (buffered_value),
    .in_node            (buffered_node),
    .in_kind            (buffered_kind),
    .in_end_of_record   (buffered_end_of_record),
    .in_has_open        (buffered_has_open),
    .in_has_close       (buffered_has_close),
    .in_open_depth      (buffered_open_depth),
    .in_parent_depth    (buffered_parent_depth),
    .in_top_depth       (buffered_top_depth),
    .in_open_group      (buffered_open_group),
    .in_open_group_last (buffered_open_group_last),
    .in_close_group     (buffered_close_group),
    .in_close_group_last(buffered_close_group_last),
    .in_pop             (buffered_pop),
    .node_is_leaf       (node_is_leaf),
    .node_repetition    (node_repetition),
    .node_def_level     (node_def_level),
    .node_rep_level     (node_rep_level),
    .node_last          (node_last),
    .node_lane          (node_lane),
    .node_column        (node_column),
    .take               (take),
    .step_valid         (step_valid),
    .step_kind          (step_kind),
    .step_end_of_record (step_end_of_record),
    .step_node          (step_node),
    .step_value         (step_value),
    .step_lane          (step_lane),
    .step_column        (step_column),
    .step_def_level     (step_def_level),
    .step_low           (step_low),
    .step_high          (step_high),
    .step_repeat_allowed(step_repeat_allowed),
    .step_repeat_level  (step_repeat_level),
    .step_read_select   (step_read_select),
    .step_level_write   (step_level_write),
    .step_child_write   (step_child_write),
    .step_close_set     (step_close_set),
    .step_null_valid    (step_null_valid),
    .step_null_node     (step_null_node),
    .step_null_rest     (step_null_rest)
  );

  // Depth-stack loop and null fill
  logic             out_valid;
  logic             out_null;
  logic             out_commit;
  logic [1:0]       out_lane;
  logic [3:0]       out_column;
  logic [63:0]      out_value;
  logic [4:0]       out_rep;
  logic [4:0]       out_def;
  logic [3:0]       out_depth;
  logic [15:0][4:0] levels;
  logic             record_open;
  logic             loop_busy;

  ncs_walker_loop u_loop (
    .clk                (clk),
    .rst                (rst),
    .ready              (ready_q),
    .step_valid         (step_valid),
    .step_kind          (step_kind),
    .step_end_of_record (step_end_of_record),
    .step_node          (step_node),
    .step_value         (step_value),
    .step_lane          (step_lane),
    .step_column        (step_column),
    .step_def_level     (step_def_level),
    .step_low           (step_low),
    .step_high          (step_high),
    .step_repeat_allowed(step_repeat_allowed),
    .step_repeat_level  (step_repeat_level),
    .step_read_select   (step_read_select),
    .step_level_write   (step_level_write),
    .step_child_write   (step_child_write),
    .step_close_set     (step_close_set),
    .step_null_valid    (step_null_valid),
    .step_null_node     (step_null_node),
    .step_null_rest     (step_null_rest),
    .take               (take),
    .node_is_leaf       (node_is_leaf),
    .node_depth         (node_depth),
    .node_def_level     (node_def_level),
    .node_last          (node_last),
    .node_lane          (node_lane),
    .node_column        (node_column),
    .out_valid          (out_valid),
    .out_null           (out_null),
    .out_commit         (out_commit),
    .out_lane           (out_lane),
    .out_column         (out_column),
    .out_value          (out_value),
    .out_rep            (out_rep),
    .out_def            (out_def),
    .out_depth          (out_depth),
    .levels             (levels),
    .record_open        (record_open),
    .busy               (loop_busy)
  );

  // Emit register
  ncs_walker_emit u_emit (
    .clk       (clk),
    .rst       (rst),
    .ready     (ready_q),
    .out_valid (out_valid),
    .out_null  (out_null),
    .out_commit(out_commit),
    .out_lane  (out_lane),
    .out_column(out_column),
    .out_value (out_value),
    .out_rep   (out_rep),
    .out_def   (out_def),
    .out_depth (out_depth),
    .levels    (levels),
    .em_valid  (em_valid),
    .em_lane   (em_lane),
    .em_col    (em_col),
    .em_null   (em_null),
    .em_value  (em_value),
    .em_rep    (em_rep),
    .em_def    (em_def),
    .em_commit (em_commit)
  );

  // Idle status
  always_ff @(posedge clk) begin
    if (rst) begin
      em_idle <= 1'b0;
    end else begin
      em_idle <= !input_busy && !buffer_busy && !loop_busy && !em_valid && !record_open;
    end
  end

  // Error flags
  logic [1:0] error_flags;
  logic       error_clear;

  assign error_clear = request && request_write && request_address == ERROR_ADDRESS;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= 2'd0;
    end else begin
      error_flags[0] <= error_reserved_kind || (error_flags[0] && !(error_clear && request_data[0]));
      error_flags[1] <= error_mismatch || (error_flags[1] && !(error_clear && request_data[1]));
    end
  end

  // Configuration slave
  logic [31:0] read_value;

  always_comb begin
    if (request_address < 10'(NODES)) begin
      read_value = schema[request_address[5:0]];
    end else if (request_address == STATUS_ADDRESS) begin
      read_value = {31'd0, em_idle};
    end else if (request_address == ERROR_ADDRESS) begin
      read_value = {30'd0, error_flags};
    end else begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= (request && !request_write) ? read_value : 32'd0;
    end
  end

  // Scan chains are stitched in layout.
  assign scan_out = 4'd0;

endmodule
