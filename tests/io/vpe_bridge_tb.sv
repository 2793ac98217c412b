`timescale 1ns/1ps

module vpe_bridge_tb;

    localparam real CORE_PERIOD = 8.474;
    localparam real FABRIC_PERIOD = 13.333;

    localparam logic [15:0] RUN_CTRL = 16'h1800;
    localparam logic [15:0] DOORBELL = 16'h1804;
    localparam logic [15:0] IRQ = 16'h1808;
    localparam logic [15:0] ID = 16'h180C;

    localparam logic [2:0] AHB_LAUNCH = 3'd1;
    localparam int LAST_PHASE = 6;

    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;
    logic rst_core_port_n = 1'b1;
    logic rst_core_n;
    logic rst_fabric_n = 1'b1;

    logic        hsel = 1'b0;
    logic [15:0] haddr = 16'd0;
    logic [1:0]  htrans = 2'd0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    logic        hready;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;

    logic        launch;
    logic [12:2] launch_addr;
    logic        launch_write;
    logic [3:0]  launch_mask;
    logic [31:0] launch_wdata;
    logic        bridge_free;
    logic        core_ready;
    logic        done;
    logic        done_error;
    logic [31:0] done_rdata;
    logic        irq_request = 1'b0;
    logic        irq_fabric;
    logic        pmem_access;
    logic        dmem_access;
    logic        ucode_access;
    logic        mem_write;
    logic [8:0]  mem_addr;
    logic        ucode_upper;
    logic [31:0] mem_wdata;
    logic [3:0]  mem_mask;
    logic [31:0] pmem_rdata;
    logic [31:0] dmem_rdata;
    logic [47:0] ucode_rdata;
    logic [47:0] ucode_capture;
    logic        cop_active = 1'b0;
    logic        run;
    logic        doorbell_write;
    logic [31:0] doorbell_value;
    logic        irq_clear;

    logic [31:0] expected_id;

    int errors = 0;
    int transfers = 0;

    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
    always #(FABRIC_PERIOD / 2.0) clk_fabric = !clk_fabric;

    assign hready = hreadyout;

    vpe_reset_sync u_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_core_port_n),
        .scan_mode  (1'b0),
        .rst_sync_n (rst_core_n)
    );

    vpe_ahb u_ahb (
        .clk          (clk_fabric),
        .rst_n        (rst_fabric_n),
        .scan_en      (1'b0),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hreadyout    (hreadyout),
        .hrdata       (hrdata),
        .hresp        (hresp),
        .launch       (launch),
        .launch_addr  (launch_addr),
        .launch_write (launch_write),
        .launch_mask  (launch_mask),
        .launch_wdata (launch_wdata),
        .bridge_free  (bridge_free),
        .core_ready   (core_ready),
        .done         (done),
        .done_error   (done_error),
        .done_rdata   (done_rdata)
    );

    vpe_bridge u_bridge (
        .clk_fabric     (clk_fabric),
        .rst_fabric_n   (rst_fabric_n),
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .scan_en        (1'b0),
        .launch         (launch),
        .launch_addr    (launch_addr),
        .launch_write   (launch_write),
        .launch_mask    (launch_mask),
        .launch_wdata   (launch_wdata),
        .free           (bridge_free),
        .core_ready     (core_ready),
        .done           (done),
        .done_error     (done_error),
        .done_rdata     (done_rdata),
        .irq_request    (irq_request),
        .irq_fabric     (irq_fabric),
        .pmem_access    (pmem_access),
        .dmem_access    (dmem_access),
        .ucode_access   (ucode_access),
        .mem_write      (mem_write),
        .mem_addr       (mem_addr),
        .ucode_upper    (ucode_upper),
        .mem_wdata      (mem_wdata),
        .mem_mask       (mem_mask),
        .pmem_rdata     (pmem_rdata),
        .dmem_rdata     (dmem_rdata),
        .ucode_capture  (ucode_capture),
        .ucode_free     (!cop_active),
        .run            (run),
        .cop_busy       (cop_active),
        .doorbell_write (doorbell_write),
        .doorbell_value (doorbell_value),
        .irq_clear      (irq_clear)
    );

    // memories and mailbox as the top connects them
    logic [31:0] pmem [512];
    logic [31:0] dmem [512];
    logic [47:0] ucode [256];
    logic [31:0] bitmask;
    logic [47:0] ucode_bitmask;

    assign bitmask = {{8{mem_mask[3]}}, {8{mem_mask[2]}}, {8{mem_mask[1]}}, {8{mem_mask[0]}}};
    assign ucode_bitmask = ucode_upper ? {bitmask[15:0], 32'd0} : {16'd0, bitmask};

    always @(posedge clk_core) begin
        if (pmem_access) begin
            if (mem_write) pmem[mem_addr] <= (pmem[mem_addr] & ~bitmask) | (mem_wdata & bitmask);
            else pmem_rdata <= pmem[mem_addr];
        end
        if (dmem_access) begin
            if (mem_write) dmem[mem_addr] <= (dmem[mem_addr] & ~bitmask) | (mem_wdata & bitmask);
            else dmem_rdata <= dmem[mem_addr];
        end
        if (ucode_access) begin
            if (mem_write) ucode[mem_addr[8:1]] <= (ucode[mem_addr[8:1]] & ~ucode_bitmask) | ({mem_wdata[15:0], mem_wdata} & ucode_bitmask);
            else ucode_rdata <= ucode[mem_addr[8:1]];
        end
    end

    // the microsequencer's capture register loads the microcode output every core cycle
    always @(posedge clk_core) begin
        ucode_capture <= ucode_rdata;
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            doorbell_value <= 32'd0;
            irq_request <= 1'b0;
        end else begin
            if (doorbell_write) doorbell_value <= mem_wdata;
            if (irq_clear) irq_request <= 1'b0;
        end
    end

    // port rules
    always @(posedge clk_fabric) begin
        if (!rst_fabric_n && (!hreadyout || hresp || irq_fabric)) begin
            $error("fabric reset: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq_fabric);
            errors++;
        end
    end

    always @(posedge clk_core) begin
        if ((pmem_access && run) || (ucode_access && cop_active)) begin
            $error("memory rule broken: pmem %b run %b ucode %b busy %b", pmem_access, run, ucode_access, cop_active);
            errors++;
        end
    end

    // AHB master, one transfer at a time; returns 2 when a fabric reset dropped it
    task automatic ahb(input logic write, input logic [15:0] addr, input logic [2:0] size,
                       input logic [31:0] wdata, output logic [31:0] rdata, output int status);
        int cycles;
        @(posedge clk_fabric);
        #1;
        hsel = 1'b1;
        haddr = addr;
        htrans = 2'b10;
        hwrite = write;
        hsize = size;
        status = 0;
        cycles = 0;
        do begin
            @(posedge clk_fabric);
        end while (!hready && rst_fabric_n);
        if (!rst_fabric_n) begin
            status = 2;
        end
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? wdata : 32'hxxxx_xxxx;
        while (status != 2) begin
            @(posedge clk_fabric);
            cycles++;
            if (!rst_fabric_n) begin
                status = 2;
                break;
            end
            if (hreadyout) begin
                status = hresp ? 1 : 0;
                rdata = hrdata;
                break;
            end
            if (hresp && !hreadyout) begin
                @(posedge clk_fabric);
                cycles++;
                if (!(hresp && hreadyout)) begin
                    $error("ERROR response not two cycles");
                    errors++;
                end
                status = 1;
                break;
            end
        end
        if (cycles > 40) begin
            $error("transfer took %0d fabric cycles", cycles);
            errors++;
        end
        transfers++;
    endtask

    task automatic expect_ok(input logic write, input logic [15:0] addr, input logic [2:0] size,
                             input logic [31:0] wdata, input logic [31:0] expected, input string what);
        logic [31:0] rdata;
        int status;
        ahb(write, addr, size, wdata, rdata, status);
        if (status != 0) begin
            $error("%s: status %0d", what, status);
            errors++;
        end else if (!write && rdata !== expected) begin
            $error("%s: read %h expected %h", what, rdata, expected);
            errors++;
        end
    endtask

    task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size,
                                input logic [31:0] wdata, input string what);
        logic [31:0] rdata;
        int status;
        ahb(write, addr, size, wdata, rdata, status);
        if (status != 1) begin
            $error("%s: status %0d, expected ERROR", what, status);
            errors++;
        end
    endtask

    task automatic core_reset(input int cycles);
        #0.7;
        rst_core_port_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #2.1;
        rst_core_port_n = 1'b1;
    endtask

    // deasserted just after a fabric edge, as the fabric does
    task automatic fabric_reset(input int cycles);
        #0.3;
        rst_fabric_n = 1'b0;
        repeat (cycles) @(posedge clk_fabric);
        #0.5;
        rst_fabric_n = 1'b1;
    endtask

    task automatic wait_core_ready;
        while (!(rst_core_n && core_ready)) @(posedge clk_fabric);
        repeat (2) @(posedge clk_fabric);
    endtask

    // handshake phase of the transfer in flight, -1 outside one
    function automatic int phase_now();
        if (u_ahb.state == AHB_LAUNCH) return 0;
        if (u_bridge.request && u_bridge.state.name() == "IDLE" && !u_bridge.acknowledge) return 1;
        if (u_bridge.state.name() == "ACCESS") return 2;
        if (u_bridge.state.name() == "CAPTURE") return 3;
        if (u_bridge.state.name() == "LATE") return 4;
        if (u_bridge.request && u_bridge.acknowledge) return 5;
        if (u_bridge.acknowledge) return 6;
        return -1;
    endfunction

    // A core reset enters at a core edge, so the phase that it meets is the one taken just
    // before that edge.
    int core_phase = -1;
    bit launch_seen = 1'b0;

    always @(posedge clk_core) begin
        core_phase = phase_now();
        if (core_phase == 0) launch_seen = 1'b1;
    end

    // the word after a reset, then a fresh write to it
    task automatic check_after_reset(input string side, input int phase, input bit completed, input logic [15:0] addr,
                                     input logic [31:0] old_value, input logic [31:0] new_value);
        logic [31:0] rdata;
        logic [31:0] value;
        int status;
        ahb(1'b0, addr, 3'd2, 32'd0, rdata, status);
        if (status != 0 || (rdata !== old_value && rdata !== new_value)) begin
            $error("after %s reset at phase %0d: status %0d read %h", side, phase, status, rdata);
            errors++;
        end
        if (completed && rdata !== new_value) begin
            $error("completed write lost at %s reset in phase %0d", side, phase);
            errors++;
        end
        value = $urandom;
        expect_ok(1'b1, addr, 3'd2, value, 32'd0, "write after reset");
        expect_ok(1'b0, addr, 3'd2, 32'd0, value, "read after reset");
    endtask

    task automatic fabric_phase_test(input int phase, input int length);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        logic [15:0] addr;
        int status;
        addr = 16'h0800 + 16'(4 * (phase + 8 * length));
        old_value = $urandom;
        new_value = ~old_value;
        expect_ok(1'b1, addr, 3'd2, old_value, 32'd0, "phase set-up write");
        fork
            ahb(1'b1, addr, 3'd2, new_value, rdata, status);
            begin
                while (phase_now() != 0) begin
                    @(posedge clk_fabric);
                    #0.1;
                end
                while (phase_now() != phase) begin
                    @(posedge clk_core or posedge clk_fabric);
                    #0.1;
                end
                fabric_reset(length);
            end
        join
        if (phase < LAST_PHASE && status != 2) begin
            $error("fabric reset at phase %0d: status %0d, expected a dropped transfer", phase, status);
            errors++;
        end

        // first fabric cycle after the reset: the address phase is already on the bus
        #1;
        hsel = 1'b1;
        haddr = addr;
        htrans = 2'b10;
        hwrite = 1'b0;
        hsize = 3'd2;
        while (!rst_fabric_n) @(posedge clk_fabric);
        @(posedge clk_fabric);
        #1;
        if (!(hreadyout == 1'b0 && u_ahb.state == AHB_LAUNCH)) begin
            $error("fabric reset at phase %0d: first transfer not accepted", phase);
            errors++;
        end
        hsel = 1'b0;
        htrans = 2'b00;
        do @(posedge clk_fabric); while (!hreadyout);
        if (hresp) begin
            $error("fabric reset at phase %0d: first transfer got ERROR", phase);
            errors++;
        end
        rdata = hrdata;
        if (rdata !== old_value && rdata !== new_value) begin
            $error("fabric reset at phase %0d: read %h, neither %h nor %h", phase, rdata, old_value, new_value);
            errors++;
        end

        check_after_reset("fabric", phase, phase >= LAST_PHASE, addr, old_value, new_value);
    endtask

    // One write with the core port dropped a given number of core edges after it starts. The
    // phase met is -1 before the launch and LAST_PHASE + 1 after the handshake has ended.
    task automatic core_trial(input int offset, input int length, input logic [15:0] addr, output int entered);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        int status;
        old_value = $urandom;
        new_value = ~old_value;
        expect_ok(1'b1, addr, 3'd2, old_value, 32'd0, "phase set-up write");
        expect_ok(1'b1, RUN_CTRL, 3'd2, 32'd1, 32'd0, "RUN before core reset");
        while (u_bridge.acknowledge) @(posedge clk_fabric);
        launch_seen = 1'b0;
        fork
            ahb(1'b1, addr, 3'd2, new_value, rdata, status);
            begin
                repeat (offset) @(posedge clk_core);
                core_reset(length);
            end
            begin
                @(negedge rst_core_n);
                entered = core_phase;
                if (entered < 0 && launch_seen) entered = LAST_PHASE + 1;
            end
        join
        // In phase 5 the acknowledge is already on its way, and the fabric side sees the core
        // reset two or three of its edges late, so the transfer may still end with OKAY.
        if (entered < LAST_PHASE - 1 && status != 1) begin
            $error("core reset at phase %0d: status %0d, expected ERROR", entered, status);
            errors++;
        end
        if (entered == LAST_PHASE - 1 && status != 0 && status != 1) begin
            $error("core reset at phase %0d: status %0d, expected OKAY or ERROR", entered, status);
            errors++;
        end
        if (entered >= LAST_PHASE && status != 0) begin
            $error("core reset at phase %0d: status %0d", entered, status);
            errors++;
        end

        wait_core_ready();
        expect_ok(1'b0, RUN_CTRL, 3'd2, 32'd0, 32'd0, "RUN after core reset");
        check_after_reset("core", entered, status == 0, addr, old_value, new_value);
    endtask

    // The core domain enters reset two core edges after the port falls, so the port is dropped
    // earlier by a stepped offset until the reset meets the wanted phase. The clocks slide
    // against each other from one trial to the next, so the offset steps back after an overshoot.
    task automatic core_phase_test(input int phase, input int length, inout int offset);
        logic [15:0] addr;
        int entered;
        addr = 16'h0800 + 16'(4 * (phase + 8 * length));
        for (int trial = 0; trial < 16; trial++) begin
            core_trial(offset, length, addr, entered);
            if (entered == phase) begin
                $display("core reset of %0d cycles met phase %0d at offset %0d, trial %0d", length, phase, offset, trial + 1);
                return;
            end
            if (entered > phase && offset > 0) offset--;
            if (entered < phase) offset++;
        end
        $error("core reset of %0d cycles never met phase %0d in 16 trials", length, phase);
        errors++;
    endtask

    // a transfer in the first fabric cycle after the core domain leaves reset
    task automatic core_release_test(input int delay);
        logic [31:0] rdata;
        int status;
        logic [31:0] value;
        value = $urandom;
        expect_ok(1'b1, 16'h0A00, 3'd2, value, 32'd0, "core release set-up");
        core_reset(3);
        @(posedge rst_core_n);
        repeat (delay) @(posedge clk_fabric);
        ahb(1'b0, 16'h0A00, 3'd2, 32'd0, rdata, status);
        if (status == 0 && rdata !== value) begin
            $error("first read after core reset + %0d: %h expected %h", delay, rdata, value);
            errors++;
        end
        if (delay >= 3 && status != 0) begin
            $error("read %0d fabric cycles after core reset got status %0d", delay, status);
            errors++;
        end
    endtask

    // reference model for random traffic
    logic [31:0] model [512];
    logic [511:0] known;

    task automatic random_traffic(input int count);
        logic [31:0] rdata;
        logic [31:0] value;
        logic [8:0] word;
        logic write;
        int status;
        for (int i = 0; i < count; i++) begin
            word = 9'($urandom_range(0, 15));
            write = $urandom_range(0, 1);
            value = $urandom;
            ahb(write, 16'h0800 + {5'd0, word, 2'd0}, 3'd2, value, rdata, status);
            if ($test$plusargs("verbose")) $display("%t %b word %0d value %h rdata %h status %0d", $realtime, write, word, value, rdata, status);
            if (write) begin
                if (status == 0) begin
                    model[word] = value;
                    known[word] = 1'b1;
                end else begin
                    known[word] = 1'b0;
                end
            end else if (status == 0 && known[word] && rdata !== model[word]) begin
                $error("random read of word %0d: %h expected %h", word, rdata, model[word]);
                errors++;
            end else if (status == 0) begin
                model[word] = rdata;
                known[word] = 1'b1;
            end
            if (status == 2) begin
                while (!rst_fabric_n) @(posedge clk_fabric);
            end else if (status == 1) begin
                wait_core_ready();
            end
        end
    endtask

    task automatic random_resets(input int count);
        for (int i = 0; i < count; i++) begin
            repeat ($urandom_range(20, 400)) @(posedge clk_core);
            if ($test$plusargs("verbose")) $display("%t reset", $realtime);
            if ($urandom_range(0, 1)) core_reset($urandom_range(3, 6));
            else begin
                @(posedge clk_fabric);
                fabric_reset($urandom_range(1, 4));
            end
        end
    endtask

    initial begin
        logic [31:0] rdata;
        int status;
        int offset;

        if (!$value$plusargs("id=%h", expected_id) || $isunknown(expected_id)) begin
            $fatal(1, "no expected ID: run with +id=HEX");
        end
        $display("expected ID %h", expected_id);

        known = '0;
        #1;
        rst_core_port_n = 1'b0;
        rst_fabric_n = 1'b0;
        fork
            begin
                #100;
                rst_core_port_n = 1'b1;
            end
            begin
                #60;
                @(posedge clk_fabric);
                #0.5;
                rst_fabric_n = 1'b1;
            end
        join
        wait_core_ready();

        // registers
        expect_ok(1'b0, ID, 3'd2, 32'd0, expected_id, "ID");
        expect_ok(1'b0, ID, 3'd0, 32'd0, expected_id, "ID byte read");
        expect_ok(1'b0, RUN_CTRL, 3'd2, 32'd0, 32'd0, "RUN reset value");
        expect_ok(1'b1, DOORBELL, 3'd2, 32'hCAFE_0123, 32'd0, "DOORBELL write");
        if (doorbell_value !== 32'hCAFE_0123) begin
            $error("doorbell value %h", doorbell_value);
            errors++;
        end
        expect_ok(1'b0, DOORBELL, 3'd2, 32'd0, 32'hCAFE_0123, "DOORBELL read");
        expect_error(1'b1, DOORBELL, 3'd0, 32'h1, "byte write to a register");
        expect_error(1'b1, RUN_CTRL, 3'd1, 32'h1, "halfword write to a register");
        expect_error(1'b0, 16'h1810, 3'd2, 32'd0, "unmapped register");
        expect_error(1'b1, 16'h2000, 3'd2, 32'd0, "unmapped address");
        expect_error(1'b0, 16'hF804, 3'd2, 32'd0, "unmapped high address");
        expect_error(1'b0, 16'h0800, 3'd3, 32'd0, "doubleword size");

        // interrupt
        @(posedge clk_core);
        irq_request <= 1'b1;
        repeat (4) @(posedge clk_fabric);
        if (!irq_fabric) begin
            $error("ahb_irq did not follow the request");
            errors++;
        end
        expect_ok(1'b0, IRQ, 3'd2, 32'd0, 32'd1, "IRQ pending");
        fabric_reset(2);
        if (irq_fabric) begin
            $error("ahb_irq high right after a fabric reset");
            errors++;
        end
        repeat (3) @(posedge clk_fabric);
        if (!irq_fabric) begin
            $error("ahb_irq did not return after the fabric reset");
            errors++;
        end
        expect_ok(1'b1, IRQ, 3'd2, 32'd0, 32'd0, "IRQ write 0");
        if (!irq_request) begin
            $error("IRQ write of 0 cleared the request");
            errors++;
        end
        expect_ok(1'b1, IRQ, 3'd2, 32'd1, 32'd0, "IRQ clear");
        expect_ok(1'b0, IRQ, 3'd2, 32'd0, 32'd0, "IRQ cleared");
        repeat (3) @(posedge clk_fabric);
        if (irq_fabric) begin
            $error("ahb_irq still high after clear");
            errors++;
        end

        // program memory while halted, then refused while running
        expect_ok(1'b1, 16'h0004, 3'd2, 32'h1234_5678, 32'd0, "pmem write");
        expect_ok(1'b1, 16'h0005, 3'd0, 32'h0000_AB00, 32'd0, "pmem byte write");
        expect_ok(1'b1, 16'h0006, 3'd1, 32'hCDEF_0000, 32'd0, "pmem halfword write");
        expect_ok(1'b0, 16'h0004, 3'd2, 32'd0, 32'hCDEF_AB78, "pmem read");
        expect_ok(1'b1, 16'h07FC, 3'd2, 32'h5555_AAAA, 32'd0, "pmem last word");
        expect_ok(1'b0, 16'h07FC, 3'd2, 32'd0, 32'h5555_AAAA, "pmem last word read");
        expect_ok(1'b1, RUN_CTRL, 3'd2, 32'd1, 32'd0, "RUN set");
        expect_ok(1'b0, RUN_CTRL, 3'd2, 32'd0, 32'd1, "RUN read");
        expect_error(1'b1, 16'h0004, 3'd2, 32'hDEAD_BEEF, "pmem write while running");
        expect_error(1'b0, 16'h0004, 3'd2, 32'd0, "pmem read while running");
        cop_active = 1'b1;
        expect_ok(1'b0, RUN_CTRL, 3'd2, 32'd0, 32'd3, "RUN_CTRL busy");
        cop_active = 1'b0;
        expect_ok(1'b1, RUN_CTRL, 3'd2, 32'd0, 32'd0, "RUN clear");
        expect_ok(1'b0, 16'h0004, 3'd2, 32'd0, 32'hCDEF_AB78, "pmem unchanged by refused write");

        // data memory
        expect_ok(1'b1, 16'h0800, 3'd2, 32'h0BAD_F00D, 32'd0, "dmem write");
        expect_ok(1'b1, 16'h0803, 3'd0, 32'h7700_0000, 32'd0, "dmem byte write");
        expect_ok(1'b0, 16'h0800, 3'd2, 32'd0, 32'h77AD_F00D, "dmem read");
        expect_ok(1'b1, 16'h0FFC, 3'd2, 32'h1111_2222, 32'd0, "dmem last word");
        expect_ok(1'b0, 16'h0FFC, 3'd2, 32'd0, 32'h1111_2222, "dmem last word read");

        // microcode halves, refused while the coprocessor is busy
        expect_ok(1'b1, 16'h1008, 3'd2, 32'h8765_4321, 32'd0, "ucode low");
        expect_ok(1'b1, 16'h100C, 3'd2, 32'hFFFF_9ABC, 32'd0, "ucode high");
        expect_ok(1'b0, 16'h1008, 3'd2, 32'd0, 32'h8765_4321, "ucode low read");
        expect_ok(1'b0, 16'h100C, 3'd2, 32'd0, 32'h0000_9ABC, "ucode high read");
        expect_ok(1'b1, 16'h100D, 3'd0, 32'h0000_5500, 32'd0, "ucode high byte");
        expect_ok(1'b0, 16'h100C, 3'd2, 32'd0, 32'h0000_55BC, "ucode high byte read");
        expect_ok(1'b0, 16'h1008, 3'd2, 32'd0, 32'h8765_4321, "ucode low unchanged");
        if (ucode[1] !== 48'h55BC_8765_4321) begin
            $error("microword 1 is %h", ucode[1]);
            errors++;
        end
        cop_active = 1'b1;
        expect_error(1'b1, 16'h1008, 3'd2, 32'h0, "ucode write while busy");
        expect_error(1'b0, 16'h1008, 3'd2, 32'h0, "ucode read while busy");
        cop_active = 1'b0;
        fork
            expect_error(1'b1, 16'h1008, 3'd2, 32'h0, "ucode write as the coprocessor starts");
            begin
                do begin
                    @(posedge clk_core);
                    #0.1;
                end while (u_bridge.state.name() != "ACCESS");
                cop_active = 1'b1;
                @(posedge clk_core);
                #1;
                cop_active = 1'b0;
            end
        join
        expect_ok(1'b0, 16'h1008, 3'd2, 32'd0, 32'h8765_4321, "ucode after refused write");

        // back-to-back pipelined transfers, one ending in ERROR
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        haddr = 16'h2000;
        @(posedge clk_fabric);
        #1;
        haddr = 16'h0810;
        while (!hreadyout) begin
            @(posedge clk_fabric);
            #1;
        end
        if (!hresp) begin
            $error("pipelined: first transfer not ERROR");
            errors++;
        end
        @(posedge clk_fabric);
        #1;
        hwdata = 32'h600D_600D;
        hsel = 1'b0;
        htrans = 2'b00;
        while (!hreadyout) begin
            @(posedge clk_fabric);
            #1;
        end
        if (hresp) begin
            $error("pipelined: second transfer got ERROR");
            errors++;
        end
        expect_ok(1'b0, 16'h0810, 3'd2, 32'd0, 32'h600D_600D, "pipelined write");

        // idle transfers get a zero-wait OKAY
        @(posedge clk_fabric);
        #1;
        hsel = 1'b1;
        htrans = 2'b00;
        @(posedge clk_fabric);
        #1;
        hsel = 1'b0;
        if (!hreadyout || hresp) begin
            $error("IDLE transfer not zero-wait OKAY");
            errors++;
        end

        // nothing is accepted during a fabric reset
        expect_ok(1'b1, 16'h0820, 3'd2, 32'h0000_0001, 32'd0, "before fabric reset");
        @(posedge clk_fabric);
        #0.3;
        rst_fabric_n = 1'b0;
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr = 16'h0820;
        hsize = 3'd2;
        repeat (3) @(posedge clk_fabric);
        #1;
        hwdata = 32'hBAD0_0BAD;
        hsel = 1'b0;
        htrans = 2'b00;
        @(posedge clk_fabric);
        #0.5;
        rst_fabric_n = 1'b1;
        expect_ok(1'b0, 16'h0820, 3'd2, 32'd0, 32'h0000_0001, "no write during fabric reset");

        // each reset alone at each handshake phase, short and long, with core resets of three edges or more
        for (int length = 1; length <= 3; length += 2) begin
            offset = 0;
            for (int phase = 0; phase <= LAST_PHASE; phase++) begin
                core_phase_test(phase, length + 2, offset);
                fabric_phase_test(phase, length);
            end
        end

        // transfers while the fabric sees the core domain in reset
        fork
            core_reset(40);
            begin
                repeat (3) @(posedge clk_fabric);
                expect_error(1'b0, 16'h0800, 3'd2, 32'd0, "read during core reset");
                expect_error(1'b1, 16'h0800, 3'd2, 32'd0, "write during core reset");
            end
        join
        wait_core_ready();
        expect_ok(1'b0, 16'h0800, 3'd2, 32'd0, 32'h77AD_F00D, "write during core reset refused");

        for (int delay = 0; delay <= 4; delay++) begin
            core_release_test(delay);
        end

        // random traffic with random resets of either domain
        fork
            random_traffic(300);
            random_resets(12);
        join
        wait_core_ready();
        random_traffic(40);

        $display("transfers %0d, errors %0d", transfers, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #3ms;
        $error("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
