module vpe_lane
    import vpe_cop_pkg::*;
(
    input  logic        clk,
    // S4
    input  logic [15:0] a,
    input  logic [15:0] b,
    input  logic [1:0]  alu,
    input  logic        pack,
    input  logic        mul,
    input  logic [15:0] coef,
    // S6
    output logic [31:0] product
);

    // S4: 16-bit ALU, differences both ways so that no negation follows a sum
    logic signed [16:0] sum;
    logic signed [16:0] diff;
    logic signed [16:0] diff_back;
    logic signed [15:0] word_value;

    function automatic logic signed [15:0] clamp(input logic signed [16:0] x);
        if (x[16] != x[15]) begin
            return x[16] ? 16'sh8000 : 16'sh7fff;
        end
        return x[15:0];
    endfunction

    always_comb begin
        sum = 17'(signed'(a)) + 17'(signed'(b));
        diff = 17'(signed'(a)) - 17'(signed'(b));
        diff_back = 17'(signed'(b)) - 17'(signed'(a));
        case (alu)
            ALU_ADD: word_value = clamp(sum);
            ALU_SUB: word_value = clamp(diff);
            ALU_ABS: word_value = diff[16] ? clamp(diff_back) : clamp(diff);
            default: word_value = signed'(a);
        endcase
    end

    // S4: packed bytes, whose results always fit in 16 bits
    function automatic logic signed [9:0] byte_op(input logic [1:0] op, input logic [7:0] x, input logic [7:0] y);
        logic signed [9:0] x_wide;
        logic signed [9:0] y_wide;
        x_wide = signed'({2'b00, x});
        y_wide = signed'({2'b00, y});
        case (op)
            ALU_ADD: return x_wide + y_wide;
            ALU_SUB: return x_wide - y_wide;
            ALU_ABS: return x > y ? x_wide - y_wide : y_wide - x_wide;
            default: return x_wide;
        endcase
    endfunction

    logic signed [15:0] pair_value;

    assign pair_value = 16'(byte_op(alu, a[7:0], b[7:0])) + 16'(byte_op(alu, a[15:8], b[15:8]));

    logic signed [15:0] value_q;
    logic signed [15:0] coef_q;

    always_ff @(posedge clk) begin
        value_q <= pack ? pair_value : word_value;
        coef_q <= mul ? coef : 16'sd1;
    end

    // S5: four 16 x 4 partial products, the top one signed
    logic signed [19:0] partial [4];

    always_ff @(posedge clk) begin
        for (int digit = 0; digit < 3; digit++) begin
            partial[digit] <= 20'(value_q * signed'({1'b0, coef_q[4*digit +: 4]}));
        end
        partial[3] <= 20'(value_q * signed'(coef_q[15:12]));
    end

    // S6: the product is left unregistered, so that its adder and the sum of the
    // four lanes in the accumulator are built as one tree
    assign product = 32'(partial[0]) + (32'(partial[1]) <<< 4) + (32'(partial[2]) <<< 8) + (32'(partial[3]) <<< 12);

endmodule
