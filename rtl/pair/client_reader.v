// This is the read side of one client, from SRAM B reads to 8B/10B symbols at
// the pins, paced by the phase accumulator. Every tx_clk cycle is one pair slot,
// valid or not, so a block's first character always reaches the pins 12 cycles
// after its first word is addressed. Counted from there, the block's two reads
// are in cycles 0 and 1, the second word's SRAM data 2, block decode 3 and 4,
// PTP window 5 to 10, and FCS with the encoder 11.
module client_reader (
    input         tx_clk,
    input         tx_rst_n,
    input         flush,
    input         test_mode,
    input         freq_valid,
    input  [31:0] freq_word,
    output        b_men,
    output        b_ren,
    output [8:0]  b_addr,
    input  [31:0] b_dout,
    input  [5:0]  wr_count_gray,
    output [5:0]  rd_count_gray,
    input         slot_valid,
    input  [11:0] slot_address,
    input  [15:0] slot_time,
    output        slot_pop,
    output [15:0] count_gray,
    output [63:0] counters,
    output [19:0] client_data,
    output        client_valid,
    output [15:0] client_pi
);

    // The SRAM wrapper already disables the port in test, so test_mode is not used here
    wire unused_test_mode = test_mode;

    // Pacing
    wire        lead_valid;
    wire [15:0] lead_phase;
    wire [15:0] count;

    phase_accum u_phase_accum (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .freq_valid(freq_valid),
        .freq_word(freq_word),
        .carry(lead_valid),
        .phase(lead_phase),
        .count(count),
        .count_gray(count_gray)
    );

    // Read decision
    wire        read_enable;
    wire [1:0]  read_kind;
    wire [8:0]  read_block;
    wire        hunting;
    wire        slot_record_valid;
    wire        slot_record_emit;
    wire [15:0] slot_record_phase;
    wire        block_done;
    wire        comma_found;
    wire [2:0]  comma_position;
    wire        underflow;

    buffer_read u_buffer_read (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .flush(flush),
        .lead_valid(lead_valid),
        .lead_phase(lead_phase),
        .wr_count_gray(wr_count_gray),
        .block_done(block_done),
        .comma_found(comma_found),
        .comma_position(comma_position),
        .read_enable(read_enable),
        .read_address(b_addr),
        .read_kind(read_kind),
        .read_block(read_block),
        .hunting(hunting),
        .slot_valid(slot_record_valid),
        .slot_emit(slot_record_emit),
        .slot_phase(slot_record_phase),
        .rd_count_gray(rd_count_gray),
        .underflow(underflow)
    );

    assign b_men = read_enable;
    assign b_ren = read_enable;

    // Block decode
    wire        pair_valid;
    wire [8:0]  pair_char0;
    wire [8:0]  pair_char1;
    wire [11:0] pair_address;
    wire [15:0] pair_phase;

    ttt_decode u_ttt_decode (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .read_data(b_dout),
        .read_kind(read_kind),
        .read_block(read_block),
        .hunting(hunting),
        .slot_valid(slot_record_valid),
        .slot_emit(slot_record_emit),
        .slot_phase(slot_record_phase),
        .block_done(block_done),
        .comma_found(comma_found),
        .comma_position(comma_position),
        .out_valid(pair_valid),
        .out_char0(pair_char0),
        .out_char1(pair_char1),
        .out_address(pair_address),
        .out_phase(pair_phase)
    );

    // Correction field
    wire        corrected;
    wire        uncorrected;
    wire        retired;
    wire        window_valid;
    wire [17:0] window_chars;
    wire [1:0]  window_covered;
    wire [1:0]  window_fcs;
    wire [3:0]  window_fcs_index;
    wire [15:0] window_diff;
    wire [15:0] window_phase;

    ptp_update u_ptp_update (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .flush(flush),
        .in_valid(pair_valid),
        .in_char0(pair_char0),
        .in_char1(pair_char1),
        .in_address(pair_address),
        .in_phase(pair_phase),
        .count(count),
        .read_superblock(read_block[8:3]),
        .slot_valid(slot_valid),
        .slot_address(slot_address),
        .slot_time(slot_time),
        .slot_pop(slot_pop),
        .corrected(corrected),
        .uncorrected(uncorrected),
        .retired(retired),
        .out_valid(window_valid),
        .out_chars(window_chars),
        .out_covered(window_covered),
        .out_fcs(window_fcs),
        .out_fcs_index(window_fcs_index),
        .out_diff(window_diff),
        .out_phase(window_phase)
    );

    // FCS
    wire [17:0] fcs_chars;

    fcs_regen u_fcs_regen (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .in_valid(window_valid),
        .in_chars(window_chars),
        .in_covered(window_covered),
        .in_fcs(window_fcs),
        .in_fcs_index(window_fcs_index),
        .in_diff(window_diff),
        .out_chars(fcs_chars)
    );

    // Symbols to the pins
    enc_8b10b u_enc_8b10b (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .in_valid(window_valid),
        .in_chars(fcs_chars),
        .in_phase(window_phase),
        .out_valid(client_valid),
        .out_data(client_data),
        .out_phase(client_pi)
    );

    // Event and underflow counts
    reader_counters u_reader_counters (
        .clk(tx_clk),
        .rst_n(tx_rst_n),
        .corrected(corrected),
        .uncorrected(uncorrected),
        .retired(retired),
        .underflow(underflow),
        .counters(counters)
    );

endmodule
