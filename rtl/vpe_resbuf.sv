module vpe_resbuf (
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic [31:0] wr_mask,

    input  logic        stream_req,
    input  logic [7:0]  stream_addr,
    output logic        stream_gnt,

    input  logic        core_req,
    input  logic        core_we,
    input  logic [7:0]  core_addr,
    input  logic [31:0] core_wdata,
    input  logic [3:0]  core_wstrb,
    output logic        core_gnt,

    output logic        ram_enable,
    output logic        ram_write,
    output logic [7:0]  ram_addr,
    output logic [31:0] ram_wdata,
    output logic [31:0] ram_wmask
);

    // writer, then streamer, then core
    assign stream_gnt = !wr_en;
    assign core_gnt = !wr_en && !stream_req;

    assign ram_enable = wr_en || stream_req || core_req;
    assign ram_write = wr_en || (!stream_req && core_we);

    always_comb begin
        if (wr_en) begin
            ram_addr = wr_addr;
            ram_wdata = wr_data;
            ram_wmask = wr_mask;
        end else if (stream_req) begin
            ram_addr = stream_addr;
            ram_wdata = core_wdata;
            ram_wmask = 32'd0;
        end else begin
            ram_addr = core_addr;
            ram_wdata = core_wdata;
            ram_wmask = {{8{core_wstrb[3]}}, {8{core_wstrb[2]}}, {8{core_wstrb[1]}}, {8{core_wstrb[0]}}};
        end
    end

endmodule
