module vpe_cpu_alu (
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [3:0]  op,
    output logic [31:0] result
);

    logic [31:0] sum;
    logic [31:0] difference;
    logic        less_signed;
    logic        less_unsigned;
    logic [31:0] shift_left;
    logic [32:0] shift_source;
    logic [32:0] shift_right;

    assign sum           = a + b;
    assign difference    = a - b;
    assign less_signed   = $signed(a) < $signed(b);
    assign less_unsigned = a < b;
    assign shift_left    = a << b[4:0];
    assign shift_source  = {op[3] & a[31], a};
    assign shift_right   = $signed(shift_source) >>> b[4:0];

    always_comb begin
        case (op[2:0])
            3'd0:    result = op[3] ? difference : sum;
            3'd1:    result = shift_left;
            3'd2:    result = {31'd0, less_signed};
            3'd3:    result = {31'd0, less_unsigned};
            3'd4:    result = a ^ b;
            3'd5:    result = shift_right[31:0];
            3'd6:    result = a | b;
            default: result = a & b;
        endcase
    end

endmodule
