// Frequency word per client, one shared engine
// Every frame start of a client stamps the core cycle count, and from the second one on the
// client waits for the engine with its frame period. The engine works out
// floor(B * LF_SCALE / N) + LF_GAIN * (fill - 15), with B = 8 Cm + CnD - CnD of the client's
// previous computation, from a shift-add multiply, a restoring divide and a shift-add gain
// term, about 75 cycles a client, and sends the saturated word.
module loop_filter (
    input              clk,
    input              rst_n,
    input              test_enable,
    input              frame_start,
    input      [7:0]   frame_select,
    input      [111:0] cm_current,
    input      [79:0]  cnd_current,
    input      [39:0]  fill_level,
    input      [7:0]   client_enable,
    input      [31:0]  lf_scale,
    input      [15:0]  lf_gain,
    output     [255:0] freq_word,
    output reg [7:0]   freq_load
);

    localparam IDLE     = 3'd0;
    localparam LOAD     = 3'd1;
    localparam MULTIPLY = 3'd2;
    localparam DIVIDE   = 3'd3;
    localparam GAIN     = 3'd4;
    localparam SEND     = 3'd5;

    // Frame period measurement
    reg [17:0] cycle_count;
    reg [7:0]  seen;
    reg [7:0]  pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycle_count <= 18'd0;
        else
            cycle_count <= cycle_count + 18'd1;
    end

    // The stamps are taken one cycle after the frame start, which shifts every stamp alike,
    // and the period is still written before the engine can load it.
    reg        stamp_start;
    reg [7:0]  stamp_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stamp_start <= 1'b0;
        else
            stamp_start <= frame_start;
    end

    always @(posedge clk) begin
        stamp_select <= frame_select;
    end

    wire [143:0] stamp_flat;
    wire [143:0] period_flat;
    reg  [17:0]  stamp_selected;
    integer      index;

    always @(*) begin
        stamp_selected = 18'd0;
        for (index = 0; index < 8; index = index + 1) begin
            if (stamp_select[index])
                stamp_selected = stamp_selected | stamp_flat[18*index +: 18];
        end
    end

    wire [17:0] frame_period = cycle_count - stamp_selected;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_client
            wire       stamp_load = stamp_start & stamp_select[c];
            wire       stamp_clock;
            reg [17:0] stamp;
            reg [17:0] period;

            clock_gate u_gate (
                .clk(clk),
                .enable(stamp_load),
                .test_enable(test_enable),
                .gclk(stamp_clock)
            );

            always @(posedge stamp_clock) begin
                stamp  <= cycle_count;
                period <= frame_period;
            end

            assign stamp_flat[18*c +: 18]  = stamp;
            assign period_flat[18*c +: 18] = period;
        end
    endgenerate

    // Engine control
    // The engine takes the lowest pending client, held as a one-hot select.
    reg [2:0] state;
    reg [5:0] step;
    reg [7:0] client;

    wire [7:0] next_client = pending & (~pending + 8'd1);
    wire       start       = (state == IDLE) & (pending != 8'd0);
    wire done  = (state == SEND);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= IDLE;
            step    <= 6'd0;
            seen    <= 8'd0;
            pending <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start)
                        state <= LOAD;
                end
                LOAD: begin
                    state <= MULTIPLY;
                    step  <= 6'd17;
                end
                MULTIPLY: begin
                    step <= step - 6'd1;
                    if (step == 6'd0) begin
                        state <= DIVIDE;
                        step  <= 6'd49;
                    end
                end
                DIVIDE: begin
                    step <= step - 6'd1;
                    if (step == 6'd0) begin
                        state <= GAIN;
                        step  <= 6'd5;
                    end
                end
                GAIN: begin
                    step <= step - 6'd1;
                    if (step == 6'd0)
                        state <= SEND;
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // A frame start in the cycle the engine takes the same client keeps it pending
            if (frame_start)
                seen <= seen | frame_select;
            pending <= (pending & ~(start ? next_client : 8'd0)) | (frame_start ? frame_select & seen : 8'd0);
        end
    end

    // Engine datapath, clocked only while it works
    wire engine_clock;

    clock_gate u_engine_gate (
        .clk(clk),
        .enable(start | (state != IDLE)),
        .test_enable(test_enable),
        .gclk(engine_clock)
    );

    reg [49:0] work;
    reg [79:0] cnd_previous;
    reg [17:0] remainder;
    reg [17:0] divisor;
    reg [4:0]  fill;
    reg [4:0]  error_magnitude;
    reg        error_negative;
    reg [20:0] gain_term;
    reg [34:0] sum;
    reg [31:0] addend;

    // Client values
    reg [13:0] start_cm;
    reg [9:0]  start_cnd;
    reg [4:0]  start_fill;
    reg [9:0]  start_previous;
    reg [17:0] start_period;

    always @(*) begin
        start_cm       = 14'd0;
        start_cnd      = 10'd0;
        start_fill     = 5'd0;
        start_previous = 10'd0;
        start_period   = 18'd0;
        for (index = 0; index < 8; index = index + 1) begin
            if (client[index]) begin
                start_cm       = start_cm | cm_current[14*index +: 14];
                start_cnd      = start_cnd | cnd_current[10*index +: 10];
                start_fill     = start_fill | fill_level[5*index +: 5];
                start_previous = start_previous | cnd_previous[10*index +: 10];
                start_period   = start_period | period_flat[18*index +: 18];
            end
        end
    end

    // Loading only samples the client's values, because they come from far across the band.
    // The first multiply step then forms B and its first partial product, and the error
    // term from the fill level, which is not needed before the gain steps.
    reg  [13:0] load_cm;
    reg  [9:0]  load_cnd;
    reg  [9:0]  load_previous;

    wire [18:0] bits_signed = {2'b00, load_cm, 3'b000} + {9'd0, load_cnd} - {9'd0, load_previous};
    wire [17:0] stream_bits = bits_signed[18] ? 18'd0 : bits_signed[17:0];

    wire        fill_high  = fill >= 5'd15;
    wire [4:0]  fill_above = fill - 5'd15;
    wire [4:0]  fill_below = 5'd15 - fill;

    wire [18:0] trial        = {remainder, work[49]};
    wire [17:0] difference   = trial[17:0] - divisor;
    wire        fits         = trial >= {1'b0, divisor};
    wire [32:0] quotient     = (work[49:33] != 17'd0) ? {33{1'b1}} : work[32:0];

    // The multiply and gain adds are split, with the upper part picked by the lower carry,
    // because a full-width ripple add does not fit the cycle at the slow corner. For a
    // negative fill error the gain term is held inverted, so the add needs no sign mux.
    wire [16:0] partial_low   = {1'b0, work[33:18]} + {1'b0, addend[15:0]};
    wire [16:0] partial_high  = {1'b0, work[49:34]} + {1'b0, addend[31:16]};
    wire [16:0] partial_carry = {1'b0, work[49:34]} + {1'b0, addend[31:16]} + 17'd1;
    wire [32:0] partial       = {partial_low[16] ? partial_carry : partial_high, partial_low[15:0]};

    wire [21:0] gain_low      = {1'b0, sum[20:0]} + {1'b0, gain_term} + {21'd0, error_negative};
    wire [13:0] sum_up        = sum[34:21] + 14'd1;
    wire [13:0] sum_down      = sum[34:21] - 14'd1;
    wire [13:0] gain_high     = error_negative ? (gain_low[21] ? sum[34:21] : sum_down) : (gain_low[21] ? sum_up : sum[34:21]);

    // The leftover bits of the frame before cancel out of B
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_previous
            always @(posedge engine_clock or negedge rst_n) begin
                if (!rst_n)
                    cnd_previous[10*c +: 10] <= 10'd0;
                else if (state == LOAD && client[c])
                    cnd_previous[10*c +: 10] <= start_cnd;
            end
        end
    endgenerate

    always @(posedge engine_clock) begin
        if (state == IDLE) begin
            client <= next_client;
        end else if (state == LOAD) begin
            load_cm       <= start_cm;
            load_cnd      <= start_cnd;
            load_previous <= start_previous;
            addend        <= lf_scale;
            remainder     <= 18'd0;
            divisor       <= start_period;
            fill          <= start_fill;
            gain_term     <= {5'd0, lf_gain};
        end else if (state == MULTIPLY) begin
            if (step == 6'd17) begin
                work            <= {1'b0, stream_bits[0] ? addend : 32'd0, stream_bits[17:1]};
                addend          <= stream_bits[1] ? lf_scale : 32'd0;
                error_negative  <= ~fill_high;
                error_magnitude <= fill_high ? fill_above : fill_below;
                if (!fill_high)
                    gain_term <= ~gain_term;
            end else begin
                work   <= {partial, work[17:1]};
                addend <= work[1] ? lf_scale : 32'd0;
            end
        end else if (state == DIVIDE) begin
            remainder <= fits ? difference : trial[17:0];
            work      <= {work[48:0], fits};
        end else if (state == GAIN) begin
            if (step == 6'd5) begin
                sum <= {2'd0, quotient};
            end else begin
                if (error_magnitude[0])
                    sum <= {gain_high, gain_low[20:0]};
                error_magnitude <= {1'b0, error_magnitude[4:1]};
                gain_term       <= {gain_term[19:0], error_negative};
            end
        end
    end

    // Saturate and send
    // The client select is one-hot, so each client's send needs only its own enable bit,
    // which keeps the OR of all eight off the wires to the far pairs.
    wire [31:0] result = sum[34] ? 32'd0 : (sum[33:32] != 2'd0) ? 32'hFFFF_FFFF : sum[31:0];
    wire [7:0]  send   = {8{done}} & client_enable & client;

    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_word
            wire       word_clock;
            reg [31:0] word;

            clock_gate u_gate (
                .clk(clk),
                .enable(send[c]),
                .test_enable(test_enable),
                .gclk(word_clock)
            );

            always @(posedge word_clock) begin
                word <= result;
            end

            assign freq_word[32*c +: 32] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            freq_load <= 8'd0;
        else
            freq_load <= send;
    end

endmodule
