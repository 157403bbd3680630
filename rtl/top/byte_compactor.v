// Data byte compaction towards lane 0
// Each data byte moves down by the number of stuff bytes below it. We count those with a
// four-level prefix network, then shift in four levels (by 1, 2, 4 and 8 lanes), smallest
// first, which never lets two bytes meet. The shifts by 1 and 2 run in the first cycle.
// The last three data bytes also leave separately, so the packer's leftover loop needs no
// wide shift, and the client of each beat leaves a cycle ahead for the packer's context read.
module byte_compactor (
    input              clk,
    input              rst_n,
    input      [127:0] in_data,
    input      [15:0]  in_mark,
    input      [2:0]   in_client,
    input              in_valid,
    output reg [127:0] beat_data,
    output reg [23:0]  beat_tail,
    output reg [4:0]   beat_count,
    output reg [7:0]   beat_select,
    output reg         beat_valid,
    output reg [7:0]   ahead_select,
    output reg         ahead_valid
);

    // Stuff bytes below each lane
    reg [79:0] window;
    reg [79:0] window_next;
    reg [63:0] distance;
    integer    level;
    integer    lane;

    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1)
            window[5*lane +: 5] = {4'd0, ~in_mark[lane]};

        for (level = 0; level < 4; level = level + 1) begin
            window_next = window;
            for (lane = 0; lane < 16; lane = lane + 1) begin
                if (lane >= (1 << level))
                    window_next[5*lane +: 5] = window[5*lane +: 5] + window[5*(lane - (1 << level)) +: 5];
            end
            window = window_next;
        end

        distance[3:0] = 4'd0;
        for (lane = 1; lane < 16; lane = lane + 1)
            distance[4*lane +: 4] = window[5*(lane-1) +: 4];
    end

    wire [4:0] stuff_total = window[75 +: 5];

    // Shift by 1 and 2
    reg [127:0] early_data;
    reg [15:0]  early_present;
    reg [31:0]  early_distance;
    reg [127:0] shift_data;
    reg [15:0]  shift_present;
    reg [63:0]  shift_distance;
    reg [127:0] step_data;
    reg [15:0]  step_present;
    reg [63:0]  step_distance;

    always @(*) begin
        shift_data     = in_data;
        shift_present  = in_mark;
        shift_distance = distance;

        for (level = 0; level < 2; level = level + 1) begin
            step_data     = 128'd0;
            step_present  = 16'd0;
            step_distance = 64'd0;
            for (lane = 0; lane < 16; lane = lane + 1) begin
                if (shift_present[lane] & ~shift_distance[4*lane + level]) begin
                    step_data[8*lane +: 8]     = shift_data[8*lane +: 8];
                    step_present[lane]         = 1'b1;
                    step_distance[4*lane +: 4] = shift_distance[4*lane +: 4];
                end
                if (lane + (1 << level) < 16) begin
                    if (shift_present[lane + (1 << level)] & shift_distance[4*(lane + (1 << level)) + level]) begin
                        step_data[8*lane +: 8]     = shift_data[8*(lane + (1 << level)) +: 8];
                        step_present[lane]         = 1'b1;
                        step_distance[4*lane +: 4] = shift_distance[4*(lane + (1 << level)) +: 4];
                    end
                end
            end
            shift_data     = step_data;
            shift_present  = step_present;
            shift_distance = step_distance;
        end

        for (lane = 0; lane < 16; lane = lane + 1)
            early_distance[2*lane +: 2] = shift_distance[4*lane + 2 +: 2];
        early_data    = shift_data;
        early_present = shift_present;
    end

    // First stage registers
    reg [127:0] stage_data;
    reg [15:0]  stage_present;
    reg [31:0]  stage_distance;
    reg [4:0]   stage_count;

    always @(posedge clk) begin
        stage_data     <= early_data;
        stage_present  <= early_present;
        stage_distance <= early_distance;
        stage_count    <= 5'd16 - stuff_total;
        ahead_select   <= 8'd1 << in_client;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ahead_valid <= 1'b0;
        else
            ahead_valid <= in_valid;
    end

    // Shift by 4 and 8
    reg [127:0] late_data;
    reg [15:0]  late_present;
    reg [31:0]  late_distance;
    reg [127:0] next_data;
    reg [15:0]  next_present;
    reg [31:0]  next_distance;

    always @(*) begin
        late_data     = stage_data;
        late_present  = stage_present;
        late_distance = stage_distance;

        for (level = 0; level < 2; level = level + 1) begin
            next_data     = 128'd0;
            next_present  = 16'd0;
            next_distance = 32'd0;
            for (lane = 0; lane < 16; lane = lane + 1) begin
                if (late_present[lane] & ~late_distance[2*lane + level]) begin
                    next_data[8*lane +: 8]     = late_data[8*lane +: 8];
                    next_present[lane]         = 1'b1;
                    next_distance[2*lane +: 2] = late_distance[2*lane +: 2];
                end
                if (lane + (4 << level) < 16) begin
                    if (late_present[lane + (4 << level)] & late_distance[2*(lane + (4 << level)) + level]) begin
                        next_data[8*lane +: 8]     = late_data[8*(lane + (4 << level)) +: 8];
                        next_present[lane]         = 1'b1;
                        next_distance[2*lane +: 2] = late_distance[2*(lane + (4 << level)) +: 2];
                    end
                end
            end
            late_data     = next_data;
            late_present  = next_present;
            late_distance = next_distance;
        end
    end

    // Last three data bytes, oldest first; positions before lane 0 read as zero
    wire [151:0] padded = {late_data, 24'd0};
    wire [23:0]  tail   = padded[8*stage_count +: 24];

    // Beat out
    always @(posedge clk) begin
        beat_data   <= late_data;
        beat_tail   <= tail;
        beat_count  <= stage_count;
        beat_select <= ahead_select;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= ahead_valid;
    end

endmodule
