// Dual-clock FIFO of PTP event slots {start address, write time}.
// Entries are core_clk registers read by tx_clk as held data, qualified by the
// synchronized Gray write pointer. A flush on either side empties it.
module event_slots #(
    parameter SLOTS = 4
) (
    input         core_clk,
    input         core_rst_n,
    input         core_flush,
    input         push,
    input  [11:0] push_address,
    input  [15:0] push_time,
    output        full,

    input         tx_clk,
    input         tx_rst_n,
    input         tx_flush,
    output        slot_valid,
    output [11:0] slot_address,
    output [15:0] slot_time,
    input         slot_pop
);

    localparam BITS = (SLOTS == 8) ? 3 : ((SLOTS == 4) ? 2 : 1);

    // Full when the top two pointer bits differ and the rest agree
    localparam [BITS:0] FULL_MASK = 3 << (BITS - 1);

    function [BITS:0] gray_to_binary;
        input [BITS:0] gray;
        integer        i;
        begin
            gray_to_binary[BITS] = gray[BITS];
            for (i = BITS - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    reg  [27:0]   entry [0:SLOTS-1];
    reg  [BITS:0] write_gray;
    reg  [BITS:0] read_gray;
    wire [BITS:0] write_gray_seen;
    wire [BITS:0] read_gray_seen;

    // Core side
    sync_2ff #(.WIDTH(BITS + 1)) u_read_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(read_gray),
        .q(read_gray_seen)
    );

    wire [BITS:0] write_binary = gray_to_binary(write_gray);
    wire [BITS:0] write_next   = write_binary + 1'b1;

    assign full = (write_gray == (read_gray_seen ^ FULL_MASK));

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            write_gray <= {(BITS + 1){1'b0}};
        else if (core_flush)
            write_gray <= {(BITS + 1){1'b0}};
        else if (push && !full)
            write_gray <= write_next ^ (write_next >> 1);
    end

    always @(posedge core_clk) begin
        if (push && !full && !core_flush)
            entry[write_binary[BITS-1:0]] <= {push_address, push_time};
    end

    // Tx side
    sync_2ff #(.WIDTH(BITS + 1)) u_write_sync (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .d(write_gray),
        .q(write_gray_seen)
    );

    wire [BITS:0] read_binary = gray_to_binary(read_gray);
    wire [BITS:0] read_next   = read_binary + 1'b1;

    assign slot_valid = (read_gray != write_gray_seen) && !tx_flush;

    always @(posedge tx_clk or negedge tx_rst_n) begin
        if (!tx_rst_n)
            read_gray <= {(BITS + 1){1'b0}};
        else if (tx_flush)
            read_gray <= {(BITS + 1){1'b0}};
        else if (slot_pop && slot_valid)
            read_gray <= read_next ^ (read_next >> 1);
    end

    wire [27:0] head = entry[read_binary[BITS-1:0]];

    assign slot_address = head[27:16];
    assign slot_time    = head[15:0];

endmodule
