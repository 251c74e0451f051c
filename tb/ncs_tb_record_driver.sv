`timescale 1ns/1ps

// Record input driver
module ncs_tb_record_driver
  import ncs_tb_pkg::*;
(
  input  logic         clk,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [255:0] rec_tdata,
  output logic         rec_tlast
);

  RecordVectors vectors = new;

  // Offer control
  bit active = 0;
  int refuse_from = -1;
  int next_beat = 0;
  int stop_beat = 0;
  int gap_percent = 0;
  int pitch = 0;
  int unsigned random_state = 1;

  // Progress
  longint cycle = 0;
  int beats_taken = 0;
  int records_taken = 0;
  longint last_take_cycle = 0;
  longint record_first_cycle [MAX_RECORDS];
  longint record_last_cycle [MAX_RECORDS];

  initial begin
    rec_tvalid = 1'b0;
    rec_tdata = '0;
    rec_tlast = 1'b0;
  end

  function automatic void load(string case_name, int unsigned seed);
    vectors.load(case_name);
    rewind(seed);
  endfunction

  // Back to the first beat, also for records that the testbench built itself
  function automatic void rewind(int unsigned seed);
    active = 0;
    refuse_from = -1;
    next_beat = 0;
    stop_beat = vectors.beat_count;
    beats_taken = 0;
    records_taken = 0;
    last_take_cycle = cycle;
    random_state = seed_state(seed, 1);
  endfunction

  // Offer all beats, with a gap before a beat in gap_percent of the cycles
  function automatic void start(int gap);
    gap_percent = gap;
    pitch = 0;
    stop_beat = vectors.beat_count;
    last_take_cycle = cycle;
    active = 1;
  endfunction

  // Offer the beats of records first to last_excluded - 1, a beat taken every pitch_cycles cycles at
  // most (0 for back to back)
  function automatic void start_records(int first, int last_excluded, int pitch_cycles = 0);
    gap_percent = 0;
    pitch = pitch_cycles;
    next_beat = vectors.record_first_beat[first];
    stop_beat = vectors.record_first_beat[last_excluded];
    last_take_cycle = cycle;
    active = 1;
  endfunction

  // Put the next beat on the port at once, between clock edges
  task automatic offer_now();
    if (next_beat < stop_beat) begin
      rec_tvalid <= 1'b1;
      rec_tdata <= vectors.beats[next_beat][255:0];
      rec_tlast <= vectors.beats[next_beat][256];
    end
  endtask

  // Withdraw the offer at once, as a source that is reset with the core
  task automatic stop();
    active = 0;
    rec_tvalid <= 1'b0;
  endtask

  function automatic bit done();
    return beats_taken == vectors.beat_count;
  endfunction

  // From beat refuse_from on, enable is low and rec_tready must stay low
  function automatic bit refusing();
    return refuse_from >= 0 && next_beat >= refuse_from;
  endfunction

  // Offer and take
  always @(posedge clk) begin
    cycle++;

    if (refusing() && rec_tready !== 1'b0) begin
      fail($sformatf("rec_tready %b with enable low, beat %0d on offer", rec_tready, next_beat));
    end

    if (rec_tvalid && rec_tready) begin
      if (next_beat >= vectors.beat_count) begin
        fail("record beat taken with no beat offered");
      end else begin
        if (next_beat == vectors.record_first_beat[vectors.beat_record[next_beat]]) begin
          record_first_cycle[vectors.beat_record[next_beat]] = cycle;
        end
        if (vectors.beats[next_beat][256]) begin
          record_last_cycle[vectors.beat_record[next_beat]] = cycle;
          records_taken++;
        end
      end
      next_beat++;
      beats_taken++;
      last_take_cycle = cycle;
    end

    // A beat once offered stays until it is taken
    if (!(rec_tvalid && !rec_tready)) begin
      if (active && next_beat < stop_beat && (pitch == 0 || cycle - last_take_cycle >= longint'(pitch - 1))
          && (gap_percent == 0 || next_random(random_state) % 100 >= gap_percent)) begin
        rec_tvalid <= 1'b1;
        rec_tdata <= vectors.beats[next_beat][255:0];
        rec_tlast <= vectors.beats[next_beat][256];
      end else begin
        rec_tvalid <= 1'b0;
      end
    end
  end

endmodule
