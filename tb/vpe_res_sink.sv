`timescale 1ns/1ps
module vpe_res_sink (
    input  logic        clk,
    input  logic        active,
    input  logic        res_valid,
    input  logic [63:0] res_data,
    input  logic        res_last,
    output logic        res_ready
);

  // expected beats as {last, data}; a kind of 15 or less in the header
  logic [64:0] expected [$];
  bit strict;
  int errors;
  int beats_taken;
  int records_done;
  int ready_percent;
  int stall_percent;
  int stall_min;
  int stall_max;
  int stall_left;
  longint cycle;

  // each header: the cycle res_valid first showed it, and the header
  longint header_cycle [$];
  logic [63:0] header_data [$];

  // records seen in collect mode, beats back to back with their last flags
  logic [64:0] received [$];
  logic [64:0] partial [$];

  bit last_valid;
  bit last_taken;
  logic [63:0] last_data;
  bit last_last;
  bit in_record;
  longint valid_since;

  initial begin
    strict = 1;
    errors = 0;
    beats_taken = 0;
    records_done = 0;
    ready_percent = 100;
    stall_percent = 0;
    stall_min = 100;
    stall_max = 1000;
    stall_left = 0;
    cycle = 0;
    last_valid = 0;
    last_taken = 0;
    in_record = 0;
    valid_since = -1;
    res_ready = 1;
  end

  function void fail(string text);
    errors++;
    if (errors < 30)
      $display("ERROR %0t result sink: %s", $time, text);
  endfunction

  // a core reset ends a record without res_last
  function void cut();
    partial.delete();
    in_record = 0;
    last_valid = 0;
    valid_since = -1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (active) begin
      if (res_valid !== 1'b0 && res_valid !== 1'b1)
        fail("res_valid unknown");
      if (last_valid && !last_taken) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before its beat was taken");
        else if (res_data !== last_data || res_last !== last_last)
          fail("beat changed while waiting to be taken");
      end
      if (res_valid === 1'b1 && valid_since < 0)
        valid_since = cycle;

      if (res_valid === 1'b1 && res_ready) begin
        logic [64:0] beat;
        beat = {res_last, res_data};
        if ($isunknown(beat))
          fail($sformatf("beat with unknown bits %h", beat));
        if (!in_record) begin
          header_cycle.push_back(valid_since);
          header_data.push_back(res_data);
        end
        if (strict) begin
          if (expected.size() == 0)
            fail($sformatf("unexpected beat %h", beat));
          else begin
            logic [64:0] want;
            want = expected.pop_front();
            if (beat !== want)
              fail($sformatf("beat %0d is %h, expected %h", beats_taken, beat, want));
          end
        end else begin
          partial.push_back(beat);
          if (res_last) begin
            foreach (partial[i])
              received.push_back(partial[i]);
            partial.delete();
          end
        end
        beats_taken++;
        in_record = !res_last;
        if (res_last)
          records_done++;
        valid_since = -1;
      end
      last_valid = res_valid === 1'b1;
      last_taken = res_valid === 1'b1 && res_ready;
      last_data = res_data;
      last_last = res_last;
    end else begin
      last_valid = 0;
      valid_since = -1;
    end

    // back-pressure: random cycles, or long stalls
    if (stall_left > 0) begin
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
