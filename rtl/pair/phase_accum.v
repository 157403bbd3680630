// Read pacing accumulator and residence timebase
module phase_accum (
    input             clk,
    input             rst_n,
    input             freq_valid,
    input      [31:0] freq_word,
    output reg        carry,
    output reg [15:0] phase,
    output reg [15:0] count,
    output reg [15:0] count_gray
);

    // floor(2^32 * 0.9999), used until the first frequency word arrives
    localparam [31:0] FREQ_DEFAULT = 32'd4294537799;

    reg  [31:0] frequency;
    reg  [31:0] accumulator;
    wire [32:0] sum = {1'b0, accumulator} + {1'b0, frequency};
    wire [15:0] count_next = count + 16'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= FREQ_DEFAULT;
        end else if (freq_valid) begin
            frequency <= freq_word;
        end
    end

    // Accumulator loop
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 32'd0;
            carry       <= 1'b0;
            phase       <= 16'd0;
        end else begin
            accumulator <= sum[31:0];
            carry       <= sum[32];
            phase       <= sum[31:16];
        end
    end

    // Cycle count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 16'd0;
            count_gray <= 16'd0;
        end else begin
            count      <= count_next;
            count_gray <= count_next ^ {1'b0, count_next[15:1]};
        end
    end

endmodule
