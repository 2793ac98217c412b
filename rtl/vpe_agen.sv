module vpe_agen #(
    parameter int unsigned WIDTH = 12
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic [WIDTH-1:0]   value,
    input  logic [4*WIDTH-1:0] steps,
    input  logic               step,
    input  logic [1:0]         select,
    output logic [WIDTH-1:0]   ptr
);

    logic [WIDTH-1:0] increment;

    assign increment = steps[select*WIDTH +: WIDTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ptr <= '0;
        end else if (load) begin
            ptr <= value;
        end else if (step) begin
            ptr <= ptr + increment;
        end
    end

endmodule
