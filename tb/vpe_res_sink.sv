`timescale 1ns/1ps
module vpe_res_sink (
    input  logic        clk,
    input  logic        active,
    input  logic        core_reset_taken,
    input  logic        res_valid,
    input  logic [63:0] res_data,
    input  logic        res_first,
    input  logic        res_last,
    output logic        res_ready
);

  // expected beats as {first, last, data}, record after record
  logic [65:0] expected [$];
  int errors;
  int framing_errors;
  int beats_taken;
  int records_done;
  int ready_percent;
  int stall_percent;
  int stall_min;
  int stall_max;
  int stall_left;
  int take_limit;
  longint cycle;

  // each header: the cycle res_valid first showed it, and the header
  longint header_cycle [$];
  logic [63:0] header_data [$];

  // the record being framed, and the records discarded unfinished
  logic [65:0] partial [$];
  int beats_left;
  int records_cut;
  int last_cut_beats;
  logic [63:0] last_cut_header;

  bit last_valid;
  bit last_taken;
  logic [63:0] last_data;
  bit last_first;
  bit last_last;
  longint valid_since;

  initial begin
    errors = 0;
    framing_errors = 0;
    beats_taken = 0;
    records_done = 0;
    ready_percent = 100;
    stall_percent = 0;
    stall_min = 100;
    stall_max = 1000;
    stall_left = 0;
    take_limit = -1;
    cycle = 0;
    beats_left = 0;
    records_cut = 0;
    last_cut_beats = 0;
    last_cut_header = 0;
    last_valid = 0;
    last_taken = 0;
    valid_since = -1;
    res_ready = 1;
  end

  // framing errors are printed apart, so that a run of them hides no other kind
  function void fail(string text, bit framing = 0);
    errors++;
    if (framing)
      framing_errors++;
    if (framing ? framing_errors <= 10 : errors - framing_errors <= 20)
      $display("ERROR %0t result sink: %s", $time, text);
  endfunction

  // a finished record against the next one expected
  function void deliver();
    int count;
    records_done++;
    count = 1;
    while (count < expected.size() && !expected[count][65])
      count++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected record, header %h, %0d beats", partial[0][63:0], partial.size()));
      return;
    end
    if (count != partial.size())
      fail($sformatf("record with header %h has %0d beats, expected %0d with header %h",
                     partial[0][63:0], partial.size(), count, expected[0][63:0]));
    for (int i = 0; i < count && i < partial.size(); i++)
      if (partial[i] !== expected[i]) begin
        fail($sformatf("record %0d beat %0d is %h, expected %h", records_done, i, partial[i], expected[i]));
        break;
      end
    repeat (count)
      void'(expected.pop_front());
  endfunction

  // The entropy coder's framing, from the port alone: every res_first starts
  // a record and discards one still unfinished.
  function void frame(logic [65:0] beat);
    if (beat[65]) begin
      if (partial.size() > 0) begin
        records_cut++;
        last_cut_beats = partial.size();
        last_cut_header = partial[0][63:0];
        partial.delete();
      end
      if (beat[63:52] != 0 || beat[15:0] != 0)
        fail($sformatf("header %h has bits set outside its fields", beat[63:0]));
      beats_left = beat[31:16];
      partial.push_back(beat);
    end else if (partial.size() == 0) begin
      fail($sformatf("data beat %h outside a record", beat[63:0]), 1);
      return;
    end else begin
      partial.push_back(beat);
      beats_left--;
    end
    if (beat[64] != (beats_left == 0))
      fail($sformatf("res_last %b with %0d beats of the record to come", beat[64], beats_left), 1);
    if (beat[64] || beats_left <= 0) begin
      deliver();
      partial.delete();
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (active) begin
      if (res_valid !== 1'b0 && res_valid !== 1'b1)
        fail("res_valid unknown");

      // a beat waits unchanged until taken, unless the core domain has entered reset
      if (last_valid && !last_taken && !core_reset_taken) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before its beat was taken");
        else if (res_data !== last_data || res_first !== last_first || res_last !== last_last)
          fail("beat changed while waiting to be taken");
      end
      if (res_valid === 1'b1 && valid_since < 0)
        valid_since = cycle;

      if (res_valid === 1'b1 && res_ready) begin
        logic [65:0] beat;
        beat = {res_first, res_last, res_data};
        if ($isunknown(beat)) begin
          fail($sformatf("beat with unknown bits %h", beat));
        end else begin
          if (res_first) begin
            header_cycle.push_back(valid_since);
            header_data.push_back(res_data);
          end
          frame(beat);
        end
        beats_taken++;
        if (take_limit > 0)
          take_limit--;
        valid_since = -1;
      end
      last_valid = res_valid === 1'b1;
      last_taken = res_valid === 1'b1 && res_ready;
      last_data = res_data;
      last_first = res_first;
      last_last = res_last;
    end else begin
      last_valid = 0;
      valid_since = -1;
    end

    // back-pressure: random cycles, or long stalls, or none after a set number of beats
    if (take_limit == 0) begin
      res_ready <= 0;
    end else if (stall_left > 0) begin
      stall_left--;
      res_ready <= 0;
    end else if (stall_percent > 0 && $urandom_range(999) < stall_percent) begin
      stall_left = $urandom_range(stall_max, stall_min);
      res_ready <= 0;
    end else begin
      res_ready <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
