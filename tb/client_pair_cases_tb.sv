// Directed cases at the ports of one client pair, one per run (+case=NAME)
`timescale 1ns/1ps

module client_pair_cases_tb;

    import cases_pkg::*;

    localparam real CORE_PERIOD = 8.695;
    localparam real TX_PERIOD   = 15.996;

    // A +100 ppm client on a +200 ppm port
    localparam logic [31:0] FREQ_WORD = 32'd4294537799;

    // Each correction lies between 0.41 count below and 0.59 count above the residence,
    // plus 250 ppm of the residence for a count taken as 16 ns. The slack only covers
    // the rounding of our own arithmetic.
    localparam real COUNT_NS = 16.0;
    localparam real BELOW_NS = 0.41 * COUNT_NS;
    localparam real ABOVE_NS = 0.59 * COUNT_NS;
    localparam real RATE_PPM = 250.0;
    localparam real SLACK_NS = 0.01;

    localparam real WATCHDOG_NS = 600000.0;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic tx_rst_n = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
    end

    // Design
    logic [1:0]  wr_valid = 2'b00;
    logic [63:0] wr_data = '0;
    logic [63:0] freq_word = '0;
    logic [1:0]  freq_load = 2'b00;
    logic [1:0]  cfg_enable = 2'b11;
    wire  [9:0]  fill_level;
    wire  [9:0]  stat_event;
    wire  [1:0]  stat_locked;
    wire         stat_tx_valid;
    wire  [2:0]  stat_tx_select;
    wire  [15:0] stat_tx_value;
    wire  [4:0]  scan_out;
    wire  [39:0] client_data;
    wire  [1:0]  client_valid;
    wire  [31:0] client_pi;

    client_pair dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .wr_valid(wr_valid),
        .wr_data(wr_data),
        .freq_word(freq_word),
        .freq_load(freq_load),
        .fill_level(fill_level),
        .stat_event(stat_event),
        .stat_locked(stat_locked),
        .stat_tx_valid(stat_tx_valid),
        .stat_tx_select(stat_tx_select),
        .stat_tx_value(stat_tx_value),
        .cfg_enable(cfg_enable),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(5'd0),
        .scan_out(scan_out),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .client_data(client_data),
        .client_valid(client_valid),
        .client_pi(client_pi)
    );

    // Verdict
    string case_name = "";
    string first_failure = "";
    int    failures = 0;

    function automatic void fail(string message);
        failures++;
        if (first_failure == "")
            first_failure = message;
        if (failures <= 12)
            $display("ERROR %s", message);
    endfunction

    // Streams and pins
    client_stream source[2];
    client_pins   pins[2];

    // Words, paced at the read rate. Credit builds up during a pause, and the words
    // held back follow at one every other cycle. Back-to-back words for longer would
    // leave the tagger no read-back cycles and cost superblocks.
    real    word_rate = 75.0 / 64.0 * 2.0 * (FREQ_WORD / 4294967296.0) * CORE_PERIOD / TX_PERIOD / 4.0;
    real    credit[2] = '{0.0, 0.0};
    int     next_word[2] = '{0, 0};
    longint hold_until[2] = '{0, 0};
    longint last_sent[2] = '{0, 0};
    longint core_cycle = 0;
    bit     running = 1'b0;
    int     presented[2] = '{-1, -1};
    int     taken[2] = '{-1, -1};

    always @(negedge core_clk) begin
        int ending;
        wr_valid <= 2'b00;
        core_cycle++;
        for (int c = 0; c < 2; c++) begin
            if (!running)
                continue;
            credit[c] += word_rate;
            if (credit[c] > 64.0)
                credit[c] = 64.0;
            if (core_cycle < hold_until[c] || core_cycle < last_sent[c] + 2 || credit[c] < 1.0)
                continue;
            if (next_word[c] >= source[c].words() || (source[c].stop_word >= 0 && next_word[c] >= source[c].stop_word))
                continue;
            credit[c] -= 1.0;
            last_sent[c] = core_cycle;
            wr_valid[c] <= 1'b1;
            wr_data[32*c +: 32] <= source[c].word(next_word[c]);
            ending = source[c].ending_in(next_word[c]);
            if (ending >= 0)
                presented[c] = ending;
            if (source[c].pause_after.exists(next_word[c]))
                hold_until[c] = core_cycle + 1 + source[c].pause_after[next_word[c]];
            next_word[c]++;
        end
    end

    // The flag word of a superblock is due at the core_clk edge after the one that
    // takes the word with its last byte into the input register.
    always @(posedge core_clk) begin
        for (int c = 0; c < 2; c++) begin
            if (taken[c] >= 0)
                source[c].flag_time[taken[c]] = $realtime;
            taken[c] = presented[c];
            presented[c] = -1;
        end
    end

    // Pins, sampled in mid-cycle and timed at the edge that put them there
    realtime tx_edge = 0.0;
    longint  tx_cycle = 0;

    always @(posedge tx_clk) begin
        tx_edge = $realtime;
        tx_cycle++;
    end

    always @(negedge tx_clk) begin
        if (tx_rst_n && running) begin
            for (int c = 0; c < 2; c++) begin
                if (client_valid[c]) begin
                    pins[c].take(client_data[20*c +: 10], tx_edge, tx_cycle);
                    pins[c].take(client_data[20*c + 10 +: 10], tx_edge, tx_cycle);
                end
            end
        end
    end

    // Status
    int          event_count[2][5];
    logic [15:0] tx_counter[8];
    realtime     fill_quiet_until = 0.0;

    always @(negedge core_clk) begin
        if (core_rst_n && running) begin
            for (int c = 0; c < 2; c++) begin
                for (int b = 0; b < 5; b++)
                    if (stat_event[5*c + b])
                        event_count[c][b]++;
                if (fill_level[5*c +: 5] > 5'd30 && $realtime > fill_quiet_until)
                    fail($sformatf("client %0d: fill_level %0d at %0t ns", c, fill_level[5*c +: 5], $realtime));
            end
            if (stat_tx_valid)
                tx_counter[stat_tx_select] = stat_tx_value;
        end
    end

    // Set-up
    task automatic make_streams(int unsigned seed);
        build_decode_table();
        for (int c = 0; c < 2; c++) begin
            source[c] = new(c, seed + 32'h0101_0101 * c);
            pins[c] = new(c);
            for (int b = 0; b < 5; b++)
                event_count[c][b] = 0;
        end
        for (int i = 0; i < 8; i++)
            tx_counter[i] = 16'd0;
    endtask

    task automatic start();
        for (int c = 0; c < 2; c++)
            source[c].build();
        repeat (10) @(posedge core_clk);
        core_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);
        freq_word = {FREQ_WORD, FREQ_WORD};
        freq_load = 2'b11;
        @(negedge core_clk);
        freq_load = 2'b00;
        running = 1'b1;
    endtask

    // Runs until every word up to the stop is sent, then drains the buffer
    task automatic finish_words(real drain_ns);
        for (int c = 0; c < 2; c++)
            while (next_word[c] < ((source[c].stop_word >= 0) ? source[c].stop_word : source[c].words()))
                @(negedge core_clk);
        #(drain_ns);
        @(negedge tx_clk);
        #1;
    endtask

    // Superblock for an event message that avoids the last-byte-at-word-end case of
    // the word_boundary run, so that no other case depends on it
    function automatic int plain_superblock(int superblock);
        return (superblock % 4 == 3) ? superblock + 1 : superblock;
    endfunction

    // Residence of one corrected message, from the flag word write of its /S/'s
    // superblock less (63 - k) x 8 ns to the edge that put the /S/ on the pins
    real error_lowest = 1.0e9;
    real error_highest = -1.0e9;
    int  residences = 0;

    function automatic void check_residence(int c, delivery item);
        int  superblock = item.frame.start / 64;
        int  k = item.frame.start % 64;
        real residence;
        real gained;
        real error;
        if (!source[c].flag_time.exists(superblock)) begin
            fail($sformatf("client %0d: frame %0d: superblock %0d has no flag word time", c, item.frame.seq, superblock));
            return;
        end
        residence = item.time_at_pins - (source[c].flag_time[superblock] - (63 - k) * 8.0);
        gained = item.added;
        gained = gained / 65536.0;
        error = gained - residence;
        residences++;
        if (error < error_lowest)
            error_lowest = error;
        if (error > error_highest)
            error_highest = error;
        if (error < -BELOW_NS - SLACK_NS || error > ABOVE_NS + RATE_PPM * 1.0e-6 * residence + SLACK_NS)
            fail($sformatf("client %0d: frame %0d (/S/ at superblock %0d, k %0d, last byte in word lane %0d): correction %0.3f ns for a residence of %0.3f ns, error %0.3f ns",
                           c, item.frame.seq, superblock, k, (75 * superblock + 74) % 4, gained, residence, error));
    endfunction

    // Compares both clients' pins with their streams and checks every corrected message,
    // leaving the number of corrected messages of each client in corrected
    int corrected[2];

    task automatic check_pins(bit uncorrected_allowed, bit splice = 1'b0);
        for (int c = 0; c < 2; c++) begin
            corrected[c] = 0;
            pins[c].compare(source[c], splice);
            if (pins[c].errors > 0)
                fail($sformatf("client %0d: %0d pin errors, first: %s", c, pins[c].errors, pins[c].first));
            foreach (pins[c].delivered[n]) begin
                delivery item = pins[c].delivered[n];
                if (!item.complete || !item.frame.is_event)
                    continue;
                if (item.added == 0) begin
                    if (!uncorrected_allowed)
                        fail($sformatf("client %0d: event message %0d (%s) left uncorrected", c, item.frame.seq, item.frame.kind));
                    continue;
                end
                corrected[c]++;
                check_residence(c, item);
            end
            $display("client %0d: %0d characters at the pins, %0d frames seen, %0d corrected messages, tagged %0d, not tagged %0d, CRC errors %0d",
                     c, pins[c].chars.size(), pins[c].delivered.size(), corrected[c], event_count[c][4], event_count[c][3], event_count[c][1]);
        end
        if (residences > 0)
            $display("residence error %0.3f to %0.3f ns over %0d messages", error_lowest, error_highest, residences);
    endtask

    function automatic void expect_whole(int c, frame_record record, string what);
        delivery item = pins[c].find(record.seq);
        if (item == null)
            fail($sformatf("client %0d: %s (frame %0d) never came out whole", c, what, record.seq));
        else if (record.is_event && item.added == 0)
            fail($sformatf("client %0d: %s (frame %0d) came out uncorrected", c, what, record.seq));
    endfunction

    function automatic int random_ihl(client_stream stream);
        return stream.pick(2) ? 0 : 5 + stream.pick(11);
    endfunction

    // Event messages are ten superblocks apart, so that two slots are never full: a
    // slot lives about 16 superblocks, from the tagger's push to the read of its /S/.

    // A superblock whose last byte ends a word, with no word behind it for 40 cycles,
    // must be written and published without waiting for the next word. Every other
    // event superblock pauses as well. The run stops after such a superblock, whose
    // last frame must still reach the pins.
    task automatic case_word_boundary();
        int          superblock;
        int          last = 127;
        frame_record closing[2];
        make_streams(32'h1357_9BDF);
        for (int c = 0; c < 2; c++) begin
            client_stream s = source[c];
            s.background(64 * 24);
            for (int n = 0; n < 10; n++) begin
                superblock = 27 + 10 * n;
                s.background(64 * superblock + 2 * s.pick(24));
                s.push_frame(s.event_message(s.pick(3), random_ihl(s)));
                s.pause_after[s.last_word(superblock)] = 40;
            end
            s.background(64 * (last - 1) + 20);
            closing[c] = s.event_message(0, 0);
            s.push_frame(closing[c]);
            s.idles_to(64 * (last + 3));
            s.stop_word = s.last_word(last) + 1;
        end
        start();
        finish_words(15000.0);
        check_pins(1'b0);
        for (int c = 0; c < 2; c++) begin
            expect_whole(c, closing[c], "the last frame before the input stops");
            if (corrected[c] != 11)
                fail($sformatf("client %0d: %0d messages corrected, 11 sent", c, corrected[c]));
        end
    endtask

    // An event message whose /S/ is the fifth control character of its block, after
    // an idle with a line error (K28.4) or after /T/ /R/ /R/
    task automatic case_late_start();
        int          superblock;
        int          place;
        int          payload;
        int          first;
        make_streams(32'h2468_ACE0);
        for (int c = 0; c < 2; c++) begin
            client_stream s = source[c];
            s.background(64 * 22);
            for (int n = 0; n < 12; n++) begin
                superblock = plain_superblock(25 + 10 * n);
                place = 64 * superblock + 8 * s.pick(8);
                if (n % 2 == 0) begin
                    s.background(place);
                    s.push_char(K28_5);
                    s.push_char(K28_4);
                    s.push_char(K28_5);
                    s.push_char(D16_2);
                end else begin
                    payload = 47 + 2 * s.pick(40);
                    first = place - 1 - 8 - (payload + 18);
                    s.background(first);
                    s.push_frame(s.ordinary(payload));
                    if (s.size() != place + 2)
                        $fatal(1, "late_start: /T/ /R/ /R/ misplaced");
                    s.push_char(K28_5);
                    s.push_char(D16_2);
                end
                s.push_char(K28_5);
                s.push_char(D16_2);
                s.push_frame(s.event_message(s.pick(3), random_ihl(s)));
            end
            s.background(64 * 150);
        end
        start();
        finish_words(12000.0);
        check_pins(1'b0);
        for (int c = 0; c < 2; c++) begin
            if (corrected[c] != 12)
                fail($sformatf("client %0d: %0d of 12 messages corrected", c, corrected[c]));
            if (event_count[c][4] != 12 || event_count[c][3] != 0)
                fail($sformatf("client %0d: %0d messages tagged and %0d not tagged of 12", c, event_count[c][4], event_count[c][3]));
        end
    endtask

    // IPv4/UDP messages with IHL 15 and two tags, 98 to 118 bytes long. Only those
    // of 110 bytes and more hold the correction field before the FCS.
    task automatic case_short_frame();
        int lengths[$];
        int other;
        int swap;
        int superblock;
        make_streams(32'h3579_BDF1);
        for (int c = 0; c < 2; c++) begin
            client_stream s = source[c];
            lengths.delete();
            for (int length = 98; length <= 118; length++)
                lengths.push_back(length);
            for (int i = lengths.size() - 1; i > 0; i--) begin
                other = s.pick(i + 1);
                swap = lengths[i];
                lengths[i] = lengths[other];
                lengths[other] = swap;
            end
            s.background(64 * 22);
            foreach (lengths[n]) begin
                superblock = plain_superblock(25 + 10 * n);
                s.background(64 * superblock + 2 * s.pick(16));
                s.push_frame(s.event_message(2, 15, lengths[n]));
            end
            s.background(64 * 245);
        end
        start();
        finish_words(12000.0);
        check_pins(1'b0);
        for (int c = 0; c < 2; c++) begin
            foreach (source[c].by_seq[seq])
                if (source[c].by_seq[seq].kind != "ordinary")
                    expect_whole(c, source[c].by_seq[seq], source[c].by_seq[seq].kind);
            if (corrected[c] != 9 || event_count[c][4] != 9 || event_count[c][3] != 0)
                fail($sformatf("client %0d: %0d messages corrected, %0d tagged, %0d not tagged, 9 of 21 are event messages",
                               c, corrected[c], event_count[c][4], event_count[c][3]));
        end
    endtask

    // Client 0 is disabled so that its read side flushes 0 to 26 cycles before an
    // event message's FCS reaches the pins, then enabled again. Client 1 runs on.
    task automatic case_flush_fcs();
        int          superblock;
        int          scanned = 0;
        int          found;
        int          seq;
        longint      fcs_cycle;
        frame_record record;
        make_streams(32'h4680_ACE1);
        for (int c = 0; c < 2; c++) begin
            client_stream s = source[c];
            s.background(64 * 22);
            for (int n = 0; n < 60; n++) begin
                superblock = plain_superblock(24 + 10 * n);
                s.background(64 * superblock + 2 * s.pick(24));
                s.push_frame(s.event_message(s.pick(3), 10 + s.pick(6)));
            end
            s.background(64 * 640);
        end
        start();

        for (int trial = 0; trial < 14; trial++) begin
            // The next event message at client 0's pins, once its SA is out
            found = -1;
            while (found < 0) begin
                @(negedge tx_clk);
                #1;
                while (found < 0 && scanned + 24 < pins[0].chars.size()) begin
                    if (pins[0].chars[scanned] == K_S) begin
                        seq = {pins[0].chars[scanned + 18][7:0], pins[0].chars[scanned + 19][7:0]};
                        if (source[0].by_seq.exists(seq) && source[0].by_seq[seq].is_event)
                            found = scanned;
                    end
                    scanned++;
                end
            end
            record = source[0].by_seq[seq];
            fcs_cycle = pins[0].cycles[found] + (8 + record.data.size() - 4) / 2;

            // The read side flushes about three cycles after cfg_enable falls
            while (tx_cycle < fcs_cycle - 2 * trial - 3)
                @(posedge tx_clk);
            #(record.seq % 13);
            fill_quiet_until = $realtime + 200.0;
            cfg_enable[0] = 1'b0;
            repeat (150 + source[0].pick(100)) @(posedge tx_clk);
            cfg_enable[0] = 1'b1;
            scanned = pins[0].chars.size();
        end
        #(20000.0);
        check_pins(1'b1);
        if (corrected[0] < 5 || corrected[1] < 30)
            fail($sformatf("%0d and %0d messages corrected, too few", corrected[0], corrected[1]));
    endtask

    // cfg_enable of client 0 low for 1 to 4 core_clk cycles, repeated
    longint pulse_cycle[$];
    int     pulse_length[$];

    task automatic case_enable_pulse();
        make_streams(32'h5791_BDF2);
        for (int c = 0; c < 2; c++)
            source[c].background(64 * 420, 1000, 8);
        start();
        #(20000.0);
        for (int n = 0; n < 12; n++) begin
            repeat (1 + source[0].pick(8)) @(negedge core_clk);
            fill_quiet_until = $realtime + 200.0;
            pulse_cycle.push_back(tx_cycle);
            pulse_length.push_back(1 + n % 4);
            cfg_enable[0] = 1'b0;
            repeat (1 + n % 4) @(negedge core_clk);
            cfg_enable[0] = 1'b1;
            #(14000.0);
        end
        check_pins(1'b1);

        // Every pulse cuts the output off, and idles follow
        foreach (pulse_cycle[n]) begin
            int seen = 0;
            foreach (pins[0].chars[i]) begin
                if (pins[0].cycles[i] < pulse_cycle[n] + 24 || pins[0].cycles[i] > pulse_cycle[n] + 300)
                    continue;
                seen++;
                if (!pins[0].idle_at(i)) begin
                    fail($sformatf("client 0: %0d cycles after a %0d-cycle low pulse of cfg_enable the pins carry %s, not idles",
                                   pins[0].cycles[i] - pulse_cycle[n], pulse_length[n], char_text(pins[0].chars[i])));
                    break;
                end
            end
            if (seen == 0)
                fail($sformatf("client 0: no valid pairs after pulse %0d", n));
        end
        if (pins[1].resyncs != 1)
            fail($sformatf("client 1: its output restarted %0d times, never disabled", pins[1].resyncs));
    endtask

    // Event message A's /S/ ends superblock a and its PTP byte 0 is in a + 1. The
    // client pauses after a, so A is read before its slot is pushed. Only idles follow
    // until message B, 40 superblocks after A on client 0 and 64 on client 1, where B
    // sits at A's block and character.
    task automatic case_stale_slot();
        int          a = 29;
        int          distance;
        int          superblock;
        frame_record message_b[2];
        make_streams(32'h6802_CE03);
        for (int c = 0; c < 2; c++) begin
            client_stream s = source[c];
            distance = (c == 0) ? 40 : 64;
            s.background(64 * a + 62);
            s.push_frame(s.event_message(0, 0));
            s.idles_to(64 * (a + distance) + ((c == 0) ? 20 : 62));
            message_b[c] = s.event_message(s.pick(3), random_ihl(s));
            s.push_frame(message_b[c]);
            for (int n = 1; n <= 6; n++) begin
                superblock = plain_superblock(a + distance + 10 * n);
                s.background(64 * superblock + 2 * s.pick(24));
                s.push_frame(s.event_message(s.pick(3), random_ihl(s)));
            end
            s.background(64 * (a + distance + 75));
            s.pause_after[(75 * (a + 1) + 3) / 4] = 1400;
        end
        start();
        finish_words(12000.0);
        check_pins(1'b1);
        for (int c = 0; c < 2; c++) begin
            expect_whole(c, message_b[c], "message B");
            if (corrected[c] != 7)
                fail($sformatf("client %0d: %0d of the 7 messages after A corrected", c, corrected[c]));
            if (tx_counter[4 * c + 2] != 16'd1)
                fail($sformatf("client %0d: %0d slots retired, A's is due", c, tx_counter[4 * c + 2]));
        end
    endtask

    // Superblock CRCs as G.7041 defines them, one superblock in five corrupted
    task automatic case_superblock_crc();
        int last = 110;
        int due;
        make_streams(32'h7913_DF04);
        if (!superblock_crc_self_test())
            fail("bench superblock CRC misses the G.7041 example 9AA2h");
        for (int c = 0; c < 2; c++) begin
            client_stream s = source[c];
            s.background(64 * 22);
            for (int n = 0; n < 8; n++) begin
                s.background(64 * plain_superblock(24 + 10 * n) + 2 * s.pick(24));
                s.push_frame(s.event_message(s.pick(3), random_ihl(s)));
            end
            s.background(64 * (last + 3));
            for (int superblock = 10; superblock <= last; superblock += 5)
                s.corrupt[superblock] = 1'b1;
            s.stop_word = s.last_word(last) + 1;
        end
        due = (last - 10) / 5 + 1;
        start();
        finish_words(12000.0);
        check_pins(1'b0);
        for (int c = 0; c < 2; c++)
            if (event_count[c][1] != due)
                fail($sformatf("client %0d: %0d superblock CRC errors counted, %0d superblocks corrupted", c, event_count[c][1], due));
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        case (case_name)
            "word_boundary":  case_word_boundary();
            "late_start":     case_late_start();
            "short_frame":    case_short_frame();
            "flush_fcs":      case_flush_fcs();
            "enable_pulse":   case_enable_pulse();
            "stale_slot":     case_stale_slot();
            "superblock_crc": case_superblock_crc();
            default:          fail($sformatf("no case named '%s'", case_name));
        endcase
        if (failures == 0)
            $display("CASE %s PASS", case_name);
        else
            $display("CASE %s FAIL: %s", case_name, first_failure);
        $finish(0);
    end

    initial begin
        #(WATCHDOG_NS);
        $display("CASE %s FAIL: watchdog at %0.0f ns", case_name, WATCHDOG_NS);
        $finish(0);
    end

endmodule
