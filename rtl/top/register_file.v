// Core-side register file behind the APB crossing
module register_file (
    input              clk,
    input              rst_n,
    input              link_rst_n,
    input              request_valid,
    input      [44:0]  request,
    input              response_busy,
    output             response_load,
    output     [32:0]  response,
    output reg [7:0]   client_enable,
    output reg [31:0]  lf_scale,
    output reg [15:0]  lf_gain,
    input      [7:0]   locked,
    input      [111:0] cm_current,
    input      [79:0]  cnd_current,
    input      [15:0]  justification,
    input      [255:0] freq_word,
    input      [1535:0] counter_words
);

    localparam [11:0] CTRL     = 12'h004;
    localparam [11:0] LF_SCALE = 12'h008;
    localparam [11:0] LF_GAIN  = 12'h00C;
    localparam [11:0] STATUS   = 12'h010;

    wire        write   = request[44];
    wire [11:0] address = request[43:32];
    wire [31:0] data    = request[31:0];

    // Client register block, eight words a client
    wire [2047:0] client_words;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_client
            assign client_words[256*c +: 32] = {
                justification[2*c], justification[2*c + 1], 4'd0,
                cnd_current[10*c +: 10], 2'd0,
                cm_current[14*c +: 14]
            };
            assign client_words[256*c + 32 +: 32]  = freq_word[32*c +: 32];
            assign client_words[256*c + 64 +: 192] = counter_words[192*c +: 192];
        end
    endgenerate

    // Address decode
    reg error;
    reg writable;

    always @(*) begin
        writable = (address == CTRL) | (address == LF_SCALE) | (address == LF_GAIN);
        if (address[11:8] == 4'h1 && address[1:0] == 2'b00)
            error = write;
        else if (address == STATUS)
            error = write;
        else
            error = ~writable;
    end

    // Writable registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            client_enable <= 8'hFF;
            lf_scale      <= 32'h191D_FAEA;
            lf_gain       <= 16'd32768;
        end else if (request_valid && write && !error) begin
            if (address == CTRL)
                client_enable <= data[7:0];
            if (address == LF_SCALE)
                lf_scale <= data;
            if (address == LF_GAIN)
                lf_gain <= data[15:0];
        end
    end

    // Read select, registered as one-hot words
    // We read one cycle after the request, from a registered one-hot select of every word,
    // because the 64-word client block is too wide a mux to follow the address decode in
    // one cycle. The select is cleared after that cycle. Each pair's clients are read into
    // their own register next to their counters, which holds until the next read of that
    // pair, and the response takes the pair that was addressed last.
    reg        serve;
    reg        serve_error;
    reg [63:0] word_select;
    reg [3:0]  local_select;
    reg [3:0]  group_hit;

    wire client_block = address[11:8] == 4'h1 && address[1:0] == 2'b00;
    wire local_block  = address == CTRL || address == LF_SCALE || address == LF_GAIN || address == STATUS;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n)
            serve <= 1'b0;
        else
            serve <= request_valid;
    end

    always @(posedge clk) begin
        word_select  <= (request_valid && client_block) ? 64'd1 << address[7:2] : 64'd0;
        local_select <= request_valid ? {address == STATUS, address == LF_GAIN, address == LF_SCALE, address == CTRL} : 4'd0;
        if (request_valid) begin
            serve_error <= error;
            group_hit   <= {4{client_block}} & (4'd1 << address[7:6]) | {3'd0, local_block};
        end
    end

    // Pair groups
    reg [127:0] group_data;
    reg [3:0]   group_load;
    integer     group;
    integer     word;

    always @(*) begin
        group_data = 128'd0;
        for (group = 0; group < 4; group = group + 1) begin
            for (word = 0; word < 16; word = word + 1) begin
                if (word_select[16*group + word])
                    group_data[32*group +: 32] = group_data[32*group +: 32] | client_words[512*group + 32*word +: 32];
            end
            group_load[group] = word_select[16*group +: 16] != 16'd0;
        end
        if (local_select[0])
            group_data[31:0] = group_data[31:0] | {24'd0, client_enable};
        if (local_select[1])
            group_data[31:0] = group_data[31:0] | lf_scale;
        if (local_select[2])
            group_data[31:0] = group_data[31:0] | {16'd0, lf_gain};
        if (local_select[3])
            group_data[31:0] = group_data[31:0] | {24'd0, locked};
        group_load[0] = group_load[0] | (local_select != 4'd0);
    end

    reg [127:0] group_read;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_group
            always @(posedge clk) begin
                if (group_load[g])
                    group_read[32*g +: 32] <= group_data[32*g +: 32];
            end
        end
    endgenerate

    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        for (group = 0; group < 4; group = group + 1) begin
            if (group_hit[group])
                read_data = read_data | group_read[32*group +: 32];
        end
    end

    // Response back to the APB side
    reg pending;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n)
            pending <= 1'b0;
        else if (serve)
            pending <= 1'b1;
        else if (response_load)
            pending <= 1'b0;
    end

    assign response = {serve_error, read_data};

    assign response_load = pending & ~response_busy;

endmodule
