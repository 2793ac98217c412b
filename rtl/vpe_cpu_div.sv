module vpe_cpu_div (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        start,
    input  logic        finish,
    input  logic [1:0]  kind,
    input  logic [31:0] dividend,
    input  logic [31:0] divisor,
    output logic        idle,
    output logic        ready,
    output logic [31:0] result
);

    logic        active;
    logic [5:0]  count;
    logic [31:0] remainder;
    logic [31:0] quotient;
    logic [31:0] divisor_magnitude;
    logic        negate_quotient;
    logic        negate_remainder;
    logic        want_remainder;
    logic        is_signed;
    logic        dividend_negative;
    logic        divisor_negative;
    logic [32:0] shifted;
    logic [31:0] trial;
    logic        fits;
    logic [31:0] selected;

    assign is_signed         = ~kind[0];
    assign dividend_negative = is_signed & dividend[31];
    assign divisor_negative  = is_signed & divisor[31];

    // one quotient bit per cycle, restoring
    assign shifted = {remainder, quotient[31]};
    assign trial   = shifted[31:0] - divisor_magnitude;
    assign fits    = shifted >= {1'b0, divisor_magnitude};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active            <= 1'b0;
            ready             <= 1'b0;
            count             <= '0;
            remainder         <= '0;
            quotient          <= '0;
            divisor_magnitude <= '0;
            negate_quotient   <= 1'b0;
            negate_remainder  <= 1'b0;
            want_remainder    <= 1'b0;
        end else if (clear) begin
            active <= 1'b0;
            ready  <= 1'b0;
        end else if (start) begin
            active            <= 1'b1;
            count             <= 6'd32;
            remainder         <= '0;
            quotient          <= dividend_negative ? -dividend : dividend;
            divisor_magnitude <= divisor_negative ? -divisor : divisor;
            // a zero divisor gives all ones, which must not be negated
            negate_quotient   <= (dividend_negative ^ divisor_negative) & (divisor != 32'd0);
            negate_remainder  <= dividend_negative;
            want_remainder    <= kind[1];
        end else if (active) begin
            remainder <= fits ? trial : shifted[31:0];
            quotient  <= {quotient[30:0], fits};
            count     <= count - 6'd1;
            if (count == 6'd1) begin
                active <= 1'b0;
                ready  <= 1'b1;
            end
        end else if (finish) begin
            ready <= 1'b0;
        end
    end

    assign idle = ~active & ~ready;

    assign selected = want_remainder ? remainder : quotient;

    always_comb begin
        if (want_remainder ? negate_remainder : negate_quotient) begin
            result = -selected;
        end else begin
            result = selected;
        end
    end

endmodule
