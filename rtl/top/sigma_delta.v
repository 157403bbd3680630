// GMP data and stuff marking for the 16 lanes of a payload beat
// Byte j of a frame is data when (j*Cm mod 15232) < Cm. Each client keeps the term of its
// next lane 0 byte. The first stage works out k*Cm mod 15232 for k = 1..8 and 16 from the
// beat's Cm alone and reads the client's term. The second steps the term by the 16-lane
// multiple and writes it back, with a bypass for a back-to-back beat of the same client, so
// the one-cycle loop is a single register, and adds the lane multiples to the term. The
// third and fourth stages mark lanes 0 to 7 and 8 to 15 from those sums.
module sigma_delta (
    input              clk,
    input              rst_n,
    input      [127:0] in_data,
    input      [2:0]   in_client,
    input      [7:0]   in_select,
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

    // Client term read
    wire [111:0] term_flat;
    reg  [13:0]  term_selected;
    integer      client;

    always @(*) begin
        term_selected = 14'd0;
        for (client = 0; client < 8; client = client + 1) begin
            if (in_select[client])
                term_selected = term_selected | term_flat[14*client +: 14];
        end
    end

    // First stage registers
    reg [127:0] stage_data;
    reg [2:0]   stage_client;
    reg [7:0]   stage_select;
    reg         stage_payload;
    reg         stage_frame_start;
    reg         stage_same;
    reg [13:0]  stage_term;
    reg [13:0]  stage_cm;
    reg [14:0]  stage_limit;
    reg [14:0]  stage_reduce;
    reg [14:0]  stage_upper_reduce;
    reg [125:0] multiple;

    wire stage_update = stage_payload | stage_frame_start;

    always @(posedge clk) begin
        stage_data         <= in_data;
        stage_client       <= in_client;
        stage_select       <= in_select;
        stage_term         <= term_selected;
        stage_cm           <= in_cm;
        stage_limit        <= PERIOD + {1'b0, in_cm};
        stage_reduce       <= {1'b0, multiple_next[14*8 +: 14]} - PERIOD;
        stage_upper_reduce <= {1'b0, multiple_next[14*7 +: 14]} - PERIOD;
        multiple           <= multiple_next;
    end

    // A beat right behind one of the same client takes the term from the bypass.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_payload     <= 1'b0;
            stage_frame_start <= 1'b0;
            stage_same        <= 1'b0;
        end else begin
            stage_payload     <= in_payload;
            stage_frame_start <= in_frame_start;
            stage_same        <= stage_update & ((in_select & stage_select) != 8'd0);
        end
    end

    // Client term loop
    // The sums with and without one period are formed side by side, and the sign of the
    // reduced one picks.
    reg  [13:0] bypass;
    wire [13:0] term        = stage_same ? bypass : stage_term;
    wire [13:0] advanced    = term + multiple[14*8 +: 14];
    wire [14:0] reduced     = {1'b0, term} + stage_reduce;
    wire [13:0] term_next   = reduced[14] ? advanced : reduced[13:0];
    wire [13:0] term_update = stage_frame_start ? multiple[13:0] : term_next;

    always @(posedge clk) begin
        if (stage_update)
            bypass <= term_update;
    end

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_client
            reg [13:0] client_term;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    client_term <= 14'd0;
                else if (stage_update && stage_select[c])
                    client_term <= term_update;
            end

            assign term_flat[14*c +: 14] = client_term;
        end
    endgenerate

    // Lane sums
    // Lanes 0 to 7 add their multiple to the term, and the lane 8 term is reduced like the
    // loop's, from two sums side by side. Lanes 9 to 15 add to the lane 8 term a cycle later.
    reg [119:0] lane_sum;
    integer     lane;

    always @(*) begin
        lane_sum[14:0] = {1'b0, term};
        for (lane = 1; lane < 8; lane = lane + 1)
            lane_sum[15*lane +: 15] = {1'b0, term} + {1'b0, multiple[14*(lane-1) +: 14]};
    end

    wire [13:0] upper_plain   = term + multiple[14*7 +: 14];
    wire [14:0] upper_reduced = {1'b0, term} + stage_upper_reduce;
    wire [13:0] upper_term    = upper_reduced[14] ? upper_plain : upper_reduced[13:0];

    // Lane marks from eight sums
    // A sum at or above 15232 is compared against 15232 + Cm instead of being reduced first.
    function [7:0] marks;
        input [119:0] sums;
        input [13:0]  cm;
        input [14:0]  limit;
        integer       index;
        reg   [14:0]  sum;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                sum          = sums[15*index +: 15];
                marks[index] = (sum < {1'b0, cm}) | ((sum >= PERIOD) & (sum < limit));
            end
        end
    endfunction

    // Second stage registers
    reg [127:0] lower_data;
    reg [119:0] lower_sum;
    reg [13:0]  lower_term;
    reg [97:0]  lower_multiple;
    reg [13:0]  lower_cm;
    reg [14:0]  lower_limit;
    reg [2:0]   lower_client;
    reg         lower_valid;

    always @(posedge clk) begin
        lower_data     <= stage_data;
        lower_sum      <= lane_sum;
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

    // Third stage registers, lanes 0 to 7 marked
    reg [119:0] upper_sum;
    integer     upper_lane;

    always @(*) begin
        upper_sum[14:0] = {1'b0, lower_term};
        for (upper_lane = 1; upper_lane < 8; upper_lane = upper_lane + 1)
            upper_sum[15*upper_lane +: 15] = {1'b0, lower_term} + {1'b0, lower_multiple[14*(upper_lane-1) +: 14]};
    end

    reg [127:0] marked_data;
    reg [7:0]   marked_low;
    reg [119:0] marked_sum;
    reg [13:0]  marked_cm;
    reg [14:0]  marked_limit;
    reg [2:0]   marked_client;
    reg         marked_valid;

    always @(posedge clk) begin
        marked_data   <= lower_data;
        marked_low    <= lower_valid ? marks(lower_sum, lower_cm, lower_limit) : 8'd0;
        marked_sum    <= upper_sum;
        marked_cm     <= lower_cm;
        marked_limit  <= lower_limit;
        marked_client <= lower_client;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            marked_valid <= 1'b0;
        else
            marked_valid <= lower_valid;
    end

    // Beat out, lanes 8 to 15 marked
    always @(posedge clk) begin
        beat_data   <= marked_data;
        beat_client <= marked_client;
        beat_mark   <= {marked_valid ? marks(marked_sum, marked_cm, marked_limit) : 8'd0, marked_low};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= marked_valid;
    end

endmodule
