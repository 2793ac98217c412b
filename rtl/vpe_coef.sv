module vpe_coef (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        we,
    input  logic [3:0]  index,
    input  logic [15:0] wdata,
    input  logic [3:0]  rindex,
    output logic [15:0] rdata,
    input  logic [1:0]  set,
    output logic [63:0] lane_coef
);

    logic [15:0] coef [16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                coef[i] <= '0;
            end
        end else if (we) begin
            coef[index] <= wdata;
        end
    end

    assign rdata = coef[rindex];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_coef[16*lane +: 16] = coef[{set, lane[1:0]}];
        end
    end

endmodule
