module vpe_resout (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [7:0]  start_addr,
    input  logic [8:0]  words,
    input  logic [3:0]  kind,
    input  logic        release_words,
    input  logic [15:0] mb,
    output logic        busy,
    output logic        release_word,

    output logic        rd_req,
    output logic [7:0]  rd_addr,
    input  logic        rd_gnt,
    input  logic [31:0] rd_data,

    output logic        res_valid,
    output logic [63:0] res_data,
    output logic        res_first,
    output logic        res_last,
    input  logic        res_ready
);

    logic [8:0]  words_left;
    logic        releasing;
    logic        capture_low;
    logic        capture_high;
    logic        capture_last;
    logic [31:0] low_word;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        room;
    logic        read;
    logic        move;

    // The high word is read only when its beat register is sure to be free at capture,
    // which flops alone decide, so res_ready never reaches the result-buffer pins.
    assign room = !beat_valid || !res_valid;
    assign rd_req = (words_left != 9'd0) && (!words_left[0] || room);
    assign read = rd_req && rd_gnt;
    assign release_word = read && releasing;
    assign move = beat_valid && (!res_valid || res_ready);

    // reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left <= 9'd0;
            rd_addr <= 8'd0;
            releasing <= 1'b0;
            capture_low <= 1'b0;
            capture_high <= 1'b0;
            capture_last <= 1'b0;
        end else begin
            if (start) begin
                words_left <= words;
                rd_addr <= start_addr;
                releasing <= release_words;
            end else if (read) begin
                words_left <= words_left - 9'd1;
                rd_addr <= rd_addr + 8'd1;
            end
            capture_low <= read && !words_left[0];
            capture_high <= read && words_left[0];
            capture_last <= read && (words_left == 9'd1);
        end
    end

    // beat assembly
    always_ff @(posedge clk) begin
        if (capture_low) begin
            low_word <= rd_data;
        end
        if (capture_high) begin
            beat_data <= {rd_data, low_word};
            beat_last <= capture_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (capture_high) begin
            beat_valid <= 1'b1;
        end else if (move) begin
            beat_valid <= 1'b0;
        end
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data <= 64'd0;
            res_first <= 1'b0;
            res_last <= 1'b0;
            busy <= 1'b0;
        end else begin
            if (start) begin
                res_valid <= 1'b1;
                res_data <= {12'd0, kind, mb, 8'd0, words[8:1], 16'd0};
                res_first <= 1'b1;
                res_last <= (words == 9'd0);
            end else if (move) begin
                res_valid <= 1'b1;
                res_data <= beat_data;
                res_first <= 1'b0;
                res_last <= beat_last;
            end else if (res_ready) begin
                res_valid <= 1'b0;
            end
            if (start) begin
                busy <= 1'b1;
            end else if (res_valid && res_ready && res_last) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
