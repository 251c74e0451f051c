// Emit stage between the walker and the lanes
// Four entries: the head register, which drives the lanes, and three behind it. The walker's ready is
// high only while three entries are free, because it is registered here and again in the walker.
// Entries leave in order: the head goes to its lane once the registered ready of that lane is high,
// and a commit-only transfer leaves at once; a commit leaving the stage pulses em_commit to every lane.
module ncs_emit_stage
  import ncs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,

  // Walker side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [1:0]       in_lane,
  input  logic [3:0]       in_col,
  input  logic             in_null,
  input  logic [63:0]      in_value,
  input  logic [4:0]       in_rep,
  input  logic [4:0]       in_def,
  input  logic             in_commit,

  // Lane side
  output logic [LANES-1:0] out_valid,
  input  logic [LANES-1:0] out_ready,
  output logic [3:0]       out_col,
  output logic             out_null,
  output logic [63:0]      out_value,
  output logic [4:0]       out_rep,
  output logic [4:0]       out_def,
  output logic             out_commit,

  output logic             empty
);

  localparam int HELD = 3;

  typedef struct packed {
    logic [1:0]  lane;
    logic [3:0]  col;
    logic        null_entry;
    logic [63:0] value;
    logic [4:0]  rep;
    logic [4:0]  def;
    logic        commit;
  } entry_t;

  entry_t           incoming;
  entry_t           held [HELD];
  logic [1:0]       held_read;
  logic [1:0]       held_write;
  logic [1:0]       held_count;
  logic [1:0]       held_count_next;
  logic             held_pop;
  logic             held_push;

  entry_t           head;
  entry_t           head_next;
  logic             head_valid;
  logic             head_valid_next;
  logic             head_leaves;
  logic             head_free;
  logic             head_load;
  logic             head_commit_only;
  logic             head_go_next;
  logic [LANES-1:0] lane_ready;
  logic [2:0]       count_next;

  assign incoming = '{
    lane: in_lane,
    col: in_col,
    null_entry: in_null,
    value: in_value,
    rep: in_rep,
    def: in_def,
    commit: in_commit
  };

  // Registered lane readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= '0;
    end else begin
      lane_ready <= out_ready;
    end
  end

  // Head and held entries
  assign head_free = !head_valid || head_leaves;
  assign head_load = head_free && (held_count != 2'd0 || in_valid);
  assign held_pop = head_free && held_count != 2'd0;
  assign held_push = in_valid && !(head_free && held_count == 2'd0);
  assign head_next = held_pop ? held[held_read] : head_load ? incoming : head;
  assign head_valid_next = head_load || (head_valid && !head_leaves);
  assign held_count_next = held_count + 2'(held_push) - 2'(held_pop);
  assign count_next = 3'(head_valid_next) + 3'(held_count_next);

  always_ff @(posedge clk) begin
    if (held_push) begin
      held[held_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_read <= '0;
      held_write <= '0;
      held_count <= '0;
    end else begin
      if (held_pop) begin
        held_read <= held_read == 2'(HELD - 1) ? 2'd0 : held_read + 2'd1;
      end
      if (held_push) begin
        held_write <= held_write == 2'(HELD - 1) ? 2'd0 : held_write + 2'd1;
      end
      held_count <= held_count_next;
    end
  end

  // Send decision for the next head
  assign head_commit_only = head_next.col == COMMIT_ONLY_COL;
  assign head_go_next = head_valid_next && (head_commit_only || lane_ready[head_next.lane]);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_leaves <= 1'b0;
      out_valid <= '0;
      out_commit <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      head_leaves <= head_go_next;
      for (int l = 0; l < LANES; l++) begin
        out_valid[l] <= head_go_next && !head_commit_only && head_next.lane == 2'(l);
      end
      out_commit <= head_go_next && head_next.commit;
      in_ready <= run && count_next <= 3'd1;
    end
  end

  assign out_col = head.col;
  assign out_null = head.null_entry;
  assign out_value = head.value;
  assign out_rep = head.rep;
  assign out_def = head.def;
  assign empty = !head_valid && held_count == 2'd0;

  // Never more than four entries, and never an entry for a lane that is not ready
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(held_push && !held_pop && held_count == 2'(HELD)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held_count <= 2'(HELD));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (out_valid & ~$past(lane_ready)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_leaves |-> head_valid);

endmodule
