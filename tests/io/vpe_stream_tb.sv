`timescale 1ns/1ps

module vpe_stream_tb;

    localparam real CORE_PERIOD = 8.474;

    localparam logic [17:0] COP_CTRL    = 18'h3_0000;
    localparam logic [17:0] STATUS      = 18'h3_0004;
    localparam logic [17:0] RES_COUNT   = 18'h3_0008;
    localparam logic [17:0] RES_RELEASE = 18'h3_000C;
    localparam logic [17:0] RING_MARGIN = 18'h3_0010;
    localparam logic [17:0] DOORBELL    = 18'h3_0014;
    localparam logic [17:0] IRQ         = 18'h3_0018;
    localparam logic [17:0] AG0_STEP2   = 18'h3_002C;
    localparam logic [17:0] AG1_STEP3   = 18'h3_0044;
    localparam logic [17:0] WR1_CFG     = 18'h3_0064;
    localparam logic [17:0] PIX_ADDR    = 18'h3_0068;
    localparam logic [17:0] PIX_COUNT   = 18'h3_006C;
    localparam logic [17:0] OUT_ADDR    = 18'h3_0070;
    localparam logic [17:0] OUT_CTRL    = 18'h3_0074;
    localparam logic [17:0] OUT_MB      = 18'h3_0078;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #(CORE_PERIOD / 2.0) clk = !clk;

    // core bus driven by the bench
    logic        bus_req = 1'b0;
    logic        bus_we = 1'b0;
    logic [17:0] bus_addr = 18'd0;
    logic [31:0] bus_wdata = 32'd0;
    logic [3:0]  bus_wstrb = 4'hF;
    logic        bus_gnt;
    logic [31:0] regs_rdata;
    logic        resbuf_core_gnt;

    // bridge and coprocessor side, driven by the bench
    logic        run = 1'b1;
    logic        doorbell_write = 1'b0;
    logic [31:0] doorbell_wdata = 32'd0;
    logic        irq_clear = 1'b0;
    logic [31:0] doorbell_value;
    logic        irq_request;
    logic        cop_active;
    logic        cop_start;
    logic [7:0]  cop_start_addr;
    logic        cop_busy = 1'b0;
    logic        ag0_load;
    logic [11:0] ag0_value;
    logic [47:0] ag0_steps;
    logic        ag1_load;
    logic [6:0]  ag1_value;
    logic [27:0] ag1_steps;
    logic [1:0]  wr_load;
    logic [11:0] wr_value;
    logic [47:0] wr_steps;
    logic [5:0]  wr_cfg;
    logic        coef_we;
    logic [3:0]  coef_index;
    logic [15:0] coef_wdata;
    logic        ring_room;
    logic        res_word_done = 1'b0;

    // streaming ports
    logic        pix_valid = 1'b0;
    logic [63:0] pix_data = 64'd0;
    logic        pix_ready;
    logic        res_valid;
    logic [63:0] res_data;
    logic        res_last;
    logic        res_ready = 1'b0;

    logic [8:0]  pix_addr;
    logic        pix_dest;
    logic [9:0]  pix_count;
    logic        pix_accept;
    logic        pix_written;
    logic        pix_pending;
    logic        pix_wr_req;
    logic        pix_wr_dest;
    logic [8:0]  pix_wr_addr;
    logic [63:0] pix_wr_data;
    logic        pix_wr_ack;
    logic        out_start;
    logic [7:0]  out_addr;
    logic [8:0]  out_words;
    logic [3:0]  out_kind;
    logic        out_release;
    logic [15:0] out_mb;
    logic        out_busy;
    logic        out_release_word;
    logic        stream_req;
    logic [7:0]  stream_addr;
    logic        stream_gnt;

    // result writer, driven by the bench
    logic        rb_wr_en = 1'b0;
    logic [7:0]  rb_wr_addr = 8'd0;
    logic [31:0] rb_wr_data = 32'd0;
    logic [31:0] rb_wr_mask = 32'd0;

    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_addr;
    logic [31:0] ram_wdata;
    logic [31:0] ram_wmask;
    logic [31:0] ram_rdata;

    int errors = 0;
    logic pix_stall = 1'b0;
    int ack_percent = 100;
    int ready_percent = 100;

    vpe_regs u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .bus_req          (bus_req),
        .bus_we           (bus_we),
        .bus_addr         (bus_addr),
        .bus_wdata        (bus_wdata),
        .bus_rdata        (regs_rdata),
        .run              (run),
        .doorbell_write   (doorbell_write),
        .doorbell_wdata   (doorbell_wdata),
        .irq_clear        (irq_clear),
        .doorbell_value   (doorbell_value),
        .irq_request      (irq_request),
        .cop_active       (cop_active),
        .cop_start        (cop_start),
        .cop_start_addr   (cop_start_addr),
        .cop_busy         (cop_busy),
        .ag0_load         (ag0_load),
        .ag0_value        (ag0_value),
        .ag0_steps        (ag0_steps),
        .ag0_ptr          (12'h5A5),
        .ag1_load         (ag1_load),
        .ag1_value        (ag1_value),
        .ag1_steps        (ag1_steps),
        .ag1_ptr          (7'h2B),
        .wr_load          (wr_load),
        .wr_value         (wr_value),
        .wr_steps         (wr_steps),
        .wr_cfg           (wr_cfg),
        .wr_ptrs          (24'h123456),
        .coef_we          (coef_we),
        .coef_index       (coef_index),
        .coef_wdata       (coef_wdata),
        .coef_rdata       (16'h8001),
        .ring_room        (ring_room),
        .res_word_done    (res_word_done),
        .pix_addr         (pix_addr),
        .pix_dest         (pix_dest),
        .pix_count        (pix_count),
        .pix_accept       (pix_accept),
        .pix_written      (pix_written),
        .pix_pending      (pix_pending),
        .out_start        (out_start),
        .out_addr         (out_addr),
        .out_words        (out_words),
        .out_kind         (out_kind),
        .out_release      (out_release),
        .out_mb           (out_mb),
        .out_busy         (out_busy),
        .out_release_word (out_release_word)
    );

    vpe_pixin u_pixin (
        .clk          (clk),
        .rst_n        (rst_n),
        .pix_valid    (pix_valid),
        .pix_data     (pix_data),
        .pix_ready    (pix_ready),
        .desc_addr    (pix_addr),
        .desc_dest    (pix_dest),
        .desc_count   (pix_count),
        .beat_accept  (pix_accept),
        .beat_written (pix_written),
        .pending      (pix_pending),
        .wr_req       (pix_wr_req),
        .wr_dest      (pix_wr_dest),
        .wr_addr      (pix_wr_addr),
        .wr_data      (pix_wr_data),
        .wr_ack       (pix_wr_ack)
    );

    vpe_resout u_resout (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (out_start),
        .start_addr    (out_addr),
        .words         (out_words),
        .kind          (out_kind),
        .release_words (out_release),
        .mb            (out_mb),
        .busy          (out_busy),
        .release_word  (out_release_word),
        .rd_req        (stream_req),
        .rd_addr       (stream_addr),
        .rd_gnt        (stream_gnt),
        .rd_data       (ram_rdata),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_last      (res_last),
        .res_ready     (res_ready)
    );

    vpe_resbuf u_resbuf (
        .wr_en       (rb_wr_en),
        .wr_addr     (rb_wr_addr),
        .wr_data     (rb_wr_data),
        .wr_mask     (rb_wr_mask),
        .stream_req  (stream_req),
        .stream_addr (stream_addr),
        .stream_gnt  (stream_gnt),
        .core_req    (bus_req && (bus_addr[17:16] == 2'd2)),
        .core_we     (bus_we),
        .core_addr   (bus_addr[9:2]),
        .core_wdata  (bus_wdata),
        .core_wstrb  (bus_wstrb),
        .core_gnt    (resbuf_core_gnt),
        .ram_enable  (ram_enable),
        .ram_write   (ram_write),
        .ram_addr    (ram_addr),
        .ram_wdata   (ram_wdata),
        .ram_wmask   (ram_wmask)
    );

    assign bus_gnt = (bus_addr[17:16] == 2'd2) ? resbuf_core_gnt : 1'b1;

    // result buffer and coprocessor pixel port
    logic [31:0] ram [256];
    logic [63:0] pix_mem [2][512];

    always @(posedge clk) begin
        if (ram_enable) begin
            if (ram_write) ram[ram_addr] <= (ram[ram_addr] & ~ram_wmask) | (ram_wdata & ram_wmask);
            else ram_rdata <= ram[ram_addr];
        end
    end

    assign pix_wr_ack = pix_wr_req && !pix_stall;

    always @(posedge clk) begin
        pix_stall <= ($urandom_range(0, 99) >= ack_percent);
        if (pix_wr_req && pix_wr_ack) pix_mem[pix_wr_dest][pix_wr_addr] <= pix_wr_data;
    end

    // random writer traffic into words that no record uses
    logic writer_on = 1'b0;

    always @(posedge clk) begin
        rb_wr_en <= writer_on && ($urandom_range(0, 2) == 0);
        rb_wr_addr <= 8'hC0 + 8'($urandom_range(0, 47));
        rb_wr_data <= $urandom;
        rb_wr_mask <= 32'hFFFF_FFFF;
    end

    // bus tasks
    task automatic bus_write(input logic [17:0] addr, input logic [31:0] data);
        @(posedge clk);
        #1;
        bus_req = 1'b1;
        bus_we = 1'b1;
        bus_addr = addr;
        bus_wdata = data;
        bus_wstrb = 4'hF;
        do @(posedge clk); while (!bus_gnt);
        #1;
        bus_req = 1'b0;
        bus_we = 1'b0;
    endtask

    task automatic bus_read(input logic [17:0] addr, output logic [31:0] data);
        @(posedge clk);
        #1;
        bus_req = 1'b1;
        bus_we = 1'b0;
        bus_addr = addr;
        do @(posedge clk); while (!bus_gnt);
        #1;
        bus_req = 1'b0;
        @(posedge clk);
        data = (addr[17:16] == 2'd2) ? ram_rdata : regs_rdata;
    endtask

    task automatic check_read(input logic [17:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        bus_read(addr, data);
        if (data !== expected) begin
            $error("%s: read %h expected %h", what, data, expected);
            errors++;
        end
    endtask

    // pixel DMA with holes
    int dma_percent = 100;

    task automatic dma_send(input int beats, input logic [63:0] seed);
        int sent;
        logic taken;
        sent = 0;
        @(posedge clk);
        #1;
        pix_valid = ($urandom_range(0, 99) < dma_percent);
        pix_data = seed;
        while (sent < beats) begin
            @(posedge clk);
            taken = pix_valid && pix_ready;
            if (taken) sent++;
            #1;
            if (sent >= beats) begin
                pix_valid = 1'b0;
            end else if (!pix_valid || taken) begin
                pix_valid = ($urandom_range(0, 99) < dma_percent);
                pix_data = seed + 64'(sent);
            end
        end
    endtask

    // valid/ready rules at both ports
    logic        last_res_valid = 1'b0;
    logic        last_res_ready = 1'b0;
    logic [63:0] last_res_data;
    logic        last_res_last;

    always @(posedge clk) begin
        if (last_res_valid && !last_res_ready && rst_n) begin
            if (!res_valid || res_data !== last_res_data || res_last !== last_res_last) begin
                $error("res beat changed before it was taken");
                errors++;
            end
        end
        last_res_valid <= res_valid;
        last_res_ready <= res_ready;
        last_res_data <= res_data;
        last_res_last <= res_last;
        if (pix_ready && pix_count == 10'd0) begin
            $error("pix_ready high with no beats left");
            errors++;
        end
    end

    // entropy coder sink
    logic [63:0] beats [$];
    logic        lasts [$];

    always @(posedge clk) begin
        if (res_valid && res_ready) begin
            beats.push_back(res_data);
            lasts.push_back(res_last);
        end
        #1;
        res_ready = ($urandom_range(0, 99) < ready_percent);
    end

    task automatic pixel_test(input int beats_wanted, input logic [8:0] start, input logic dest, input int dma, input int ack);
        logic [63:0] seed;
        logic [31:0] data;
        seed = {$urandom, $urandom};
        dma_percent = dma;
        ack_percent = ack;
        bus_write(PIX_ADDR, {16'd0, dest, 6'd0, start});
        bus_write(PIX_COUNT, 32'(beats_wanted));
        check_read(PIX_ADDR, {16'd0, dest, 6'd0, start}, "PIX_ADDR readback");
        dma_send(beats_wanted, seed);
        do bus_read(STATUS, data); while (data[1]);
        check_read(PIX_COUNT, 32'd0, "PIX_COUNT at the end");
        check_read(PIX_ADDR, {16'd0, dest, 6'd0, start + 9'(beats_wanted)}, "PIX_ADDR at the end");
        for (int i = 0; i < beats_wanted; i++) begin
            if (pix_mem[dest][9'(start + 9'(i))] !== seed + 64'(i)) begin
                $error("pixel beat %0d at %0d: %h expected %h", i, start + 9'(i), pix_mem[dest][9'(start + 9'(i))], seed + 64'(i));
                errors++;
            end
        end
        repeat (3) @(posedge clk);
        if (pix_ready) begin
            $error("pix_ready high after the descriptor");
            errors++;
        end
    endtask

    task automatic record_test(input int words, input logic [7:0] start, input int ready, input logic writer);
        logic [31:0] count_before;
        logic [31:0] data;
        logic [15:0] mb;
        logic [3:0] kind;
        int expected_beats;
        mb = 16'($urandom);
        kind = 4'($urandom);
        ready_percent = ready;
        for (int i = 0; i < words; i++) begin
            bus_write(18'h2_0000 | {8'd0, 8'(start + 8'(i)), 2'd0}, 32'h1000_0000 + 32'(i * 3) + {8'd0, start, 16'd0});
        end
        beats.delete();
        lasts.delete();
        bus_read(RES_COUNT, count_before);
        bus_write(OUT_ADDR, {24'd0, start});
        bus_write(OUT_MB, {16'd0, mb});
        writer_on = writer;
        bus_write(OUT_CTRL, 32'h8001_0000 | {16'd0, kind, 3'd0, 9'(words)});
        if (words >= 8) check_read(OUT_CTRL, 32'd1, "OUT_CTRL busy");
        do bus_read(STATUS, data); while (data[2]);
        writer_on = 1'b0;
        expected_beats = 1 + words / 2;
        if (beats.size() != expected_beats) begin
            $error("record of %0d words: %0d beats", words, beats.size());
            errors++;
        end else begin
            if (beats[0] !== {12'd0, kind, mb, 16'(words / 2), 16'd0}) begin
                $error("header %h", beats[0]);
                errors++;
            end
            for (int i = 0; i < expected_beats; i++) begin
                if (lasts[i] !== (i == expected_beats - 1)) begin
                    $error("res_last wrong on beat %0d", i);
                    errors++;
                end
                if (i > 0 && beats[i] !== {32'h1000_0000 + 32'((2 * i - 1) * 3) + {8'd0, start, 16'd0},
                                           32'h1000_0000 + 32'((2 * i - 2) * 3) + {8'd0, start, 16'd0}}) begin
                    $error("beat %0d: %h", i, beats[i]);
                    errors++;
                end
            end
        end
        bus_read(RES_COUNT, data);
        if (count_before >= 32'(words) && data != count_before - 32'(words)) begin
            $error("RES_COUNT %0d after releasing %0d from %0d", data, words, count_before);
            errors++;
        end
    endtask

    task automatic add_results(input int count);
        for (int i = 0; i < count; i++) begin
            @(posedge clk);
            #1;
            res_word_done = 1'b1;
            @(posedge clk);
            #1;
            res_word_done = 1'b0;
        end
    endtask

    initial begin
        logic [31:0] data;

        #1;
        rst_n = 1'b0;
        #30;
        @(posedge clk);
        #1;
        rst_n = 1'b1;

        // reset values
        check_read(RING_MARGIN, 32'd16, "RING_MARGIN reset");
        check_read(RES_COUNT, 32'd0, "RES_COUNT reset");
        check_read(STATUS, 32'd0, "STATUS reset");
        if (!ring_room || pix_ready || res_valid) begin
            $error("reset state: ring_room %b pix_ready %b res_valid %b", ring_room, pix_ready, res_valid);
            errors++;
        end

        // plain registers
        if ($test$plusargs("verbose")) $display("%t %s", $realtime, "plain registers");
        bus_write(AG0_STEP2, 32'hFFFF_F123);
        check_read(AG0_STEP2, 32'h0000_0123, "AG0_STEP2");
        bus_write(AG1_STEP3, 32'hFFFF_FFFF);
        check_read(AG1_STEP3, 32'h0000_007F, "AG1_STEP3");
        if (ag0_steps[35:24] !== 12'h123 || ag1_steps[27:21] !== 7'h7F) begin
            $error("step outputs %h %h", ag0_steps, ag1_steps);
            errors++;
        end
        bus_write(WR1_CFG, 32'h7);
        check_read(WR1_CFG, 32'h7, "WR1_CFG");
        if (wr_cfg !== 6'b111_000) begin
            $error("wr_cfg %b", wr_cfg);
            errors++;
        end
        check_read(18'h3_0020, 32'h5A5, "AG0_PTR");
        check_read(18'h3_0034, 32'h2B, "AG1_PTR");
        check_read(18'h3_0058, 32'h123, "WR1_PTR");
        check_read(18'h3_0084, 32'h8001, "COEF");
        check_read(18'h3_00FC, 32'd0, "unlisted offset");

        // coprocessor start only while running and idle
        if ($test$plusargs("verbose")) $display("%t %s", $realtime, "coprocessor start only while running and idle");
        run = 1'b0;
        bus_write(COP_CTRL, 32'h8000_0042);
        run = 1'b1;
        fork
            bus_write(COP_CTRL, 32'h8000_0017);
            begin
                @(posedge cop_start);
                if (cop_start_addr !== 8'h17) begin
                    $error("start address %h", cop_start_addr);
                    errors++;
                end
                @(posedge clk);
                #1;
                cop_busy = 1'b1;
            end
        join
        check_read(COP_CTRL, 32'd1, "COP_CTRL busy");
        bus_write(COP_CTRL, 32'h8000_0099);
        cop_busy = 1'b0;

        // doorbell and interrupt precedence
        if ($test$plusargs("verbose")) $display("%t %s", $realtime, "doorbell and interrupt precedence");
        @(posedge clk);
        #1;
        doorbell_write = 1'b1;
        doorbell_wdata = 32'h1234_ABCD;
        @(posedge clk);
        #1;
        doorbell_write = 1'b0;
        check_read(STATUS, 32'h8, "doorbell flag");
        check_read(DOORBELL, 32'h1234_ABCD, "doorbell value");
        fork
            bus_write(DOORBELL, 32'd0);
            begin
                @(posedge clk);
                #1;
                doorbell_write = 1'b1;
                @(posedge clk);
                #1;
                doorbell_write = 1'b0;
            end
        join
        check_read(STATUS, 32'h8, "AHB doorbell wins over the core clear");
        bus_write(DOORBELL, 32'd0);
        check_read(STATUS, 32'h0, "doorbell flag cleared");
        fork
            bus_write(IRQ, 32'd1);
            begin
                @(posedge clk);
                #1;
                irq_clear = 1'b1;
                @(posedge clk);
                #1;
                irq_clear = 1'b0;
            end
        join
        check_read(IRQ, 32'd1, "core set wins over the AHB clear");
        @(posedge clk);
        #1;
        irq_clear = 1'b1;
        @(posedge clk);
        #1;
        irq_clear = 1'b0;
        check_read(IRQ, 32'd0, "IRQ cleared");

        // result count and ring room
        if ($test$plusargs("verbose")) $display("%t %s", $realtime, "result count and ring room");
        add_results(250);
        check_read(RES_COUNT, 32'd250, "RES_COUNT after 250 words");
        if (ring_room) begin
            $error("ring_room with 250 + 16 words");
            errors++;
        end
        bus_write(RING_MARGIN, 32'd6);
        repeat (2) @(posedge clk);
        if (!ring_room) begin
            $error("no ring_room with 250 + 6 words");
            errors++;
        end
        bus_write(RING_MARGIN, 32'd16);
        bus_write(RES_RELEASE, 32'd10);
        check_read(RES_COUNT, 32'd240, "RES_COUNT after release");
        @(posedge clk);
        if (!ring_room) begin
            $error("no ring_room with 240 + 16 words");
            errors++;
        end
        fork
            bus_write(RES_RELEASE, 32'd5);
            add_results(1);
        join
        check_read(RES_COUNT, 32'd236, "RES_COUNT release and increment together");
        bus_write(RES_RELEASE, 32'd300);
        check_read(RES_COUNT, 32'd0, "RES_COUNT stops at 0");

        // pixel input with back-pressure from both sides
        if ($test$plusargs("verbose")) $display("%t %s", $realtime, "pixel input with back-pressure from both sides");
        pixel_test(40, 9'd5, 1'b1, 100, 100);
        pixel_test(64, 9'd500, 1'b0, 60, 30);
        pixel_test(25, 9'd100, 1'b1, 100, 5);
        pixel_test(1, 9'd0, 1'b0, 100, 100);

        // output records
        if ($test$plusargs("verbose")) $display("%t %s", $realtime, "output records");
        add_results(200);
        record_test(8, 8'd10, 100, 1'b0);
        record_test(16, 8'd250, 30, 1'b1);
        record_test(0, 8'd0, 100, 1'b0);
        record_test(2, 8'd100, 5, 1'b1);
        record_test(40, 8'd60, 70, 1'b1);

        // full rate with no back-pressure: one beat every two cycles
        if ($test$plusargs("verbose")) $display("%t %s", $realtime, "full rate with no back-pressure: one beat every two cycles");
        begin
            int start_time;
            int cycles;
            ready_percent = 100;
            bus_write(OUT_ADDR, 32'd0);
            bus_write(OUT_CTRL, 32'h8000_0000 | 32'd64);
            start_time = $time;
            do bus_read(STATUS, data); while (data[2]);
            cycles = int'(($time - start_time) / CORE_PERIOD);
            if (cycles > 2 * 33 + 12) begin
                $error("record of 33 beats took %0d cycles", cycles);
                errors++;
            end
        end

        // core reset in mid-record and mid-descriptor
        if ($test$plusargs("verbose")) $display("%t %s", $realtime, "core reset in mid-record and mid-descriptor");
        ready_percent = 0;
        bus_write(OUT_CTRL, 32'h8000_0000 | 32'd20);
        bus_write(PIX_COUNT, 32'd10);
        repeat (10) @(posedge clk);
        #0.5;
        rst_n = 1'b0;
        #0.1;
        if (res_valid || pix_ready) begin
            $error("ports active in core reset");
            errors++;
        end
        #20;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        ready_percent = 100;
        repeat (20) @(posedge clk);
        if (res_valid || pix_ready) begin
            $error("ports active after core reset");
            errors++;
        end
        check_read(STATUS, 32'd0, "STATUS after core reset");
        add_results(20);
        record_test(4, 8'd3, 50, 1'b0);
        pixel_test(3, 9'd7, 1'b0, 100, 100);

        $display("errors %0d", errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #2ms;
        $error("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
