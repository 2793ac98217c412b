module vpe_shlim
    import vpe_cop_pkg::*;
(
    input  logic        clk,
    input  logic [39:0] acc,
    input  logic [3:0]  shift,
    input  logic [1:0]  sat,
    output logic [31:0] result
);

    // round half up, then shift
    logic signed [40:0] rounding;
    logic signed [40:0] rounded;
    logic signed [40:0] shifted;

    assign rounding = shift == 4'd0 ? 41'sd0 : 41'sd1 <<< (shift - 4'd1);
    assign rounded = 41'(signed'(acc)) + rounding;
    assign shifted = rounded >>> shift;

    logic [31:0] limited;

    always_comb begin
        case (sat)
            SAT_S16: begin
                if (shifted > 41'sd32767) begin
                    limited = 32'h0000_7fff;
                end else if (shifted < -41'sd32768) begin
                    limited = 32'hffff_8000;
                end else begin
                    limited = {{16{shifted[15]}}, shifted[15:0]};
                end
            end
            SAT_U16: begin
                if (shifted > 41'sd65535) begin
                    limited = 32'h0000_ffff;
                end else if (shifted < 41'sd0) begin
                    limited = 32'h0000_0000;
                end else begin
                    limited = {16'd0, shifted[15:0]};
                end
            end
            SAT_S8: begin
                if (shifted > 41'sd127) begin
                    limited = 32'h0000_007f;
                end else if (shifted < -41'sd128) begin
                    limited = 32'hffff_ff80;
                end else begin
                    limited = {{24{shifted[7]}}, shifted[7:0]};
                end
            end
            default: begin
                if (shifted > 41'sd255) begin
                    limited = 32'h0000_00ff;
                end else if (shifted < 41'sd0) begin
                    limited = 32'h0000_0000;
                end else begin
                    limited = {24'd0, shifted[7:0]};
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        result <= limited;
    end

endmodule
