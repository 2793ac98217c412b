`timescale 1ns/1ps
module vpe_sram_model #(
    parameter int ADDRESS_BITS = 8,
    parameter int DATA_BITS = 32
) (
    input  logic                    clk,
    input  logic                    enable,
    input  logic                    write,
    input  logic                    read,
    input  logic [ADDRESS_BITS-1:0] address,
    input  logic [DATA_BITS-1:0]    data_in,
    input  logic [DATA_BITS-1:0]    bit_mask,
    output logic [DATA_BITS-1:0]    data_out
);

  localparam int REPORTS = 4;

  logic [DATA_BITS-1:0] memory [1 << ADDRESS_BITS];
  bit clocked;
  bit enable_before;
  bit suspect;
  realtime rise_time;
  realtime suspect_time;
  int reports;
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
    clocked = 0;
    enable_before = 0;
    suspect = 0;
    rise_time = 0;
    suspect_time = 0;
    reports = 0;
  end

  // A pin change off the clock edge can corrupt the array, so every word
  // takes a new random value.
  function void disturb(realtime at);
    for (int i = 0; i < (1 << ADDRESS_BITS); i++) begin
      logic [63:0] value;
      value = {$urandom, $urandom};
      memory[i] = value[DATA_BITS-1:0];
    end
    reports++;
    if (reports <= REPORTS)
      $display("SRAM %s: enable, read, write or address changed off the clock edge at %0.3f ns, every word disturbed",
               instance_name, at);
  endfunction

  // Pins move just after the edge in the same time step. A change seen
  // before the edge's own process in that step is only suspect until the
  // edge arrives or time moves on.
  always @(enable or read or write or address) begin
    if (clocked && $realtime > 0 && $realtime != rise_time && (enable_before || enable)) begin
      if (suspect && suspect_time != $realtime)
        disturb(suspect_time);
      suspect = 1;
      suspect_time = $realtime;
    end
    enable_before = enable;
  end

  // registered read; a write holds the output unless read is enabled too
  always @(posedge clk) begin
    if (suspect && suspect_time != $realtime)
      disturb(suspect_time);
    suspect = 0;
    rise_time = $realtime;
    clocked = 1;
    if (enable && write) begin
      memory[address] <= (memory[address] & ~bit_mask) | (data_in & bit_mask);
      if (read)
        data_out <= (memory[address] & ~bit_mask) | (data_in & bit_mask);
    end else if (enable && read) begin
      data_out <= memory[address];
    end
  end

endmodule
