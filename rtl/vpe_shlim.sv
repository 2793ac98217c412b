module vpe_shlim
    import vpe_cop_pkg::*;
(
    input  logic        clk,
    input  logic [39:0] acc,
    input  logic [3:0]  shift,
    input  logic [1:0]  sat,
    output logic [31:0] result
);

    // rounding half up adds bit shift-1 of acc to the shifted value, so the
    // limits are judged on the shifted value while the increment runs beside them
    logic signed [39:0] shifted;
    logic               round_bit;
    logic [15:0]        rounded;

    assign shifted = $signed(acc) >>> shift;
    assign round_bit = shift != 4'd0 && acc[{2'b00, shift - 4'd1}];
    assign rounded = shifted[15:0] + {15'd0, round_bit};

    logic signed [39:0] max_value;
    logic signed [39:0] min_value;
    logic               above;
    logic               below;

    always_comb begin
        case (sat)
            SAT_S16: begin
                max_value = 40'sd32767;
                min_value = -40'sd32768;
            end
            SAT_U16: begin
                max_value = 40'sd65535;
                min_value = 40'sd0;
            end
            SAT_S8: begin
                max_value = 40'sd127;
                min_value = -40'sd128;
            end
            default: begin
                max_value = 40'sd255;
                min_value = 40'sd0;
            end
        endcase
        above = shifted > max_value || (shifted == max_value && round_bit);
        below = shifted < min_value;
    end

    logic [31:0] limited;

    always_comb begin
        if (above) begin
            limited = 32'(max_value);
        end else if (below) begin
            limited = 32'(min_value);
        end else if (sat == SAT_S16) begin
            limited = {{16{rounded[15]}}, rounded};
        end else if (sat == SAT_U16) begin
            limited = {16'd0, rounded};
        end else if (sat == SAT_S8) begin
            limited = {{24{rounded[7]}}, rounded[7:0]};
        end else begin
            limited = {24'd0, rounded[7:0]};
        end
    end

    always_ff @(posedge clk) begin
        result <= limited;
    end

endmodule
