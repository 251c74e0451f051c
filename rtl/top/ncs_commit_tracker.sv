// Record counters and commit latency
// A commit is counted five edges after the emit stage launches it, which is the last edge at which a lane
// can still write the record's last entry into SRAM (input register, pack register, write, two of merging).
// Commit latency is timed with a few timers: a record whose last beat is taken while one is free gets
// one, which remembers the record's number and counts cycles until the committed count reaches it.
// Records taken while every timer is busy are counted but not timed. A sample is registered before it
// meets the maximum, so the register shows it one cycle after the commit.
module ncs_commit_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_accepted,
  input  logic        commit_left,
  input  logic        latency_clear,
  output logic [31:0] records_accepted,
  output logic [31:0] records_committed,
  output logic [31:0] commit_latency
);

  localparam int TIMERS = 4;
  localparam int COMMIT_DELAY = 4;
  localparam int INDEX_WIDTH = 12;
  localparam int AGE_WIDTH = 16;

  logic [COMMIT_DELAY-1:0]  commit_delay;
  logic                     record_committed;
  logic [31:0]              accepted_next;
  logic [31:0]              committed_next;

  logic [TIMERS-1:0]        timer_busy;
  logic [INDEX_WIDTH-1:0]   timer_record [TIMERS];
  logic [AGE_WIDTH-1:0]     timer_age [TIMERS];
  logic [TIMERS-1:0]        timer_start;
  logic [TIMERS-1:0]        timer_match;
  logic                     sample_valid;
  logic [AGE_WIDTH-1:0]     sample;
  logic                     held_valid;
  logic [AGE_WIDTH-1:0]     held_sample;
  logic [AGE_WIDTH-1:0]     latency_max;

  // Commit, counted once its entries are in lane SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_delay <= '0;
    end else begin
      commit_delay <= {commit_delay[COMMIT_DELAY-2:0], commit_left};
    end
  end

  assign record_committed = commit_delay[COMMIT_DELAY-1];
  assign accepted_next = records_accepted + 32'd1;
  assign committed_next = records_committed + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_accepted <= '0;
      records_committed <= '0;
    end else begin
      if (record_accepted) begin
        records_accepted <= accepted_next;
      end
      if (record_committed) begin
        records_committed <= committed_next;
      end
    end
  end

  // A timer holds its record's number less one, so that it meets the committed count
  // itself and not the count's increment.
  // Timer allocation, lowest free first
  always_comb begin
    timer_start = '0;
    for (int t = TIMERS - 1; t >= 0; t--) begin
      if (record_accepted && !timer_busy[t]) begin
        timer_start = '0;
        timer_start[t] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TIMERS; t++) begin
      timer_match[t] = record_committed && timer_busy[t] && timer_record[t] == records_committed[INDEX_WIDTH-1:0];
    end
  end

  // record_accepted is one edge after the beat was taken, and the commit edge counts too,
  // so a timer starts at 2 and its age is the latency.
  always_comb begin
    sample_valid = timer_match != '0;
    sample = '0;
    for (int t = 0; t < TIMERS; t++) begin
      if (timer_match[t]) begin
        sample = sample | timer_age[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TIMERS; t++) begin
      if (timer_start[t]) begin
        timer_record[t] <= records_accepted[INDEX_WIDTH-1:0];
        timer_age[t] <= AGE_WIDTH'(2);
      end else if (timer_busy[t] && timer_age[t] != '1) begin
        timer_age[t] <= timer_age[t] + AGE_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_busy <= '0;
    end else begin
      timer_busy <= (timer_busy & ~timer_match) | timer_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_sample <= sample;
  end

  // Largest latency; a clear keeps a sample of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (latency_clear) begin
      latency_max <= held_valid ? held_sample : '0;
    end else if (held_valid && held_sample > latency_max) begin
      latency_max <= held_sample;
    end
  end

  assign commit_latency = {{(32 - AGE_WIDTH){1'b0}}, latency_max};

  // Commits never run ahead of accepted records
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) record_committed |-> records_committed != records_accepted);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(timer_match));

endmodule
