// Two-port 512x32 buffer: port A writes and reads, port B reads
module sram_2p_512x32 (
    input         a_clk,
    input         a_men,
    input         a_wen,
    input         a_ren,
    input  [8:0]  a_addr,
    input  [31:0] a_din,
    output [31:0] a_dout,
    input         b_clk,
    input         b_men,
    input         b_ren,
    input  [8:0]  b_addr,
    output [31:0] b_dout,
    input         test_mode
);

    // Both ports are disabled in scan test
    wire a_enable = a_men & ~test_mode;
    wire b_enable = b_men & ~test_mode;

    // The datasheet requires the delay inputs tied high
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK(a_clk),
        .A_MEN(a_enable),
        .A_WEN(a_wen),
        .A_REN(a_ren),
        .A_ADDR(a_addr),
        .A_DIN(a_din),
        .A_DLY(1'b1),
        .A_DOUT(a_dout),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(b_clk),
        .B_MEN(b_enable),
        .B_WEN(1'b0),
        .B_REN(b_ren),
        .B_ADDR(b_addr),
        .B_DIN(32'd0),
        .B_DLY(1'b1),
        .B_DOUT(b_dout),
        .B_BM(32'd0),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(9'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

endmodule
