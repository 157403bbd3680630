// Scan shift through every chain of the partition's netlist
`timescale 1ns/1ps
module scan_shift_pair_tb;

    localparam CHAINS = 5;
    localparam FLUSH = 1100;
    localparam PATTERN = 1100;

    reg          clock = 1'b0;
    reg  [4:0]   scan_in = 5'd0;
    wire [4:0]   scan_out;
    wire [9:0]   fill_level;
    wire [9:0]   stat_event;
    wire [1:0]   stat_locked;
    wire         stat_tx_valid;
    wire [2:0]   stat_tx_select;
    wire [15:0]  stat_tx_value;
    wire [39:0]  client_data;
    wire [1:0]   client_valid;
    wire [31:0]  client_pi;

    // Shift mode: both chain clocks at 40 ns, resets held inactive
    client_pair dut (
        .core_clk(clock),
        .core_rst_n(1'b1),
        .wr_valid(2'd0),
        .wr_data(64'd0),
        .freq_word(64'd0),
        .freq_load(2'd0),
        .fill_level(fill_level),
        .stat_event(stat_event),
        .stat_locked(stat_locked),
        .stat_tx_valid(stat_tx_valid),
        .stat_tx_select(stat_tx_select),
        .stat_tx_value(stat_tx_value),
        .cfg_enable(2'b11),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .tx_clk(clock),
        .tx_rst_n(1'b1),
        .client_data(client_data),
        .client_valid(client_valid),
        .client_pi(client_pi)
    );

    always #20 clock = ~clock;

    integer length [0:CHAINS-1];
    reg     sent [0:CHAINS-1][0:FLUSH+PATTERN-1];
    reg [15:0] lfsr [0:CHAINS-1];
    integer cycle;
    integer chain;
    integer errors = 0;
    integer compared = 0;
    reg     expected;
    integer value;
    reg [8*16:1] argument;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(argument, "length%0d=%%d", chain);
            if (!$value$plusargs(argument, value)) begin
                $display("FAIL no +length%0d", chain);
                $finish;
            end
            length[chain] = value;
            lfsr[chain] = 16'hACE1 + chain;
        end

        // Zeros first, then a pseudo-random pattern on each chain
        for (cycle = 0; cycle < FLUSH + PATTERN; cycle = cycle + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = sent[chain][cycle - length[chain]];
                    compared = compared + 1;
                    if (scan_out[chain] !== expected) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                    end
                end
                if (cycle < FLUSH) begin
                    sent[chain][cycle] = 1'b0;
                end else begin
                    sent[chain][cycle] = lfsr[chain][0];
                    lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
                end
                scan_in[chain] = sent[chain][cycle];
            end
        end

        if (errors == 0 && compared > 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d bits compared", CHAINS, compared);
        else
            $display("SCAN SHIFT FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
