module vpe_useq
    import vpe_cop_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [7:0]  start_addr,
    output logic        running,
    output logic        ucode_en,
    output logic [7:0]  ucode_addr,
    input  logic [47:0] ucode_rdata,
    output logic [47:0] ucode_capture,
    input  logic        ring_room,
    input  logic        drained,
    input  logic [3:0]  read_banks,
    input  logic [3:0]  write_banks,
    input  logic [3:0]  a_offset,
    input  logic        b_half,
    output logic        issue_op,
    output op_ctrl_t    issue_ctrl,
    output logic        a_step_en,
    output logic [1:0]  a_step_sel,
    output logic        b_step_en,
    output logic [1:0]  b_step_sel
);

    // loop settings, shared by fetch and issue
    logic [2:0]  loop_active;
    logic [7:0]  loop_start [3];
    logic [7:0]  loop_end [3];
    logic [11:0] loop_count [3];
    logic [2:0]  loop_a_exit [3];
    logic [2:0]  loop_b_exit [3];

    // iterations left, counted ahead at fetch and again at issue
    logic [11:0] fetch_left [3];
    logic [11:0] issue_left [3];
    logic [2:0]  issue_first;
    logic [11:0] issue_left_next [3];
    logic [2:0]  issue_first_next;

    // fetch pipeline: address, SRAM output, capture, held words
    logic [7:0]  fetch_pc;
    logic        fetch_en;
    logic        out_valid;
    fetch_meta_t out_meta;
    logic [47:0] word_q;
    logic        word_valid;
    fetch_meta_t word_meta;
    logic [47:0] held_word [3];
    fetch_meta_t held_meta [3];
    logic [2:0]  held_valid;

    assign ucode_en = fetch_en;
    assign ucode_addr = fetch_pc;

    // loop ends at the fetch address
    logic [2:0]  end_hit;
    logic [2:0]  fetch_last;
    logic [2:0]  advance;
    logic [2:0]  restart;
    logic        taken;
    logic [7:0]  taken_start;
    fetch_meta_t fetch_meta;
    logic [7:0]  next_pc;

    always_comb begin
        taken = 1'b0;
        taken_start = '0;
        advance = '0;
        restart = '0;
        for (int k = 0; k < 3; k++) begin
            end_hit[k] = loop_active[k] && loop_end[k] == fetch_pc;
            fetch_last[k] = fetch_left[k] == 12'd1;
            if (end_hit[k] && !taken) begin
                if (fetch_last[k]) begin
                    restart[k] = 1'b1;
                end else begin
                    advance[k] = 1'b1;
                    taken = 1'b1;
                    taken_start = loop_start[k];
                end
            end
        end

        fetch_meta.advance = advance;
        fetch_meta.restart = restart;
        fetch_meta.a_exit = '0;
        fetch_meta.b_exit = '0;
        for (int k = 0; k < 3; k++) begin
            if (restart[k]) begin
                fetch_meta.a_exit = loop_a_exit[k][2] ? loop_a_exit[k] : 3'd0;
                fetch_meta.b_exit = loop_b_exit[k][2] ? loop_b_exit[k] : 3'd0;
            end
        end

        next_pc = taken ? taken_start : fetch_pc + 8'd1;
    end

    // word at the head of the queue
    logic        head_valid;
    logic [47:0] head_word;
    fetch_meta_t head_meta;
    op_word_t    head_op;
    loop_word_t  head_loop;
    ctrl_word_t  head_ctrl;

    assign head_valid = held_valid[0] | word_valid;
    assign head_word = held_valid[0] ? held_word[0] : word_q;
    assign head_meta = held_valid[0] ? held_meta[0] : word_meta;
    assign head_op = op_word_t'(head_word);
    assign head_loop = loop_word_t'(head_word);
    assign head_ctrl = ctrl_word_t'(head_word);

    logic is_op;
    logic is_loop;
    logic is_ctrl;
    logic [2:0] issue_last;

    assign is_op = head_op.kind == KIND_OP;
    assign is_loop = head_loop.kind == KIND_LOOP;
    assign is_ctrl = head_ctrl.kind == KIND_CTRL;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            issue_last[k] = issue_left[k] == 12'd1;
        end
    end

    // hold conditions
    logic room_blocked;
    logic drain_blocked;
    logic bank_blocked;
    logic blocked;
    logic issue;

    always_comb begin
        room_blocked = 1'b0;
        drain_blocked = 1'b0;
        if (is_op) begin
            case (head_op.wait_on)
                WAIT_ROOM_FIRST: room_blocked = issue_first[0] && !ring_room;
                WAIT_ROOM:       room_blocked = !ring_room;
                WAIT_DRAIN:      drain_blocked = !drained;
                default:         ;
            endcase
        end
        if (is_ctrl && head_ctrl.op == CTRL_DRAIN) begin
            drain_blocked = !drained;
        end
    end

    assign bank_blocked = is_op && head_op.a_rd && (read_banks & write_banks) != 4'd0;
    assign blocked = room_blocked | drain_blocked | bank_blocked;
    assign issue = running & head_valid & ~blocked;

    logic jump;
    logic halt;
    logic squash;
    logic setup;

    assign jump = issue && is_ctrl && head_ctrl.op == CTRL_JUMP;
    assign halt = issue && is_ctrl && head_ctrl.op == CTRL_HALT;
    assign squash = jump | halt;
    assign setup = issue && is_loop && head_loop.loop != 2'd3;

    // issued fields
    function automatic logic condition(input logic [1:0] sel, input logic [2:0] flags);
        case (sel)
            WHEN_NEVER:  return 1'b0;
            WHEN_ALWAYS: return 1'b1;
            WHEN_LOOP0:  return flags[0];
            default:     return flags[1];
        endcase
    endfunction

    assign issue_op = issue & is_op;

    always_comb begin
        issue_ctrl.a_rd = head_op.a_rd;
        issue_ctrl.a_mode = head_op.a_mode;
        issue_ctrl.a_offset = a_offset;
        issue_ctrl.b_rd = head_op.b_rd;
        issue_ctrl.b_mode = head_op.b_mode;
        issue_ctrl.b_half = b_half;
        issue_ctrl.alu = head_op.alu;
        issue_ctrl.pack = head_op.pack;
        issue_ctrl.mul = head_op.mul;
        issue_ctrl.cset = head_op.cset;
        issue_ctrl.acc_en = head_op.acc_en;
        issue_ctrl.first = condition(head_op.first, issue_first);
        issue_ctrl.out = condition(head_op.out, issue_last);
        issue_ctrl.shift = head_op.shift;
        issue_ctrl.sat = head_op.sat;
        issue_ctrl.wsel = head_op.wsel;
        issue_ctrl.wstep = head_op.wstep;
    end

    // address steps, with the exit steps of a loop taking over
    always_comb begin
        if (head_meta.a_exit[2]) begin
            a_step_en = issue;
            a_step_sel = head_meta.a_exit[1:0];
        end else begin
            a_step_en = issue_op & head_op.a_step[2];
            a_step_sel = head_op.a_step[1:0];
        end
        if (head_meta.b_exit[2]) begin
            b_step_en = issue;
            b_step_sel = head_meta.b_exit[1:0];
        end else begin
            b_step_en = issue_op & head_op.b_step[2];
            b_step_sel = head_op.b_step[1:0];
        end
    end

    // loop state at issue
    logic [11:0] setup_count;

    assign setup_count = head_loop.count == 12'd0 ? 12'd1 : head_loop.count;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            issue_left_next[k] = issue_left[k];
            issue_first_next[k] = issue_first[k];
            if (issue && head_meta.restart[k]) begin
                issue_left_next[k] = loop_count[k];
                issue_first_next[k] = 1'b1;
            end else if (issue && head_meta.advance[k]) begin
                issue_left_next[k] = issue_left[k] - 12'd1;
                issue_first_next[k] = 1'b0;
            end
            if (setup && head_loop.loop == k[1:0]) begin
                issue_left_next[k] = setup_count;
                issue_first_next[k] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_active <= '0;
            issue_first <= '1;
            for (int k = 0; k < 3; k++) begin
                loop_start[k] <= '0;
                loop_end[k] <= '0;
                loop_count[k] <= 12'd1;
                loop_a_exit[k] <= '0;
                loop_b_exit[k] <= '0;
                issue_left[k] <= 12'd1;
                fetch_left[k] <= 12'd1;
            end
        end else if (start) begin
            loop_active <= '0;
            issue_first <= '1;
            for (int k = 0; k < 3; k++) begin
                loop_count[k] <= 12'd1;
                issue_left[k] <= 12'd1;
                fetch_left[k] <= 12'd1;
            end
        end else begin
            issue_first <= issue_first_next;
            for (int k = 0; k < 3; k++) begin
                issue_left[k] <= issue_left_next[k];
                if (squash) begin
                    fetch_left[k] <= issue_left_next[k];
                end else if (setup && head_loop.loop == k[1:0]) begin
                    fetch_left[k] <= setup_count;
                end else if (fetch_en && restart[k]) begin
                    fetch_left[k] <= loop_count[k];
                end else if (fetch_en && advance[k]) begin
                    fetch_left[k] <= fetch_left[k] - 12'd1;
                end
                if (setup && head_loop.loop == k[1:0]) begin
                    loop_active[k] <= 1'b1;
                    loop_start[k] <= head_loop.body_start;
                    loop_end[k] <= head_loop.body_end;
                    loop_count[k] <= setup_count;
                    loop_a_exit[k] <= head_loop.a_exit;
                    loop_b_exit[k] <= head_loop.b_exit;
                end
            end
        end
    end

    // words in flight and held; at most three, which keeps the queue full without gaps
    logic [2:0] in_flight;
    logic [2:0] remaining;

    always_comb begin
        in_flight = {2'd0, fetch_en} + {2'd0, out_valid} + {2'd0, word_valid}
                  + {2'd0, held_valid[0]} + {2'd0, held_valid[1]} + {2'd0, held_valid[2]};
        remaining = in_flight - {2'd0, issue};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            fetch_en <= 1'b0;
            fetch_pc <= '0;
            out_valid <= 1'b0;
            word_valid <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            fetch_en <= 1'b1;
            fetch_pc <= start_addr;
            out_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            if (halt) begin
                running <= 1'b0;
            end
            if (jump) begin
                fetch_en <= 1'b1;
                fetch_pc <= head_ctrl.target;
            end else begin
                fetch_en <= running && !halt && remaining <= 3'd2;
                if (fetch_en) begin
                    fetch_pc <= next_pc;
                end
            end
            out_valid <= fetch_en & ~squash;
            word_valid <= out_valid & ~squash;
        end
    end

    always_ff @(posedge clk) begin
        out_meta <= fetch_meta;
        word_meta <= out_meta;
    end

    // raw capture of the microcode memory
    always_ff @(posedge clk) begin
        word_q <= ucode_rdata;
    end

    assign ucode_capture = word_q;

    // held words, oldest first
    logic shift_out;

    assign shift_out = issue & held_valid[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= '0;
        end else if (start || squash) begin
            held_valid <= '0;
        end else begin
            for (int i = 0; i < 3; i++) begin
                if (shift_out) begin
                    if (i < 2 && held_valid[(i+1)%3]) begin
                        held_valid[i] <= 1'b1;
                    end else if (held_valid[i]) begin
                        held_valid[i] <= word_valid;
                    end else begin
                        held_valid[i] <= 1'b0;
                    end
                end else if (!held_valid[i] && (i == 0 || held_valid[(i+2)%3])) begin
                    held_valid[i] <= word_valid & ~issue;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            if (shift_out) begin
                if (i < 2 && held_valid[(i+1)%3]) begin
                    held_word[i] <= held_word[(i+1)%3];
                    held_meta[i] <= held_meta[(i+1)%3];
                end else if (held_valid[i]) begin
                    held_word[i] <= word_q;
                    held_meta[i] <= word_meta;
                end
            end else if (!held_valid[i] && (i == 0 || held_valid[(i+2)%3])) begin
                held_word[i] <= word_q;
                held_meta[i] <= word_meta;
            end
        end
    end

endmodule
