module vpe_accum (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         update,
    input  logic         first,
    input  logic [127:0] products,
    output logic [39:0]  acc
);

    logic signed [39:0] lane_sum;
    logic signed [39:0] base;

    always_comb begin
        lane_sum = '0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_sum = lane_sum + 40'(signed'(products[32*lane +: 32]));
        end
    end

    assign base = first ? 40'sd0 : acc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
        end else if (update) begin
            acc <= base + lane_sum;
        end
    end

endmodule
