// Galium-GMP: eight-client ODU0 to 1000BASE-X GMP demapper
// The shared core_clk pipeline marks and packs each tributary's data bytes into 32-bit
// words for the four client pairs, and one engine works out every client's frequency word
// once a frame. The APB slave runs in its own clock.
module galium_gmp (
    input          core_clk,
    input          core_rst_n,
    input          tx_clk,
    input          tx_rst_n,
    input          apb_clk,
    input          apb_rst_n,
    input  [127:0] odu_data,
    input  [2:0]   odu_trib,
    input          odu_valid,
    input          odu_sor,
    input          odu_sof,
    output [159:0] client_data,
    output [7:0]   client_valid,
    output [127:0] client_pi,
    input  [11:0]  apb_paddr,
    input          apb_psel,
    // verilator lint_off UNUSEDSIGNAL
    input          apb_penable,
    // verilator lint_on UNUSEDSIGNAL
    input          apb_pwrite,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    input          scan_en,
    input          test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  [29:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [29:0]  scan_out
);

    // PENABLE is not used because a transfer starts on PSEL alone. The top's own chains on
    // scan_in[29:20] and scan_out[29:20] are stitched at scan insertion.

    wire core_reset_n;
    wire test_enable = scan_en | test_mode;

    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_reset_n)
    );

    // Stage 1, input registers
    wire [127:0] ingress_data;
    wire [2:0]   ingress_client;
    wire [7:0]   ingress_select;
    wire         ingress_payload;
    wire         ingress_overhead;
    wire         ingress_frame_start;

    odu_ingress u_ingress (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .odu_data(odu_data),
        .odu_trib(odu_trib),
        .odu_valid(odu_valid),
        .odu_sor(odu_sor),
        .odu_sof(odu_sof),
        .beat_data(ingress_data),
        .beat_client(ingress_client),
        .beat_select(ingress_select),
        .beat_payload(ingress_payload),
        .beat_overhead(ingress_overhead),
        .beat_frame_start(ingress_frame_start)
    );

    // Stage 2, justification control
    wire [127:0] jc_data;
    wire [2:0]   jc_client;
    wire [7:0]   jc_select;
    wire         jc_payload;
    wire         jc_frame_start;
    wire [13:0]  jc_cm;
    wire [13:0]  jc_step;
    wire [111:0] cm_current;
    wire [79:0]  cnd_current;
    wire [15:0]  justification;
    wire [7:0]   crc8_error;
    wire [7:0]   crc5_error;

    jc_decode u_jc_decode (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .in_data(ingress_data),
        .in_client(ingress_client),
        .in_select(ingress_select),
        .in_payload(ingress_payload),
        .in_overhead(ingress_overhead),
        .in_frame_start(ingress_frame_start),
        .beat_data(jc_data),
        .beat_client(jc_client),
        .beat_select(jc_select),
        .beat_payload(jc_payload),
        .beat_frame_start(jc_frame_start),
        .beat_cm(jc_cm),
        .beat_step(jc_step),
        .cm_current(cm_current),
        .cnd_current(cnd_current),
        .justification(justification),
        .crc8_error(crc8_error),
        .crc5_error(crc5_error)
    );

    // Stages 3 to 6, data and stuff marks
    wire [127:0] marked_data;
    wire [15:0]  marked_lanes;
    wire [2:0]   marked_client;
    wire         marked_valid;

    sigma_delta u_sigma_delta (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .in_data(jc_data),
        .in_client(jc_client),
        .in_select(jc_select),
        .in_payload(jc_payload),
        .in_frame_start(jc_frame_start),
        .in_cm(jc_cm),
        .in_step(jc_step),
        .beat_data(marked_data),
        .beat_mark(marked_lanes),
        .beat_client(marked_client),
        .beat_valid(marked_valid)
    );

    // Stages 7 and 8, compaction
    wire [127:0] packed_data;
    wire [23:0]  packed_tail;
    wire [4:0]   packed_count;
    wire [7:0]   packed_select;
    wire         packed_valid;
    wire [7:0]   ahead_select;
    wire         ahead_valid;

    byte_compactor u_compactor (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .in_data(marked_data),
        .in_mark(marked_lanes),
        .in_client(marked_client),
        .in_valid(marked_valid),
        .beat_data(packed_data),
        .beat_tail(packed_tail),
        .beat_count(packed_count),
        .beat_select(packed_select),
        .beat_valid(packed_valid),
        .ahead_select(ahead_select),
        .ahead_valid(ahead_valid)
    );

    // Stages 9 and 10, words and queue pointers
    wire [127:0] word_data;
    wire [63:0]  slot_load;
    wire [23:0]  read_slot;
    wire [7:0]   read_valid;
    wire [23:0]  words_dropped;

    word_packer u_packer (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .in_data(packed_data),
        .in_tail(packed_tail),
        .in_count(packed_count),
        .in_select(packed_select),
        .in_valid(packed_valid),
        .ahead_select(ahead_select),
        .ahead_valid(ahead_valid),
        .word_data(word_data),
        .slot_load(slot_load),
        .read_slot(read_slot),
        .read_valid(read_valid),
        .dropped(words_dropped)
    );

    // Stages 11 to 13, word queues above each pair
    wire [7:0]   queue_valid;
    wire [255:0] queue_data;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : gen_queue
            word_queue u_queue (
                .clk(core_clk),
                .rst_n(core_reset_n),
                .test_enable(test_enable),
                .in_data(word_data),
                .in_load(slot_load[16*p +: 16]),
                .in_read(read_slot[6*p +: 6]),
                .in_valid(read_valid[2*p +: 2]),
                .out_valid(queue_valid[2*p +: 2]),
                .out_data(queue_data[64*p +: 64])
            );
        end
    endgenerate

    // Client pairs
    wire [39:0]  fill_level;
    wire [39:0]  pair_event;
    wire [7:0]   locked;
    wire [3:0]   stat_tx_valid;
    wire [11:0]  stat_tx_select;
    wire [63:0]  stat_tx_value;
    wire [255:0] freq_word;
    wire [7:0]   freq_load;
    wire [7:0]   client_enable;
    wire [31:0]  lf_scale;
    wire [15:0]  lf_gain;

    client_pair u_pair0 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .wr_valid(queue_valid[1:0]),
        .wr_data(queue_data[63:0]),
        .freq_word(freq_word[63:0]),
        .freq_load(freq_load[1:0]),
        .fill_level(fill_level[9:0]),
        .stat_event(pair_event[9:0]),
        .stat_locked(locked[1:0]),
        .stat_tx_valid(stat_tx_valid[0]),
        .stat_tx_select(stat_tx_select[2:0]),
        .stat_tx_value(stat_tx_value[15:0]),
        .cfg_enable(client_enable[1:0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4:0]),
        .scan_out(scan_out[4:0]),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .client_data(client_data[39:0]),
        .client_valid(client_valid[1:0]),
        .client_pi(client_pi[31:0])
    );

    client_pair u_pair1 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .wr_valid(queue_valid[3:2]),
        .wr_data(queue_data[127:64]),
        .freq_word(freq_word[127:64]),
        .freq_load(freq_load[3:2]),
        .fill_level(fill_level[19:10]),
        .stat_event(pair_event[19:10]),
        .stat_locked(locked[3:2]),
        .stat_tx_valid(stat_tx_valid[1]),
        .stat_tx_select(stat_tx_select[5:3]),
        .stat_tx_value(stat_tx_value[31:16]),
        .cfg_enable(client_enable[3:2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[9:5]),
        .scan_out(scan_out[9:5]),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .client_data(client_data[79:40]),
        .client_valid(client_valid[3:2]),
        .client_pi(client_pi[63:32])
    );

    client_pair u_pair2 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .wr_valid(queue_valid[5:4]),
        .wr_data(queue_data[191:128]),
        .freq_word(freq_word[191:128]),
        .freq_load(freq_load[5:4]),
        .fill_level(fill_level[29:20]),
        .stat_event(pair_event[29:20]),
        .stat_locked(locked[5:4]),
        .stat_tx_valid(stat_tx_valid[2]),
        .stat_tx_select(stat_tx_select[8:6]),
        .stat_tx_value(stat_tx_value[47:32]),
        .cfg_enable(client_enable[5:4]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[14:10]),
        .scan_out(scan_out[14:10]),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .client_data(client_data[119:80]),
        .client_valid(client_valid[5:4]),
        .client_pi(client_pi[95:64])
    );

    client_pair u_pair3 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .wr_valid(queue_valid[7:6]),
        .wr_data(queue_data[255:192]),
        .freq_word(freq_word[255:192]),
        .freq_load(freq_load[7:6]),
        .fill_level(fill_level[39:30]),
        .stat_event(pair_event[39:30]),
        .stat_locked(locked[7:6]),
        .stat_tx_valid(stat_tx_valid[3]),
        .stat_tx_select(stat_tx_select[11:9]),
        .stat_tx_value(stat_tx_value[63:48]),
        .cfg_enable(client_enable[7:6]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[19:15]),
        .scan_out(scan_out[19:15]),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .client_data(client_data[159:120]),
        .client_valid(client_valid[7:6]),
        .client_pi(client_pi[127:96])
    );

    assign scan_out[29:20] = 10'd0;

    // Pair status stage
    // The fill level and the locked flags take one register here, because their wires run up
    // to 4 mm along the band into the loop filter's client select and the STATUS read select.
    // Both change slowly, so the extra cycle does not matter. The events and the tx counter
    // transfers stay direct, because their 56 flops would not fit the top's nine core_clk
    // scan chains.
    reg [39:0] fill_level_held;
    reg [7:0]  locked_held;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            fill_level_held <= 40'd0;
            locked_held     <= 8'd0;
        end else begin
            fill_level_held <= fill_level;
            locked_held     <= locked;
        end
    end

    // Frequency words
    loop_filter u_loop_filter (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .test_enable(test_enable),
        .frame_start(jc_frame_start),
        .frame_select(jc_select),
        .cm_current(cm_current),
        .cnd_current(cnd_current),
        .fill_level(fill_level_held),
        .client_enable(client_enable),
        .lf_scale(lf_scale),
        .lf_gain(lf_gain),
        .freq_word(freq_word),
        .freq_load(freq_load)
    );

    // Status
    wire [1535:0] counter_words;

    status_counters u_counters (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .test_enable(test_enable),
        .crc8_error(crc8_error),
        .crc5_error(crc5_error),
        .words_dropped(words_dropped),
        .pair_event(pair_event),
        .tx_valid(stat_tx_valid),
        .tx_select(stat_tx_select),
        .tx_value(stat_tx_value),
        .counter_words(counter_words)
    );

    // Registers
    apb_regs u_apb_regs (
        .apb_clk(apb_clk),
        .apb_rst_n(apb_rst_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .core_reset_n(core_reset_n),
        .test_mode(test_mode),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .client_enable(client_enable),
        .lf_scale(lf_scale),
        .lf_gain(lf_gain),
        .locked(locked_held),
        .cm_current(cm_current),
        .cnd_current(cnd_current),
        .justification(justification),
        .freq_word(freq_word),
        .counter_words(counter_words)
    );

endmodule
