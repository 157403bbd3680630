// APB3 slave front end in apb_clk
// A transfer starts on any cycle with PSEL high, so one that is already in its access phase
// when our reset ends is still served. ID is answered here; every other address goes to the
// core side, and while the core is seen in reset the access ends at once with PSLVERR.
module apb_slave (
    input             clk,
    input             rst_n,
    input             core_ready,
    input      [11:0] paddr,
    input             psel,
    input             pwrite,
    input      [31:0] pwdata,
    output reg [31:0] prdata,
    output reg        pready,
    output reg        pslverr,
    output            request_load,
    output     [44:0] request,
    input             request_busy,
    input             response_valid,
    input      [32:0] response
);

    localparam [31:0] ID = 32'h4741_0001;

    localparam IDLE = 2'd0;
    localparam SEND = 2'd1;
    localparam WAIT = 2'd2;
    localparam DONE = 2'd3;

    reg [1:0]  state;
    reg        write;
    reg [11:0] address;
    reg [31:0] data;

    assign request      = {write, address, data};
    assign request_load = (state == SEND) & core_ready & ~request_busy;

    // Access capture
    always @(posedge clk) begin
        if (state == IDLE && psel) begin
            write   <= pwrite;
            address <= paddr;
            data    <= pwdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= IDLE;
            prdata  <= 32'd0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            pready <= 1'b0;
            case (state)
                IDLE: begin
                    if (psel) begin
                        if (paddr == 12'h000) begin
                            prdata  <= ID;
                            pslverr <= pwrite;
                            pready  <= 1'b1;
                            state   <= DONE;
                        end else if (!core_ready) begin
                            pslverr <= 1'b1;
                            pready  <= 1'b1;
                            state   <= DONE;
                        end else begin
                            state <= SEND;
                        end
                    end
                end
                SEND: begin
                    if (!core_ready) begin
                        pslverr <= 1'b1;
                        pready  <= 1'b1;
                        state   <= DONE;
                    end else if (!request_busy) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (!core_ready) begin
                        pslverr <= 1'b1;
                        pready  <= 1'b1;
                        state   <= DONE;
                    end else if (response_valid) begin
                        prdata  <= response[31:0];
                        pslverr <= response[32];
                        pready  <= 1'b1;
                        state   <= DONE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
