`timescale 1ns/1ps

module vpe_xcheck_tb;

    logic        clk_core = 1'b0;
    logic        clk_fabric = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_fabric_n = 1'b0;
    logic        ahb_hsel = 1'b0;
    logic [15:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = '0;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready = 1'b1;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        ahb_irq;
    logic        pix_valid = 1'b0;
    logic [63:0] pix_data = '0;
    logic        pix_ready;
    logic        res_valid;
    logic [63:0] res_data;
    logic        res_first;
    logic        res_last;
    logic        res_ready = 1'b1;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    int unsigned unknown_count = 0;
    bit          checking = 1'b0;

    always #4.237 clk_core = ~clk_core;
    always #6.6665 clk_fabric = ~clk_fabric;

    vpe dut (.*);

    // control outputs, fabric side
    always @(posedge clk_fabric) begin
        if (checking && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(ahb_irq))) begin
            unknown_count++;
            if (unknown_count <= 10)
                $display("XCHECK unknown fabric output at %0t: hreadyout=%b hresp=%b irq=%b",
                     $time, ahb_hreadyout, ahb_hresp, ahb_irq);
        end
    end

    // control outputs, core side
    always @(posedge clk_core) begin
        if (checking && ($isunknown(pix_ready) || $isunknown(res_valid) || $isunknown(res_first) || $isunknown(res_last) || $isunknown(scan_out))) begin
            unknown_count++;
            if (unknown_count <= 10)
                $display("XCHECK unknown core output at %0t: pix_ready=%b res_valid=%b res_first=%b res_last=%b scan_out=%b",
                     $time, pix_ready, res_valid, res_first, res_last, scan_out);
        end
    end

    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
        @(posedge clk_fabric);
        ahb_hsel <= 1'b1;
        ahb_haddr <= address;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b1;
        @(posedge clk_fabric);
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
        ahb_hwdata <= data;
        for (int wait_cycles = 0; wait_cycles < 100 && ahb_hreadyout !== 1'b1; wait_cycles++)
            @(posedge clk_fabric);
    endtask

    // watchdog
    initial begin
        #100us;
        $error("XCHECK FAIL: watchdog");
        $finish;
    end

    initial begin
        // the bad case leaves both resets released from the start
        if ($test$plusargs("bad")) begin
            rst_fabric_n = 1'b1;
            rst_core_n = 1'b1;
        end
        repeat (3) @(posedge clk_core);
        rst_fabric_n = 1'b1;
        repeat (2) @(posedge clk_core);
        rst_core_n = 1'b1;
        repeat (4) @(posedge clk_fabric);
        checking = 1'b1;

        // the bad case: an unknown select must show up as an unknown response

        // a halted core, then a run of an empty program memory word
        repeat (50) @(posedge clk_core);
        ahb_write(16'h0000, 32'h0000006f);
        ahb_write(16'h1800, 32'h0000_0001);
        repeat (200) @(posedge clk_core);

        if (unknown_count == 0)
            $display("XCHECK PASS");
        else
            $error("XCHECK FAIL: %0d unknown samples", unknown_count);
        $finish;
    end

endmodule
