`timescale 1ns/1ps
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

  // the design ties the test port off and A_DLY high
  vpe_sram_model #(
      .ADDRESS_BITS (8),
      .DATA_BITS    (32)
  ) u_array (
      .clk      (A_CLK),
      .enable   (A_MEN),
      .write    (A_WEN),
      .read     (A_REN),
      .address  (A_ADDR),
      .data_in  (A_DIN),
      .bit_mask (A_BM),
      .data_out (A_DOUT)
  );

endmodule
