`timescale 1ns/1ps
module vpe_ahb_master (
    input  logic        clk,
    input  logic        rst_n,
    output logic        ahb_hsel,
    output logic [15:0] ahb_haddr,
    output logic [1:0]  ahb_htrans,
    output logic        ahb_hwrite,
    output logic [2:0]  ahb_hsize,
    output logic [31:0] ahb_hwdata,
    output logic        ahb_hready,
    input  logic        ahb_hreadyout,
    input  logic [31:0] ahb_hrdata,
    input  logic        ahb_hresp
);

  localparam int BOUND = 40;

  // Outputs change this long after the rising edge. Verilator runs the
  // nonblocking assignments of a task as blocking ones, so a change right at
  // the edge would race the slave's registers.
  localparam real SKEW = 1.0;

  int errors;
  bit enable_checks;
  int transfers;
  int error_responses;
  int longest;
  bit in_data_phase;
  bit abort_request;
  longint cycle;

  // a single slave on the bus, so HREADY follows HREADYOUT, except while
  // another slave is made to hold the bus
  bit other_slave_waits;

  assign ahb_hready = other_slave_waits ? 1'b0 : ahb_hreadyout;

  initial begin
    errors = 0;
    other_slave_waits = 0;
    enable_checks = 0;
    transfers = 0;
    error_responses = 0;
    longest = 0;
    in_data_phase = 0;
    abort_request = 0;
    cycle = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
  end

  function void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t ahb: %s", $time, text);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // outside a data phase the slave answers with a zero-wait OKAY; sampled
  // at the falling edge to stay clear of the task that ends the data phase
  always @(negedge clk) begin
    if (enable_checks && !in_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("slave not idle outside a transfer (hreadyout %b hresp %b)", ahb_hreadyout, ahb_hresp));
  end

  always @(negedge rst_n) begin
    #0.1;
    if (enable_checks && ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("hreadyout low or hresp high during fabric reset");
  end

  // one transfer; aborted when the fabric reset arrives or abort_request is raised
  task automatic transfer(input bit write, input logic [15:0] address, input int size, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit aborted);
    int wait_cycles;
    bit first_error_cycle;
    error = 0;
    aborted = 0;
    rdata = 'x;
    if (!rst_n) begin
      aborted = 1;
      return;
    end
    if (clk === 1'b1)
      #(SKEW);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'(size);
    do
      @(posedge clk);
    while (rst_n && ahb_hreadyout !== 1'b1);
    if (!rst_n) begin
      aborted = 1;
      #(SKEW);
      idle();
      return;
    end
    in_data_phase = 1;
    #(SKEW);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'hxxxx_xxxx;
    wait_cycles = 0;
    first_error_cycle = 1;
    forever begin
      @(posedge clk);
      wait_cycles++;
      if (!rst_n || abort_request) begin
        aborted = 1;
        in_data_phase = 0;
        #(SKEW);
        idle();
        return;
      end
      if (ahb_hresp === 1'b1) begin
        if (first_error_cycle && ahb_hreadyout !== 1'b0)
          fail($sformatf("ERROR to %04h without its first cycle", address));
        if (!first_error_cycle && ahb_hreadyout !== 1'b1)
          fail($sformatf("ERROR to %04h longer than two cycles", address));
        first_error_cycle = 0;
        error = 1;
      end else if (error) begin
        fail($sformatf("ERROR to %04h dropped hresp in its second cycle", address));
      end
      if (ahb_hreadyout === 1'b1)
        break;
      if (ahb_hreadyout !== 1'b0)
        fail($sformatf("hreadyout unknown in a transfer to %04h", address));
      if (wait_cycles > BOUND + 4) begin
        fail($sformatf("transfer to %04h hangs", address));
        aborted = 1;
        in_data_phase = 0;
        #(SKEW);
        idle();
        return;
      end
    end
    if (wait_cycles > BOUND)
      fail($sformatf("transfer to %04h took %0d cycles", address, wait_cycles));
    if (wait_cycles > longest)
      longest = wait_cycles;
    rdata = ahb_hrdata;
    if (!write && !error && $isunknown(rdata))
      fail($sformatf("read of %04h returned unknown bits", address));
    transfers++;
    if (error)
      error_responses++;
    in_data_phase = 0;
  endtask

  // IDLE and BUSY with the slave selected, and a NONSEQ that the slave must
  // ignore because HREADY is low
  task automatic idle_and_busy(input logic [15:0] address);
    @(posedge clk);
    #(SKEW);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b00;
    @(posedge clk);
    #(SKEW);
    ahb_htrans = 2'b01;
    @(posedge clk);
    #(SKEW);
    ahb_htrans = 2'b10;
    ahb_hwdata = 32'hBAD0_BAD0;
    other_slave_waits = 1;
    @(posedge clk);
    @(posedge clk);
    #(SKEW);
    ahb_htrans = 2'b00;
    ahb_hsel = 0;
    @(posedge clk);
    #(SKEW);
    other_slave_waits = 0;
    @(posedge clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("slave answered IDLE, BUSY or a transfer with HREADY low");
  endtask

  task automatic idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    transfer(1, address, 2, data, unused, error, aborted);
    if (aborted)
      error = 1;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    transfer(0, address, 2, 0, data, error, aborted);
    if (aborted)
      error = 1;
  endtask

  // writes that must succeed
  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    bit error;
    write(address, data, error);
    if (error)
      fail($sformatf("write of %08h to %04h answered with ERROR", data, address));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    bit error;
    read(address, data, error);
    if (error)
      fail($sformatf("read of %04h answered with ERROR", address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %04h gave %08h, expected %08h", address, data, expected));
  endtask

  task automatic expect_error(input bit write_access, input logic [15:0] address);
    logic [31:0] data;
    bit error;
    bit aborted;
    transfer(write_access, address, 2, 32'h5A5A_5A5A, data, error, aborted);
    if (!error)
      fail($sformatf("%s of %04h was not answered with ERROR", write_access ? "write" : "read", address));
  endtask

  // back-to-back writes, each address phase in the data phase of the one before
  task automatic write_pipelined(input logic [15:0] addresses [$], input logic [31:0] values [$], input int size = 2);
    int n;
    int wait_cycles;
    n = addresses.size();
    if (n == 0)
      return;
    if (clk === 1'b1)
      #(SKEW);
    ahb_hsel = 1;
    ahb_haddr = addresses[0];
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'(size);
    for (int i = 0; i <= n; i++) begin
      wait_cycles = 0;
      do begin
        @(posedge clk);
        wait_cycles++;
        if (!rst_n) begin
          in_data_phase = 0;
          #(SKEW);
          idle();
          return;
        end
        if (in_data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
          fail($sformatf("pipelined write to %04h answered with ERROR", addresses[i - 1]));
        if (wait_cycles > BOUND + 4) begin
          fail("pipelined write hangs");
          in_data_phase = 0;
          #(SKEW);
          idle();
          return;
        end
      end while (ahb_hreadyout !== 1'b1);
      if (in_data_phase) begin
        transfers++;
        if (wait_cycles > BOUND)
          fail($sformatf("pipelined write to %04h took %0d cycles", addresses[i - 1], wait_cycles));
      end
      if (i < n) begin
        in_data_phase = 1;
        #(SKEW);
        ahb_hwdata = values[i];
        if (i + 1 < n) begin
          ahb_haddr = addresses[i + 1];
        end else begin
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
        end
      end
    end
    in_data_phase = 0;
    #(SKEW);
    idle();
  endtask

endmodule
