// Another domain's reset, asserted and released on this clock
module foreign_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst_n_out
);

    reg stage1;
    reg stage2;
    reg stage3;

    // The foreign reset clears the first stage alone, so a pulse of any width is
    // caught, and the two stages after it resolve that change on our clock.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in)
            stage1 <= 1'b0;
        else
            stage1 <= 1'b1;
    end

    // No reset of their own: a reset to either value would be wrong for up to
    // two cycles after our own reset ends, and stage1 refills them in two.
    always @(posedge clk) begin
        stage2 <= stage1;
        stage3 <= stage2;
    end

    assign rst_n_out = stage3;

endmodule
