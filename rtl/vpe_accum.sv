module vpe_accum (
    input  logic         clk,
    input  logic         rst_n,
    // S6
    input  logic [127:0] products,
    // S7
    input  logic         update,
    input  logic         first,
    output logic [39:0]  acc
);

    // S6: sum of the four lanes
    logic signed [33:0] lane_sum;
    logic signed [33:0] lane_sum_q;

    always_comb begin
        lane_sum = '0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_sum = lane_sum + 34'(signed'(products[32*lane +: 32]));
        end
    end

    always_ff @(posedge clk) begin
        lane_sum_q <= lane_sum;
    end

    // S7: accumulate
    logic signed [39:0] base;

    assign base = first ? 40'sd0 : acc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= '0;
        end else if (update) begin
            acc <= base + 40'(lane_sum_q);
        end
    end

endmodule
