module vpe_cpu_decode (
    input  logic [31:0] instr,
    output logic [4:0]  rs1,
    output logic [4:0]  rs2,
    output logic [4:0]  rd,
    output logic        reads_rs1,
    output logic        reads_rs2,
    output logic        writes_rd,
    output logic [31:0] imm,
    output logic        a_is_pc,
    output logic        a_is_zero,
    output logic        b_is_imm,
    output logic [3:0]  alu_op,
    output logic [2:0]  funct3,
    output logic        is_branch,
    output logic        is_jal,
    output logic        is_jalr,
    output logic        is_load,
    output logic        is_store,
    output logic        is_mul,
    output logic        is_div
);

    localparam logic [6:0] OPCODE_LUI    = 7'b0110111;
    localparam logic [6:0] OPCODE_AUIPC  = 7'b0010111;
    localparam logic [6:0] OPCODE_JAL    = 7'b1101111;
    localparam logic [6:0] OPCODE_JALR   = 7'b1100111;
    localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
    localparam logic [6:0] OPCODE_LOAD   = 7'b0000011;
    localparam logic [6:0] OPCODE_STORE  = 7'b0100011;
    localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
    localparam logic [6:0] OPCODE_OP     = 7'b0110011;

    logic [6:0] opcode;
    logic [6:0] funct7;
    logic       is_lui;
    logic       is_auipc;
    logic       is_op_imm;
    logic       is_op;
    logic       is_muldiv;
    logic       writes;

    assign opcode = instr[6:0];
    assign funct7 = instr[31:25];
    assign funct3 = instr[14:12];
    assign rd     = instr[11:7];
    assign rs1    = instr[19:15];
    assign rs2    = instr[24:20];

    assign is_lui    = opcode == OPCODE_LUI;
    assign is_auipc  = opcode == OPCODE_AUIPC;
    assign is_jal    = opcode == OPCODE_JAL;
    assign is_jalr   = opcode == OPCODE_JALR && funct3 == 3'd0;
    assign is_branch = opcode == OPCODE_BRANCH && funct3[2:1] != 2'b01;
    assign is_load   = opcode == OPCODE_LOAD && funct3 != 3'd3 && funct3[2:1] != 2'b11;
    assign is_store  = opcode == OPCODE_STORE && funct3[2] == 1'b0 && funct3[1:0] != 2'b11;
    assign is_op_imm = opcode == OPCODE_OP_IMM
                       && (funct3[1:0] != 2'b01 || funct7 == {1'b0, funct3[2] & instr[30], 5'b0});
    assign is_op     = opcode == OPCODE_OP && (funct7 == 7'd0 || (funct7 == 7'b0100000
                       && (funct3 == 3'd0 || funct3 == 3'd5)));
    assign is_muldiv = opcode == OPCODE_OP && funct7 == 7'b0000001;
    assign is_mul    = is_muldiv & ~funct3[2];
    assign is_div    = is_muldiv & funct3[2];

    // fence, system and csr encodings fall through as no-operations
    assign writes    = is_lui | is_auipc | is_jal | is_jalr | is_load | is_op_imm | is_op | is_muldiv;
    assign writes_rd = writes & (rd != 5'd0);
    assign reads_rs1 = is_jalr | is_branch | is_load | is_store | is_op_imm | is_op | is_muldiv;
    assign reads_rs2 = is_branch | is_store | is_op | is_muldiv;

    assign a_is_pc   = is_auipc;
    assign a_is_zero = is_lui;
    assign b_is_imm  = is_lui | is_auipc | is_op_imm;

    // shift-right-arithmetic and subtract select
    always_comb begin
        alu_op = 4'd0;
        if (is_op) begin
            alu_op = {instr[30], funct3};
        end else if (is_op_imm) begin
            alu_op = {funct3 == 3'd5 && instr[30], funct3};
        end
    end

    always_comb begin
        case (opcode)
            OPCODE_LUI, OPCODE_AUIPC: imm = {instr[31:12], 12'd0};
            OPCODE_JAL:               imm = {{12{instr[31]}}, instr[19:12], instr[20], instr[30:21], 1'b0};
            OPCODE_BRANCH:            imm = {{20{instr[31]}}, instr[7], instr[30:25], instr[11:8], 1'b0};
            OPCODE_STORE:             imm = {{21{instr[31]}}, instr[30:25], instr[11:7]};
            default:                  imm = {{21{instr[31]}}, instr[30:20]};
        endcase
    end

endmodule
