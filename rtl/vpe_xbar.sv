module vpe_xbar
    import vpe_cop_pkg::*;
(
    input  logic         clk,
    input  logic [127:0] a_data,
    input  logic [63:0]  b_data,
    input  logic         a_rd,
    input  logic [1:0]   a_mode,
    input  logic [3:0]   a_offset,
    input  logic         b_rd,
    input  logic [1:0]   b_mode,
    input  logic         b_half,
    output logic [63:0]  a_operands,
    output logic [63:0]  b_operands
);

    // eight window bytes from the start offset, wrapping within the group
    logic [255:0] doubled;
    logic [255:0] rotated;
    logic [63:0]  segment;

    assign doubled = {a_data, a_data};
    assign rotated = doubled >> {a_offset, 3'b000};
    assign segment = rotated[63:0];

    logic [31:0] b_bytes;

    assign b_bytes = b_half ? b_data[63:32] : b_data[31:0];

    logic [63:0] a_next;
    logic [63:0] b_next;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (a_rd && a_mode == MODE_SEGMENT) begin
                a_next[16*lane +: 16] = segment[16*lane +: 16];
            end else if (a_rd && a_mode == MODE_BYTES) begin
                a_next[16*lane +: 16] = {8'd0, segment[8*lane +: 8]};
            end else begin
                a_next[16*lane +: 16] = '0;
            end
            if (b_rd && b_mode == MODE_SEGMENT) begin
                b_next[16*lane +: 16] = b_data[16*lane +: 16];
            end else if (b_rd && b_mode == MODE_BYTES) begin
                b_next[16*lane +: 16] = {8'd0, b_bytes[8*lane +: 8]};
            end else begin
                b_next[16*lane +: 16] = '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        a_operands <= a_next;
        b_operands <= b_next;
    end

endmodule
