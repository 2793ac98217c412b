package vpe_rv32_pkg;

  typedef logic [31:0] word_t;

  // register names
  localparam int ZERO = 0;
  localparam int RA = 1;
  localparam int SP = 2;
  localparam int GP = 3;
  localparam int TP = 4;
  localparam int T0 = 5;
  localparam int T1 = 6;
  localparam int T2 = 7;
  localparam int S0 = 8;
  localparam int S1 = 9;
  localparam int A0 = 10;
  localparam int A1 = 11;
  localparam int A2 = 12;
  localparam int A3 = 13;
  localparam int A4 = 14;
  localparam int A5 = 15;
  localparam int A6 = 16;
  localparam int A7 = 17;
  localparam int S2 = 18;
  localparam int S3 = 19;
  localparam int S4 = 20;
  localparam int S5 = 21;
  localparam int S6 = 22;
  localparam int S7 = 23;
  localparam int S8 = 24;
  localparam int S9 = 25;
  localparam int S10 = 26;
  localparam int S11 = 27;
  localparam int T3 = 28;
  localparam int T4 = 29;
  localparam int T5 = 30;
  localparam int T6 = 31;

  // formats
  function automatic word_t r_type(int funct7, int rs2, int rs1, int funct3, int rd, int opcode);
    return {7'(funct7), 5'(rs2), 5'(rs1), 3'(funct3), 5'(rd), 7'(opcode)};
  endfunction

  function automatic word_t i_type(int imm, int rs1, int funct3, int rd, int opcode);
    return {12'(imm), 5'(rs1), 3'(funct3), 5'(rd), 7'(opcode)};
  endfunction

  function automatic word_t s_type(int imm, int rs2, int rs1, int funct3);
    logic [11:0] i;
    i = 12'(imm);
    return {i[11:5], 5'(rs2), 5'(rs1), 3'(funct3), i[4:0], 7'b0100011};
  endfunction

  function automatic word_t b_type(int offset, int rs2, int rs1, int funct3);
    logic [12:0] i;
    i = 13'(offset);
    return {i[12], i[10:5], 5'(rs2), 5'(rs1), 3'(funct3), i[4:1], i[11], 7'b1100011};
  endfunction

  function automatic word_t u_type(int upper, int rd, int opcode);
    return {20'(upper), 5'(rd), 7'(opcode)};
  endfunction

  function automatic word_t j_type(int offset, int rd);
    logic [20:0] i;
    i = 21'(offset);
    return {i[20], i[10:1], i[11], i[19:12], 5'(rd), 7'b1101111};
  endfunction

  // base integer set
  function automatic word_t rv_lui(int rd, int upper);
    return u_type(upper, rd, 7'b0110111);
  endfunction

  function automatic word_t rv_auipc(int rd, int upper);
    return u_type(upper, rd, 7'b0010111);
  endfunction

  function automatic word_t rv_jal(int rd, int offset);
    return j_type(offset, rd);
  endfunction

  function automatic word_t rv_jalr(int rd, int rs1, int imm);
    return i_type(imm, rs1, 0, rd, 7'b1100111);
  endfunction

  function automatic word_t rv_branch(int funct3, int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, funct3);
  endfunction

  function automatic word_t rv_beq(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 0);
  endfunction

  function automatic word_t rv_bne(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 1);
  endfunction

  function automatic word_t rv_blt(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 4);
  endfunction

  function automatic word_t rv_bge(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 5);
  endfunction

  function automatic word_t rv_bltu(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 6);
  endfunction

  function automatic word_t rv_bgeu(int rs1, int rs2, int offset);
    return b_type(offset, rs2, rs1, 7);
  endfunction

  function automatic word_t rv_load(int funct3, int rd, int rs1, int imm);
    return i_type(imm, rs1, funct3, rd, 7'b0000011);
  endfunction

  function automatic word_t rv_lb(int rd, int rs1, int imm);
    return rv_load(0, rd, rs1, imm);
  endfunction

  function automatic word_t rv_lh(int rd, int rs1, int imm);
    return rv_load(1, rd, rs1, imm);
  endfunction

  function automatic word_t rv_lw(int rd, int rs1, int imm);
    return rv_load(2, rd, rs1, imm);
  endfunction

  function automatic word_t rv_lbu(int rd, int rs1, int imm);
    return rv_load(4, rd, rs1, imm);
  endfunction

  function automatic word_t rv_lhu(int rd, int rs1, int imm);
    return rv_load(5, rd, rs1, imm);
  endfunction

  function automatic word_t rv_store(int funct3, int rs2, int rs1, int imm);
    return s_type(imm, rs2, rs1, funct3);
  endfunction

  function automatic word_t rv_sb(int rs2, int rs1, int imm);
    return s_type(imm, rs2, rs1, 0);
  endfunction

  function automatic word_t rv_sh(int rs2, int rs1, int imm);
    return s_type(imm, rs2, rs1, 1);
  endfunction

  function automatic word_t rv_sw(int rs2, int rs1, int imm);
    return s_type(imm, rs2, rs1, 2);
  endfunction

  function automatic word_t rv_opimm(int funct3, int rd, int rs1, int imm);
    return i_type(imm, rs1, funct3, rd, 7'b0010011);
  endfunction

  function automatic word_t rv_addi(int rd, int rs1, int imm);
    return rv_opimm(0, rd, rs1, imm);
  endfunction

  function automatic word_t rv_slti(int rd, int rs1, int imm);
    return rv_opimm(2, rd, rs1, imm);
  endfunction

  function automatic word_t rv_sltiu(int rd, int rs1, int imm);
    return rv_opimm(3, rd, rs1, imm);
  endfunction

  function automatic word_t rv_xori(int rd, int rs1, int imm);
    return rv_opimm(4, rd, rs1, imm);
  endfunction

  function automatic word_t rv_ori(int rd, int rs1, int imm);
    return rv_opimm(6, rd, rs1, imm);
  endfunction

  function automatic word_t rv_andi(int rd, int rs1, int imm);
    return rv_opimm(7, rd, rs1, imm);
  endfunction

  function automatic word_t rv_slli(int rd, int rs1, int shamt);
    return rv_opimm(1, rd, rs1, shamt & 31);
  endfunction

  function automatic word_t rv_srli(int rd, int rs1, int shamt);
    return rv_opimm(5, rd, rs1, shamt & 31);
  endfunction

  function automatic word_t rv_srai(int rd, int rs1, int shamt);
    return rv_opimm(5, rd, rs1, 'h400 | (shamt & 31));
  endfunction

  function automatic word_t rv_op(int funct7, int funct3, int rd, int rs1, int rs2);
    return r_type(funct7, rs2, rs1, funct3, rd, 7'b0110011);
  endfunction

  function automatic word_t rv_add(int rd, int rs1, int rs2);
    return rv_op(0, 0, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_sub(int rd, int rs1, int rs2);
    return rv_op('h20, 0, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_sll(int rd, int rs1, int rs2);
    return rv_op(0, 1, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_slt(int rd, int rs1, int rs2);
    return rv_op(0, 2, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_sltu(int rd, int rs1, int rs2);
    return rv_op(0, 3, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_xor(int rd, int rs1, int rs2);
    return rv_op(0, 4, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_srl(int rd, int rs1, int rs2);
    return rv_op(0, 5, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_sra(int rd, int rs1, int rs2);
    return rv_op('h20, 5, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_or(int rd, int rs1, int rs2);
    return rv_op(0, 6, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_and(int rd, int rs1, int rs2);
    return rv_op(0, 7, rd, rs1, rs2);
  endfunction

  // multiply and divide
  function automatic word_t rv_muldiv(int funct3, int rd, int rs1, int rs2);
    return rv_op(1, funct3, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_mul(int rd, int rs1, int rs2);
    return rv_muldiv(0, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_divu(int rd, int rs1, int rs2);
    return rv_muldiv(5, rd, rs1, rs2);
  endfunction

  function automatic word_t rv_remu(int rd, int rs1, int rs2);
    return rv_muldiv(7, rd, rs1, rs2);
  endfunction

  // executed as no-operations by this core
  function automatic word_t rv_fence();
    return 32'h0FF0_000F;
  endfunction

  function automatic word_t rv_ecall();
    return 32'h0000_0073;
  endfunction

  function automatic word_t rv_ebreak();
    return 32'h0010_0073;
  endfunction

  function automatic word_t rv_csr(int funct3, int rd, int csr, int rs1);
    return i_type(csr, rs1, funct3, rd, 7'b1110011);
  endfunction

  function automatic word_t rv_nop();
    return rv_addi(ZERO, ZERO, 0);
  endfunction

endpackage
