// Wrapping 16-bit counts of the read side's PTP and buffer events
module reader_counters (
    input             clk,
    input             rst_n,
    input             corrected,
    input             uncorrected,
    input             retired,
    input             underflow,
    output reg [63:0] counters
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counters <= 64'd0;
        end else begin
            if (corrected)
                counters[15:0] <= counters[15:0] + 16'd1;
            if (uncorrected)
                counters[31:16] <= counters[31:16] + 16'd1;
            if (retired)
                counters[47:32] <= counters[47:32] + 16'd1;
            if (underflow)
                counters[63:48] <= counters[63:48] + 16'd1;
        end
    end

endmodule
