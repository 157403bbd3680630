// Hardened partition serving two clients, with registers on every port
module client_pair #(
    // Event slots a client: 2, 4 or 8. Two came nearest the planned partition size.
    parameter PTP_SLOTS = 2
) (
    input         core_clk,
    input         core_rst_n,
    input  [1:0]  wr_valid,
    input  [63:0] wr_data,
    input  [63:0] freq_word,
    input  [1:0]  freq_load,
    output [9:0]  fill_level,
    output [9:0]  stat_event,
    output [1:0]  stat_locked,
    output        stat_tx_valid,
    output [2:0]  stat_tx_select,
    output [15:0] stat_tx_value,
    input  [1:0]  cfg_enable,
    input         scan_en,
    input         test_mode,
    input  [4:0]  scan_in,
    output [4:0]  scan_out,

    input         tx_clk,
    input         tx_rst_n,
    output [39:0] client_data,
    output [1:0]  client_valid,
    output [31:0] client_pi
);

    // Slot pointers are Gray codes, so only powers of two from 2 to 8 are allowed.
    // Any other value instantiates a module that does not exist.
    generate
        if (PTP_SLOTS != 2 && PTP_SLOTS != 4 && PTP_SLOTS != 8) begin : bad_slots
            ptp_slots_must_be_2_4_or_8 u_stop ();
        end
    endgenerate

    wire core_reset_n;
    wire tx_reset_n;

    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_reset_n)
    );

    reset_sync u_tx_reset (
        .clk(tx_clk),
        .rst_n_in(tx_rst_n),
        .test_mode(test_mode),
        .rst_n_out(tx_reset_n)
    );

    // North input registers
    reg [1:0]  wr_valid_q;
    reg [63:0] wr_data_q;
    reg [63:0] freq_word_q;
    reg [1:0]  freq_load_q;
    reg [1:0]  enable_q;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            wr_valid_q  <= 2'd0;
            freq_load_q <= 2'd0;
            enable_q    <= 2'd0;
        end else begin
            wr_valid_q  <= wr_valid;
            freq_load_q <= freq_load;
            enable_q    <= cfg_enable;
        end
    end

    always @(posedge core_clk) begin
        wr_data_q <= wr_data;
        if (freq_load[0])
            freq_word_q[31:0] <= freq_word[31:0];
        if (freq_load[1])
            freq_word_q[63:32] <= freq_word[63:32];
    end

    // Clients
    wire [9:0]   lane_fill;
    wire [9:0]   lane_events;
    wire [1:0]   lane_locked;
    wire [127:0] counters;

    genvar c;

    generate
        for (c = 0; c < 2; c = c + 1) begin : client
            client_lane #(.PTP_SLOTS(PTP_SLOTS)) u_lane (
                .core_clk(core_clk),
                .core_rst_n(core_rst_n),
                .tx_clk(tx_clk),
                .tx_rst_n(tx_rst_n),
                .test_mode(test_mode),
                .enable(enable_q[c]),
                .wr_valid(wr_valid_q[c]),
                .wr_data(wr_data_q[32 * c +: 32]),
                .freq_word(freq_word_q[32 * c +: 32]),
                .freq_load(freq_load_q[c]),
                .fill_level(lane_fill[5 * c +: 5]),
                .events(lane_events[5 * c +: 5]),
                .locked(lane_locked[c]),
                .counters(counters[64 * c +: 64]),
                .client_data(client_data[20 * c +: 20]),
                .client_valid(client_valid[c]),
                .client_pi(client_pi[16 * c +: 16])
            );
        end
    endgenerate

    // North output registers
    reg [9:0] fill_level_q;
    reg [9:0] stat_event_q;
    reg [1:0] stat_locked_q;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            fill_level_q  <= 10'd0;
            stat_event_q  <= 10'd0;
            stat_locked_q <= 2'd0;
        end else begin
            fill_level_q  <= lane_fill;
            stat_event_q  <= lane_events;
            stat_locked_q <= lane_locked;
        end
    end

    assign fill_level  = fill_level_q;
    assign stat_event  = stat_event_q;
    assign stat_locked = stat_locked_q;

    // Tx counters, one value per handshake in turn
    reg  [2:0]  counter_select;
    wire        counter_busy;
    wire [15:0] counter_value = counters[16 * counter_select +: 16];

    always @(posedge tx_clk or negedge tx_reset_n) begin
        if (!tx_reset_n)
            counter_select <= 3'd0;
        else if (!counter_busy)
            counter_select <= counter_select + 3'd1;
    end

    held_xfer #(.WIDTH(19)) u_counter_xfer (
        .src_clk(tx_clk),
        .src_rst_n(tx_reset_n),
        .src_load(1'b1),
        .src_data({counter_select, counter_value}),
        .src_busy(counter_busy),
        .dst_clk(core_clk),
        .dst_rst_n(core_reset_n),
        .dst_valid(stat_tx_valid),
        .dst_data({stat_tx_select, stat_tx_value})
    );

    // Scan chains are stitched after synthesis
    wire unused_scan = scan_en ^ (^scan_in);

    assign scan_out = 5'd0;

endmodule
