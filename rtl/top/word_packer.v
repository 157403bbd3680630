// Packing of compacted data bytes into 32-bit words, with the pointers of the eight word queues
// Each client keeps up to three leftover bytes and its word position modulo 4. We read the
// client's context a cycle ahead of the beat and update it when the beat arrives, where a
// bypass hands it straight to a back-to-back beat of the same client, so the one-cycle loop
// stays small. The next stage puts the leftover bytes in front of the beat's, rotates the
// words to the queue position and decides which queue slots load and which one is read.
module word_packer (
    input              clk,
    input              rst_n,
    input      [127:0] in_data,
    input      [23:0]  in_tail,
    input      [4:0]   in_count,
    input      [7:0]   in_select,
    input              in_valid,
    input      [7:0]   ahead_select,
    input              ahead_valid,
    output reg [127:0] word_data,
    output reg [63:0]  slot_load,
    output reg [23:0]  read_slot,
    output reg [7:0]   read_valid,
    output reg [23:0]  dropped
);

    // Context read, a cycle ahead of the beat
    wire [223:0] saved_flat;
    reg  [27:0]  saved_selected;
    integer      client;

    always @(*) begin
        saved_selected = 28'd0;
        for (client = 0; client < 8; client = client + 1) begin
            if (ahead_select[client])
                saved_selected = saved_selected | saved_flat[28*client +: 28];
        end
    end

    reg [27:0] read_saved;
    reg        read_same;

    always @(posedge clk) begin
        read_saved <= saved_selected;
    end

    // A beat right behind one of the same client takes the context from the bypass.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_same <= 1'b0;
        else
            read_same <= ahead_valid & in_valid & ((ahead_select & in_select) != 8'd0);
    end

    // Context update
    reg  [27:0] bypass;
    wire [27:0] current       = read_same ? bypass : read_saved;
    wire [23:0] residue       = current[23:0];
    wire [1:0]  residue_count = current[25:24];
    wire [1:0]  position      = current[27:26];

    wire [4:0]  total = in_count + {3'd0, residue_count};
    wire [2:0]  words = total[4:2];
    wire [1:0]  keep  = total[1:0];

    // New leftover, the last bytes of the stream counted back from its end
    wire [31:0] residue_padded = {8'd0, residue};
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

    wire [27:0] current_next = {position + words[1:0], keep, residue_next};

    always @(posedge clk) begin
        if (in_valid)
            bypass <= current_next;
    end

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_client
            reg [27:0] saved;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    saved <= 28'd0;
                else if (in_valid && in_select[c])
                    saved <= current_next;
            end

            assign saved_flat[28*c +: 28] = saved;
        end
    endgenerate

    // Beat with the context it used
    reg [127:0] update_data;
    reg [7:0]   update_select;
    reg         update_beat;
    reg [23:0]  update_residue;
    reg [1:0]   update_residue_count;
    reg [1:0]   update_position;
    reg [2:0]   update_words;

    always @(posedge clk) begin
        update_data          <= in_data;
        update_residue       <= residue;
        update_residue_count <= residue_count;
        update_position      <= position;
        update_words         <= words;
        update_select        <= in_select;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            update_beat <= 1'b0;
        else
            update_beat <= in_valid;
    end

    // Words rotated to the queue position
    // Leftover bytes beyond the count are always zero, so they can be ORed in unmasked.
    wire [127:0] shifted  = update_data << {update_residue_count, 3'b000};
    wire [127:0] combined = shifted | {104'd0, update_residue};
    reg  [127:0] rotated;

    always @(*) begin
        case (update_position)
            2'd0:    rotated = combined[127:0];
            2'd1:    rotated = {combined[95:0], combined[127:96]};
            2'd2:    rotated = {combined[63:0], combined[127:64]};
            default: rotated = {combined[31:0], combined[127:32]};
        endcase
    end

    always @(posedge clk) begin
        word_data <= rotated;
    end

    // Queue pointers, alongside the words
    // Slot s always takes word lane s mod 4. Words that do not fit are counted and the
    // queue is emptied, because the stream has a gap from then on and the partition
    // re-hunts its delineation. The write pointer always advances by the full count to
    // stay in step with the word position.
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_queue
            reg [3:0] write_pointer;
            reg [3:0] read_pointer;

            wire [3:0] occupancy = write_pointer - read_pointer;
            wire       reading   = occupancy != 4'd0;
            wire [3:0] space     = 4'd8 - occupancy + {3'd0, reading};
            wire [3:0] incoming  = (update_beat & update_select[c]) ? {1'b0, update_words} : 4'd0;
            wire       overflow  = incoming > space;
            wire [3:0] write_end = write_pointer + incoming;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer       <= 4'd0;
                    read_pointer        <= 4'd0;
                    read_slot[3*c +: 3] <= 3'd0;
                    read_valid[c]       <= 1'b0;
                    dropped[3*c +: 3]   <= 3'd0;
                end else begin
                    write_pointer       <= write_end;
                    read_slot[3*c +: 3] <= read_pointer[2:0];
                    read_valid[c]       <= reading;
                    dropped[3*c +: 3]   <= overflow ? incoming[2:0] - space[2:0] : 3'd0;
                    if (overflow)
                        read_pointer <= write_end;
                    else if (reading)
                        read_pointer <= read_pointer + 4'd1;
                end
            end

            for (i = 0; i < 8; i = i + 1) begin : gen_slot
                wire [2:0] offset = i[2:0] - write_pointer[2:0];

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        slot_load[8*c + i] <= 1'b0;
                    else
                        slot_load[8*c + i] <= {1'b0, offset} < incoming;
                end
            end
        end
    endgenerate

endmodule
