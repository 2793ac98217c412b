module vpe_cop
    import vpe_cop_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // control registers
    input  logic         start,
    input  logic [7:0]   start_addr,
    output logic         busy,
    input  logic         ag0_load,
    input  logic [11:0]  ag0_value,
    input  logic [47:0]  ag0_steps,
    output logic [11:0]  ag0_ptr,
    input  logic         ag1_load,
    input  logic [6:0]   ag1_value,
    input  logic [27:0]  ag1_steps,
    output logic [6:0]   ag1_ptr,
    input  logic [1:0]   wr_load,
    input  logic [11:0]  wr_value,
    input  logic [47:0]  wr_steps,
    input  logic [5:0]   wr_cfg,
    output logic [23:0]  wr_ptrs,
    input  logic         coef_we,
    input  logic [3:0]   coef_index,
    input  logic [15:0]  coef_wdata,
    input  logic [3:0]   coef_rindex,
    output logic [15:0]  coef_rdata,
    input  logic         ring_room,
    output logic         res_word_done,
    // microcode memory
    output logic         ucode_en,
    output logic [7:0]   ucode_addr,
    input  logic [47:0]  ucode_rdata,
    output logic [47:0]  ucode_capture,
    // banks
    output logic [3:0]   bank_en,
    output logic [3:0]   bank_we,
    output logic [31:0]  bank_addr,
    output logic [127:0] bank_wdata,
    output logic [127:0] bank_wmask,
    input  logic [127:0] bank_rdata,
    // current block memory
    output logic         curblk_en,
    output logic         curblk_we,
    output logic [5:0]   curblk_addr,
    output logic [63:0]  curblk_wdata,
    output logic [63:0]  curblk_wmask,
    input  logic [63:0]  curblk_rdata,
    // pixel writes
    input  logic         pix_wr_req,
    input  logic         pix_wr_dest,
    input  logic [8:0]   pix_wr_addr,
    input  logic [63:0]  pix_wr_data,
    output logic         pix_wr_ack,
    // result buffer writes
    output logic         rb_wr_en,
    output logic [7:0]   rb_wr_addr,
    output logic [31:0]  rb_wr_data,
    output logic [31:0]  rb_wr_mask
);

    // stage valid bits; S8 and S9 carry results only
    logic [7:1] op_valid;
    logic       result_valid_s8;
    logic       result_valid_s9;
    logic       write_pending;
    logic       running;
    logic       drained;

    assign drained = op_valid == '0 && !result_valid_s8 && !result_valid_s9 && !write_pending;
    assign busy = running | ~drained;

    // pipeline clock, running only while a run or its data is in flight
    logic pipe_enable;
    logic pipe_clk;

    assign pipe_enable = running | (|op_valid) | result_valid_s8;

    vpe_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // address generators
    logic       a_step_en;
    logic [1:0] a_step_sel;
    logic       b_step_en;
    logic [1:0] b_step_sel;

    vpe_agen #(.WIDTH(12)) u_ag0 (
        .clk    (clk),
        .rst_n  (rst_n),
        .load   (ag0_load),
        .value  (ag0_value),
        .steps  (ag0_steps),
        .step   (a_step_en),
        .select (a_step_sel),
        .ptr    (ag0_ptr)
    );

    vpe_agen #(.WIDTH(7)) u_ag1 (
        .clk    (clk),
        .rst_n  (rst_n),
        .load   (ag1_load),
        .value  (ag1_value),
        .steps  (ag1_steps),
        .step   (b_step_en),
        .select (b_step_sel),
        .ptr    (ag1_ptr)
    );

    // microsequencer
    logic       issue_op;
    op_ctrl_t   issue_ctrl;
    logic [3:0] write_claim;

    vpe_useq u_useq (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .start_addr  (start_addr),
        .running     (running),
        .ucode_en    (ucode_en),
        .ucode_addr  (ucode_addr),
        .ucode_rdata (ucode_rdata),
        .ucode_capture (ucode_capture),
        .ring_room   (ring_room),
        .drained     (drained),
        .read_banks  (window_banks(ag0_ptr[3:0])),
        .write_banks (write_claim),
        .a_offset    (ag0_ptr[3:0]),
        .b_half      (ag1_ptr[0]),
        .issue_op    (issue_op),
        .issue_ctrl  (issue_ctrl),
        .a_step_en   (a_step_en),
        .a_step_sel  (a_step_sel),
        .b_step_en   (b_step_en),
        .b_step_sel  (b_step_sel)
    );

    // local memory: S1 pins and S2 capture
    logic         bank_wr_en;
    logic [9:0]   bank_wr_word;
    logic [31:0]  bank_wr_data;
    logic [3:0]   bank_wr_bytes;
    logic [127:0] a_data;
    logic [63:0]  b_data;

    vpe_lmem u_lmem (
        .clk          (clk),
        .rst_n        (rst_n),
        .capture_clk  (pipe_clk),
        .a_read       (issue_op & issue_ctrl.a_rd),
        .a_ptr        (ag0_ptr),
        .b_read       (issue_op & issue_ctrl.b_rd),
        .b_row        (ag1_ptr[6:1]),
        .wr_en        (bank_wr_en),
        .wr_word      (bank_wr_word),
        .wr_data      (bank_wr_data),
        .wr_bytes     (bank_wr_bytes),
        .pix_wr_req   (pix_wr_req),
        .pix_wr_dest  (pix_wr_dest),
        .pix_wr_addr  (pix_wr_addr),
        .pix_wr_data  (pix_wr_data),
        .pix_wr_ack   (pix_wr_ack),
        .bank_en      (bank_en),
        .bank_we      (bank_we),
        .bank_addr    (bank_addr),
        .bank_wdata   (bank_wdata),
        .bank_wmask   (bank_wmask),
        .bank_rdata   (bank_rdata),
        .curblk_en    (curblk_en),
        .curblk_we    (curblk_we),
        .curblk_addr  (curblk_addr),
        .curblk_wdata (curblk_wdata),
        .curblk_wmask (curblk_wmask),
        .curblk_rdata (curblk_rdata),
        .a_data       (a_data),
        .b_data       (b_data)
    );

    // control fields through the stages
    op_ctrl_t   ctrl_s1;
    op_ctrl_t   ctrl_s2;
    op_ctrl_t   ctrl_s3;
    lane_ctrl_t ctrl_s4;
    acc_ctrl_t  ctrl_s5;
    acc_ctrl_t  ctrl_s6;
    acc_ctrl_t  ctrl_s7;
    out_ctrl_t  ctrl_s8;
    logic       wsel_s9;
    logic       wstep_s9;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= '0;
            result_valid_s8 <= 1'b0;
            result_valid_s9 <= 1'b0;
        end else begin
            op_valid <= {op_valid[6:1], issue_op};
            result_valid_s8 <= op_valid[7] & ctrl_s7.acc_en & ctrl_s7.out;
            result_valid_s9 <= result_valid_s8;
        end
    end

    always_ff @(posedge pipe_clk) begin
        ctrl_s1 <= issue_ctrl;
        ctrl_s2 <= ctrl_s1;
        ctrl_s3 <= ctrl_s2;
        ctrl_s4 <= '{alu: ctrl_s3.alu, pack: ctrl_s3.pack, mul: ctrl_s3.mul, cset: ctrl_s3.cset,
                     acc_en: ctrl_s3.acc_en, first: ctrl_s3.first, out: ctrl_s3.out,
                     shift: ctrl_s3.shift, sat: ctrl_s3.sat, wsel: ctrl_s3.wsel, wstep: ctrl_s3.wstep};
        ctrl_s5 <= '{acc_en: ctrl_s4.acc_en, first: ctrl_s4.first, out: ctrl_s4.out,
                     shift: ctrl_s4.shift, sat: ctrl_s4.sat, wsel: ctrl_s4.wsel, wstep: ctrl_s4.wstep};
        ctrl_s6 <= ctrl_s5;
        ctrl_s7 <= ctrl_s6;
        ctrl_s8 <= '{shift: ctrl_s7.shift, sat: ctrl_s7.sat, wsel: ctrl_s7.wsel, wstep: ctrl_s7.wstep};
        wsel_s9 <= ctrl_s8.wsel;
        wstep_s9 <= ctrl_s8.wstep;
    end

    // S3: crossbar
    logic [63:0] a_operands;
    logic [63:0] b_operands;

    vpe_xbar u_xbar (
        .clk        (pipe_clk),
        .a_data     (a_data),
        .b_data     (b_data),
        .a_rd       (ctrl_s3.a_rd),
        .a_mode     (ctrl_s3.a_mode),
        .a_offset   (ctrl_s3.a_offset),
        .b_rd       (ctrl_s3.b_rd),
        .b_mode     (ctrl_s3.b_mode),
        .b_half     (ctrl_s3.b_half),
        .a_operands (a_operands),
        .b_operands (b_operands)
    );

    // S4 to S6: lanes
    logic [63:0]  lane_coef;
    logic [127:0] products;

    vpe_coef u_coef (
        .clk       (clk),
        .rst_n     (rst_n),
        .we        (coef_we),
        .index     (coef_index),
        .wdata     (coef_wdata),
        .rindex    (coef_rindex),
        .rdata     (coef_rdata),
        .set       (ctrl_s4.cset),
        .lane_coef (lane_coef)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        vpe_lane u_lane (
            .clk     (pipe_clk),
            .a       (a_operands[16*lane +: 16]),
            .b       (b_operands[16*lane +: 16]),
            .alu     (ctrl_s4.alu),
            .pack    (ctrl_s4.pack),
            .mul     (ctrl_s4.mul),
            .coef    (lane_coef[16*lane +: 16]),
            .product (products[32*lane +: 32])
        );
    end

    // S6 lane sum and S7 accumulator
    logic [39:0] acc;

    vpe_accum u_accum (
        .clk      (pipe_clk),
        .rst_n    (rst_n),
        .products (products),
        .update   (op_valid[7] & ctrl_s7.acc_en),
        .first    (ctrl_s7.first),
        .acc      (acc)
    );

    // S8: shifter-limiter
    logic [31:0] result;

    vpe_shlim u_shlim (
        .clk    (pipe_clk),
        .acc    (acc),
        .shift  (ctrl_s8.shift),
        .sat    (ctrl_s8.sat),
        .result (result)
    );

    // S9: result writer
    vpe_reswr u_reswr (
        .clk           (clk),
        .rst_n         (rst_n),
        .wr_load       (wr_load),
        .wr_value      (wr_value),
        .wr_steps      (wr_steps),
        .wr_cfg        (wr_cfg),
        .wr_ptrs       (wr_ptrs),
        .valid         (result_valid_s9),
        .result        (result),
        .wsel          (wsel_s9),
        .wstep         (wstep_s9),
        .rb_wr_en      (rb_wr_en),
        .rb_wr_addr    (rb_wr_addr),
        .rb_wr_data    (rb_wr_data),
        .rb_wr_mask    (rb_wr_mask),
        .res_word_done (res_word_done),
        .bank_wr_en    (bank_wr_en),
        .bank_wr_word  (bank_wr_word),
        .bank_wr_data  (bank_wr_data),
        .bank_wr_bytes (bank_wr_bytes),
        .bank_wr_claim (write_claim),
        .pending       (write_pending)
    );

endmodule
