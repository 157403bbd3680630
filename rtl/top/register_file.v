// Core-side register file behind the APB crossing
module register_file (
    input              clk,
    input              rst_n,
    input              link_rst_n,
    input              request_valid,
    input      [44:0]  request,
    input              response_busy,
    output             response_load,
    output reg [32:0]  response,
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

    // Read select, registered as one-hot groups
    // We read one cycle after the request, from registered one-hot selects, because the
    // 64-word client block is too wide a mux to follow the address decode in one cycle.
    reg       serve;
    reg       serve_error;
    reg [7:0] client_hot;
    reg [7:0] word_hot;
    reg [3:0] local_hot;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n)
            serve <= 1'b0;
        else
            serve <= request_valid;
    end

    always @(posedge clk) begin
        if (request_valid) begin
            serve_error <= error;
            client_hot  <= (address[11:8] == 4'h1 && address[1:0] == 2'b00) ? (8'd1 << address[7:5]) : 8'd0;
            word_hot    <= 8'd1 << address[4:2];
            local_hot   <= {address == STATUS, address == LF_GAIN, address == LF_SCALE, address == CTRL};
        end
    end

    reg [31:0] read_data;
    integer    client;
    integer    word;

    always @(*) begin
        read_data = 32'd0;
        for (client = 0; client < 8; client = client + 1) begin
            for (word = 0; word < 8; word = word + 1) begin
                if (client_hot[client] & word_hot[word])
                    read_data = read_data | client_words[256*client + 32*word +: 32];
            end
        end
        if (local_hot[0])
            read_data = read_data | {24'd0, client_enable};
        if (local_hot[1])
            read_data = read_data | lf_scale;
        if (local_hot[2])
            read_data = read_data | {16'd0, lf_gain};
        if (local_hot[3])
            read_data = read_data | {24'd0, locked};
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

    always @(posedge clk) begin
        if (serve)
            response <= {serve_error, read_data};
    end

    assign response_load = pending & ~response_busy;

endmodule
