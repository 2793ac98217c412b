`timescale 1ns/1ps
module vpe_pix_dma (
    input  logic        clk,
    output logic        pix_valid,
    output logic [63:0] pix_data,
    input  logic        pix_ready
);

  localparam logic [63:0] POISON = 64'hDEAD_BEEF_0BAD_F00D;

  logic [63:0] beats [$];
  int accepted;
  int errors;
  int gap_percent;
  int long_gap_percent;
  bit poison;
  bit enable;
  bit holding;
  int idle_cycles;
  longint ready_cycles;
  int waiting;
  int longest_wait;

  initial begin
    accepted = 0;
    errors = 0;
    gap_percent = 0;
    long_gap_percent = 0;
    poison = 0;
    enable = 0;
    holding = 0;
    idle_cycles = 0;
    ready_cycles = 0;
    waiting = 0;
    longest_wait = 0;
    pix_valid = 0;
    pix_data = 0;
  end

  function void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t pixel dma: %s", $time, text);
  endfunction

  function void load(logic [63:0] stream [$]);
    beats = stream;
  endfunction

  // a core reset cancels the descriptor; the bench refills the stream
  task automatic restart(logic [63:0] stream [$]);
    beats = stream;
    holding = 0;
    pix_valid <= 0;
  endtask

  always @(posedge clk) begin
    if (pix_ready === 1'b1)
      ready_cycles <= ready_cycles + 1;
    if (pix_ready !== 1'b0 && pix_ready !== 1'b1)
      fail("pix_ready unknown");
    if (holding && pix_ready !== 1'b1) begin
      waiting++;
      if (waiting > longest_wait)
        longest_wait = waiting;
    end else begin
      waiting = 0;
    end
    if (pix_valid && pix_ready === 1'b1) begin
      if (!holding)
        fail("beat accepted beyond the descriptors");
      else
        void'(beats.pop_front());
      accepted++;
      holding = 0;
    end

    // valid stays up with the same beat until it is taken
    if (!holding) begin
      if (idle_cycles > 0) begin
        idle_cycles--;
        pix_valid <= 0;
      end else if (enable && beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
        holding = 1;
        pix_valid <= 1;
        pix_data <= beats[0];
      end else if (enable && beats.size() == 0 && poison) begin
        pix_valid <= 1;
        pix_data <= POISON;
      end else begin
        pix_valid <= 0;
        if (enable && long_gap_percent > 0 && $urandom_range(999) < long_gap_percent)
          idle_cycles = $urandom_range(400, 50);
      end
    end
  end

endmodule
