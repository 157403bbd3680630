// 64B/65B block decoder and character pairing.
// SRAM words are steered by their read tag into the flag, first-word and
// second-word registers, and a block is decoded in the cycle after its second
// word arrives. Pairs are then taken from the decoded block with lane 0 on the
// character where the first comma was found, keeping the previous block's last
// character for pairs that straddle two blocks.
module ttt_decode (
    input             clk,
    input             rst_n,
    input      [31:0] read_data,
    input      [1:0]  read_kind,
    input      [8:0]  read_block,
    input             hunting,
    input             slot_valid,
    input             slot_emit,
    input      [15:0] slot_phase,
    output reg        block_done,
    output reg        comma_found,
    output reg [2:0]  comma_position,
    output reg        out_valid,
    output reg [8:0]  out_char0,
    output reg [8:0]  out_char1,
    output reg [11:0] out_address,
    output reg [15:0] out_phase
);

    localparam [1:0] KIND_FLAG  = 2'd1;
    localparam [1:0] KIND_WORD1 = 2'd2;
    localparam [1:0] KIND_WORD2 = 2'd3;

    localparam [8:0] K28_5 = 9'h1BC;
    localparam [8:0] D16_2 = 9'h050;

    // Tag of the word now leaving the SRAM
    reg [1:0] data_kind;
    reg [8:0] data_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_kind  <= 2'd0;
            data_block <= 9'd0;
        end else begin
            data_kind  <= read_kind;
            data_block <= read_block;
        end
    end

    // Word capture
    reg [7:0]  flags;
    reg [31:0] word1;
    reg [31:0] word2;
    reg        word2_ready;
    reg [8:0]  word2_block;

    always @(posedge clk) begin
        if (data_kind == KIND_FLAG)
            flags <= read_data[31:24];
        if (data_kind == KIND_WORD1)
            word1 <= read_data;
        if (data_kind == KIND_WORD2) begin
            word2       <= read_data;
            word2_block <= data_block;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word2_ready <= 1'b0;
        else
            word2_ready <= (data_kind == KIND_WORD2);
    end

    // Block decode. Octet i is a control octet while every octet before it had
    // its more bit set, and control octets come in place order, so octet i never
    // names a place below i. A data character at place p is byte p plus the
    // number of control places after p.
    wire [63:0] block_bytes = {word2, word1};
    wire        block_flag  = flags[3'd7 - word2_block[2:0]];
    reg  [7:0]  control_octet;
    reg  [7:0]  control_place;
    reg  [31:0] control_code;
    reg  [71:0] decoded;
    reg  [2:0]  after;
    reg  [63:0] remaining;
    reg  [7:0]  data_byte;
    reg         found;
    reg  [2:0]  found_position;
    integer     octet;
    integer     place;
    integer     later;

    function [7:0] control_char;
        input [3:0] code;
        begin
            case (code)
                4'd8:    control_char = 8'hF7;
                4'd9:    control_char = 8'hFB;
                4'd10:   control_char = 8'hFD;
                4'd11:   control_char = 8'hFE;
                default: control_char = code[3] ? 8'hFE : {code[2:0], 5'd28};
            endcase
        end
    endfunction

    always @(*) begin
        control_octet[0] = block_flag;
        for (octet = 1; octet < 8; octet = octet + 1)
            control_octet[octet] = control_octet[octet - 1] && block_bytes[octet * 8 - 1];

        control_place = 8'd0;
        control_code  = 32'd0;
        for (octet = 0; octet < 8; octet = octet + 1) begin
            for (place = octet; place < 8; place = place + 1) begin
                if (control_octet[octet] && block_bytes[octet * 8 + 4 +: 3] == place[2:0]) begin
                    control_place[place]        = 1'b1;
                    control_code[place * 4 +: 4] = control_code[place * 4 +: 4] | block_bytes[octet * 8 +: 4];
                end
            end
        end

        for (place = 0; place < 8; place = place + 1) begin
            after = 3'd0;
            for (later = place + 1; later < 8; later = later + 1)
                after = after + {2'b00, control_place[later]};
            remaining = block_bytes >> (place * 8);
            data_byte = remaining[after * 8 +: 8];
            if (control_place[place])
                decoded[place * 9 +: 9] = {1'b1, control_char(control_code[place * 4 +: 4])};
            else
                decoded[place * 9 +: 9] = {1'b0, data_byte};
        end

        // First comma
        found          = 1'b0;
        found_position = 3'd0;
        for (place = 7; place >= 0; place = place - 1) begin
            if (decoded[place * 9 +: 9] == K28_5) begin
                found          = 1'b1;
                found_position = place[2:0];
            end
        end
    end

    reg [71:0] block_chars;
    reg [8:0]  block_id;
    reg [8:0]  previous_char;
    reg [8:0]  previous_id;

    always @(posedge clk) begin
        if (word2_ready) begin
            block_chars   <= decoded;
            block_id      <= word2_block;
            previous_char <= block_chars[71:63];
            previous_id   <= block_id;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_done     <= 1'b0;
            comma_found    <= 1'b0;
            comma_position <= 3'd0;
        end else begin
            block_done <= word2_ready;
            if (word2_ready) begin
                comma_found    <= found;
                comma_position <= found_position;
            end
        end
    end

    // Slot record delay, four cycles to meet the decoded block
    reg [3:0]  delay_valid;
    reg [3:0]  delay_emit;
    reg [63:0] delay_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 4'd0;
            delay_emit  <= 4'd0;
            delay_phase <= 64'd0;
        end else begin
            delay_valid <= {delay_valid[2:0], slot_valid};
            delay_emit  <= {delay_emit[2:0], slot_emit};
            delay_phase <= {delay_phase[47:0], slot_phase};
        end
    end

    wire pair_valid = delay_valid[3];
    wire pair_emit  = delay_emit[3];

    // Pair selection. With odd alignment lane 0 sits one place back, so pair 0
    // takes the previous block's last character.
    reg       odd;
    reg [1:0] pair_index;
    reg [8:0] lane0;
    reg [8:0] lane1;
    reg [2:0] lane0_place;
    reg [2:0] lane1_place;
    reg [8:0] lane0_id;

    always @(*) begin
        lane0_place = {pair_index, 1'b0} - {2'b00, odd};
        lane1_place = lane0_place + 3'd1;
        lane0_id    = block_id;
        lane0       = block_chars[lane0_place * 9 +: 9];
        lane1       = block_chars[lane1_place * 9 +: 9];
        if (odd && pair_index == 2'd0) begin
            lane0    = previous_char;
            lane0_id = previous_id;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd        <= 1'b0;
            pair_index <= 2'd0;
        end else if (hunting && word2_ready) begin
            odd        <= found_position[0];
            pair_index <= found_position[2:1] + {1'b0, found_position[0]};
        end else if (pair_valid && pair_emit) begin
            pair_index <= pair_index + 2'd1;
        end
    end

    // Output register, idle pairs until the start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid   <= 1'b0;
            out_char0   <= K28_5;
            out_char1   <= D16_2;
            out_address <= 12'd0;
            out_phase   <= 16'd0;
        end else begin
            out_valid   <= pair_valid;
            out_phase   <= delay_phase[63:48];
            out_address <= {lane0_id, lane0_place};
            if (pair_emit) begin
                out_char0 <= lane0;
                out_char1 <= lane1;
            end else begin
                out_char0 <= K28_5;
                out_char1 <= D16_2;
            end
        end
    end

endmodule
