// GMP data and stuff marking for the 16 lanes of a payload beat
// Byte j of a frame is data when (j*Cm mod 15232) < Cm. Each client keeps the term of its
// next lane 0 byte. The first stage works out k*Cm mod 15232 for k = 1..8 and 16 from the
// beat's Cm alone. The second reads the client's term, steps it by the 16-lane multiple and
// writes it back in one cycle, so back-to-back beats of one client see it; it also marks
// lanes 0 to 7 and forms the lane 8 term, from which the third stage marks lanes 8 to 15.
module sigma_delta (
    input              clk,
    input              rst_n,
    input      [127:0] in_data,
    input      [2:0]   in_client,
    input              in_payload,
    input              in_frame_start,
    input      [13:0]  in_cm,
    input      [13:0]  in_step,
    output reg [127:0] beat_data,
    output reg [15:0]  beat_mark,
    output reg [2:0]   beat_client,
    output reg         beat_valid
);

    localparam [14:0] PERIOD = 15'd15232;

    // Lane multiples, k*step mod 15232 for k = 1..8 and 16
    // We count how many times 15232 fits into k*step by comparing the step against fixed
    // thresholds, then subtract that many periods modulo 2^14, which is exact because the
    // result is below 15232.
    reg [125:0] multiple_next;
    reg [16:0]  thermometer;
    reg [13:0]  offset;
    reg [31:0]  threshold;
    reg [13:0]  scaled;
    reg [13:0]  periods;
    integer     k;
    integer     t;
    integer     b;

    always @(*) begin
        multiple_next = 126'd0;
        for (k = 1; k <= 16; k = k + 1) begin
            if (k <= 8 || k == 16) begin
                thermometer = 17'd0;
                for (t = 1; t < k; t = t + 1) begin
                    threshold      = (t * 15232 + k - 1) / k;
                    thermometer[t] = {18'd0, in_step} >= threshold;
                end

                offset  = 14'd0;
                periods = 14'd0;
                for (t = 1; t < k; t = t + 1) begin
                    periods = periods + PERIOD[13:0];
                    offset  = offset | ((thermometer[t] & ~thermometer[t + 1]) ? periods : 14'd0);
                end

                scaled = 14'd0;
                for (b = 0; b < 5; b = b + 1) begin
                    if (k[b])
                        scaled = scaled + (in_step << b);
                end

                multiple_next[14*((k == 16) ? 8 : k - 1) +: 14] = scaled - offset;
            end
        end
    end

    // First stage registers
    reg [127:0] stage_data;
    reg [2:0]   stage_client;
    reg         stage_payload;
    reg         stage_frame_start;
    reg [13:0]  stage_cm;
    reg [14:0]  stage_limit;
    reg [125:0] multiple;

    always @(posedge clk) begin
        stage_data   <= in_data;
        stage_client <= in_client;
        stage_cm     <= in_cm;
        stage_limit  <= PERIOD + {1'b0, in_cm};
        multiple     <= multiple_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_payload     <= 1'b0;
            stage_frame_start <= 1'b0;
        end else begin
            stage_payload     <= in_payload;
            stage_frame_start <= in_frame_start;
        end
    end

    // Client term loop
    wire [111:0] term_flat;
    wire [13:0]  term = term_flat[14*stage_client +: 14];
    wire [14:0]  advanced = {1'b0, term} + {1'b0, multiple[14*8 +: 14]};
    wire [13:0]  advanced_wrapped = advanced[13:0] - PERIOD[13:0];
    wire [13:0]  term_next = (advanced >= PERIOD) ? advanced_wrapped : advanced[13:0];

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_client
            reg [13:0] client_term;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    client_term <= 14'd0;
                else if (stage_client == c) begin
                    if (stage_frame_start)
                        client_term <= multiple[13:0];
                    else if (stage_payload)
                        client_term <= term_next;
                end
            end

            assign term_flat[14*c +: 14] = client_term;
        end
    endgenerate

    // Lane 8 term
    wire [14:0] upper = {1'b0, term} + {1'b0, multiple[14*7 +: 14]};
    wire [13:0] upper_wrapped = upper[13:0] - PERIOD[13:0];
    wire [13:0] upper_term = (upper >= PERIOD) ? upper_wrapped : upper[13:0];

    // Lane marks from a term
    // A sum at or above 15232 is compared against 15232 + Cm instead of being reduced first.
    function [7:0] marks;
        input [13:0]  base;
        input [97:0]  multiples;
        input [13:0]  cm;
        input [14:0]  limit;
        integer       lane;
        reg   [14:0]  sum;
        begin
            marks = 8'd0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (lane == 0)
                    sum = {1'b0, base};
                else
                    sum = {1'b0, base} + {1'b0, multiples[14*(lane-1) +: 14]};
                marks[lane] = (sum < {1'b0, cm}) | ((sum >= PERIOD) & (sum < limit));
            end
        end
    endfunction

    // Second stage registers
    reg [127:0] lower_data;
    reg [7:0]   lower_mark;
    reg [13:0]  lower_term;
    reg [97:0]  lower_multiple;
    reg [13:0]  lower_cm;
    reg [14:0]  lower_limit;
    reg [2:0]   lower_client;
    reg         lower_valid;

    always @(posedge clk) begin
        lower_data     <= stage_data;
        lower_mark     <= stage_payload ? marks(term, multiple[97:0], stage_cm, stage_limit) : 8'd0;
        lower_term     <= upper_term;
        lower_multiple <= multiple[97:0];
        lower_cm       <= stage_cm;
        lower_limit    <= stage_limit;
        lower_client   <= stage_client;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lower_valid <= 1'b0;
        else
            lower_valid <= stage_payload;
    end

    // Beat out
    always @(posedge clk) begin
        beat_data   <= lower_data;
        beat_client <= lower_client;
        beat_mark   <= {lower_valid ? marks(lower_term, lower_multiple, lower_cm, lower_limit) : 8'd0, lower_mark};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= lower_valid;
    end

endmodule
