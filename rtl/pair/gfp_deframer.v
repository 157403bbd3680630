// GFP-T frame delineation and descrambling for one client.
// We hunt for the core header on every byte position of the word stream, confirm it
// one frame later and then follow the 75-byte frames word by word. A 7-byte window
// of the last input bytes gives the frame-aligned word, which is descrambled and
// handed on as superblock words 0..15, and the superblock CRC is checked at the
// frame's last three bytes, where the flag word goes out in the same step.
module gfp_deframer (
    input         clk,
    input         rst_n,
    input         flush,
    input         in_valid,
    input  [31:0] in_data,
    output        data_valid,
    output [3:0]  data_index,
    output [31:0] data_word,
    output        block_end,
    output [7:0]  block_flags,
    output        block_crc_error,
    output        locked,
    output        lost
);

    // Core header as seen on the line: PLI 71, its cHEC, XORed with B6 AB 31 E0
    localparam [31:0] HEADER = 32'hC309ECB6;

    localparam [1:0] HUNT    = 2'd0;
    localparam [1:0] PRESYNC = 2'd1;
    localparam [1:0] SYNC    = 2'd2;

    reg  [1:0]  state;
    reg  [4:0]  word;
    reg  [1:0]  align;
    reg  [23:0] previous;
    reg  [42:0] history;
    reg  [15:0] crc;
    reg         lost_pulse;

    // Byte window and frame-aligned word
    wire [55:0] window = {in_data, previous};
    reg  [31:0] aligned;

    always @(*) begin
        case (align)
            2'd0:    aligned = window[31:0];
            2'd1:    aligned = window[39:8];
            2'd2:    aligned = window[47:16];
            default: aligned = window[55:24];
        endcase
    end

    // Header checks
    wire       header_here = (aligned == HEADER);
    wire       header_last = (in_data == HEADER);
    wire [3:0] candidate;

    assign candidate[0] = (window[31:0] == HEADER);
    assign candidate[1] = (window[39:8] == HEADER);
    assign candidate[2] = (window[47:16] == HEADER);
    assign candidate[3] = (window[55:24] == HEADER);

    reg [1:0] first_candidate;

    always @(*) begin
        if (candidate[0])
            first_candidate = 2'd0;
        else if (candidate[1])
            first_candidate = 2'd1;
        else if (candidate[2])
            first_candidate = 2'd2;
        else
            first_candidate = 2'd3;
    end

    // Descrambler, x^43 + 1, MSB of each byte first
    reg [31:0] descrambled;
    reg [42:0] history_full;
    reg [42:0] history_short;
    integer    m;

    always @(*) begin
        for (m = 0; m < 32; m = m + 1)
            descrambled[8 * (m / 8) + 7 - (m % 8)] = aligned[8 * (m / 8) + 7 - (m % 8)] ^ history[42 - m];
    end

    always @(*) begin
        for (m = 0; m < 43; m = m + 1) begin
            if (m < 32)
                history_full[m] = aligned[8 * ((31 - m) / 8) + 7 - ((31 - m) % 8)];
            else
                history_full[m] = history[m - 32];
        end
    end

    always @(*) begin
        for (m = 0; m < 43; m = m + 1) begin
            if (m < 24)
                history_short[m] = aligned[8 * ((23 - m) / 8) + 7 - ((23 - m) % 8)];
            else
                history_short[m] = history[m - 24];
        end
    end

    // Superblock CRC-16, x^16 + x^12 + x^5 + 1, MSB first
    function [15:0] crc_byte;
        input [15:0] value;
        input [7:0]  data;
        integer      i;
        reg          feedback;
        begin
            crc_byte = value;
            for (i = 7; i >= 0; i = i - 1) begin
                feedback = crc_byte[15] ^ data[i];
                crc_byte = {crc_byte[14:0], 1'b0};
                if (feedback)
                    crc_byte = crc_byte ^ 16'h1021;
            end
        end
    endfunction

    wire [15:0] crc_start = (word == 5'd2) ? 16'd0 : crc;
    wire [15:0] crc_0 = crc_byte(crc_start, descrambled[7:0]);
    wire [15:0] crc_1 = crc_byte(crc_0, descrambled[15:8]);
    wire [15:0] crc_2 = crc_byte(crc_1, descrambled[23:16]);
    wire [15:0] crc_3 = crc_byte(crc_2, descrambled[31:24]);
    wire [15:0] crc_flag = crc_byte(crc, descrambled[7:0]);
    wire        crc_bad = (crc_flag != {descrambled[15:8], descrambled[23:16]});

    // Frame position
    wire in_frame   = (state != HUNT);
    wire data_step  = in_valid && in_frame && (word >= 5'd2) && (word <= 5'd17);
    wire last_step  = in_valid && in_frame && (word == 5'd18);
    wire check_step = in_valid && in_frame && ((word == 5'd0) || (last_step && align == 2'd0));
    wire header_ok  = (word == 5'd0) ? header_here : header_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= HUNT;
            word       <= 5'd0;
            align      <= 2'd0;
            lost_pulse <= 1'b0;
        end else if (flush) begin
            state      <= HUNT;
            word       <= 5'd0;
            align      <= 2'd0;
            lost_pulse <= 1'b0;
        end else begin
            lost_pulse <= 1'b0;

            if (in_valid) begin
                if (state == HUNT) begin
                    if (candidate != 4'd0) begin
                        state <= PRESYNC;
                        align <= first_candidate;
                        word  <= 5'd1;
                    end
                end else if (check_step && !header_ok) begin
                    state      <= HUNT;
                    word       <= 5'd0;
                    lost_pulse <= (state == SYNC);
                end else if (check_step) begin
                    state <= SYNC;
                    word  <= 5'd1;
                    if (last_step)
                        align <= 2'd3;
                end else if (last_step) begin
                    word  <= 5'd0;
                    align <= align - 2'd1;
                end else begin
                    word <= word + 5'd1;
                end
            end
        end
    end

    // The previous bytes and the descrambler state run without reset
    always @(posedge clk) begin
        if (in_valid)
            previous <= in_data[31:8];

        if (in_valid && in_frame && word != 5'd0) begin
            if (word == 5'd18)
                history <= history_short;
            else
                history <= history_full;
        end

        if (data_step)
            crc <= crc_3;
    end

    assign data_valid      = data_step && (state == SYNC);
    assign data_index      = word[3:0] - 4'd2;
    assign data_word       = descrambled;
    assign block_end       = last_step && (state == SYNC);
    assign block_flags     = descrambled[7:0];
    assign block_crc_error = crc_bad;
    assign locked          = (state == SYNC);
    assign lost            = lost_pulse;

endmodule
