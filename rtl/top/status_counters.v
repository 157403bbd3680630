// Status counters of the eight clients
module status_counters (
    input              clk,
    input              rst_n,
    input              test_enable,
    input      [7:0]   crc8_error,
    input      [7:0]   crc5_error,
    input      [23:0]  words_dropped,
    input      [39:0]  pair_event,
    input      [3:0]   tx_valid,
    input      [11:0]  tx_select,
    input      [63:0]  tx_value,
    output     [1535:0] counter_words
);

    genvar c;
    genvar n;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_client
            // Core-domain events, pair event bits in order: lost, CRC, dropped, untagged, tagged
            wire [4:0] events  = pair_event[10*(c/2) + 5*(c%2) +: 5];
            reg  [2:0] dropped;

            // The drop count is taken one cycle late, to split the wire from the packer.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    dropped <= 3'd0;
                else
                    dropped <= words_dropped[3*c +: 3];
            end

            reg [15:0] crc8_count;
            reg [15:0] crc5_count;
            reg [15:0] word_drop_count;
            reg [15:0] superblock_drop_count;
            reg [15:0] superblock_error_count;
            reg [15:0] lost_count;
            reg [15:0] tagged_count;
            reg [15:0] untagged_count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    crc8_count             <= 16'd0;
                    crc5_count             <= 16'd0;
                    word_drop_count        <= 16'd0;
                    superblock_drop_count  <= 16'd0;
                    superblock_error_count <= 16'd0;
                    lost_count             <= 16'd0;
                    tagged_count           <= 16'd0;
                    untagged_count         <= 16'd0;
                end else begin
                    // The partition's events only pick the incremented count, because they
                    // arrive late over the long wires from the pairs.
                    if (crc8_error[c])
                        crc8_count <= crc8_count + 16'd1;
                    if (crc5_error[c])
                        crc5_count <= crc5_count + 16'd1;
                    word_drop_count <= word_drop_count + {13'd0, dropped};
                    if (events[2])
                        superblock_drop_count <= superblock_drop_count + 16'd1;
                    if (events[1])
                        superblock_error_count <= superblock_error_count + 16'd1;
                    if (events[0])
                        lost_count <= lost_count + 16'd1;
                    if (events[4])
                        tagged_count <= tagged_count + 16'd1;
                    if (events[3])
                        untagged_count <= untagged_count + 16'd1;
                end
            end

            // Read-side counts arrive as values
            wire [63:0] tx_counts;

            for (n = 0; n < 4; n = n + 1) begin : gen_tx
                wire       load = tx_valid[c/2] & (tx_select[3*(c/2) +: 3] == 4*(c%2) + n);
                wire       value_clock;
                reg [15:0] value;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(load),
                    .test_enable(test_enable),
                    .gclk(value_clock)
                );

                always @(posedge value_clock or negedge rst_n) begin
                    if (!rst_n)
                        value <= 16'd0;
                    else
                        value <= tx_value[16*(c/2) +: 16];
                end

                assign tx_counts[16*n +: 16] = value;
            end

            // JC_ERR, DROP, SB, PTP_WR, PTP_RD, RD_ERR
            assign counter_words[192*c +: 192] = {
                tx_counts[63:48], tx_counts[47:32],
                tx_counts[31:16], tx_counts[15:0],
                untagged_count, tagged_count,
                lost_count, superblock_error_count,
                superblock_drop_count, word_drop_count,
                crc5_count, crc8_count
            };
        end
    endgenerate

endmodule
