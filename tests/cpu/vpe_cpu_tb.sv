`timescale 1ns/1ps

module vpe_cpu_tb;

    localparam int unsigned MARK_ADDR = 32'h3FF7C;

    localparam int OPCODE_LOAD   = 7'h03;
    localparam int OPCODE_FENCE  = 7'h0F;
    localparam int OPCODE_OP_IMM = 7'h13;
    localparam int OPCODE_AUIPC  = 7'h17;
    localparam int OPCODE_STORE  = 7'h23;
    localparam int OPCODE_OP     = 7'h33;
    localparam int OPCODE_LUI    = 7'h37;
    localparam int OPCODE_BRANCH = 7'h63;
    localparam int OPCODE_JALR   = 7'h67;
    localparam int OPCODE_JAL    = 7'h6F;
    localparam int OPCODE_SYSTEM = 7'h73;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        run = 1'b0;
    logic        imem_en;
    logic [8:0]  imem_addr;
    logic [31:0] imem_rdata;
    logic        dbus_req;
    logic        dbus_we;
    logic [17:0] dbus_addr;
    logic [31:0] dbus_wdata;
    logic [3:0]  dbus_wstrb;
    logic        dbus_gnt;
    logic [31:0] dmem_rdata;
    logic [31:0] resbuf_rdata;
    logic [31:0] regs_rdata;

    vpe_cpu dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .run          (run),
        .imem_en      (imem_en),
        .imem_addr    (imem_addr),
        .imem_rdata   (imem_rdata),
        .dbus_req     (dbus_req),
        .dbus_we      (dbus_we),
        .dbus_addr    (dbus_addr),
        .dbus_wdata   (dbus_wdata),
        .dbus_wstrb   (dbus_wstrb),
        .dbus_gnt     (dbus_gnt),
        .dmem_rdata   (dmem_rdata),
        .resbuf_rdata (resbuf_rdata),
        .regs_rdata   (regs_rdata)
    );

    always #5 clk = ~clk;

    int errors = 0;
    int checks = 0;

    function automatic void fail(string message);
        $display("ERROR %0t: %s", $time, message);
        errors++;
    endfunction

    // two generators, so bus behaviour never shifts the programs
    int unsigned program_state = 1;
    int unsigned bus_state = 7;

    function automatic int unsigned program_random();
        program_state ^= program_state << 13;
        program_state ^= program_state >> 17;
        program_state ^= program_state << 5;
        return program_state;
    endfunction

    function automatic int unsigned bus_random();
        bus_state ^= bus_state << 13;
        bus_state ^= bus_state >> 17;
        bus_state ^= bus_state << 5;
        return bus_state;
    endfunction

    function automatic int pick(int unsigned n);
        return int'(program_random() % n);
    endfunction

    // memories seen by the core
    logic [31:0] pmem [512];
    logic [31:0] dmem [512];
    logic [31:0] resbuf [256];
    logic [31:0] cregs [64];

    // reference model state
    logic [31:0] ref_dmem [512];
    logic [31:0] ref_resbuf [256];
    logic [31:0] ref_cregs [64];
    logic [31:0] ref_x [32];
    logic [31:0] ref_pc;

    int unsigned expected_addr [4096];
    logic [31:0] expected_data [4096];
    logic [3:0]  expected_strobe [4096];
    int          expected_count;
    int          seen_count;

    int          grant_percent = 100;
    logic [3:0]  grant_allow = 4'b1110;
    int unsigned cycle = 0;
    int unsigned mark_cycle [64];
    int          mark_count;

    // program memory, garbage when not read
    always @(posedge clk) begin
        if (imem_en) begin
            imem_rdata <= pmem[imem_addr];
        end else begin
            imem_rdata <= bus_random();
        end
    end

    assign dbus_gnt = dbus_req & grant_allow[dbus_addr[17:16]];

    // data bus targets
    always @(posedge clk) begin
        logic [31:0] old_word;
        logic [31:0] new_word;

        cycle <= cycle + 1;

        for (int source = 1; source < 4; source++) begin
            grant_allow[source] <= int'(bus_random() % 100) < grant_percent;
        end

        dmem_rdata   <= bus_random();
        resbuf_rdata <= bus_random();
        regs_rdata   <= bus_random();

        if (rst_n && dbus_req && dbus_gnt) begin
            case (dbus_addr[17:16])
                2'd1:    old_word = dmem[dbus_addr[10:2]];
                2'd2:    old_word = resbuf[dbus_addr[9:2]];
                default: old_word = cregs[dbus_addr[7:2]];
            endcase

            if (dbus_we) begin
                new_word = old_word;
                for (int lane = 0; lane < 4; lane++) begin
                    if (dbus_wstrb[lane]) begin
                        new_word[8*lane +: 8] = dbus_wdata[8*lane +: 8];
                    end
                end
                case (dbus_addr[17:16])
                    2'd1:    dmem[dbus_addr[10:2]] <= new_word;
                    2'd2:    resbuf[dbus_addr[9:2]] <= new_word;
                    default: cregs[dbus_addr[7:2]] <= new_word;
                endcase
                check_store();
                if ({14'd0, dbus_addr} == MARK_ADDR && mark_count < 64) begin
                    mark_cycle[mark_count] = cycle;
                    mark_count++;
                end
            end else begin
                case (dbus_addr[17:16])
                    2'd1:    dmem_rdata <= old_word;
                    2'd2:    resbuf_rdata <= old_word;
                    default: regs_rdata <= old_word;
                endcase
            end
        end
    end

    function automatic void check_store();
        logic [31:0] mask;

        for (int lane = 0; lane < 4; lane++) begin
            mask[8*lane +: 8] = {8{dbus_wstrb[lane]}};
        end
        checks++;
        if (seen_count >= expected_count) begin
            fail($sformatf("unexpected store %05h <= %08h / %b", dbus_addr, dbus_wdata, dbus_wstrb));
        end else if ({14'd0, dbus_addr} !== expected_addr[seen_count]
                     || dbus_wstrb !== expected_strobe[seen_count]
                     || (dbus_wdata & mask) !== (expected_data[seen_count] & mask)) begin
            fail($sformatf("store %0d: got %05h <= %08h / %b, expected %05h <= %08h / %b", seen_count,
                           dbus_addr, dbus_wdata, dbus_wstrb, expected_addr[seen_count],
                           expected_data[seen_count], expected_strobe[seen_count]));
        end
        seen_count++;
    endfunction

    // bus rules
    logic        pending;
    logic [17:0] pending_addr;
    logic        pending_we;
    logic [31:0] pending_wdata;
    logic [3:0]  pending_wstrb;
    logic        run_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            if (dbus_req && dbus_addr[17:16] == 2'd0) begin
                fail("request without a target");
            end
            if (!run && (dbus_req || imem_en)) begin
                fail("bus or fetch active while halted");
            end
            if (run && !run_before && imem_en && imem_addr != 9'd0) begin
                fail("first fetch after run is not at address 0");
            end
            if (pending && run && (!dbus_req || dbus_addr != pending_addr || dbus_we != pending_we
                                   || dbus_wdata != pending_wdata || dbus_wstrb != pending_wstrb)) begin
                fail("request changed before its grant");
            end
            pending       <= run && dbus_req && !dbus_gnt;
            pending_addr  <= dbus_addr;
            pending_we    <= dbus_we;
            pending_wdata <= dbus_wdata;
            pending_wstrb <= dbus_wstrb;
        end
        run_before <= run;
    end

    // instruction encoding
    int program_length;

    function automatic void emit(logic [31:0] word);
        if (program_length >= 512) begin
            fail("program longer than the program memory");
        end else begin
            pmem[program_length] = word;
        end
        program_length++;
    endfunction

    function automatic void op_r(int funct7, int funct3, int rd, int rs1, int rs2);
        emit({funct7[6:0], rs2[4:0], rs1[4:0], funct3[2:0], rd[4:0], 7'(OPCODE_OP)});
    endfunction

    function automatic void op_i(int opcode, int funct3, int rd, int rs1, int imm);
        emit({imm[11:0], rs1[4:0], funct3[2:0], rd[4:0], opcode[6:0]});
    endfunction

    function automatic void op_s(int funct3, int rs2, int rs1, int imm);
        emit({imm[11:5], rs2[4:0], rs1[4:0], funct3[2:0], imm[4:0], 7'(OPCODE_STORE)});
    endfunction

    function automatic void op_b(int funct3, int rs1, int rs2, int offset);
        emit({offset[12], offset[10:5], rs2[4:0], rs1[4:0], funct3[2:0], offset[4:1], offset[11],
              7'(OPCODE_BRANCH)});
    endfunction

    function automatic void op_u(int opcode, int rd, int upper);
        emit({upper[19:0], rd[4:0], opcode[6:0]});
    endfunction

    function automatic void op_jal(int rd, int offset);
        emit({offset[20], offset[10:1], offset[11], offset[19:12], rd[4:0], 7'(OPCODE_JAL)});
    endfunction

    function automatic void addi(int rd, int rs1, int imm);
        op_i(OPCODE_OP_IMM, 0, rd, rs1, imm);
    endfunction

    function automatic void load(int funct3, int rd, int rs1, int imm);
        op_i(OPCODE_LOAD, funct3, rd, rs1, imm);
    endfunction

    // always two words, so program layouts are easy to count
    function automatic void li(int rd, logic [31:0] value);
        logic [31:0] upper;

        upper = (value + 32'h800) >> 12;
        op_u(OPCODE_LUI, rd, int'(upper));
        addi(rd, rd, int'(value - (upper << 12)));
    endfunction

    int finish_position;

    function automatic void dump_and_finish();
        for (int r = 1; r < 32; r++) begin
            op_s(2, r, 0, -4 * r);
        end
        finish_position = program_length;
        op_s(2, 0, 0, -128);
        op_jal(0, 0);
    endfunction

    // reference model
    function automatic logic [31:0] ref_read_word(logic [31:0] addr);
        case (addr[17:16])
            2'd1:    return ref_dmem[addr[10:2]];
            2'd2:    return ref_resbuf[addr[9:2]];
            2'd3:    return ref_cregs[addr[7:2]];
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [31:0] ref_load(logic [31:0] addr, logic [2:0] funct3);
        logic [31:0] word;
        logic [15:0] half;
        logic [7:0]  byte_value;

        word       = ref_read_word(addr);
        half       = addr[1] ? word[31:16] : word[15:0];
        byte_value = word[8*addr[1:0] +: 8];
        case (funct3)
            3'd0:    return {{24{byte_value[7]}}, byte_value};
            3'd1:    return {{16{half[15]}}, half};
            3'd4:    return {24'd0, byte_value};
            3'd5:    return {16'd0, half};
            default: return word;
        endcase
    endfunction

    function automatic void ref_store(logic [31:0] addr, logic [2:0] funct3, logic [31:0] value);
        logic [31:0] data;
        logic [3:0]  strobe;
        logic [31:0] word;

        case (funct3[1:0])
            2'd0: begin
                data   = {4{value[7:0]}};
                strobe = 4'b0001 << addr[1:0];
            end
            2'd1: begin
                data   = {2{value[15:0]}};
                strobe = addr[1] ? 4'b1100 : 4'b0011;
            end
            default: begin
                data   = value;
                strobe = 4'b1111;
            end
        endcase
        if (addr[17:16] == 2'd0) begin
            return;
        end
        word = ref_read_word(addr);
        for (int lane = 0; lane < 4; lane++) begin
            if (strobe[lane]) begin
                word[8*lane +: 8] = data[8*lane +: 8];
            end
        end
        case (addr[17:16])
            2'd1:    ref_dmem[addr[10:2]] = word;
            2'd2:    ref_resbuf[addr[9:2]] = word;
            default: ref_cregs[addr[7:2]] = word;
        endcase
        expected_addr[expected_count]   = {14'd0, addr[17:0]};
        expected_data[expected_count]   = data;
        expected_strobe[expected_count] = strobe;
        expected_count++;
    endfunction

    function automatic logic [31:0] ref_divide(logic [2:0] funct3, logic [31:0] a, logic [31:0] b);
        logic signed [63:0] sa;
        logic signed [63:0] sb;

        sa = {{32{a[31]}}, a};
        sb = {{32{b[31]}}, b};
        case (funct3)
            3'd4: begin
                if (b == 0) return 32'hFFFF_FFFF;
                if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return a;
                return 32'(sa / sb);
            end
            3'd5: begin
                if (b == 0) return 32'hFFFF_FFFF;
                return a / b;
            end
            3'd6: begin
                if (b == 0) return a;
                if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return 32'd0;
                return 32'(sa % sb);
            end
            default: begin
                if (b == 0) return a;
                return a % b;
            end
        endcase
    endfunction

    function automatic logic [31:0] ref_multiply(logic [2:0] funct3, logic [31:0] a, logic [31:0] b);
        logic [63:0] sa;
        logic [63:0] sb;
        logic [63:0] product;

        sa = {{32{a[31]}}, a};
        sb = {{32{b[31]}}, b};
        case (funct3)
            3'd0: product = a * b;
            3'd1: product = sa * sb;
            3'd2: product = sa * {32'd0, b};
            default: product = {32'd0, a} * {32'd0, b};
        endcase
        return funct3 == 3'd0 ? product[31:0] : product[63:32];
    endfunction

    // one instruction, returns 1 on the finishing store
    function automatic bit ref_step();
        logic [31:0] instr;
        logic [6:0]  opcode;
        logic [2:0]  funct3;
        logic [6:0]  funct7;
        logic [4:0]  rd;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] imm_i;
        logic [31:0] imm_s;
        logic [31:0] imm_b;
        logic [31:0] imm_j;
        logic [31:0] result;
        logic [31:0] next_pc;
        logic [31:0] addr;
        bit          write;
        bit          taken;
        bit          finished;

        instr    = pmem[ref_pc[10:2]];
        opcode   = instr[6:0];
        funct3   = instr[14:12];
        funct7   = instr[31:25];
        rd       = instr[11:7];
        a        = ref_x[instr[19:15]];
        b        = ref_x[instr[24:20]];
        imm_i    = {{20{instr[31]}}, instr[31:20]};
        imm_s    = {{20{instr[31]}}, instr[31:25], instr[11:7]};
        imm_b    = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
        imm_j    = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};
        next_pc  = ref_pc + 4;
        write    = 1'b0;
        finished = 1'b0;
        result   = 32'd0;

        case (opcode)
            7'(OPCODE_LUI): begin
                result = {instr[31:12], 12'd0};
                write  = 1'b1;
            end
            7'(OPCODE_AUIPC): begin
                result = ref_pc + {instr[31:12], 12'd0};
                write  = 1'b1;
            end
            7'(OPCODE_JAL): begin
                result  = ref_pc + 4;
                write   = 1'b1;
                next_pc = ref_pc + imm_j;
            end
            7'(OPCODE_JALR): begin
                result  = ref_pc + 4;
                write   = 1'b1;
                next_pc = (a + imm_i) & ~32'd1;
            end
            7'(OPCODE_BRANCH): begin
                case (funct3)
                    3'd0:    taken = a == b;
                    3'd1:    taken = a != b;
                    3'd4:    taken = $signed(a) < $signed(b);
                    3'd5:    taken = $signed(a) >= $signed(b);
                    3'd6:    taken = a < b;
                    default: taken = a >= b;
                endcase
                if (taken) begin
                    next_pc = ref_pc + imm_b;
                end
            end
            7'(OPCODE_LOAD): begin
                result = ref_load(a + imm_i, funct3);
                write  = 1'b1;
            end
            7'(OPCODE_STORE): begin
                addr = a + imm_s;
                ref_store(addr, funct3, b);
                finished = ref_pc == 32'(4 * finish_position);
            end
            7'(OPCODE_OP_IMM), 7'(OPCODE_OP): begin
                if (opcode == 7'(OPCODE_OP_IMM)) begin
                    b = imm_i;
                end
                write = 1'b1;
                if (opcode == 7'(OPCODE_OP) && funct7 == 7'd1) begin
                    result = funct3[2] ? ref_divide(funct3, a, b) : ref_multiply(funct3, a, b);
                end else begin
                    case (funct3)
                        3'd0: result = (opcode == 7'(OPCODE_OP) && funct7[5]) ? a - b : a + b;
                        3'd1: result = a << b[4:0];
                        3'd2: result = {31'd0, $signed(a) < $signed(b)};
                        3'd3: result = {31'd0, a < b};
                        3'd4: result = a ^ b;
                        3'd5: result = funct7[5] ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0];
                        3'd6: result = a | b;
                        default: result = a & b;
                    endcase
                end
            end
            default: begin
            end
        endcase

        if (write && rd != 5'd0) begin
            ref_x[rd] = result;
        end
        ref_pc = next_pc & 32'h7FF;
        return finished;
    endfunction

    function automatic void ref_start();
        for (int i = 0; i < 512; i++) ref_dmem[i] = dmem[i];
        for (int i = 0; i < 256; i++) ref_resbuf[i] = resbuf[i];
        for (int i = 0; i < 64; i++) ref_cregs[i] = cregs[i];
        for (int i = 0; i < 32; i++) ref_x[i] = 32'd0;
        ref_pc         = 32'd0;
        expected_count = 0;
        seen_count     = 0;
        for (int steps = 0; steps < 200000; steps++) begin
            if (ref_step()) begin
                return;
            end
        end
        fail("reference model did not finish");
    endfunction

    function automatic void fill_memories();
        for (int i = 0; i < 512; i++) dmem[i] = program_random();
        for (int i = 0; i < 256; i++) resbuf[i] = program_random();
        for (int i = 0; i < 64; i++) cregs[i] = program_random();
    endfunction

    function automatic void clear_program();
        for (int i = 0; i < 512; i++) pmem[i] = 32'h0000_0013;
        program_length = 0;
    endfunction

    function automatic void clear_registers();
        for (int r = 1; r < 32; r++) addi(r, 0, 0);
    endfunction

    // run the loaded program to its finishing store, with optional run and reset pulses
    task automatic run_program(string name, int interrupt);
        int limit;
        int stop_at;
        int start_errors;

        start_errors = errors;
        mark_count   = 0;
        ref_start();
        @(negedge clk);
        run = 1'b1;
        stop_at = interrupt != 0 ? 20 + pick(400) : -1;
        limit   = 0;
        while (seen_count < expected_count && limit < 100000) begin
            @(posedge clk);
            limit++;
            if (limit == stop_at) begin
                if (interrupt == 1) begin
                    @(negedge clk);
                    run = 1'b0;
                    repeat (1 + pick(6)) @(negedge clk);
                end else begin
                    // asserted anywhere in the cycle, released between edges
                    #(1 + pick(8));
                    rst_n = 1'b0;
                    if (pick(2) == 0) begin
                        run = 1'b0;
                    end
                    repeat (1 + pick(4)) @(negedge clk);
                    rst_n = 1'b1;
                end
                // memory as the core left it is the new starting point
                ref_start();
                if (!run) begin
                    repeat (pick(3)) @(negedge clk);
                    run = 1'b1;
                end
            end
        end
        if (seen_count < expected_count) begin
            fail($sformatf("%s: finished %0d of %0d stores", name, seen_count, expected_count));
        end
        repeat (30) @(posedge clk);
        @(negedge clk);
        run = 1'b0;
        @(negedge clk);
        for (int i = 0; i < 512; i++) begin
            if (dmem[i] !== ref_dmem[i]) fail($sformatf("%s: dmem[%0d] %08h, expected %08h", name, i, dmem[i], ref_dmem[i]));
        end
        for (int i = 0; i < 256; i++) begin
            if (resbuf[i] !== ref_resbuf[i]) fail($sformatf("%s: resbuf[%0d] %08h, expected %08h", name, i, resbuf[i], ref_resbuf[i]));
        end
        for (int i = 0; i < 64; i++) begin
            if (cregs[i] !== ref_cregs[i]) fail($sformatf("%s: regs[%0d] %08h, expected %08h", name, i, cregs[i], ref_cregs[i]));
        end
        $display("%s: %0d stores, %0d cycles, %0d errors", name, expected_count, limit, errors - start_errors);
    endtask

    // known answers, typed in, against a result word in data memory
    int          known_count;
    int          known_slot [256];
    logic [31:0] known_value [256];

    function automatic void expect_word(int slot, logic [31:0] value);
        known_slot[known_count]  = slot;
        known_value[known_count] = value;
        known_count++;
    endfunction

    // x28 holds the data memory base 0x10000
    function automatic void known_op(int funct7, int funct3, logic [31:0] a, logic [31:0] b, logic [31:0] value);
        int slot;

        slot = known_count;
        li(1, a);
        li(2, b);
        op_r(funct7, funct3, 3, 1, 2);
        op_s(2, 3, 28, 4 * slot);
        expect_word(slot, value);
    endfunction

    function automatic void known_imm(int funct3, logic [31:0] a, int imm, logic [31:0] value);
        int slot;

        slot = known_count;
        li(1, a);
        op_i(OPCODE_OP_IMM, funct3, 3, 1, imm);
        op_s(2, 3, 28, 4 * slot);
        expect_word(slot, value);
    endfunction

    function automatic void known_branch(int funct3, logic [31:0] a, logic [31:0] b, bit taken);
        int slot;

        slot = known_count;
        li(1, a);
        li(2, b);
        addi(3, 0, 1);
        op_b(funct3, 1, 2, 8);
        addi(3, 0, 2);
        op_s(2, 3, 28, 4 * slot);
        expect_word(slot, taken ? 32'd1 : 32'd2);
    endfunction

    function automatic void known_load(int funct3, int offset, logic [31:0] value);
        int slot;

        slot = known_count;
        load(funct3, 3, 29, offset);
        op_s(2, 3, 28, 4 * slot);
        expect_word(slot, value);
    endfunction

    function automatic void check_known();
        for (int i = 0; i < known_count; i++) begin
            checks++;
            if (dmem[known_slot[i]] !== known_value[i]) begin
                fail($sformatf("known answer %0d: %08h, expected %08h", i, dmem[known_slot[i]], known_value[i]));
            end
        end
    endfunction

    task automatic test_known();
        int slot;
        int link_position;

        clear_program();
        fill_memories();
        known_count = 0;
        clear_registers();
        li(28, 32'h0001_0000);

        // arithmetic and logic
        known_op(7'h00, 0, 32'h7FFF_FFFF, 32'd1, 32'h8000_0000);
        known_op(7'h20, 0, 32'd3, 32'd5, 32'hFFFF_FFFE);
        known_op(7'h00, 1, 32'h0000_0001, 32'd31, 32'h8000_0000);
        known_op(7'h00, 1, 32'h0000_0003, 32'd33, 32'h0000_0006);
        known_op(7'h00, 2, 32'hFFFF_FFFF, 32'd0, 32'd1);
        known_op(7'h00, 2, 32'd0, 32'hFFFF_FFFF, 32'd0);
        known_op(7'h00, 3, 32'hFFFF_FFFF, 32'd0, 32'd0);
        known_op(7'h00, 3, 32'd0, 32'hFFFF_FFFF, 32'd1);
        known_op(7'h00, 4, 32'hF0F0_1234, 32'h0FF0_FFFF, 32'hFF00_EDCB);
        known_op(7'h00, 5, 32'h8000_0000, 32'd4, 32'h0800_0000);
        known_op(7'h20, 5, 32'h8000_0000, 32'd4, 32'hF800_0000);
        known_op(7'h20, 5, 32'h8000_0000, 32'd31, 32'hFFFF_FFFF);
        known_op(7'h00, 6, 32'hF000_000F, 32'h0F00_00F0, 32'hFF00_00FF);
        known_op(7'h00, 7, 32'hF0F0_F0F0, 32'hFF00_FF00, 32'hF000_F000);
        known_imm(0, 32'd10, -11, 32'hFFFF_FFFF);
        known_imm(2, 32'hFFFF_FFFE, -1, 32'd1);
        known_imm(3, 32'd5, -1, 32'd1);
        known_imm(4, 32'h0000_00FF, -1, 32'hFFFF_FF00);
        known_imm(6, 32'h1000_0000, 32'h0F0, 32'h1000_00F0);
        known_imm(7, 32'hFFFF_1234, 32'h7F0, 32'h0000_0230);
        known_imm(1, 32'h0000_0001, 12, 32'h0000_1000);
        known_imm(5, 32'hF000_0000, 28, 32'h0000_000F);
        known_imm(5, 32'hF000_0000, 12'h400 | 28, 32'hFFFF_FFFF);

        // multiply
        known_op(7'h01, 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd1);
        known_op(7'h01, 0, 32'h0001_0001, 32'h0001_0001, 32'h0002_0001);
        known_op(7'h01, 1, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd0);
        known_op(7'h01, 1, 32'h8000_0000, 32'h8000_0000, 32'h4000_0000);
        known_op(7'h01, 1, 32'h8000_0000, 32'h7FFF_FFFF, 32'hC000_0000);
        known_op(7'h01, 2, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
        known_op(7'h01, 2, 32'h8000_0000, 32'hFFFF_FFFF, 32'h8000_0000);
        known_op(7'h01, 3, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFE);
        known_op(7'h01, 3, 32'h8000_0000, 32'h0000_0002, 32'h0000_0001);

        // divide, including zero divisor and overflow
        known_op(7'h01, 4, 32'hFFFF_FFF9, 32'd2, 32'hFFFF_FFFD);
        known_op(7'h01, 6, 32'hFFFF_FFF9, 32'd2, 32'hFFFF_FFFF);
        known_op(7'h01, 4, 32'd7, 32'hFFFF_FFFE, 32'hFFFF_FFFD);
        known_op(7'h01, 6, 32'd7, 32'hFFFF_FFFE, 32'd1);
        known_op(7'h01, 4, 32'hFFFF_FFF9, 32'hFFFF_FFFE, 32'd3);
        known_op(7'h01, 6, 32'hFFFF_FFF9, 32'hFFFF_FFFE, 32'hFFFF_FFFF);
        known_op(7'h01, 5, 32'hFFFF_FFF9, 32'd2, 32'h7FFF_FFFC);
        known_op(7'h01, 7, 32'hFFFF_FFF9, 32'd2, 32'd1);
        known_op(7'h01, 4, 32'd1234, 32'd0, 32'hFFFF_FFFF);
        known_op(7'h01, 4, 32'hFFFF_FB2E, 32'd0, 32'hFFFF_FFFF);
        known_op(7'h01, 5, 32'd1234, 32'd0, 32'hFFFF_FFFF);
        known_op(7'h01, 6, 32'hFFFF_FB2E, 32'd0, 32'hFFFF_FB2E);
        known_op(7'h01, 7, 32'd1234, 32'd0, 32'd1234);
        known_op(7'h01, 4, 32'h8000_0000, 32'hFFFF_FFFF, 32'h8000_0000);
        known_op(7'h01, 6, 32'h8000_0000, 32'hFFFF_FFFF, 32'd0);
        known_op(7'h01, 5, 32'h8000_0000, 32'hFFFF_FFFF, 32'd0);
        known_op(7'h01, 7, 32'h8000_0000, 32'hFFFF_FFFF, 32'h8000_0000);
        known_op(7'h01, 5, 32'hFFFF_FFFF, 32'd1, 32'hFFFF_FFFF);

        dump_and_finish();
        run_program("known answers, arithmetic", 0);
        check_known();

        clear_program();
        known_count = 0;
        clear_registers();
        li(28, 32'h0001_0000);

        // branches, signed and unsigned
        known_branch(0, 32'd5, 32'd5, 1'b1);
        known_branch(0, 32'd5, 32'd6, 1'b0);
        known_branch(1, 32'd5, 32'd6, 1'b1);
        known_branch(1, 32'd5, 32'd5, 1'b0);
        known_branch(4, 32'hFFFF_FFFF, 32'd0, 1'b1);
        known_branch(4, 32'd0, 32'hFFFF_FFFF, 1'b0);
        known_branch(5, 32'd0, 32'hFFFF_FFFF, 1'b1);
        known_branch(5, 32'd3, 32'd3, 1'b1);
        known_branch(5, 32'h8000_0000, 32'd3, 1'b0);
        known_branch(6, 32'd0, 32'hFFFF_FFFF, 1'b1);
        known_branch(6, 32'hFFFF_FFFF, 32'd0, 1'b0);
        known_branch(7, 32'hFFFF_FFFF, 32'd0, 1'b1);
        known_branch(7, 32'd0, 32'hFFFF_FFFF, 1'b0);
        known_branch(7, 32'd9, 32'd9, 1'b1);

        // byte and halfword access through the result buffer at x29
        li(29, 32'h0002_0040);
        li(1, 32'h8765_43A1);
        op_s(2, 1, 29, 0);
        known_load(0, 0, 32'hFFFF_FFA1);
        known_load(4, 0, 32'h0000_00A1);
        known_load(0, 1, 32'h0000_0043);
        known_load(0, 2, 32'h0000_0065);
        known_load(0, 3, 32'hFFFF_FF87);
        known_load(4, 3, 32'h0000_0087);
        known_load(1, 0, 32'h0000_43A1);
        known_load(1, 2, 32'hFFFF_8765);
        known_load(5, 2, 32'h0000_8765);
        known_load(1, 3, 32'hFFFF_8765);
        known_load(2, 1, 32'h8765_43A1);
        li(1, 32'h0000_C3F0);
        op_s(0, 1, 29, 5);
        op_s(1, 1, 29, 6);
        op_s(0, 1, 29, 7);
        op_s(1, 0, 29, 8);
        known_load(5, 6, 32'h0000_F0F0);
        known_load(0, 5, 32'hFFFF_FFF0);
        known_load(5, 8, 32'h0000_0000);

        // target 0: loads read 0, stores do nothing
        li(30, 32'h0000_4000);
        op_s(2, 1, 30, 0);
        load(2, 3, 30, 0);
        op_s(2, 3, 28, 4 * known_count);
        expect_word(known_count, 32'd0);

        // no-operation encodings leave rd alone
        addi(5, 0, 77);
        op_i(OPCODE_FENCE, 0, 5, 0, 0);
        op_i(OPCODE_FENCE, 1, 5, 0, 0);
        op_i(OPCODE_SYSTEM, 0, 0, 0, 0);
        op_i(OPCODE_SYSTEM, 0, 0, 0, 1);
        op_i(OPCODE_SYSTEM, 1, 5, 5, 12'h300);
        op_i(OPCODE_SYSTEM, 2, 5, 0, 12'hF14);
        op_i(OPCODE_SYSTEM, 3, 5, 5, 12'h341);
        op_i(OPCODE_SYSTEM, 5, 5, 3, 12'h300);
        op_i(OPCODE_SYSTEM, 6, 5, 3, 12'h300);
        op_i(OPCODE_SYSTEM, 7, 5, 3, 12'h300);
        op_s(2, 5, 28, 4 * known_count);
        expect_word(known_count, 32'd77);

        // upper immediates and links
        op_u(OPCODE_LUI, 6, 20'hABCDE);
        op_s(2, 6, 28, 4 * known_count);
        expect_word(known_count, 32'hABCD_E000);
        op_u(OPCODE_AUIPC, 6, 20'h00001);
        op_s(2, 6, 28, 4 * known_count);
        expect_word(known_count, 32'h0000_1000 + 4 * (program_length - 2));
        link_position = program_length;
        op_jal(7, 8);
        addi(7, 0, 0);
        op_s(2, 7, 28, 4 * known_count);
        expect_word(known_count, 4 * link_position + 4);
        op_u(OPCODE_AUIPC, 8, 0);
        link_position = program_length;
        op_i(OPCODE_JALR, 0, 9, 8, 17);
        addi(9, 0, 0);
        addi(9, 0, 0);
        op_s(2, 9, 28, 4 * known_count);
        expect_word(known_count, 4 * link_position + 4);

        // a counted loop with a dependent multiply and load inside
        addi(10, 0, 0);
        addi(11, 0, 4);
        op_s(2, 0, 29, 64);
        slot = program_length;
        load(2, 12, 29, 64);
        addi(12, 12, 1);
        op_r(1, 0, 13, 12, 12);
        op_r(0, 0, 10, 10, 13);
        op_s(2, 12, 29, 64);
        addi(11, 11, -1);
        op_b(1, 11, 0, -4 * (program_length - slot));
        op_s(2, 10, 28, 4 * known_count);
        expect_word(known_count, 32'd30);

        dump_and_finish();
        run_program("known answers, control and memory", 0);
        check_known();
    endtask

    // cycle costs between two marked stores, with every request granted at once
    int timing_case;
    int timing_expect [16];
    string timing_name [16];

    function automatic void mark();
        op_s(2, 0, 0, -132);
    endfunction

    function automatic void timing_point(string name, int cycles);
        timing_name[timing_case]   = name;
        timing_expect[timing_case] = cycles;
        timing_case++;
        mark();
    endfunction

    task automatic test_timing();
        clear_program();
        fill_memories();
        timing_case = 0;
        clear_registers();
        li(28, 32'h0001_0000);
        li(2, 32'd1000);
        li(3, 32'd7);
        mark();
        for (int i = 0; i < 8; i++) addi(4 + i, 0, i);
        timing_point("eight independent", 9);
        for (int i = 0; i < 5; i++) addi(4, 4, 1);
        timing_point("dependent chain", 6);
        load(2, 4, 28, 0);
        addi(5, 4, 1);
        timing_point("load-use", 4);
        load(2, 4, 28, 0);
        addi(6, 0, 1);
        addi(5, 4, 1);
        timing_point("load, gap, use", 4);
        op_r(1, 0, 4, 2, 3);
        addi(5, 4, 1);
        timing_point("multiply-use", 4);
        op_b(0, 0, 0, 8);
        addi(5, 0, 1);
        timing_point("taken branch", 5);
        op_b(1, 0, 0, 8);
        addi(5, 0, 1);
        timing_point("branch not taken", 3);
        op_jal(0, 4);
        timing_point("jump", 5);
        op_r(1, 4, 4, 2, 3);
        timing_point("divide", 35);
        load(2, 4, 28, 0);
        op_s(2, 4, 28, 4);
        timing_point("load then store of it", 4);
        dump_and_finish();
        grant_percent = 100;
        run_program("timing", 0);
        for (int i = 0; i < timing_case; i++) begin
            checks++;
            if (mark_cycle[i + 1] - mark_cycle[i] != timing_expect[i]) begin
                fail($sformatf("timing %s: %0d cycles, expected %0d", timing_name[i],
                               mark_cycle[i + 1] - mark_cycle[i], timing_expect[i]));
            end else begin
                $display("timing %s: %0d cycles", timing_name[i], timing_expect[i]);
            end
        end
    endtask

    // random programs, biased towards recent destinations to exercise forwarding
    int recent [2];
    int furthest_target;

    function automatic int forward_target(int first, int spread, int body_end);
        int target;

        target = first + pick(spread);
        if (target > body_end) target = body_end;
        if (target > furthest_target) furthest_target = target;
        return target;
    endfunction

    function automatic int branch_funct3();
        int choice;

        choice = pick(6);
        return choice < 2 ? choice : choice + 2;
    endfunction

    function automatic int random_source();
        int choice;

        choice = pick(8);
        if (choice < 3) return recent[0];
        if (choice < 5) return recent[1];
        if (choice == 5) return 0;
        return pick(32);
    endfunction

    function automatic int random_destination();
        int rd;

        rd = 1 + pick(26);
        recent[1] = recent[0];
        recent[0] = rd;
        return rd;
    endfunction

    function automatic logic [31:0] random_value();
        case (pick(8))
            0: return 32'd0;
            1: return 32'hFFFF_FFFF;
            2: return 32'h8000_0000;
            3: return 32'h7FFF_FFFF;
            4: return program_random() & 32'h0000_00FF;
            5: return 32'(-int'(program_random() & 32'h0000_00FF));
            default: return program_random();
        endcase
    endfunction

    function automatic int random_base();
        if (pick(5) == 0) return random_source();
        return 28 + pick(4);
    endfunction

    function automatic void random_instruction(int body_end, bit allow_control);
        int kind;
        int target;
        int funct3;

        kind = pick(allow_control ? 100 : 80);
        if (kind < 22) begin
            funct3 = pick(8);
            op_r((funct3 == 0 || funct3 == 5) && pick(2) == 0 ? 7'h20 : 7'h00, funct3,
                 random_destination(), random_source(), random_source());
        end else if (kind < 36) begin
            funct3 = pick(8);
            if (funct3 == 1) begin
                op_i(OPCODE_OP_IMM, 1, random_destination(), random_source(), pick(32));
            end else if (funct3 == 5) begin
                op_i(OPCODE_OP_IMM, 5, random_destination(), random_source(), pick(32) | (pick(2) << 10));
            end else begin
                op_i(OPCODE_OP_IMM, funct3, random_destination(), random_source(), int'(program_random()));
            end
        end else if (kind < 44) begin
            op_r(1, pick(8), random_destination(), random_source(), random_source());
        end else if (kind < 47) begin
            op_u(pick(2) == 0 ? OPCODE_LUI : OPCODE_AUIPC, random_destination(), int'(program_random()));
        end else if (kind < 60) begin
            case (pick(5))
                0: funct3 = 0;
                1: funct3 = 1;
                2: funct3 = 2;
                3: funct3 = 4;
                default: funct3 = 5;
            endcase
            load(funct3, random_destination(), random_base(), int'(program_random()));
        end else if (kind < 74) begin
            op_s(pick(3), random_source(), random_base(), int'(program_random()));
        end else if (kind < 80) begin
            case (pick(6))
                0: op_i(OPCODE_FENCE, 0, 0, 0, 0);
                1: op_i(OPCODE_SYSTEM, 0, 0, 0, pick(2));
                default: op_i(OPCODE_SYSTEM, 1 + pick(3) + (pick(2) << 2), random_destination(),
                              random_source(), int'(program_random()));
            endcase
        end else if (kind < 92) begin
            target = forward_target(program_length + 1, 6, body_end);
            op_b(branch_funct3(), random_source(), random_source(), 4 * (target - program_length));
        end else if (kind < 96) begin
            target = forward_target(program_length + 1, 4, body_end);
            op_jal(pick(2) == 0 ? 0 : random_destination(), 4 * (target - program_length));
        end else if (program_length + 2 <= body_end && program_length >= furthest_target) begin
            // a jump may not land between the pair, so none may be pending
            target = forward_target(program_length + 2, 4, body_end);
            op_u(OPCODE_AUIPC, 26, 0);
            op_i(OPCODE_JALR, 0, pick(2) == 0 ? 0 : random_destination(), 26, 4 * (target - program_length + 1));
        end else begin
            target = forward_target(program_length + 1, 4, body_end);
            op_i(OPCODE_JALR, 0, pick(2) == 0 ? 0 : random_destination(), 0, 4 * target);
        end
    endfunction

    function automatic void random_program(int body_length);
        int body_end;
        int loop_start;

        clear_program();
        for (int r = 1; r < 28; r++) li(r, random_value());
        li(28, 32'h0001_0800);
        li(29, 32'h0002_0800);
        li(30, 32'h0003_0800);
        li(31, 32'h0000_0800);
        recent[0] = 1;
        recent[1] = 2;
        furthest_target = 0;
        body_end = program_length + body_length;
        while (program_length < body_end) begin
            // no earlier forward jump may land inside a loop
            if (pick(40) == 0 && program_length + 16 < body_end && program_length >= furthest_target) begin
                addi(27, 0, 1 + pick(5));
                loop_start = program_length;
                for (int i = 0; i < 1 + pick(8); i++) random_instruction(body_end, 1'b0);
                addi(27, 27, -1);
                op_b(1, 27, 0, -4 * (program_length - loop_start));
            end else begin
                random_instruction(body_end, 1'b1);
            end
        end
        dump_and_finish();
    endfunction

    task automatic test_random(int count, int interrupt);
        string suffix;

        suffix = "";
        if (interrupt == 1) suffix = ", run pulse";
        if (interrupt == 2) suffix = ", reset pulse";
        for (int i = 0; i < count; i++) begin
            fill_memories();
            random_program(300 + pick(100));
            grant_percent = 100 - pick(4) * 25;
            run_program($sformatf("random %0d, grants %0d%%%s", i, grant_percent, suffix), interrupt);
        end
    endtask

    initial begin
        int unsigned seed;
        int count;
        string test;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("count=%d", count)) count = 20;
        if (!$value$plusargs("test=%s", test)) test = "all";
        program_state = seed * 32'h9E37_79B9 + 1;
        bus_state     = seed * 32'h85EB_CA6B + 7;

        rst_n = 1'b0;
        run   = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        if (test == "all" || test == "known") test_known();
        if (test == "all" || test == "timing") test_timing();
        if (test == "all" || test == "random") test_random(count, 0);
        if (test == "all" || test == "run") test_random(count / 2 + 1, 1);
        if (test == "all" || test == "reset") test_random(count / 2 + 1, 2);

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("unit bench failed");
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
    end

endmodule
