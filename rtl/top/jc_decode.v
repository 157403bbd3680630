// Justification control capture and check, one context per client
// We keep each client's JC bytes from rows 1 and 2 and check both CRCs on the row 3
// overhead beat. A checked Cm or CnD takes effect on the client's next frame start beat,
// so every beat leaves this stage with the Cm that its frame uses. The step (Cm mod 15232)
// is precomputed here for the sigma-delta stage.
module jc_decode (
    input              clk,
    input              rst_n,
    input      [127:0] in_data,
    input      [2:0]   in_client,
    input      [7:0]   in_select,
    input              in_payload,
    input              in_overhead,
    input              in_frame_start,
    output reg [127:0] beat_data,
    output reg [2:0]   beat_client,
    output reg [7:0]   beat_select,
    output reg         beat_payload,
    output reg         beat_frame_start,
    output reg [13:0]  beat_cm,
    output reg [13:0]  beat_step,
    output     [111:0] cm_current,
    output     [79:0]  cnd_current,
    output     [15:0]  justification,
    output reg [7:0]   crc8_error,
    output reg [7:0]   crc5_error
);

    localparam [13:0] PERIOD = 14'd15232;

    // CRC-8 x^8+x^3+x^2+1 over JC1 and JC2, MSB first
    function [7:0] crc8;
        input [15:0] data;
        integer i;
        reg [7:0] state;
        begin
            state = 8'd0;
            for (i = 15; i >= 0; i = i - 1) begin
                state = {state[6:0], 1'b0} ^ ((state[7] ^ data[i]) ? 8'h0D : 8'h00);
            end
            crc8 = state;
        end
    endfunction

    // CRC-5 x^5+x^4+x^2+1 over CnD, MSB first
    function [4:0] crc5;
        input [9:0] data;
        integer i;
        reg [4:0] state;
        begin
            state = 5'd0;
            for (i = 9; i >= 0; i = i - 1) begin
                state = {state[3:0], 1'b0} ^ ((state[4] ^ data[i]) ? 5'h15 : 5'h00);
            end
            crc5 = state;
        end
    endfunction

    wire [4:0] cnd_field = in_data[7:3];
    wire [7:0] lane1 = in_data[15:8];

    wire [15:0] row_flat;
    wire [7:0]  framed_flat;
    wire [63:0] jc1_flat;
    wire [63:0] jc2_flat;
    wire [79:0] cnd_pending_flat;
    wire [7:0]  cm_checked_flat;

    // Selected client
    reg [1:0]  row_selected;
    reg        framed_selected;
    reg [7:0]  jc1_selected;
    reg [7:0]  jc2_selected;
    reg [9:0]  cnd_selected;
    reg        checked_selected;
    reg [13:0] cm_in_use;
    integer    client;

    always @(*) begin
        row_selected     = 2'd0;
        framed_selected  = 1'b0;
        jc1_selected     = 8'd0;
        jc2_selected     = 8'd0;
        cnd_selected     = 10'd0;
        checked_selected = 1'b0;
        cm_in_use        = 14'd0;
        for (client = 0; client < 8; client = client + 1) begin
            if (in_select[client]) begin
                row_selected     = row_selected | row_flat[2*client +: 2];
                framed_selected  = framed_selected | framed_flat[client];
                jc1_selected     = jc1_selected | jc1_flat[8*client +: 8];
                jc2_selected     = jc2_selected | jc2_flat[8*client +: 8];
                cnd_selected     = cnd_selected | cnd_pending_flat[10*client +: 10];
                checked_selected = checked_selected | cm_checked_flat[client];
                cm_in_use        = cm_in_use | cm_current[14*client +: 14];
            end
        end
    end

    wire [1:0] row_now = in_frame_start ? 2'd0 : row_selected + 2'd1;

    // CRC checks on the row 3 beat
    wire check_row = in_overhead & (row_now == 2'd2) & framed_selected;
    wire cm_good   = crc8({jc1_selected, jc2_selected}) == lane1;
    wire cnd_good  = crc5(cnd_selected) == cnd_field;

    // Per-client context
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_client
            reg [1:0]  row;
            reg        framed;
            reg [7:0]  jc1;
            reg [7:0]  jc2;
            reg [9:0]  cnd_pending;
            reg        cm_checked;
            reg        cnd_checked;
            reg [13:0] cm;
            reg [9:0]  cnd;
            reg [1:0]  increment_decrement;

            wire hit = in_overhead & in_select[c];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    row                 <= 2'd3;
                    framed              <= 1'b0;
                    jc1                 <= 8'd0;
                    jc2                 <= 8'd0;
                    cnd_pending         <= 10'd0;
                    cm_checked          <= 1'b0;
                    cnd_checked         <= 1'b0;
                    cm                  <= 14'd0;
                    cnd                 <= 10'd0;
                    increment_decrement <= 2'd0;
                end else if (hit) begin
                    row    <= row_now;
                    framed <= framed | in_frame_start;

                    if (row_now == 2'd0) begin
                        jc1                <= lane1;
                        cnd_pending[9:5]   <= cnd_field;
                    end
                    if (row_now == 2'd1) begin
                        jc2                <= lane1;
                        cnd_pending[4:0]   <= cnd_field;
                    end
                    if (row_now == 2'd2) begin
                        cm_checked  <= framed & cm_good;
                        cnd_checked <= framed & cnd_good;
                    end

                    // New frame takes the values checked in the last one
                    if (in_frame_start) begin
                        if (cm_checked) begin
                            cm                  <= {jc1, jc2[7:2]};
                            increment_decrement <= jc2[1:0];
                        end
                        if (cnd_checked)
                            cnd <= cnd_pending;
                        cm_checked  <= 1'b0;
                        cnd_checked <= 1'b0;
                    end
                end
            end

            assign row_flat[2*c +: 2]           = row;
            assign framed_flat[c]               = framed;
            assign jc1_flat[8*c +: 8]           = jc1;
            assign jc2_flat[8*c +: 8]           = jc2;
            assign cnd_pending_flat[10*c +: 10] = cnd_pending;
            assign cm_checked_flat[c]           = cm_checked;
            assign cm_current[14*c +: 14]       = cm;
            assign cnd_current[10*c +: 10]      = cnd;
            assign justification[2*c +: 2]      = increment_decrement;
        end
    endgenerate

    // Cm for this beat, after any frame start update
    wire        cm_switch = in_frame_start & checked_selected;
    wire [13:0] cm_next   = cm_switch ? {jc1_selected, jc2_selected[7:2]} : cm_in_use;

    // Beat out
    always @(posedge clk) begin
        beat_data   <= in_data;
        beat_client <= in_client;
        beat_select <= in_select;
        beat_cm     <= cm_next;
        beat_step   <= (cm_next >= PERIOD) ? 14'd0 : cm_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_payload     <= 1'b0;
            beat_frame_start <= 1'b0;
            crc8_error       <= 8'd0;
            crc5_error       <= 8'd0;
        end else begin
            beat_payload     <= in_payload;
            beat_frame_start <= in_frame_start;
            crc8_error       <= (check_row & ~cm_good) ? in_select : 8'd0;
            crc5_error       <= (check_row & ~cnd_good) ? in_select : 8'd0;
        end
    end

endmodule
