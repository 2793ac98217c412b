module vpe_cpu (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    output logic        imem_en,
    output logic [8:0]  imem_addr,
    input  logic [31:0] imem_rdata,
    output logic        dbus_req,
    output logic        dbus_we,
    output logic [17:0] dbus_addr,
    output logic [31:0] dbus_wdata,
    output logic [3:0]  dbus_wstrb,
    input  logic        dbus_gnt,
    input  logic [31:0] dmem_rdata,
    input  logic [31:0] resbuf_rdata,
    input  logic [31:0] regs_rdata
);

    localparam logic [1:0] SOURCE_NONE   = 2'd0;
    localparam logic [1:0] SOURCE_DMEM   = 2'd1;
    localparam logic [1:0] SOURCE_RESBUF = 2'd2;
    localparam logic [1:0] SOURCE_REGS   = 2'd3;

    // decode stage
    logic        d_valid;
    logic [31:0] d_instr;
    logic [8:0]  d_pc;
    logic [4:0]  d_rs1;
    logic [4:0]  d_rs2;
    logic [4:0]  d_rd;
    logic        d_reads_rs1;
    logic        d_reads_rs2;
    logic        d_writes_rd;
    logic [31:0] d_imm;
    logic        d_a_is_pc;
    logic        d_a_is_zero;
    logic        d_b_is_imm;
    logic [3:0]  d_alu_op;
    logic [2:0]  d_funct3;
    logic        d_is_branch;
    logic        d_is_jal;
    logic        d_is_jalr;
    logic        d_is_load;
    logic        d_is_store;
    logic        d_is_mul;
    logic        d_is_div;
    logic [31:0] d_rf_a;
    logic [31:0] d_rf_b;
    logic [31:0] d_rs1_value;
    logic [31:0] d_rs2_value;
    logic        d_uses_a;
    logic        d_uses_b;
    logic        d_hit_e_a;
    logic        d_hit_e_b;
    logic        d_hit_m_a;
    logic        d_hit_m_b;
    logic        load_use;
    logic        stall_d;
    logic        d_to_e;

    // execute stage
    logic        e_valid;
    logic [8:0]  e_pc;
    logic [31:0] e_op_a;
    logic [31:0] e_op_b;
    logic [17:0] e_imm;
    logic        e_fwd_m_a;
    logic        e_fwd_w_a;
    logic        e_fwd_m_b;
    logic        e_fwd_w_b;
    logic [4:0]  e_rd;
    logic        e_writes_rd;
    logic [3:0]  e_alu_op;
    logic [2:0]  e_funct3;
    logic        e_is_branch;
    logic        e_is_jal;
    logic        e_is_jalr;
    logic        e_is_load;
    logic        e_is_store;
    logic        e_is_mul;
    logic        e_is_div;
    logic [31:0] op_a;
    logic [31:0] op_b;
    logic [31:0] alu_result;
    logic [17:0] address;
    logic [8:0]  branch_target;
    logic        equal;
    logic        less;
    logic        condition;
    logic        redirect;
    logic [8:0]  redirect_target;
    logic [31:0] link;
    logic        bus_request;
    logic        div_idle;
    logic        div_ready;
    logic [31:0] div_result;
    logic        stall_e;
    logic        e_to_m;
    logic [31:0] e_result;

    // memory stage
    logic        m_valid;
    logic [4:0]  m_rd;
    logic        m_writes_rd;
    logic [31:0] m_result;
    logic        m_is_load;
    logic        m_is_mul;
    logic [1:0]  m_source;
    logic [2:0]  m_funct3;
    logic [1:0]  m_offset;
    logic [31:0] mul_result;
    logic [31:0] dmem_capture;
    logic [31:0] resbuf_capture;
    logic [31:0] regs_capture;

    // write-back stage
    logic        w_valid;
    logic [4:0]  w_rd;
    logic        w_writes_rd;
    logic [31:0] w_result;
    logic        w_is_load;
    logic [1:0]  w_source;
    logic [2:0]  w_funct3;
    logic [1:0]  w_offset;
    logic [31:0] load_word;
    logic [15:0] load_half;
    logic [7:0]  load_byte;
    logic [31:0] load_value;
    logic [31:0] w_value;
    logic        w_write;

    // fetch, F1 and F2
    vpe_cpu_fetch u_fetch (
        .clk             (clk),
        .rst_n           (rst_n),
        .run             (run),
        .imem_en         (imem_en),
        .imem_addr       (imem_addr),
        .imem_rdata      (imem_rdata),
        .redirect        (redirect),
        .redirect_target (redirect_target),
        .pop             (d_to_e),
        .instr_valid     (d_valid),
        .instr           (d_instr),
        .instr_pc        (d_pc)
    );

    // decode and register read
    vpe_cpu_decode u_decode (
        .instr     (d_instr),
        .rs1       (d_rs1),
        .rs2       (d_rs2),
        .rd        (d_rd),
        .reads_rs1 (d_reads_rs1),
        .reads_rs2 (d_reads_rs2),
        .writes_rd (d_writes_rd),
        .imm       (d_imm),
        .a_is_pc   (d_a_is_pc),
        .a_is_zero (d_a_is_zero),
        .b_is_imm  (d_b_is_imm),
        .alu_op    (d_alu_op),
        .funct3    (d_funct3),
        .is_branch (d_is_branch),
        .is_jal    (d_is_jal),
        .is_jalr   (d_is_jalr),
        .is_load   (d_is_load),
        .is_store  (d_is_store),
        .is_mul    (d_is_mul),
        .is_div    (d_is_div)
    );

    vpe_cpu_regfile u_regfile (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (w_write),
        .write_addr   (w_rd),
        .write_data   (w_value),
        .read_addr_a  (d_rs1),
        .read_data_a  (d_rf_a),
        .read_addr_b  (d_rs2),
        .read_data_b  (d_rf_b)
    );

    // write-back in this cycle is not yet in the register file
    assign d_rs1_value = (w_write && w_rd == d_rs1) ? w_value : d_rf_a;
    assign d_rs2_value = (w_write && w_rd == d_rs2) ? w_value : d_rf_b;

    assign d_uses_a = d_reads_rs1 & (d_rs1 != 5'd0);
    assign d_uses_b = d_reads_rs2 & (d_rs2 != 5'd0);

    // forwarding selects, registered for use in E
    assign d_hit_e_a = d_uses_a & e_valid & e_writes_rd & (e_rd == d_rs1);
    assign d_hit_e_b = d_uses_b & e_valid & e_writes_rd & (e_rd == d_rs2);
    assign d_hit_m_a = d_uses_a & m_valid & m_writes_rd & (m_rd == d_rs1);
    assign d_hit_m_b = d_uses_b & m_valid & m_writes_rd & (m_rd == d_rs2);

    // load and multiply results appear only at the end of M
    assign load_use = (d_hit_e_a | d_hit_e_b) & (e_is_load | e_is_mul);

    assign stall_d = stall_e | load_use;
    assign d_to_e  = d_valid & ~stall_d & ~redirect;

    // execute
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_valid     <= 1'b0;
            e_pc        <= '0;
            e_op_a      <= '0;
            e_op_b      <= '0;
            e_imm       <= '0;
            e_fwd_m_a   <= 1'b0;
            e_fwd_w_a   <= 1'b0;
            e_fwd_m_b   <= 1'b0;
            e_fwd_w_b   <= 1'b0;
            e_rd        <= '0;
            e_writes_rd <= 1'b0;
            e_alu_op    <= '0;
            e_funct3    <= '0;
            e_is_branch <= 1'b0;
            e_is_jal    <= 1'b0;
            e_is_jalr   <= 1'b0;
            e_is_load   <= 1'b0;
            e_is_store  <= 1'b0;
            e_is_mul    <= 1'b0;
            e_is_div    <= 1'b0;
        end else if (!run) begin
            e_valid <= 1'b0;
        end else if (stall_e) begin
            // keep the forwarded operands, because their producers move on
            e_op_a    <= op_a;
            e_op_b    <= op_b;
            e_fwd_m_a <= 1'b0;
            e_fwd_w_a <= 1'b0;
            e_fwd_m_b <= 1'b0;
            e_fwd_w_b <= 1'b0;
        end else begin
            e_valid <= d_to_e;
            if (d_to_e) begin
                e_pc        <= d_pc;
                e_op_a      <= d_a_is_pc ? {21'd0, d_pc, 2'd0} : d_a_is_zero ? 32'd0 : d_rs1_value;
                e_op_b      <= d_b_is_imm ? d_imm : d_rs2_value;
                e_imm       <= d_imm[17:0];
                e_fwd_m_a   <= d_hit_e_a;
                e_fwd_w_a   <= d_hit_m_a & ~d_hit_e_a;
                e_fwd_m_b   <= d_hit_e_b & ~d_b_is_imm;
                e_fwd_w_b   <= d_hit_m_b & ~d_hit_e_b & ~d_b_is_imm;
                e_rd        <= d_rd;
                e_writes_rd <= d_writes_rd;
                e_alu_op    <= d_alu_op;
                e_funct3    <= d_funct3;
                e_is_branch <= d_is_branch;
                e_is_jal    <= d_is_jal;
                e_is_jalr   <= d_is_jalr;
                e_is_load   <= d_is_load;
                e_is_store  <= d_is_store;
                e_is_mul    <= d_is_mul;
                e_is_div    <= d_is_div;
            end
        end
    end

    assign op_a = e_fwd_m_a ? m_result : e_fwd_w_a ? w_value : e_op_a;
    assign op_b = e_fwd_m_b ? m_result : e_fwd_w_b ? w_value : e_op_b;

    vpe_cpu_alu u_alu (
        .a      (op_a),
        .b      (op_b),
        .op     (e_alu_op),
        .result (alu_result)
    );

    // branch resolution
    assign equal = op_a == op_b;
    assign less  = e_funct3[1] ? (op_a < op_b) : ($signed(op_a) < $signed(op_b));

    always_comb begin
        case (e_funct3)
            3'd0:    condition = equal;
            3'd1:    condition = ~equal;
            3'd4,
            3'd6:    condition = less;
            default: condition = ~less;
        endcase
    end

    assign address         = op_a[17:0] + e_imm;
    assign branch_target   = e_pc + e_imm[10:2];
    assign redirect        = e_valid & (e_is_jal | e_is_jalr | (e_is_branch & condition));
    assign redirect_target = e_is_jalr ? address[10:2] : branch_target;
    assign link            = {21'd0, e_pc, 2'd0} + 32'd4;

    // data bus request, held until granted
    assign bus_request = run & e_valid & (e_is_load | e_is_store) & (address[17:16] != SOURCE_NONE);
    assign dbus_req    = bus_request;
    assign dbus_we     = e_is_store;
    assign dbus_addr   = address;

    always_comb begin
        case (e_funct3[1:0])
            2'd0: begin
                dbus_wdata = {4{op_b[7:0]}};
                dbus_wstrb = 4'b0001 << address[1:0];
            end
            2'd1: begin
                dbus_wdata = {2{op_b[15:0]}};
                dbus_wstrb = address[1] ? 4'b1100 : 4'b0011;
            end
            default: begin
                dbus_wdata = op_b;
                dbus_wstrb = 4'b1111;
            end
        endcase
    end

    // iterative divider, holding E
    vpe_cpu_div u_div (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (~run),
        .start    (e_valid & e_is_div & div_idle),
        .finish   (e_valid & e_is_div & div_ready),
        .kind     (e_funct3[1:0]),
        .dividend (op_a),
        .divisor  (op_b),
        .idle     (div_idle),
        .ready    (div_ready),
        .result   (div_result)
    );

    assign stall_e = e_valid & ((bus_request & ~dbus_gnt) | (e_is_div & ~div_ready));
    assign e_to_m  = e_valid & ~stall_e;

    always_comb begin
        if (e_is_jal | e_is_jalr) begin
            e_result = link;
        end else if (e_is_div) begin
            e_result = div_result;
        end else begin
            e_result = alu_result;
        end
    end

    // memory stage and multiplier product
    vpe_cpu_mul u_mul (
        .clk    (clk),
        .rst_n  (rst_n),
        .load   (e_valid & e_is_mul),
        .kind   (e_funct3[1:0]),
        .a      (op_a),
        .b      (op_b),
        .result (mul_result)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid     <= 1'b0;
            m_rd        <= '0;
            m_writes_rd <= 1'b0;
            m_result    <= '0;
            m_is_load   <= 1'b0;
            m_is_mul    <= 1'b0;
            m_source    <= '0;
            m_funct3    <= '0;
            m_offset    <= '0;
        end else begin
            m_valid <= run & e_to_m;
            if (e_to_m) begin
                m_rd        <= e_rd;
                m_writes_rd <= e_writes_rd;
                m_result    <= e_result;
                m_is_load   <= e_is_load;
                m_is_mul    <= e_is_mul;
                m_source    <= bus_request ? address[17:16] : SOURCE_NONE;
                m_funct3    <= e_funct3;
                m_offset    <= address[1:0];
            end
        end
    end

    // one capture register per source, nothing in front of it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dmem_capture   <= '0;
            resbuf_capture <= '0;
            regs_capture   <= '0;
        end else if (m_valid && m_is_load) begin
            if (m_source == SOURCE_DMEM) begin
                dmem_capture <= dmem_rdata;
            end
            if (m_source == SOURCE_RESBUF) begin
                resbuf_capture <= resbuf_rdata;
            end
            if (m_source == SOURCE_REGS) begin
                regs_capture <= regs_rdata;
            end
        end
    end

    // write-back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_valid     <= 1'b0;
            w_rd        <= '0;
            w_writes_rd <= 1'b0;
            w_result    <= '0;
            w_is_load   <= 1'b0;
            w_source    <= '0;
            w_funct3    <= '0;
            w_offset    <= '0;
        end else begin
            w_valid <= run & m_valid;
            if (m_valid) begin
                w_rd        <= m_rd;
                w_writes_rd <= m_writes_rd;
                w_result    <= m_is_mul ? mul_result : m_result;
                w_is_load   <= m_is_load;
                w_source    <= m_source;
                w_funct3    <= m_funct3;
                w_offset    <= m_offset;
            end
        end
    end

    // load selection and alignment
    always_comb begin
        case (w_source)
            SOURCE_DMEM:   load_word = dmem_capture;
            SOURCE_RESBUF: load_word = resbuf_capture;
            SOURCE_REGS:   load_word = regs_capture;
            default:       load_word = 32'd0;
        endcase
    end

    assign load_half = w_offset[1] ? load_word[31:16] : load_word[15:0];
    assign load_byte = w_offset[0] ? load_half[15:8] : load_half[7:0];

    always_comb begin
        case (w_funct3)
            3'd0:    load_value = {{24{load_byte[7]}}, load_byte};
            3'd1:    load_value = {{16{load_half[15]}}, load_half};
            3'd4:    load_value = {24'd0, load_byte};
            3'd5:    load_value = {16'd0, load_half};
            default: load_value = load_word;
        endcase
    end

    assign w_value = w_is_load ? load_value : w_result;
    assign w_write = w_valid & w_writes_rd;

endmodule
