// Packing of compacted data bytes into 32-bit words, one context per client
// Each client keeps up to three leftover bytes and its word position modulo 4. The leftover
// bytes go in front of the beat's bytes and whole words leave. The new leftover is picked
// from the old one and the beat's last three bytes and written back in the same cycle, so
// back-to-back beats of one client see it. Words leave rotated to the client's queue
// position, so queue slot s always takes word lane s mod 4.
module word_packer (
    input              clk,
    input              rst_n,
    input      [127:0] in_data,
    input      [23:0]  in_tail,
    input      [4:0]   in_count,
    input      [2:0]   in_client,
    input              in_valid,
    output reg [127:0] word_data,
    output reg [2:0]   word_count,
    output reg [2:0]   word_client,
    output reg         word_valid
);

    wire [191:0] residue_flat;
    wire [15:0]  residue_count_flat;
    wire [15:0]  position_flat;

    // Client context
    wire [23:0] residue       = residue_flat[24*in_client +: 24];
    wire [1:0]  residue_count = residue_count_flat[2*in_client +: 2];
    wire [1:0]  position      = position_flat[2*in_client +: 2];

    // Leftover bytes ahead of the beat
    // Leftover bytes beyond the count are always zero, so they can be ORed in unmasked.
    wire [127:0] shifted  = in_data << {residue_count, 3'b000};
    wire [127:0] combined = shifted | {104'd0, residue};
    wire [31:0]  residue_padded = {8'd0, residue};
    wire [4:0]   total    = in_count + {3'd0, residue_count};
    wire [2:0]   words    = total[4:2];
    wire [1:0]   keep     = total[1:0];

    // New leftover, the last bytes of the stream counted back from its end
    wire [23:0] residue_next;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : gen_leftover
            wire [1:0] back       = keep - i[1:0];
            wire [1:0] tail_index = 2'd3 - back;
            wire [1:0] old_index  = residue_count + in_count[1:0] - back;
            wire       from_tail  = {3'd0, back} <= in_count;
            wire [7:0] tail_byte  = in_tail[8*tail_index +: 8];
            wire [7:0] old_byte   = residue_padded[8*old_index +: 8];

            assign residue_next[8*i +: 8] = (i[1:0] >= keep) ? 8'd0 : from_tail ? tail_byte : old_byte;
        end
    endgenerate

    // Words rotated to the queue position
    reg [127:0] rotated;

    always @(*) begin
        case (position)
            2'd0:    rotated = combined[127:0];
            2'd1:    rotated = {combined[95:0], combined[127:96]};
            2'd2:    rotated = {combined[63:0], combined[127:64]};
            default: rotated = {combined[31:0], combined[127:32]};
        endcase
    end

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_client
            reg [23:0] leftover;
            reg [1:0]  leftover_count;
            reg [1:0]  word_position;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    leftover       <= 24'd0;
                    leftover_count <= 2'd0;
                    word_position  <= 2'd0;
                end else if (in_valid && in_client == c) begin
                    leftover       <= residue_next;
                    leftover_count <= total[1:0];
                    word_position  <= word_position + words[1:0];
                end
            end

            assign residue_flat[24*c +: 24]     = leftover;
            assign residue_count_flat[2*c +: 2] = leftover_count;
            assign position_flat[2*c +: 2]      = word_position;
        end
    endgenerate

    // Words out
    always @(posedge clk) begin
        word_data   <= rotated;
        word_count  <= words;
        word_client <= in_client;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= in_valid & (words != 3'd0);
    end

endmodule
