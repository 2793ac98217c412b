`timescale 1ns/1ps

module vpe_cop_tb;

    // microword fields
    localparam int KIND = 46;
    localparam int A_RD = 45;
    localparam int A_MODE = 43;
    localparam int A_STEP = 40;
    localparam int B_RD = 39;
    localparam int B_MODE = 37;
    localparam int B_STEP = 34;
    localparam int ALU = 32;
    localparam int PACK = 31;
    localparam int MUL = 30;
    localparam int CSET = 28;
    localparam int ACC_EN = 27;
    localparam int FIRST = 25;
    localparam int OUT = 23;
    localparam int SHIFT = 19;
    localparam int SAT = 17;
    localparam int WSEL = 16;
    localparam int WSTEP = 15;
    localparam int WAIT = 13;

    function automatic logic [47:0] f(input longint value, input int lsb);
        return 48'(value) << lsb;
    endfunction

    function automatic logic [47:0] loop_word(input int k, input int body_start, input int body_end,
                                              input int count, input int a_exit, input int b_exit);
        return f(1, KIND) | f(k, 44) | f(body_start, 36) | f(body_end, 28) | f(count, 16)
             | f(a_exit, 13) | f(b_exit, 10);
    endfunction

    localparam logic [47:0] NOP = 48'h3 << 46;
    localparam logic [47:0] HALT = (48'h2 << 46) | (48'h2 << 43);
    localparam logic [47:0] DRAIN = (48'h2 << 46) | (48'h3 << 43);

    function automatic logic [47:0] jump_word(input int target);
        return (48'h2 << 46) | (48'h1 << 43) | 48'(target);
    endfunction

    // clock and reset
    real period_ns;
    logic clk;
    logic rst_n;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.474;
        end
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // design under test
    logic         scan_en;
    logic         start;
    logic [7:0]   start_addr;
    logic         busy;
    logic         ag0_load;
    logic [11:0]  ag0_value;
    logic [47:0]  ag0_steps;
    logic [11:0]  ag0_ptr;
    logic         ag1_load;
    logic [6:0]   ag1_value;
    logic [27:0]  ag1_steps;
    logic [6:0]   ag1_ptr;
    logic [1:0]   wr_load;
    logic [11:0]  wr_value;
    logic [47:0]  wr_steps;
    logic [5:0]   wr_cfg;
    logic [23:0]  wr_ptrs;
    logic         coef_we;
    logic [3:0]   coef_index;
    logic [15:0]  coef_wdata;
    logic [3:0]   coef_rindex;
    logic [15:0]  coef_rdata;
    logic         ring_room;
    logic         res_word_done;
    logic         ucode_en;
    logic [7:0]   ucode_addr;
    logic [47:0]  ucode_rdata;
    logic [3:0]   bank_en;
    logic [3:0]   bank_we;
    logic [31:0]  bank_addr;
    logic [127:0] bank_wdata;
    logic [127:0] bank_wmask;
    logic [127:0] bank_rdata;
    logic         curblk_en;
    logic         curblk_we;
    logic [5:0]   curblk_addr;
    logic [63:0]  curblk_wdata;
    logic [63:0]  curblk_wmask;
    logic [63:0]  curblk_rdata;
    logic         pix_wr_req;
    logic         pix_wr_dest;
    logic [8:0]   pix_wr_addr;
    logic [63:0]  pix_wr_data;
    logic         pix_wr_ack;
    logic         rb_wr_en;
    logic [7:0]   rb_wr_addr;
    logic [31:0]  rb_wr_data;
    logic [31:0]  rb_wr_mask;

    vpe_cop dut (.*);

    // memories
    logic [47:0] ucode_mem [256];
    logic [31:0] bank_mem [4][256];
    logic [63:0] curblk_mem [64];
    logic [31:0] rb_mem [256];

    always @(posedge clk) begin
        if (ucode_en) begin
            ucode_rdata <= ucode_mem[ucode_addr];
        end
        for (int b = 0; b < 4; b++) begin
            if (bank_en[b] && bank_we[b]) begin
                bank_mem[b][bank_addr[8*b +: 8]] <= (bank_mem[b][bank_addr[8*b +: 8]] & ~bank_wmask[32*b +: 32])
                                                  | (bank_wdata[32*b +: 32] & bank_wmask[32*b +: 32]);
            end else if (bank_en[b]) begin
                bank_rdata[32*b +: 32] <= bank_mem[b][bank_addr[8*b +: 8]];
            end
        end
        if (curblk_en && curblk_we) begin
            curblk_mem[curblk_addr] <= (curblk_mem[curblk_addr] & ~curblk_wmask) | (curblk_wdata & curblk_wmask);
        end else if (curblk_en) begin
            curblk_rdata <= curblk_mem[curblk_addr];
        end
        if (rb_wr_en) begin
            rb_mem[rb_wr_addr] <= (rb_mem[rb_wr_addr] & ~rb_wr_mask) | (rb_wr_data & rb_wr_mask);
        end
    end

    // cycle counter and write records
    int unsigned cycle;
    int unsigned errors;
    int unsigned rb_writes;
    int unsigned rb_times [$];
    int unsigned bank_write_times [$];
    logic [71:0] rb_log [$];

    initial cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rb_wr_en) begin
            rb_times.push_back(cycle);
            rb_log.push_back({rb_wr_addr, rb_wr_data, rb_wr_mask});
        end
        if (bank_en != 4'd0 && (bank_we & bank_en) != 4'd0 && !pix_in_flight) begin
            bank_write_times.push_back(cycle);
        end
    end

    task automatic fail(input string text);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, text);
    endtask

    // result ring count, as the registers keep it
    int res_count;
    int ring_margin;
    bit auto_release;

    initial begin
        res_count = 0;
        ring_margin = 16;
        auto_release = 1'b1;
    end

    always @(posedge clk) begin
        res_count <= res_count + int'(res_word_done) - ((auto_release && res_count > 0) ? 1 : 0);
    end

    assign ring_room = res_count + ring_margin <= 256;

    // pixel writes
    typedef struct {
        bit          dest;
        int          addr;
        logic [63:0] data;
    } beat_t;

    beat_t pix_queue [$];
    int unsigned pix_waits;
    bit pix_in_flight;
    bit [3:0] pix_expect;
    int pix_expect_row;
    logic [63:0] pix_expect_data;
    bit pix_expect_cur;
    int pix_expect_cur_row;

    assign pix_wr_req = pix_queue.size() != 0;
    assign pix_wr_dest = pix_queue.size() != 0 ? pix_queue[0].dest : 1'b0;
    assign pix_wr_addr = pix_queue.size() != 0 ? 9'(pix_queue[0].addr) : 9'd0;
    assign pix_wr_data = pix_queue.size() != 0 ? pix_queue[0].data : 64'd0;

    always @(posedge clk) begin
        pix_in_flight <= 1'b0;
        pix_expect <= '0;
        pix_expect_cur <= 1'b0;
        // the write acknowledged last cycle is on the pins now
        for (int b = 0; b < 4; b++) begin
            if (pix_expect[b]) begin
                if (!(bank_en[b] && bank_we[b] && bank_addr[8*b +: 8] == 8'(pix_expect_row)
                      && bank_wdata[32*b +: 32] == pix_expect_data[32*(b%2) +: 32] && bank_wmask[32*b +: 32] == '1)) begin
                    fail($sformatf("pixel write to bank %0d not on the pins", b));
                end
            end
        end
        if (pix_expect_cur) begin
            if (!(curblk_en && curblk_we && curblk_addr == 6'(pix_expect_cur_row) && curblk_wdata == pix_expect_data)) begin
                fail("pixel write to the current block not on the pins");
            end
        end
        if (pix_wr_req) begin
            if (pix_wr_ack) begin
                pix_in_flight <= 1'b1;
                pix_expect_data <= pix_wr_data;
                if (pix_wr_dest) begin
                    pix_expect_cur <= 1'b1;
                    pix_expect_cur_row <= pix_wr_addr[5:0];
                end else begin
                    pix_expect <= pix_wr_addr[0] ? 4'b1100 : 4'b0011;
                    pix_expect_row <= pix_wr_addr[8:1];
                end
                void'(pix_queue.pop_front());
            end else begin
                pix_waits++;
            end
        end
    end

    // reference model state
    logic [31:0] ref_bank [4][256];
    logic [63:0] ref_cur [64];
    logic [31:0] ref_rb [256];
    logic [71:0] ref_rb_log [$];
    logic [39:0] ref_acc;
    int          ref_ag0;
    int          ref_ag1;
    int          ref_wr [2];
    int          ref_ag0_steps [4];
    int          ref_ag1_steps [4];
    int          ref_wr_steps [2][2];
    int          ref_wr_cfg [2];
    logic [15:0] ref_coef [16];
    int          ref_words;

    function automatic logic [7:0] window_byte(input int p);
        int a = p & 4095;
        return ref_bank[(a >> 2) & 3][a >> 4][8*(a & 3) +: 8];
    endfunction

    function automatic logic signed [15:0] lane_value(input int alu, input bit pack, input logic [15:0] a,
                                                      input logic [15:0] b);
        int v;
        int x0 = a[7:0];
        int x1 = a[15:8];
        int y0 = b[7:0];
        int y1 = b[15:8];
        int sa = $signed(a);
        int sb = $signed(b);
        if (pack) begin
            case (alu)
                0: v = x0 + y0 + x1 + y1;
                1: v = (x0 - y0) + (x1 - y1);
                2: v = (x0 > y0 ? x0 - y0 : y0 - x0) + (x1 > y1 ? x1 - y1 : y1 - x1);
                default: v = x0 + x1;
            endcase
        end else begin
            case (alu)
                0: v = sa + sb;
                1: v = sa - sb;
                2: v = sa > sb ? sa - sb : sb - sa;
                default: v = sa;
            endcase
        end
        if (v > 32767) v = 32767;
        if (v < -32768) v = -32768;
        return 16'(v);
    endfunction

    function automatic logic [31:0] limit(input logic [39:0] acc, input int shift, input int sat);
        longint value = longint'($signed(acc));
        if (shift > 0) begin
            value = value + (longint'(1) << (shift - 1));
        end
        value = value >>> shift;
        case (sat)
            0: begin
                if (value > 32767) value = 32767;
                if (value < -32768) value = -32768;
            end
            1: begin
                if (value > 65535) value = 65535;
                if (value < 0) value = 0;
            end
            2: begin
                if (value > 127) value = 127;
                if (value < -128) value = -128;
            end
            default: begin
                if (value > 255) value = 255;
                if (value < 0) value = 0;
            end
        endcase
        return 32'(value);
    endfunction

    function automatic void ref_write(input int set, input int step_sel, input logic [31:0] value);
        int p = ref_wr[set];
        int cfg = ref_wr_cfg[set];
        int packing = (cfg >> 1) & 3;
        int word;
        logic [31:0] mask;
        logic [31:0] data;
        if (packing == 0) begin
            word = p;
            mask = '1;
            data = value;
        end else if (packing == 1) begin
            word = p >> 1;
            mask = (p & 1) ? 32'hffff0000 : 32'h0000ffff;
            data = {2{value[15:0]}};
        end else begin
            word = p >> 2;
            mask = 32'hff << (8 * (p & 3));
            data = {4{value[7:0]}};
        end
        if (cfg & 1) begin
            word = word & 1023;
            ref_bank[word & 3][word >> 2] = (ref_bank[word & 3][word >> 2] & ~mask) | (data & mask);
        end else begin
            word = word & 255;
            ref_rb[word] = (ref_rb[word] & ~mask) | (data & mask);
            ref_rb_log.push_back({8'(word), data, mask});
        end
        ref_wr[set] = (p + ref_wr_steps[set][step_sel]) & 4095;
    endfunction

    // runs a microprogram in order, one word at a time
    task automatic ref_run(input int start_pc);
        int pc = start_pc;
        bit active [3];
        int lstart [3];
        int lend [3];
        int lcount [3];
        int iter [3];
        int aexit [3];
        int bexit [3];
        for (int k = 0; k < 3; k++) begin
            active[k] = 0;
            lcount[k] = 1;
            iter[k] = 1;
        end
        ref_words = 0;
        forever begin
            logic [47:0] w = ucode_mem[pc];
            int kind = w[47:46];
            int next = (pc + 1) & 255;
            bit took = 0;
            int exit_loop = -1;
            bit advance [3];
            bit restart [3];
            bit first_flag [2];
            bit last_flag [2];
            int a_sel = -1;
            int b_sel = -1;
            ref_words++;
            if (ref_words > 200000) begin
                fail("reference model runaway");
                return;
            end
            for (int k = 0; k < 3; k++) begin
                advance[k] = 0;
                restart[k] = 0;
                if (active[k] && lend[k] == pc && !took) begin
                    if (iter[k] == lcount[k]) begin
                        restart[k] = 1;
                        exit_loop = k;
                    end else begin
                        advance[k] = 1;
                        took = 1;
                        next = lstart[k];
                    end
                end
            end
            for (int k = 0; k < 2; k++) begin
                first_flag[k] = iter[k] == 1;
                last_flag[k] = iter[k] == lcount[k];
            end
            if (kind == 0) begin
                if (w[A_STEP+2]) a_sel = w[A_STEP +: 2];
                if (w[B_STEP+2]) b_sel = w[B_STEP +: 2];
            end
            if (exit_loop >= 0 && aexit[exit_loop][2]) a_sel = aexit[exit_loop] & 3;
            if (exit_loop >= 0 && bexit[exit_loop][2]) b_sel = bexit[exit_loop] & 3;
            if (kind == 0) begin
                logic [39:0] sum = '0;
                logic [63:0] cur = ref_cur[(ref_ag1 >> 1) & 63];
                int half = ref_ag1 & 1;
                for (int i = 0; i < 4; i++) begin
                    logic [15:0] a = '0;
                    logic [15:0] b = '0;
                    logic signed [15:0] v;
                    logic signed [31:0] product;
                    logic [15:0] c;
                    if (w[A_RD] && w[A_MODE +: 2] == 0) a = {window_byte(ref_ag0 + 2*i + 1), window_byte(ref_ag0 + 2*i)};
                    if (w[A_RD] && w[A_MODE +: 2] == 1) a = {8'd0, window_byte(ref_ag0 + i)};
                    if (w[B_RD] && w[B_MODE +: 2] == 0) b = cur[16*i +: 16];
                    if (w[B_RD] && w[B_MODE +: 2] == 1) b = {8'd0, cur[32*half + 8*i +: 8]};
                    v = lane_value(w[ALU +: 2], w[PACK], a, b);
                    c = ref_coef[4*w[CSET +: 2] + i];
                    product = w[MUL] ? 32'(v * $signed(c)) : 32'(v);
                    sum = sum + 40'(product);
                end
                if (w[ACC_EN]) begin
                    bit first_now;
                    bit out_now;
                    case (w[FIRST +: 2])
                        0: first_now = 0;
                        1: first_now = 1;
                        2: first_now = first_flag[0];
                        default: first_now = first_flag[1];
                    endcase
                    case (w[OUT +: 2])
                        0: out_now = 0;
                        1: out_now = 1;
                        2: out_now = last_flag[0];
                        default: out_now = last_flag[1];
                    endcase
                    ref_acc = (first_now ? 40'd0 : ref_acc) + sum;
                    if (out_now) begin
                        ref_write(w[WSEL], w[WSTEP], limit(ref_acc, w[SHIFT +: 4], w[SAT +: 2]));
                    end
                end
            end
            if (a_sel >= 0) ref_ag0 = (ref_ag0 + ref_ag0_steps[a_sel]) & 4095;
            if (b_sel >= 0) ref_ag1 = (ref_ag1 + ref_ag1_steps[b_sel]) & 127;
            for (int k = 0; k < 3; k++) begin
                if (advance[k]) iter[k]++;
                if (restart[k]) iter[k] = 1;
            end
            if (kind == 1 && w[45:44] != 3) begin
                int k = w[45:44];
                active[k] = 1;
                lstart[k] = w[43:36];
                lend[k] = w[35:28];
                lcount[k] = w[27:16] == 0 ? 1 : w[27:16];
                iter[k] = 1;
                aexit[k] = w[15:13];
                bexit[k] = w[12:10];
            end
            if (kind == 2 && w[45:43] == 1) next = w[7:0];
            if (kind == 2 && w[45:43] == 2) break;
            pc = next;
        end
    endtask

    // register writes
    task automatic set_ag0(input int ptr, input int s0, input int s1, input int s2, input int s3);
        ref_ag0 = ptr & 4095;
        ref_ag0_steps = '{s0 & 4095, s1 & 4095, s2 & 4095, s3 & 4095};
        @(posedge clk);
        ag0_load <= 1'b1;
        ag0_value <= 12'(ptr);
        ag0_steps <= {12'(s3), 12'(s2), 12'(s1), 12'(s0)};
        @(posedge clk);
        ag0_load <= 1'b0;
    endtask

    task automatic set_ag1(input int ptr, input int s0, input int s1, input int s2, input int s3);
        ref_ag1 = ptr & 127;
        ref_ag1_steps = '{s0 & 127, s1 & 127, s2 & 127, s3 & 127};
        @(posedge clk);
        ag1_load <= 1'b1;
        ag1_value <= 7'(ptr);
        ag1_steps <= {7'(s3), 7'(s2), 7'(s1), 7'(s0)};
        @(posedge clk);
        ag1_load <= 1'b0;
    endtask

    task automatic set_writer(input int set, input int ptr, input int s0, input int s1, input int cfg);
        ref_wr[set] = ptr & 4095;
        ref_wr_steps[set][0] = s0 & 4095;
        ref_wr_steps[set][1] = s1 & 4095;
        ref_wr_cfg[set] = cfg;
        @(posedge clk);
        wr_load <= 2'(1 << set);
        wr_value <= 12'(ptr);
        wr_steps[24*set +: 24] <= {12'(s1), 12'(s0)};
        wr_cfg[3*set +: 3] <= 3'(cfg);
        @(posedge clk);
        wr_load <= 2'd0;
    endtask

    task automatic set_coef(input int index, input int value);
        ref_coef[index] = 16'(value);
        @(posedge clk);
        coef_we <= 1'b1;
        coef_index <= 4'(index);
        coef_wdata <= 16'(value);
        @(posedge clk);
        coef_we <= 1'b0;
    endtask

    task automatic check_coef();
        for (int i = 0; i < 16; i++) begin
            coef_rindex = 4'(i);
            #1;
            if (coef_rdata !== ref_coef[i]) fail($sformatf("coefficient %0d reads %h", i, coef_rdata));
        end
    endtask

    task automatic sync_model();
        for (int b = 0; b < 4; b++) begin
            for (int r = 0; r < 256; r++) begin
                ref_bank[b][r] = bank_mem[b][r];
            end
        end
        for (int r = 0; r < 64; r++) begin
            ref_cur[r] = curblk_mem[r];
        end
        for (int r = 0; r < 256; r++) begin
            ref_rb[r] = rb_mem[r];
        end
        ref_rb_log.delete();
        rb_log.delete();
        rb_times.delete();
        bank_write_times.delete();
    endtask

    // start a run, wait for busy to fall, then compare with the model
    int unsigned run_start_cycle;
    int unsigned run_end_cycle;

    task automatic run_program(input string name, input int start_pc, input int limit_cycles);
        int unsigned waited = 0;
        ref_run(start_pc);
        @(posedge clk);
        start <= 1'b1;
        start_addr <= 8'(start_pc);
        run_start_cycle = cycle;
        @(posedge clk);
        start <= 1'b0;
        @(posedge clk);
        if (!busy) fail($sformatf("%s: busy low after start", name));
        while (busy && waited < limit_cycles) begin
            @(posedge clk);
            waited++;
        end
        run_end_cycle = cycle;
        if (busy) begin
            fail($sformatf("%s: still busy after %0d cycles", name, limit_cycles));
            return;
        end
        // nothing is written once busy has fallen
        repeat (12) begin
            @(posedge clk);
            if (rb_wr_en || (bank_we & bank_en & ~(pix_in_flight ? 4'hf : 4'h0)) != 4'd0) begin
                fail($sformatf("%s: write after busy fell", name));
            end
        end
        compare(name);
    endtask

    task automatic compare(input string name);
        int bad = 0;
        while (pix_queue.size() != 0) @(posedge clk);
        repeat (3) @(posedge clk);
        for (int b = 0; b < 4; b++) begin
            for (int r = 0; r < 256; r++) begin
                if (bank_mem[b][r] !== ref_bank[b][r]) begin
                    if (bad < 8) fail($sformatf("%s: bank %0d row %0d is %h, model %h", name, b, r, bank_mem[b][r], ref_bank[b][r]));
                    bad++;
                end
            end
        end
        for (int r = 0; r < 64; r++) begin
            if (curblk_mem[r] !== ref_cur[r]) begin
                if (bad < 8) fail($sformatf("%s: current block word %0d is %h, model %h", name, r, curblk_mem[r], ref_cur[r]));
                bad++;
            end
        end
        for (int r = 0; r < 256; r++) begin
            if (rb_mem[r] !== ref_rb[r]) begin
                if (bad < 8) fail($sformatf("%s: result word %0d is %h, model %h", name, r, rb_mem[r], ref_rb[r]));
                bad++;
            end
        end
        if (rb_log.size() != ref_rb_log.size()) begin
            fail($sformatf("%s: %0d result-buffer writes, model %0d", name, rb_log.size(), ref_rb_log.size()));
        end else begin
            foreach (rb_log[i]) begin
                if (rb_log[i] !== ref_rb_log[i]) begin
                    if (bad < 8) fail($sformatf("%s: result write %0d is %h, model %h", name, i, rb_log[i], ref_rb_log[i]));
                    bad++;
                end
            end
        end
        if (ag0_ptr !== 12'(ref_ag0)) fail($sformatf("%s: AG0 %0d, model %0d", name, ag0_ptr, ref_ag0));
        if (ag1_ptr !== 7'(ref_ag1)) fail($sformatf("%s: AG1 %0d, model %0d", name, ag1_ptr, ref_ag1));
        if (wr_ptrs !== {12'(ref_wr[1]), 12'(ref_wr[0])}) fail($sformatf("%s: writer pointers %h", name, wr_ptrs));
        if (dut.u_accum.acc !== ref_acc) fail($sformatf("%s: accumulator %h, model %h", name, dut.u_accum.acc, ref_acc));
        $display("%s: %0d cycles, %0d result writes, %0d mismatches", name, run_end_cycle - run_start_cycle,
                 rb_log.size(), bad);
    endtask

    function automatic void fill_random();
        for (int b = 0; b < 4; b++) begin
            for (int r = 0; r < 256; r++) begin
                bank_mem[b][r] = $urandom;
            end
        end
        for (int r = 0; r < 64; r++) begin
            curblk_mem[r] = {$urandom, $urandom};
        end
        for (int r = 0; r < 256; r++) begin
            rb_mem[r] = $urandom;
        end
    endfunction

    function automatic void clear_ucode();
        for (int i = 0; i < 256; i++) begin
            ucode_mem[i] = HALT;
        end
    endfunction

    `include "cop_tests.svh"

    initial begin
        int unsigned seed;
        string test;
        errors = 0;
        pix_waits = 0;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end
        scan_en = 1'b0;
        start = 1'b0;
        start_addr = '0;
        ag0_load = 1'b0;
        ag0_value = '0;
        ag0_steps = '0;
        ag1_load = 1'b0;
        ag1_value = '0;
        ag1_steps = '0;
        wr_load = '0;
        wr_value = '0;
        wr_steps = '0;
        wr_cfg = '0;
        coef_we = 1'b0;
        coef_index = '0;
        coef_wdata = '0;
        coef_rindex = '0;
        ref_acc = '0;
        for (int i = 0; i < 16; i++) ref_coef[i] = '0;
        ref_wr = '{0, 0};
        ref_wr_cfg = '{0, 0};
        ref_wr_steps = '{'{0, 0}, '{0, 0}};
        clear_ucode();
        fill_random();
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        if (busy !== 1'b0 || ucode_en !== 1'b0 || rb_wr_en !== 1'b0 || bank_en !== 4'd0 || curblk_en !== 1'b0) begin
            fail("outputs active after reset");
        end
        run_tests(test);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("unit bench failed");
        end
        $finish;
    end

    initial begin
        #(2_000_000);
        $display("BENCH FAIL: watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
