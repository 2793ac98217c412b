module vpe_cpu_mul (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [1:0]  kind,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] result
);

    logic signed [32:0] operand_a;
    logic signed [32:0] operand_b;
    logic               upper;
    logic signed [65:0] product;

    // E: forwarded operands, sign or zero extended to 33 bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= '0;
            operand_b <= '0;
            upper     <= 1'b0;
        end else if (load) begin
            operand_a <= {(kind == 2'd1 || kind == 2'd2) & a[31], a};
            operand_b <= {kind == 2'd1 & b[31], b};
            upper     <= kind != 2'd0;
        end
    end

    // M: the whole product from registered operands, which keeps the
    // forwarded load data in E out of the multiplier array
    assign product = operand_a * operand_b;

    assign result = upper ? product[63:32] : product[31:0];

endmodule
