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
    // after S6
    output logic [31:0] product
);

    // S4: ALU, saturated to 16 bits
    logic signed [17:0] wide;
    logic signed [9:0]  low_half;
    logic signed [9:0]  high_half;
    logic signed [15:0] value;

    function automatic logic signed [9:0] byte_op(input logic [1:0] op, input logic [7:0] x, input logic [7:0] y);
        logic signed [9:0] sum;
        logic signed [9:0] diff;
        sum = $signed({2'b00, x}) + $signed({2'b00, y});
        diff = $signed({2'b00, x}) - $signed({2'b00, y});
        case (op)
            ALU_ADD: return sum;
            ALU_SUB: return diff;
            ALU_ABS: return diff < 0 ? -diff : diff;
            default: return $signed({2'b00, x});
        endcase
    endfunction

    always_comb begin
        logic signed [17:0] sum;
        logic signed [17:0] diff;
        sum = 18'(signed'(a)) + 18'(signed'(b));
        diff = 18'(signed'(a)) - 18'(signed'(b));
        low_half = byte_op(alu, a[7:0], b[7:0]);
        high_half = byte_op(alu, a[15:8], b[15:8]);
        if (pack) begin
            wide = 18'(low_half) + 18'(high_half);
        end else begin
            case (alu)
                ALU_ADD: wide = sum;
                ALU_SUB: wide = diff;
                ALU_ABS: wide = diff < 0 ? -diff : diff;
                default: wide = 18'(signed'(a));
            endcase
        end
        if (wide > 18'sd32767) begin
            value = 16'sh7fff;
        end else if (wide < -18'sd32768) begin
            value = 16'sh8000;
        end else begin
            value = wide[15:0];
        end
    end

    logic signed [15:0] value_q;
    logic signed [15:0] coef_q;

    always_ff @(posedge clk) begin
        value_q <= value;
        coef_q <= mul ? coef : 16'sd1;
    end

    // S5: two 16 x 8 partial products
    logic signed [23:0] partial_low;
    logic signed [23:0] partial_high;

    always_ff @(posedge clk) begin
        partial_low <= 24'(value_q * $signed({1'b0, coef_q[7:0]}));
        partial_high <= 24'(value_q * $signed(coef_q[15:8]));
    end

    // S6: final sum
    always_ff @(posedge clk) begin
        product <= 32'(signed'(partial_high)) * 32'sd256 + 32'(signed'(partial_low));
    end

endmodule
