// Latch-based clock gate with a test enable
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    sg13g2_slgcp_1 u_gate (
        .CLK(clk),
        .GATE(enable),
        .SCE(test_enable),
        .GCLK(gclk)
    );

endmodule
