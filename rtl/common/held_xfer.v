// Held-register crossing with a four-phase request and acknowledge
module held_xfer #(
    parameter WIDTH = 32
) (
    input              src_clk,
    input              src_rst_n,
    input              src_load,
    input  [WIDTH-1:0] src_data,
    output             src_busy,
    input              dst_clk,
    input              dst_rst_n,
    output             dst_valid,
    output [WIDTH-1:0] dst_data
);

    localparam IDLE = 2'd0;
    localparam LOAD = 2'd1;
    localparam REQ  = 2'd2;
    localparam DROP = 2'd3;

    reg [1:0]       src_state;
    reg [WIDTH-1:0] held;
    reg             request;
    reg             src_started;
    wire            ack_seen;

    // The held register must not change while the source is in reset, because a
    // request that the reset drops can still be caught and the held value taken.
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n)
            src_started <= 1'b0;
        else
            src_started <= 1'b1;
    end

    wire load = src_started && (src_state == IDLE) && src_load && !ack_seen;

    // Source side
    always @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            src_state <= IDLE;
            request   <= 1'b0;
        end else begin
            case (src_state)
                IDLE: begin
                    if (load)
                        src_state <= LOAD;
                end
                LOAD: begin
                    request   <= 1'b1;
                    src_state <= REQ;
                end
                REQ: begin
                    if (ack_seen) begin
                        request   <= 1'b0;
                        src_state <= DROP;
                    end
                end
                default: begin
                    if (!ack_seen)
                        src_state <= IDLE;
                end
            endcase
        end
    end

    // The held register changes only while no request is up
    always @(posedge src_clk) begin
        if (load)
            held <= src_data;
    end

    assign src_busy = !src_started || (src_state != IDLE) || ack_seen;

    // Destination side
    wire request_seen;
    reg  acknowledge;
    reg  valid;
    reg  [WIDTH-1:0] captured;

    sync_2ff u_request_sync (
        .clk(dst_clk),
        .rst_n(dst_rst_n),
        .d(request),
        .q(request_seen)
    );

    always @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            acknowledge <= 1'b0;
            valid       <= 1'b0;
        end else begin
            acknowledge <= request_seen;
            valid       <= request_seen && !acknowledge;
        end
    end

    always @(posedge dst_clk) begin
        if (request_seen && !acknowledge)
            captured <= held;
    end

    assign dst_valid = valid;
    assign dst_data  = captured;

    sync_2ff u_ack_sync (
        .clk(src_clk),
        .rst_n(src_rst_n),
        .d(acknowledge),
        .q(ack_seen)
    );

endmodule
