    // bench counters read from inside the design
    int unsigned bank_stalls;
    int unsigned room_stalls;

    always @(posedge clk) begin
        if (dut.u_useq.running && dut.u_useq.head_valid && dut.u_useq.bank_blocked) bank_stalls++;
        if (dut.u_useq.running && dut.u_useq.head_valid && dut.u_useq.room_blocked) room_stalls++;
    end

    function automatic logic [47:0] sad_word(input bit second);
        logic [47:0] w;
        w = f(1, A_RD) | f(0, A_MODE) | f(1, B_RD) | f(0, B_MODE) | f(4, B_STEP)
          | f(2, ALU) | f(1, PACK) | f(1, ACC_EN);
        if (second) begin
            w = w | f(4 + 1, A_STEP) | f(2, OUT) | f(1, SAT);
        end else begin
            w = w | f(4 + 0, A_STEP) | f(2, FIRST) | f(1, WAIT);
        end
        return w;
    endfunction

    // 16 x 16 candidates at x = 0 to columns - 1 and y = 0 to rows - 1 of a 48-byte-wide window
    task automatic load_sad(input int rows, input int columns, input int result_base);
        clear_ucode();
        ucode_mem[0] = loop_word(2, 4, 5, rows, 0, 0);
        ucode_mem[1] = loop_word(1, 4, 5, columns, 4 + 3, 4 + 1);
        ucode_mem[2] = loop_word(0, 4, 5, 16, 4 + 2, 4 + 1);
        ucode_mem[3] = NOP;
        ucode_mem[4] = sad_word(1'b0);
        ucode_mem[5] = sad_word(1'b1);
        ucode_mem[6] = HALT;
        set_ag0(0, 8, 40, -727, -(679 + columns));
        set_ag1(0, 2, -62, 0, 0);
        set_writer(0, result_base, 1, 1, 0);
    endtask

    function automatic int direct_sad(input int cx, input int cy);
        int total = 0;
        for (int y = 0; y < 16; y++) begin
            for (int x = 0; x < 16; x++) begin
                int w = window_byte((cy + y) * 48 + cx + x);
                int c = ref_cur[2*y + x/8][8*(x%8) +: 8];
                total += w > c ? w - c : c - w;
            end
        end
        return total;
    endfunction

    task automatic test_sad(input int rows, input bit with_pixels);
        int columns = 16;
        int base = 17;
        int bad_interval = 0;
        int unsigned waits_before;
        string name = with_pixels ? "sad with pixel writes" : "sad";
        fill_random();
        sync_model();
        load_sad(rows, columns, base);
        waits_before = pix_waits;
        if (with_pixels) begin
            // window rows 40 to 47 and the chroma words, which the search never reads
            for (int a = 240; a < 288; a++) begin
                beat_t beat;
                beat.dest = 1'b0;
                beat.addr = a;
                beat.data = {$urandom, $urandom};
                pix_queue.push_back(beat);
                ref_bank[{a[0], 1'b0}][a >> 1] = beat.data[31:0];
                ref_bank[{a[0], 1'b1}][a >> 1] = beat.data[63:32];
            end
            for (int a = 40; a < 48; a++) begin
                beat_t beat;
                beat.dest = 1'b1;
                beat.addr = a;
                beat.data = {$urandom, $urandom};
                pix_queue.push_back(beat);
                ref_cur[a] = beat.data;
            end
        end
        run_program(name, 0, 40000);
        for (int cy = 0; cy < rows; cy++) begin
            for (int cx = 0; cx < columns; cx++) begin
                int expected = direct_sad(cx, cy);
                int index = base + cy * columns + cx;
                if (rb_mem[index & 255] !== 32'(expected)) begin
                    fail($sformatf("%s: SAD at (%0d, %0d) is %0d, expected %0d", name, cx, cy, rb_mem[index & 255], expected));
                end
            end
        end
        for (int i = 1; i < rb_times.size(); i++) begin
            if (rb_times[i] - rb_times[i-1] != 32) bad_interval++;
        end
        if (bad_interval != 0) fail($sformatf("%s: %0d candidate intervals differ from 32 cycles", name, bad_interval));
        if (rb_times.size() > 1) begin
            $display("FIGURE candidate_cycles %0.2f", real'(rb_times[rb_times.size()-1] - rb_times[0]) / real'(rb_times.size() - 1));
        end
        if (with_pixels) begin
            $display("%s: pixel beats waited %0d cycles", name, pix_waits - waits_before);
            if (pix_waits == waits_before) fail("pixel beats never waited for the banks");
        end
    endtask

    // ring room: the run stops at a candidate boundary while the ring is full
    task automatic test_ring();
        int columns = 16;
        int writes_when_full;
        int unsigned stalls_before;
        fill_random();
        sync_model();
        load_sad(1, columns, 100);
        auto_release = 1'b0;
        res_count = 236;
        stalls_before = room_stalls;
        fork
            run_program("ring room", 0, 40000);
            begin
                wait (!ring_room);
                repeat (40) @(posedge clk);
                writes_when_full = rb_log.size();
                repeat (300) @(posedge clk);
                if (rb_log.size() != writes_when_full) fail("results written while the ring had no room");
                if (!busy) fail("run ended while the ring had no room");
                auto_release = 1'b1;
            end
        join
        if (room_stalls == stalls_before) fail("ring room never held a word");
        for (int cx = 0; cx < columns; cx++) begin
            if (rb_mem[100 + cx] !== 32'(direct_sad(cx, 0))) fail($sformatf("ring room: SAD %0d wrong", cx));
        end
        auto_release = 1'b1;
    endtask

    // 4 x 4 forward core transform: residual rows, write-back into the banks, drain, columns
    int transform_matrix [4][4] = '{'{1, 1, 1, 1}, '{2, 1, -1, -2}, '{1, -1, -1, 1}, '{1, -2, 2, -1}};

    task automatic test_transform(input bit conflict);
        int y_byte = conflict ? 'h300 : 'h208;
        int pc = 0;
        int residual [4][4];
        int rows_done [4][4];
        int result [4][4];
        int bad_interval = 0;
        int unsigned stalls_before = bank_stalls;
        string name = conflict ? "transform with bank conflicts" : "transform";
        fill_random();
        sync_model();
        clear_ucode();
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < 4; k++) begin
                set_coef(4*j + k, transform_matrix[j][k]);
            end
        end
        check_coef();
        set_ag0('h100, 16, (y_byte - 'h140), 0, 0);
        set_ag1(8, 1, 0, 0, 0);
        set_writer(0, y_byte / 2, 8, -23, 3);
        set_writer(1, 2 * 60, 1, 1, 2);
        for (int r = 0; r < 4; r++) begin
            for (int j = 0; j < 4; j++) begin
                ucode_mem[pc] = f(1, A_RD) | f(1, A_MODE) | f(1, B_RD) | f(1, B_MODE) | f(1, ALU) | f(1, MUL)
                              | f(j, CSET) | f(1, ACC_EN) | f(1, FIRST) | f(1, OUT) | f(0, WSEL)
                              | f(j == 3, WSTEP) | f(j == 3 ? 4 : 0, A_STEP) | f(j == 3 ? 4 : 0, B_STEP);
                pc++;
            end
        end
        ucode_mem[pc++] = DRAIN;
        ucode_mem[pc++] = f(5, A_STEP);
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                ucode_mem[pc] = f(1, A_RD) | f(0, A_MODE) | f(3, ALU) | f(1, MUL) | f(i, CSET) | f(1, ACC_EN)
                              | f(1, FIRST) | f(1, OUT) | f(1, WSEL) | f(i == 3 ? 4 : 0, A_STEP);
                pc++;
            end
        end
        ucode_mem[pc] = HALT;
        for (int r = 0; r < 4; r++) begin
            for (int k = 0; k < 4; k++) begin
                int pred = window_byte('h100 + 16*r + k);
                int cur = ref_cur[(8 + r) >> 1][32*((8 + r) & 1) + 8*k +: 8];
                residual[r][k] = pred - cur;
            end
        end
        for (int r = 0; r < 4; r++) begin
            for (int j = 0; j < 4; j++) begin
                rows_done[r][j] = 0;
                for (int k = 0; k < 4; k++) rows_done[r][j] += transform_matrix[j][k] * residual[r][k];
            end
        end
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                result[i][j] = 0;
                for (int r = 0; r < 4; r++) result[i][j] += transform_matrix[i][r] * rows_done[r][j];
            end
        end
        run_program(name, 0, 2000);
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                int h = 4*j + i;
                logic [15:0] got = rb_mem[60 + h/2][16*(h%2) +: 16];
                if ($signed(got) != result[i][j]) begin
                    fail($sformatf("%s: coefficient (%0d, %0d) is %0d, expected %0d", name, i, j, $signed(got), result[i][j]));
                end
            end
        end
        for (int i = 1; i < rb_times.size(); i++) begin
            if (rb_times[i] - rb_times[i-1] != 1) bad_interval++;
        end
        for (int i = 1; i < bank_write_times.size(); i++) begin
            if (bank_write_times[i] - bank_write_times[i-1] != 1) bad_interval++;
        end
        if (conflict) begin
            $display("%s: %0d cycles held for bank conflicts", name, bank_stalls - stalls_before);
            if (bank_stalls == stalls_before) fail("no write-back met a read");
        end else begin
            if (bank_stalls != stalls_before) fail($sformatf("%s: %0d conflict stalls", name, bank_stalls - stalls_before));
            if (bad_interval != 0) fail($sformatf("%s: %0d gaps between products", name, bad_interval));
            $display("FIGURE products_per_cycle %0.2f", 4.0 * 16.0 / real'(bank_write_times[15] - bank_write_times[0] + 1));
        end
    endtask

    // one-word loops, nested loops on one word, jumps, drains and a loop count of 0
    task automatic test_loops();
        logic [47:0] sum_word;
        fill_random();
        sync_model();
        clear_ucode();
        set_ag0(5, 1, 100, -37, 3);
        set_ag1(3, 1, 5, 0, 0);
        set_writer(0, 40, 1, 3, 0);
        set_writer(1, 90, 2, 1, 4);
        sum_word = f(1, A_RD) | f(1, A_MODE) | f(3, ALU) | f(1, ACC_EN) | f(2, FIRST) | f(2, OUT) | f(4, A_STEP) | f(1, SAT);
        ucode_mem[0] = loop_word(0, 3, 3, 5, 0, 0);
        ucode_mem[1] = NOP;
        ucode_mem[2] = NOP;
        ucode_mem[3] = sum_word;
        ucode_mem[4] = jump_word(7);
        ucode_mem[5] = f(1, ACC_EN) | f(1, FIRST) | f(1, OUT);
        ucode_mem[6] = f(1, ACC_EN) | f(1, FIRST) | f(1, OUT);
        ucode_mem[7] = loop_word(1, 11, 11, 3, 4 + 2, 4 + 1);
        ucode_mem[8] = loop_word(0, 11, 11, 4, 4 + 1, 0);
        ucode_mem[9] = NOP;
        ucode_mem[10] = NOP;
        ucode_mem[11] = sum_word | f(1, B_RD) | f(1, B_MODE) | f(4, B_STEP) | f(1, ALU) | f(0, SAT) | f(1, WSEL);
        ucode_mem[12] = loop_word(0, 15, 15, 0, 0, 0);
        ucode_mem[13] = NOP;
        ucode_mem[14] = NOP;
        ucode_mem[15] = sum_word | f(1, FIRST) | f(1, OUT) | f(3, OUT);
        ucode_mem[16] = DRAIN;
        ucode_mem[17] = sum_word | f(3, WAIT) | f(1, FIRST) | f(3, OUT);
        ucode_mem[18] = jump_word(24);
        ucode_mem[19] = f(1, ACC_EN) | f(1, FIRST) | f(1, OUT);
        ucode_mem[24] = loop_word(2, 27, 28, 2, 0, 0);
        ucode_mem[25] = loop_word(1, 27, 28, 2, 4 + 3, 0);
        ucode_mem[26] = NOP;
        ucode_mem[27] = sum_word | f(1, FIRST) | f(0, OUT);
        ucode_mem[28] = sum_word | f(0, FIRST) | f(3, OUT) | f(1, WSTEP);
        ucode_mem[29] = NOP;
        // a jump just before a loop end, and the end reached again by another jump
        ucode_mem[30] = loop_word(0, 33, 35, 2, 0, 0);
        ucode_mem[31] = NOP;
        ucode_mem[32] = NOP;
        ucode_mem[33] = sum_word | f(0, OUT);
        ucode_mem[34] = jump_word(38);
        ucode_mem[35] = sum_word | f(0, FIRST) | f(1, WSEL);
        ucode_mem[36] = jump_word(41);
        ucode_mem[37] = f(1, ACC_EN) | f(1, FIRST) | f(1, OUT);
        ucode_mem[38] = sum_word | f(0, FIRST) | f(1, OUT);
        ucode_mem[39] = jump_word(35);
        ucode_mem[40] = f(1, ACC_EN) | f(1, FIRST) | f(1, OUT);
        ucode_mem[41] = HALT;
        run_program("loops and jumps", 0, 2000);
    endtask

    // random programs: straight code, loops nested on one end word, random fields
    function automatic logic [47:0] random_op();
        logic [47:0] w;
        w = {$urandom, $urandom};
        w[47:46] = 2'd0;
        w[12:0] = '0;
        return w;
    endfunction

    task automatic test_random(input int index);
        int pc = 0;
        fill_random();
        sync_model();
        clear_ucode();
        for (int i = 0; i < 16; i++) set_coef(i, $urandom);
        set_ag0($urandom, $urandom, $urandom, $urandom, $urandom);
        set_ag1($urandom, $urandom, $urandom, $urandom, $urandom);
        set_writer(0, $urandom, $urandom, $urandom, ($urandom % 3) << 1);
        set_writer(1, $urandom, $urandom, $urandom, ($urandom % 3) << 1);
        while (pc < 200) begin
            int shape = $urandom % 4;
            int body = 1 + $urandom % 5;
            if (shape == 0) begin
                for (int i = 0; i < body; i++) ucode_mem[pc++] = random_op();
            end else begin
                int loops = shape;
                int setup_end = pc + loops;
                int first_word = setup_end + ($urandom % 2);
                int last_word = first_word + body - 1;
                if (last_word < pc + 3 + loops - 1) last_word = pc + 3 + loops - 1;
                for (int k = loops - 1; k >= 0; k--) begin
                    ucode_mem[pc++] = loop_word(k, first_word, last_word, 1 + $urandom % 4, $urandom % 8, $urandom % 8);
                end
                while (pc < first_word) ucode_mem[pc++] = NOP;
                while (pc <= last_word) ucode_mem[pc++] = random_op();
            end
            if ($urandom % 8 == 0) ucode_mem[pc++] = DRAIN;
            if ($urandom % 8 == 0) begin
                ucode_mem[pc] = jump_word(pc + 2);
                ucode_mem[pc + 1] = random_op();
                pc += 2;
            end
        end
        ucode_mem[pc] = HALT;
        run_program($sformatf("random program %0d", index), 0, 20000);
    endtask

    // reset in mid-run: everything stops at once, and the next run is whole
    task automatic test_reset();
        fill_random();
        sync_model();
        load_sad(1, 16, 30);
        @(posedge clk);
        start <= 1'b1;
        start_addr <= 8'd0;
        @(posedge clk);
        start <= 1'b0;
        repeat (200) @(posedge clk);
        rst_n <= 1'b0;
        @(posedge clk);
        #1;
        if (busy || ucode_en || rb_wr_en || bank_en != 4'd0 || curblk_en || res_word_done || ag0_ptr != 12'd0) begin
            fail("reset: outputs active during reset");
        end
        @(posedge clk);
        rst_n <= 1'b1;
        ref_acc = '0;
        ref_wr = '{0, 0};
        for (int i = 0; i < 16; i++) ref_coef[i] = '0;
        @(posedge clk);
        #1;
        if (busy || ucode_en || rb_wr_en || bank_en != 4'd0) fail("reset: outputs active after reset");
        sync_model();
        load_sad(1, 16, 30);
        run_program("run after reset", 0, 40000);
        for (int cx = 0; cx < 16; cx++) begin
            if (rb_mem[30 + cx] !== 32'(direct_sad(cx, 0))) fail($sformatf("run after reset: SAD %0d wrong", cx));
        end
    endtask

    task automatic run_tests(input string test);
        if (test == "all" || test == "sad") begin
            test_sad(2, 1'b0);
            test_sad(1, 1'b1);
        end
        if (test == "all" || test == "transform") begin
            test_transform(1'b0);
            test_transform(1'b1);
        end
        if (test == "all" || test == "loops") begin
            test_loops();
        end
        if (test == "all" || test == "ring") begin
            test_ring();
        end
        if (test == "all" || test == "reset") begin
            test_reset();
        end
        if (test == "all" || test == "random") begin
            for (int i = 0; i < 12; i++) test_random(i);
        end
    endtask
