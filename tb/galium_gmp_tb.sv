// Galium-GMP top-level testbench
`timescale 1ns/1ps

module galium_gmp_tb;

    import galium_gmp_tb_pkg::*;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic apb_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic tx_rst_n = 1'b0;
    logic apb_rst_n = 1'b0;
    real  core_period = 8.695;
    real  tx_period = 15.9968;
    real  apb_period = 20.0;
    bit   clocks_on = 1'b0;

    initial begin
        wait (clocks_on);
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        wait (clocks_on);
        #(1.3);
        forever begin
            #(tx_period / 2.0);
            tx_clk = ~tx_clk;
        end
    end

    initial begin
        wait (clocks_on);
        #(2.9);
        forever begin
            #(apb_period / 2.0);
            apb_clk = ~apb_clk;
        end
    end

    // Design
    logic [127:0] odu_data = '0;
    logic [2:0]   odu_trib = '0;
    logic         odu_valid = 1'b0;
    logic         odu_sor = 1'b0;
    logic         odu_sof = 1'b0;
    wire  [159:0] client_data;
    wire  [7:0]   client_valid;
    wire  [127:0] client_pi;
    logic [11:0]  apb_paddr = '0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [29:0]  scan_in = '0;
    wire  [29:0]  scan_out;

    galium_gmp dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .apb_clk(apb_clk),
        .apb_rst_n(apb_rst_n),
        .odu_data(odu_data),
        .odu_trib(odu_trib),
        .odu_valid(odu_valid),
        .odu_sor(odu_sor),
        .odu_sof(odu_sof),
        .client_data(client_data),
        .client_valid(client_valid),
        .client_pi(client_pi),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Error reporting
    int errors = 0;
    string test_name = "workload";

    function automatic void fail(string message);
        errors++;
        if (errors <= 30)
            $display("[%0t] CHECK FAILED: %s", $time, message);
    endfunction

    // Residence window
    //
    // We time each superblock from the ODU beat that carries its last byte, and each /S/ from
    // the tx_clk edge that puts it on the pins. The design counts from the flag-word write of
    // the superblock and adds (63 - k) characters of 8 ns for an /S/ at place k in it, so we
    // add the same term to our time. What is left between our time and the added correction
    // is the ingress delay D plus the error of the write time. D is fourteen core cycles at
    // least (thirteen stages to the partition's wr_* ports, the partition's input register and
    // the flag write, 122 ns). The last byte can then wait in the packer residue for the
    // client's next data beat and behind up to three words in its queue, about fifteen more
    // cycles with beats back to back (up to 255 ns in all). The write time is the synchronized
    // count plus WRITE_LAG, and the residence gives half a count of that back, so the lag
    // counted is 1.5 counts. The write time is then between 0.59 counts early and 0.41 counts
    // late, so the offset is D - 9.4 ns to D + 6.6 ns, or 112 to 262 ns, with a mean near
    // 137 ns.
    //
    // Every corrected message must fall in [88, 344] ns, where the upper margin is for the
    // idle cycles in the model's cases. The spread over a run must stay within 160 ns (the
    // residue and queue wait plus one count) and the mean within [107, 167] ns. Once a run has
    // 20 messages its lowest offset sits within a few ns of D - 9.4 ns, so we hold it under
    // 137 ns, which allows two more pipeline stages but not a write time two counts late. Two
    // back-to-back Sync messages are 670 ns apart, so a message paired with another message's
    // slot is caught.
    localparam real RESIDENCE_ERR_MIN = 88.0;
    localparam real RESIDENCE_ERR_MAX = 344.0;
    localparam real RESIDENCE_MEAN_MIN = 107.0;
    localparam real RESIDENCE_MEAN_MAX = 167.0;
    localparam real RESIDENCE_LOWEST_MAX = 137.0;
    localparam real RESIDENCE_SPREAD_MAX = 160.0;
    real residence_err_sum = 0.0;
    real residence_err_min = 1.0e9;
    real residence_err_max = -1.0e9;
    int  corrected_total = 0;
    bit [15:0] gap_positions = '0;

    // Per-client state
    client_state clients[8];
    frame_record sent_frames[int];
    realtime     superblock_time[int];
    int          start_position[int];

    // Disturbance windows, in ODU beat time, during which frames may be lost or damaged
    realtime disturb_from[8][$];
    realtime disturb_to[8][$];
    realtime junk_until[8] = '{default: 0.0};
    bit      allow_uncorrected[8] = '{default: 1'b0};
    bit      no_start_from[8] = '{default: 1'b0};
    realtime no_start_after = 0.0;
    realtime no_start_before = 0.0;

    // Input pause of one client, from the beat that has sent pause_bytes_left more
    // stream bytes after the superblock that ends frame pause_key
    int      pause_client = -1;
    bit      pause_armed = 1'b0;
    int      pause_key = -1;
    int      pause_bytes_left = 0;
    bit      paused = 1'b0;
    realtime pause_start = 0.0;

    // Beat schedule
    int      pattern[$];
    int      pattern_index = 0;
    int      override_tribs[$];
    bit      traffic_on = 1'b0;
    int      sof_count[8] = '{default: 0};
    longint  sof_cycle[8][$];
    longint  core_cycles = 0;
    longint  beats_sent = 0;
    realtime first_beat_time = 0.0;
    realtime last_beat_time = 0.0;
    bit      model_mode = 1'b0;
    bit      checking = 1'b0;

    // Model cases
    logic [143:0] model_beats [0:262143];
    logic [7:0]   model_bytes [0:1048575];
    logic [63:0]  model_index [0:65535];
    logic [63:0]  model_params [0:7];
    int           model_next[8] = '{default: 0};
    int           model_line = 0;
    int           model_idle = 0;

    function automatic bit is_exposed(int client, int key);
        realtime t;
        if (sent_frames.exists(key) && sent_frames[key].may_vanish)
            return 1'b1;
        if (!superblock_time.exists(key))
            return 1'b1;
        t = superblock_time[key];
        foreach (disturb_from[client][i]) begin
            if (t >= disturb_from[client][i] - 25000.0 && t <= disturb_to[client][i])
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit disturbed(int client);
        return $realtime < junk_until[client];
    endfunction

    // Before a client's first frame its buffer can start in the middle of one
    function automatic bit junk_allowed(int client);
        return disturbed(client) || !clients[client].out_started;
    endfunction

    // ODU beat generation
    function automatic void next_frame_cm(client_state cs);
        real want;
        int  cm;
        int  cnd;
        logic [7:0] jc1;
        logic [7:0] jc2;
        logic [4:0] crc5;
        logic [31:0] word;

        cs.cm_cur = cs.cm_next;
        want = cs.bits_per_cycle() * cs.frame_period;
        cs.bits_acc += want;
        cm = $rtoi(cs.bits_acc / 8.0);
        if (cm > PAYLOAD_BYTES)
            cm = PAYLOAD_BYTES;
        jc1 = cm[13:6];
        jc2 = {cm[5:0], cm > cs.cm_cur, cm < cs.cm_cur};
        cs.jc[0] = jc1;
        cs.jc[1] = jc2;
        cs.jc[2] = crc8_jc({jc1, jc2});

        // A Cm that fails its CRC is not used, so the mapping keeps the old value
        if (cs.inject_crc8 > 0) begin
            cs.jc[2] ^= 8'h21;
            // II and DI against those in use, so that a decoder that took this JC's flags would show it
            word = (cs.cm_words.size() > 0) ? cs.cm_words[$] : 32'd0;
            cs.jc[1][1:0] = ~{word[30], word[31]};
            cs.inject_crc8--;
            cs.crc8_sent++;
            cm = cs.cm_cur;
        end

        // CnD is what is left of the client's bits after the frame
        cnd = $rtoi(cs.bits_acc - 8.0 * cm);
        if (cnd > 1023)
            cnd = 1023;
        crc5 = crc5_jc(cnd[9:0]);
        cs.jc[3] = {cnd[9:5], 3'b000};
        cs.jc[4] = {cnd[4:0], 3'b000};
        cs.jc[5] = {crc5, 3'b000};
        if (cs.inject_crc5 > 0) begin
            cs.jc[5] ^= 8'h48;
            cs.inject_crc5--;
            cs.crc5_sent++;
        end
        cs.bits_acc -= 8.0 * cm;
        cs.cm_next = cm;
        cs.cm_history.push_back(cm);
        cs.cnd_history.push_back(cnd);

        // The CM register word that this frame's JC gives from the next frame on:
        // a JC that fails CRC-8 keeps Cm, II and DI, and one that fails CRC-5 keeps CnD
        word = (cs.cm_words.size() > 0) ? cs.cm_words[$] : 32'd0;
        if (cs.jc[2] == crc8_jc({cs.jc[0], cs.jc[1]})) begin
            word[13:0] = {cs.jc[0], cs.jc[1][7:2]};
            word[30] = cs.jc[1][1];
            word[31] = cs.jc[1][0];
        end
        if (cs.jc[5][7:3] == crc5_jc({cs.jc[3][7:3], cs.jc[4][7:3]}))
            word[25:16] = {cs.jc[3][7:3], cs.jc[4][7:3]};
        cs.cm_words.push_back(word);
    endfunction

    function automatic void make_beat(int trib, output logic [127:0] data, output bit sor, output bit sof);
        client_state cs = clients[trib];
        int j;
        data = '0;
        sor = 1'b0;
        sof = 1'b0;
        if (cs.beat == 0) begin
            sor = 1'b1;
            sof = (cs.row == 1);
            if (cs.row == 1) begin
                next_frame_cm(cs);
                cs.j = 0;
            end
            case (cs.row)
                1: data[15:0] = {cs.jc[0], cs.jc[3]};
                2: data[15:0] = {cs.jc[1], cs.jc[4]};
                3: data[15:0] = {cs.jc[2], cs.jc[5]};
                default: data[15:0] = 16'h00A5;
            endcase
            data[127:16] = {7{16'hC3E1}};
        end else begin
            for (int lane = 0; lane < 16; lane++) begin
                cs.j++;
                j = cs.j;
                if ((longint'(j) * cs.cm_cur) % PAYLOAD_BYTES < cs.cm_cur)
                    data[8*lane +: 8] = cs.stream_byte();
                else
                    data[8*lane +: 8] = j[7:0] ^ 8'h6B;
            end
        end
        cs.beat++;
        if (cs.beat == 239) begin
            cs.beat = 0;
            cs.row = (cs.row == 4) ? 1 : cs.row + 1;
        end
    endfunction

    // Bench-side demapper: decodes the beats as they go out and times each superblock
    function automatic void monitor_char(int client, bit k, byte unsigned value, int position, realtime t);
        client_state cs = clients[client];
        int key;
        if (k && value == K_S) begin
            cs.mon_in_frame = 1'b1;
            cs.mon_bytes.delete();
            cs.mon_sfd = 1'b0;
            cs.mon_error_at = -1;
            cs.mon_start = t;
            cs.mon_position = position;
        end else if (cs.mon_in_frame) begin
            if (k && value == K_V && cs.mon_sfd && cs.mon_error_at < 0) begin
                cs.mon_error_at = cs.mon_bytes.size();
                cs.mon_bytes.push_back(value);
            end else if (k) begin
                cs.mon_in_frame = 1'b0;
                if (value == K_T) begin
                    key = -1;
                    if (model_mode) begin
                        for (int i = model_next[client]; i < cs.model_keys.size(); i++) begin
                            if (sent_frames[cs.model_keys[i]].same_bytes(cs.mon_bytes)) begin
                                key = cs.model_keys[i];
                                model_next[client] = i + 1;
                                break;
                            end
                        end
                        if (key < 0)
                            fail($sformatf("client %0d: ODU stream frame of %0d bytes is not in frames.hex", client, cs.mon_bytes.size()));
                    end else begin
                        key = frame_key_of(client, cs.mon_bytes);
                        if (key < 0 || !sent_frames.exists(key))
                            fail($sformatf("client %0d: bench demapper found a frame it never sent", client));
                        else if (!sent_frames[key].same_line_bytes(cs.mon_bytes, cs.mon_error_at))
                            fail($sformatf("client %0d: bench demapper frame %0d differs from the generator's", client, key & 16'hFFFF));
                    end
                    if (key >= 0) begin
                        superblock_time[key] = cs.mon_start;
                        start_position[key] = cs.mon_position;
                        cs.mon_ended = key;
                    end
                end
            end else if (!cs.mon_sfd) begin
                if (value == 8'hD5)
                    cs.mon_sfd = 1'b1;
            end else begin
                cs.mon_bytes.push_back(value);
            end
        end
    endfunction

    function automatic void monitor_superblock(int client, realtime t);
        client_state cs = clients[client];
        logic [15:0] crc;
        bit k;
        byte unsigned value;
        crc = 16'h0000;
        for (int i = 8; i <= 72; i++)
            crc = superblock_crc_byte(crc, cs.gfp_frame[i]);
        if (crc != {cs.gfp_frame[73], cs.gfp_frame[74]})
            fail($sformatf("client %0d: bench demapper superblock CRC error", client));
        cs.mon_ended = -1;
        for (int b = 0; b < 8; b++) begin
            bit           flag;
            bit [8:0]     block[8];
            byte unsigned octets[8];
            flag = cs.gfp_frame[72][7 - b];
            for (int i = 0; i < 8; i++)
                octets[i] = cs.gfp_frame[8 + 8*b + i];
            decode_block(flag, octets, block);
            for (int i = 0; i < 8; i++) begin
                k = block[i][8];
                value = block[i][7:0];
                monitor_char(client, k, value, 8 * b + i, t);
            end
        end

        // A pause waits for a superblock that ends an event message and no frame runs past
        if (pause_armed && client == pause_client && cs.mon_ended >= 0 && !cs.mon_in_frame
            && sent_frames[cs.mon_ended].is_event) begin
            pause_armed = 1'b0;
            pause_key = cs.mon_ended;
            pause_bytes_left = 12;
        end
    endfunction

    function automatic void monitor_stream_byte(int client, byte unsigned value, realtime t);
        client_state cs = clients[client];
        logic [15:0] chec;
        logic [31:0] header;
        if (client == pause_client && pause_bytes_left > 0)
            pause_bytes_left--;
        if (cs.gfp_state == 0) begin
            cs.gfp_header = {cs.gfp_header[23:0], value};
            header = cs.gfp_header ^ CORE_XOR;
            chec = crc16_byte(crc16_byte(16'h0000, header[31:24]), header[23:16]);
            if (header[31:16] == 16'd71 && header[15:0] == chec) begin
                cs.gfp_state = 1;
                cs.gfp_index = 4;
            end
        end else if (cs.gfp_index < 4) begin
            cs.gfp_header = {cs.gfp_header[23:0], value};
            cs.gfp_index++;
            if (cs.gfp_index == 4) begin
                header = cs.gfp_header ^ CORE_XOR;
                chec = crc16_byte(crc16_byte(16'h0000, header[31:24]), header[23:16]);
                if (header[31:16] == 16'd71 && header[15:0] == chec) begin
                    if (cs.gfp_state == 1 && !cs.mon_synced) begin
                        cs.mon_synced = 1'b1;
                        disturb_from[client].push_back(0.0);
                        disturb_to[client].push_back(t + 2000.0);
                    end
                    cs.gfp_state = 2;
                end else begin
                    cs.gfp_state = 0;
                end
            end
        end else begin
            cs.gfp_frame[cs.gfp_index] = cs.descramble(value);
            cs.gfp_index++;
            if (cs.gfp_index == 75) begin
                if (cs.gfp_state == 2)
                    monitor_superblock(client, t);
                cs.gfp_index = 0;
            end
        end
    endfunction

    function automatic void monitor_beat(int trib, logic [127:0] data, bit sor, bit sof, realtime t);
        client_state cs = clients[trib];
        int j;
        if (sor) begin
            if (sof) begin
                cs.mon_row = 1;
                cs.mon_cm = cs.mon_cm_next;
                cs.mon_j = 0;
            end else begin
                cs.mon_row++;
            end
            if (cs.mon_row <= 3) begin
                cs.mon_jc[cs.mon_row - 1] = data[15:8];
                cs.mon_jc[cs.mon_row + 2] = data[7:0];
            end
            if (cs.mon_row == 3 && crc8_jc({cs.mon_jc[0], cs.mon_jc[1]}) == cs.mon_jc[2])
                cs.mon_cm_next = {cs.mon_jc[0], cs.mon_jc[1][7:2]};
        end else begin
            for (int lane = 0; lane < 16; lane++) begin
                cs.mon_j++;
                j = cs.mon_j;
                if ((longint'(j) * cs.mon_cm) % PAYLOAD_BYTES < cs.mon_cm)
                    monitor_stream_byte(trib, data[8*lane +: 8], t);
            end
        end
    endfunction

    // Beat driver
    always @(negedge core_clk) begin
        int trib;
        logic [127:0] data;
        bit sor;
        bit sof;
        bit found;
        realtime t;
        frame_record record;
        odu_valid <= 1'b0;
        odu_sor <= 1'b0;
        odu_sof <= 1'b0;
        t = $realtime + core_period / 2.0;
        core_cycles++;
        if (traffic_on && model_mode) begin
            logic [143:0] line;
            if (model_beats_left()) begin
                line = model_beats[model_line];
                if (model_idle < line[143:136]) begin
                    model_idle++;
                end else begin
                    model_idle = 0;
                    model_line++;
                    trib = line[135:133];
                    odu_valid <= 1'b1;
                    odu_trib <= line[135:133];
                    odu_sor <= line[132];
                    odu_sof <= line[131];
                    odu_data <= line[127:0];
                    monitor_beat(trib, line[127:0], line[132], line[131], t);
                    count_beat(t);
                end
            end
        end else if (traffic_on) begin
            found = 1'b0;
            if (override_tribs.size() > 0) begin
                trib = override_tribs.pop_front();
                found = (trib >= 0);
            end else if (pattern.size() > 0) begin
                trib = pattern[pattern_index];
                pattern_index = (pattern_index + 1) % pattern.size();
                found = (trib >= 0);
            end
            if (found && paused && trib == pause_client)
                found = 1'b0;
            if (found) begin
                make_beat(trib, data, sor, sof);
                while (clients[trib].new_frames.size() > 0) begin
                    record = clients[trib].new_frames.pop_front();
                    sent_frames[trib * 65536 + record.seq] = record;
                end
                odu_valid <= 1'b1;
                odu_trib <= trib[2:0];
                odu_sor <= sor;
                odu_sof <= sof;
                odu_data <= data;
                if (sof) begin
                    sof_count[trib]++;
                    sof_cycle[trib].push_back(core_cycles);
                end
                monitor_beat(trib, data, sor, sof, t);
                count_beat(t);
                if (trib == pause_client && pause_key >= 0 && pause_bytes_left == 0 && !paused) begin
                    paused = 1'b1;
                    pause_start = t;
                end
            end
        end
    end

    function automatic bit model_beats_left();
        return model_line < 262144 && model_beats[model_line] !== {144{1'b1}} && !$isunknown(model_beats[model_line]);
    endfunction

    function automatic void count_beat(realtime t);
        if (!core_rst_n)
            return;
        if (beats_sent == 0)
            first_beat_time = t;
        beats_sent++;
        last_beat_time = t;
    endfunction

    // Pin checker
    longint valid_cycles[8] = '{default: 0};
    bit     counting_valid = 1'b0;
    longint window_cycles = 0;

    always @(negedge tx_clk) begin
        realtime t;
        t = $realtime - tx_period / 2.0;
        if (counting_valid) begin
            window_cycles++;
            for (int c = 0; c < 8; c++)
                valid_cycles[c] += client_valid[c];
        end
        if (!tx_rst_n) begin
            for (int c = 0; c < 8; c++) begin
                clients[c].rd_known = 1'b0;
                clients[c].out_in_frame = 1'b0;
            end
            if (checking && client_valid != 8'h00)
                fail($sformatf("client_valid %b while tx_rst_n is asserted", client_valid));
        end else if (checking) begin
            for (int c = 0; c < 8; c++) begin
                if (client_valid[c]) begin
                    check_symbol(c, client_data[20*c +: 10], 0, t);
                    check_symbol(c, client_data[20*c + 10 +: 10], 1, t);
                end else if (clients[c].out_in_frame) begin
                    clients[c].out_gap = 1'b1;
                end
            end
        end
    end

    // Phase-interpolator words
    //
    // client_pi is the upper half of the accumulator, so each step is the upper half of the
    // frequency word, plus one when the lower halves carry. Over n steps the carries number
    // floor(n * low / 2^16) or one more.
    localparam logic [31:0] FREQ_DEFAULT = 32'd4294537799;
    bit          pi_checking = 1'b0;
    logic [31:0] pi_word[8];
    logic [15:0] pi_last[8];
    bit          pi_known[8] = '{default: 1'b0};
    int          pi_steps[8];
    int          pi_carries[8];
    int          pi_wrong[8];
    int          pi_fresh[8] = '{default: 0};

    // client_valid is the carry of the addition that made client_pi, so it is high when
    // client_pi wraps and low otherwise. An unchanged client_pi means no addition (the reset
    // state) or a whole turn, and the default word in use after a tx reset makes no whole turn.
    always @(negedge tx_clk) begin
        logic [15:0] step;
        logic [15:0] pi_now;
        for (int c = 0; c < 8; c++) begin
            if (!tx_rst_n) begin
                pi_known[c] = 1'b0;
                pi_fresh[c] = 0;
            end else begin
                pi_now = client_pi[16*c +: 16];
                step = pi_now - pi_last[c];
                if (checking && pi_known[c]) begin
                    if (pi_now != pi_last[c] && client_valid[c] != (pi_now < pi_last[c]))
                        fail($sformatf("client %0d: client_valid %0d as client_pi steps from %04h to %04h",
                                       c, client_valid[c], pi_last[c], pi_now));
                    if (pi_now == pi_last[c] && pi_fresh[c] < 64 && client_valid[c])
                        fail($sformatf("client %0d: client_valid high with client_pi held at %04h, %0d cycles after tx reset",
                                       c, pi_now, pi_fresh[c]));
                end
                if (pi_fresh[c] < 64)
                    pi_fresh[c]++;
                if (pi_checking && pi_known[c]) begin
                    pi_steps[c]++;
                    if (step == pi_word[c][31:16] + 16'd1)
                        pi_carries[c]++;
                    else if (step != pi_word[c][31:16])
                        pi_wrong[c]++;
                end
                pi_last[c] = client_pi[16*c +: 16];
                pi_known[c] = 1'b1;
            end
        end
    end

    task automatic measure_pi(int cycles);
        for (int c = 0; c < 8; c++) begin
            pi_steps[c] = 0;
            pi_carries[c] = 0;
            pi_wrong[c] = 0;
        end
        pi_checking = 1'b1;
        repeat (cycles) @(negedge tx_clk);
        pi_checking = 1'b0;
    endtask

    function automatic bit pi_matches(int client);
        longint carries = longint'(pi_steps[client]) * pi_word[client][15:0] / 65536;
        return pi_steps[client] > 0 && pi_wrong[client] == 0 && pi_carries[client] >= carries - 1 && pi_carries[client] <= carries + 2;
    endfunction

    function automatic void report_pi(int client, string what);
        fail($sformatf("client %0d: client_pi does not follow %s %08h: %0d of %0d steps wrong, %0d carries",
                       client, what, pi_word[client], pi_wrong[client], pi_steps[client], pi_carries[client]));
    endfunction

    // Before the first frequency word every accumulator runs at FREQ_DEFAULT
    task automatic check_default_words();
        repeat (16) @(negedge tx_clk);
        for (int c = 0; c < 8; c++)
            pi_word[c] = FREQ_DEFAULT;
        measure_pi(64);
        for (int c = 0; c < 8; c++)
            if (!pi_matches(c))
                report_pi(c, "FREQ_DEFAULT");
    endtask

    // Each client's accumulator against its FREQ register. A word that changes between the two
    // reads may have arrived inside the window, so that client is measured again.
    task automatic check_phase_words(int count = 8);
        int          pending[$];
        logic [31:0] first[8];
        logic [31:0] second;
        for (int c = 0; c < count; c++)
            pending.push_back(c);
        for (int round = 0; round < 4 && pending.size() > 0; round++) begin
            foreach (pending[i])
                read_client(pending[i], 8'h04, first[pending[i]]);
            wait_ns(1000.0);
            foreach (pending[i])
                pi_word[pending[i]] = first[pending[i]];
            measure_pi(512);
            for (int i = pending.size() - 1; i >= 0; i--) begin
                int c = pending[i];
                read_client(c, 8'h04, second);
                if (second != first[c])
                    continue;
                if (first[c] == FREQ_DEFAULT)
                    fail($sformatf("client %0d: FREQ still FREQ_DEFAULT", c));
                if (!pi_matches(c))
                    report_pi(c, "FREQ");
                pending.delete(i);
            end
        end
        foreach (pending[i])
            fail($sformatf("client %0d: FREQ changed in every window", pending[i]));
    endtask

    function automatic void check_symbol(int client, logic [9:0] symbol, int lane, realtime t);
        client_state cs = clients[client];
        logic [11:0] entry;
        bit          rd_before;
        bit          known_before;
        bit          k;
        byte unsigned value;

        entry = decode_table[symbol];
        if (entry[11:10] == 2'b00) begin
            fail($sformatf("client %0d: invalid code group %03h", client, symbol));
            cs.rd_known = 1'b0;
            return;
        end
        if (cs.rd_known && !entry[10 + cs.rd]) begin
            fail($sformatf("client %0d: running disparity error, code group %03h with RD%s", client, symbol, cs.rd ? "+" : "-"));
            cs.rd_known = 1'b0;
        end
        known_before = cs.rd_known;
        rd_before = cs.rd;
        if (cs.rd_known) begin
            cs.rd ^= entry[9];
        end else if (entry[11:10] != 2'b11) begin
            cs.rd = entry[11] ^ entry[9];
            cs.rd_known = 1'b1;
        end
        k = entry[8];
        value = entry[7:0];
        process_char(client, k, value, lane, t, known_before, rd_before);
    endfunction

    function automatic void process_char(int client, bit k, byte unsigned value, int lane, realtime t, bit rd_known, bit rd_before);
        client_state cs = clients[client];

        // Configuration register of a /C1/ or /C2/
        if (cs.out_config_left > 0) begin
            cs.out_config_left--;
            if (k && !disturbed(client))
                fail($sformatf("client %0d: K%02h inside a configuration ordered set", client, value));
            return;
        end

        // Idle second character
        if (cs.out_idle_next) begin
            cs.out_idle_next = 1'b0;
            if (!k && (value == 8'hC5 || value == 8'h50)) begin
                if (cs.out_idle_rd_known && cs.out_idle_rd != (value == 8'hC5))
                    fail($sformatf("client %0d: %s sent after a K28.5 at RD%s", client, value == 8'hC5 ? "/I1/" : "/I2/", cs.out_idle_rd ? "+" : "-"));
                cs.idles_checked++;
                return;
            end
            if (!k && (value == 8'hB5 || value == 8'h42)) begin
                cs.out_config_left = 2;
                return;
            end
            if (!disturbed(client))
                fail($sformatf("client %0d: K28.5 followed by %s%02h", client, k ? "K" : "D", value));
            return;
        end

        if (k && value == K_COMMA) begin
            if (lane != 0 && !disturbed(client))
                fail($sformatf("client %0d: comma on an odd character", client));
            if (cs.out_in_frame && cut_expected[client])
                check_cut_frame(client);
            else if (cs.out_in_frame && !junk_allowed(client))
                fail($sformatf("client %0d: frame cut by an idle", client));
            cs.out_in_frame = 1'b0;
            cs.out_idle_next = 1'b1;
            cs.out_idle_rd = rd_before;
            cs.out_idle_rd_known = rd_known;
            return;
        end

        if (k && value == K_S) begin
            if (no_start_from[client] && t > no_start_after && t < no_start_before)
                fail($sformatf("client %0d: frame started at %0t while its buffer should be flushed", client, t));
            if (lane != 0 && !disturbed(client))
                fail($sformatf("client %0d: /S/ on an odd character", client));
            if (cs.out_in_frame && !junk_allowed(client))
                fail($sformatf("client %0d: /S/ inside a frame", client));
            cs.out_in_frame = 1'b1;
            cs.out_started = 1'b1;
            cs.out_bytes.delete();
            cs.out_gap_before.delete();
            cs.out_sfd = 1'b0;
            cs.out_preamble = 0;
            cs.out_gap = 1'b0;
            cs.out_start = t;
            cs.out_lane_of_sfd = 0;
            cs.out_error_at = -1;
            return;
        end

        if (cs.out_in_frame) begin
            if (k && value == K_V && cs.out_sfd && cs.out_error_at < 0) begin
                cs.out_error_at = cs.out_bytes.size();
                cs.out_bytes.push_back(value);
                cs.out_gap_before.push_back(cs.out_gap);
                cs.out_gap = 1'b0;
            end else if (k) begin
                cs.out_in_frame = 1'b0;
                if (value == K_T)
                    finish_frame(client);
                else if (!junk_allowed(client))
                    fail($sformatf("client %0d: control character K%02h inside a frame", client, value));
            end else if (!cs.out_sfd) begin
                if (value == 8'hD5) begin
                    cs.out_sfd = 1'b1;
                    cs.out_lane_of_sfd = lane;
                end else if (value == 8'h55) begin
                    cs.out_preamble++;
                end else if (!junk_allowed(client)) begin
                    fail($sformatf("client %0d: preamble octet %02h", client, value));
                end
            end else begin
                cs.out_bytes.push_back(value);
                cs.out_gap_before.push_back(cs.out_gap);
                cs.out_gap = 1'b0;
            end
            return;
        end

        // Between frames only /T/ /R/ tails and idles are expected
        if (k && (value == K_R || value == K_T))
            return;
        if (!junk_allowed(client))
            fail($sformatf("client %0d: %s%02h between frames", client, k ? "K" : "D", value));
    endfunction

    // A frame that the buffer ran dry in must end in idles right after its last stored byte
    bit cut_expected[8] = '{default: 1'b0};
    int cuts_seen[8] = '{default: 0};

    function automatic void check_cut_frame(int client);
        client_state cs = clients[client];
        frame_record expected;
        int key;
        cut_expected[client] = 1'b0;
        key = frame_key_of(client, cs.out_bytes);
        if (key < 0 || !sent_frames.exists(key)) begin
            fail($sformatf("client %0d: frame cut by the dry buffer (%0d bytes) is not a frame sent", client, cs.out_bytes.size()));
            return;
        end
        expected = sent_frames[key];
        if (cs.out_bytes.size() >= expected.data.size()) begin
            fail($sformatf("client %0d: frame %0d came out whole where the buffer ran dry", client, key & 16'hFFFF));
            return;
        end
        foreach (cs.out_bytes[i]) begin
            if (cs.out_bytes[i] != expected.data[i]) begin
                fail($sformatf("client %0d: frame %0d cut by the dry buffer has byte %0d = %02h, sent %02h (%0d bytes out)",
                               client, key & 16'hFFFF, i, cs.out_bytes[i], expected.data[i], cs.out_bytes.size()));
                return;
            end
        end
        cuts_seen[client]++;
    endfunction

    function automatic void finish_frame(int client);
        client_state cs = clients[client];
        frame_record expected;
        int key;
        int seq;
        realtime measured;
        longint  added;
        longint  halves;
        int      position;
        real     offset;
        bit      junk;
        int      field_lane;

        junk = junk_allowed(client);
        key = -1;
        if (model_mode) begin
            for (int i = cs.out_model_next; i < cs.model_keys.size(); i++) begin
                if (sent_frames[cs.model_keys[i]].same_except_ptp(cs.out_bytes)) begin
                    key = cs.model_keys[i];
                    for (int m = cs.out_model_next; m < i; m++) begin
                        if (!is_exposed(client, cs.model_keys[m]))
                            fail($sformatf("client %0d: expected frame %0d never came out", client, m));
                    end
                    cs.out_model_next = i + 1;
                    break;
                end
            end
        end else begin
            key = frame_key_of(client, cs.out_bytes);
        end
        if (key < 0 || !sent_frames.exists(key)) begin
            if (!junk)
                fail($sformatf("client %0d: unknown frame of %0d bytes at the pins", client, cs.out_bytes.size()));
            cs.frames_damaged++;
            return;
        end
        expected = sent_frames[key];
        seq = key & 16'hFFFF;

        // A /V/ must come out where it was sent and nowhere else
        if (cs.out_error_at != expected.error_at) begin
            if (!junk && !is_exposed(client, key))
                fail($sformatf("client %0d: frame %0d (%s) has a /V/ at byte %0d at the pins, sent at %0d",
                               client, seq, expected.kind, cs.out_error_at, expected.error_at));
            cs.frames_damaged++;
            return;
        end
        if (expected.error_at >= 0)
            cs.out_bytes[expected.error_at] = expected.data[expected.error_at];

        // Order and loss
        if (!model_mode) begin
            if (seq <= cs.out_last_seq) begin
                if (!junk && !is_exposed(client, key))
                    fail($sformatf("client %0d: frame %0d repeated or out of order", client, seq));
                cs.frames_damaged++;
                return;
            end
            for (int s = cs.out_last_seq + 1; s < seq; s++) begin
                if (!is_exposed(client, client * 65536 + s))
                    fail($sformatf("client %0d: frame %0d lost", client, s));
                cs.frames_lost++;
            end
            cs.out_last_seq = seq;
        end

        // Contents
        if (!expected.compare_with(cs.out_bytes, expected.short_preamble ? 5 : 6, cs.out_preamble, added, cs.last_mismatch)) begin
            if (!junk && !is_exposed(client, key))
                fail($sformatf("client %0d: frame %0d (%s, %0d VLAN tags): %s", client, seq, expected.kind, expected.tags, cs.last_mismatch));
            cs.frames_damaged++;
            return;
        end
        expected.received = 1'b1;
        cs.frames_good++;
        cs.last_good_time = cs.out_start;
        if (expected.cut_short)
            cs.cut_passed++;
        if (expected.error_at >= 0) begin
            cs.errored_passed++;
            if (start_position.exists(key))
                cs.errored_starts[start_position[key] % 8] = 1'b1;
        end
        if (!expected.is_event)
            return;
        if (added == 0) begin
            cs.events_uncorrected++;
            if ((!allow_uncorrected[client] || expected.after_burst) && !is_exposed(client, key))
                fail($sformatf("client %0d: event message %0d was not corrected", client, seq));
            return;
        end
        if (expected.after_burst)
            cs.corrected_after_burst++;
        if (expected.is_udp && expected.short_preamble)
            cs.short_udp_corrected++;
        if (expected.close_second)
            cs.close_seconds_corrected++;

        // Residence against the time between the ODU beat and the pins
        cs.events_corrected++;
        corrected_total++;
        halves = added >>> 19;
        if ((added & 64'h7_FFFF) != 0)
            fail($sformatf("client %0d: frame %0d: correction step %0h is not a whole half count", client, seq, added));
        if (!superblock_time.exists(key)) begin
            fail($sformatf("client %0d: frame %0d: no superblock time", client, seq));
            return;
        end
        position = start_position[key];
        measured = cs.out_start - superblock_time[key] + (63 - position) * 8.0;
        offset = measured - halves * 8.0;
        residence_err_sum += offset;
        if (offset < residence_err_min)
            residence_err_min = offset;
        if (offset > residence_err_max)
            residence_err_max = offset;
        if (offset < RESIDENCE_ERR_MIN || offset > RESIDENCE_ERR_MAX)
            fail($sformatf("client %0d: frame %0d: correction %0d ns against %0.1f ns measured (offset %0.1f ns)", client, seq, halves * 8, measured, offset));

        // Coverage of start positions, field lanes and idle cycles in the field
        cs.start_positions[position % 8] = 1'b1;
        field_lane = (expected.correction_offset + cs.out_lane_of_sfd + 1) % 2;
        cs.field_lanes[field_lane] = 1'b1;
        for (int i = 1; i < 8; i++) begin
            if (cs.out_gap_before[expected.correction_offset + i]) begin
                cs.idle_in_field++;
                gap_positions[8 * field_lane + i] = 1'b1;
            end
        end
    endfunction

    // APB master
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, input bit start_now = 1'b0);
        int waits;
        if (!start_now)
            @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_paddr = address;
        apb_pwrite = write;
        apb_pwdata = wdata;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        waits = 0;
        while (apb_pready !== 1'b1) begin
            @(negedge apb_clk);
            waits++;
            if (waits > 400) begin
                fail($sformatf("APB access to %03h hung", address));
                break;
            end
        end
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
        bit slverr;
        apb_access(1'b0, address, 32'h0, rdata, slverr);
        if (slverr)
            fail($sformatf("APB read of %03h gave PSLVERR", address));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        bit slverr;
        apb_access(1'b1, address, wdata, rdata, slverr);
        if (slverr)
            fail($sformatf("APB write of %03h gave PSLVERR", address));
    endtask

    task automatic read_client(input int client, input int offset, output logic [31:0] value);
        apb_read(12'h100 + 12'(32 * client) + 12'(offset), value);
    endtask

    task automatic expect_reg(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask);
        logic [31:0] value;
        apb_read(address, value);
        if ((value & mask) !== (want & mask))
            fail($sformatf("register %03h reads %08h, expected %08h", address, value, want & mask));
    endtask

    // Waiting
    task automatic wait_ns(real ns);
        #(ns);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // Traffic set-up
    task automatic set_pattern(string name);
        pattern.delete();
        pattern_index = 0;
        if (name == "eight") begin
            for (int i = 0; i < 8; i++)
                pattern.push_back(i);
        end else if (name == "four") begin
            for (int r = 0; r < 2; r++)
                for (int i = 0; i < 4; i++)
                    pattern.push_back(i);
        end else if (name == "upper") begin
            for (int r = 0; r < 2; r++)
                for (int i = 4; i < 8; i++)
                    pattern.push_back(i);
        end else begin
            pattern = '{0, 0, 1, 1, 2, 2, 3, 3};
        end
        for (int c = 0; c < 8; c++) begin
            int n = 0;
            foreach (pattern[i])
                if (pattern[i] == c)
                    n++;
            clients[c].frame_period = (n == 0) ? 0 : FRAME_BEATS * pattern.size() / n;
        end
    endtask

    function automatic void mark_disturbance(int client, realtime from_time, realtime to_time, realtime junk_to);
        disturb_from[client].push_back(from_time);
        disturb_to[client].push_back(to_time);
        if (junk_to > junk_until[client])
            junk_until[client] = junk_to;
    endfunction

    task automatic reset_all();
        core_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        repeat (6) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (4) @(negedge tx_clk);
        checking = 1'b1;
        check_default_words();
    endtask

    // Counters against the pins
    task automatic check_ptp_counters(int client, bit exact);
        logic [31:0] wr;
        logic [31:0] rd;
        read_client(client, 8'h14, wr);
        read_client(client, 8'h18, rd);
        $display("client %0d: tagged %0d, not tagged %0d, corrected %0d, uncorrected %0d; pins saw %0d corrected, %0d uncorrected",
                 client, wr[15:0], wr[31:16], rd[15:0], rd[31:16], clients[client].events_corrected, clients[client].events_uncorrected);
        if (exact && rd[15:0] != clients[client].events_corrected[15:0])
            fail($sformatf("client %0d: PTP_RD corrected %0d, pins saw %0d", client, rd[15:0], clients[client].events_corrected));
        if (exact && rd[31:16] != clients[client].events_uncorrected[15:0])
            fail($sformatf("client %0d: PTP_RD uncorrected %0d, pins saw %0d", client, rd[31:16], clients[client].events_uncorrected));
    endtask

    // Once no event message is in flight, the registers agree exactly with the pins: every
    // tagged message was corrected or its slot retired, and a slot is retired only for a
    // message that never came out.
    int vanished_seen[8] = '{default: 0};

    task automatic check_counters_exact(int client, int underflows);
        logic [31:0] wr;
        logic [31:0] rd;
        logic [31:0] rd_err;
        int          vanished = 0;
        foreach (sent_frames[key])
            if ((key >> 16) == client && sent_frames[key].may_vanish && !sent_frames[key].received)
                vanished++;
        read_client(client, 8'h14, wr);
        read_client(client, 8'h18, rd);
        read_client(client, 8'h1C, rd_err);
        $display("client %0d: PTP_WR %08h PTP_RD %08h RD_ERR %08h; pins saw %0d corrected, %0d uncorrected, %0d vanished",
                 client, wr, rd, rd_err, clients[client].events_corrected, clients[client].events_uncorrected, vanished);
        if (rd[15:0] != clients[client].events_corrected[15:0] || rd[31:16] != clients[client].events_uncorrected[15:0])
            fail($sformatf("client %0d: PTP_RD %08h, pins saw %0d corrected and %0d uncorrected", client, rd,
                           clients[client].events_corrected, clients[client].events_uncorrected));
        if (rd_err[15:0] != vanished || rd_err[31:16] != underflows)
            fail($sformatf("client %0d: RD_ERR %08h, expected %0d retired and %0d underflows", client, rd_err, vanished, underflows));
        if (wr[15:0] != rd[15:0] + rd_err[15:0] || wr[31:16] != rd[31:16])
            fail($sformatf("client %0d: PTP_WR %08h against PTP_RD %08h and RD_ERR %08h", client, wr, rd, rd_err));
    endtask

    task automatic quiesce_events(real ns);
        for (int c = 0; c < 8; c++)
            clients[c].event_percent = 0;
        wait_ns(ns);
    endtask

    task automatic check_no_errors(int client);
        logic [31:0] value;
        read_client(client, 8'h08, value);
        if (value != 0)
            fail($sformatf("client %0d: JC_ERR %08h", client, value));
        read_client(client, 8'h0C, value);
        if (value != 0)
            fail($sformatf("client %0d: DROP %08h", client, value));
        read_client(client, 8'h10, value);
        if (value != 0)
            fail($sformatf("client %0d: SB %08h", client, value));
    endtask

    function automatic void check_delivered(realtime cutoff);
        int late;
        late = 0;
        foreach (sent_frames[key]) begin
            int client = key >> 16;
            if (!superblock_time.exists(key))
                continue;
            if (superblock_time[key] > cutoff)
                continue;
            if (!sent_frames[key].received && !is_exposed(client, key)) begin
                late++;
                if (late <= 5)
                    fail($sformatf("client %0d: frame %0d sent at %0t never came out whole", client, key & 16'hFFFF, superblock_time[key]));
            end
        end
    endfunction

    function automatic void report_clients();
        for (int c = 0; c < 8; c++) begin
            client_state cs = clients[c];
            if (cs.frames_good + cs.frames_lost + cs.frames_damaged == 0)
                continue;
            $display("client %0d: %0d frames good, %0d lost, %0d damaged, %0d events corrected, %0d uncorrected, %0d idles checked",
                     c, cs.frames_good, cs.frames_lost, cs.frames_damaged, cs.events_corrected, cs.events_uncorrected, cs.idles_checked);
        end
        if (corrected_total > 0) begin
            $display("residence offset %0.1f to %0.1f ns, mean %0.1f ns, over %0d corrected messages",
                     residence_err_min, residence_err_max, residence_err_sum / corrected_total, corrected_total);
            if (residence_err_max - residence_err_min > RESIDENCE_SPREAD_MAX)
                fail($sformatf("residence offset spread %0.1f ns", residence_err_max - residence_err_min));
            if (residence_err_sum / corrected_total < RESIDENCE_MEAN_MIN || residence_err_sum / corrected_total > RESIDENCE_MEAN_MAX)
                fail($sformatf("residence offset mean %0.1f ns", residence_err_sum / corrected_total));
            if (corrected_total >= 20 && residence_err_min > RESIDENCE_LOWEST_MAX)
                fail($sformatf("lowest residence offset %0.1f ns", residence_err_min));
        end
    endfunction

    function automatic void require_frames(int client, int minimum);
        if (clients[client].frames_good < minimum)
            fail($sformatf("client %0d: only %0d good frames", client, clients[client].frames_good));
    endfunction

    // Model case loading
    function automatic bit load_model_case(string directory);
        int handle;
        int offset;
        string names[4] = '{"odu.hex", "frames.hex", "index.hex", "params.hex"};
        foreach (names[i]) begin
            handle = $fopen({directory, "/", names[i]}, "r");
            if (handle == 0) begin
                fail($sformatf("model case file %s/%s is missing", directory, names[i]));
                return 1'b0;
            end
            $fclose(handle);
        end
        for (int i = 0; i < 262144; i++)
            model_beats[i] = {144{1'b1}};
        for (int i = 0; i < 65536; i++)
            model_index[i] = {64{1'b1}};
        $readmemh({directory, "/odu.hex"}, model_beats);
        $readmemh({directory, "/frames.hex"}, model_bytes);
        $readmemh({directory, "/index.hex"}, model_index);
        $readmemh({directory, "/params.hex"}, model_params);
        sent_frames.delete();
        superblock_time.delete();
        start_position.delete();
        offset = 0;
        for (int i = 0; i < 65536 && model_index[i] !== {64{1'b1}}; i++) begin
            frame_record record = new;
            logic [63:0] entry = model_index[i];
            int client = entry[63:61];
            int length = entry[47:32];
            for (int b = 0; b < length; b++)
                record.data.push_back(model_bytes[offset + b]);
            offset += length;
            record.is_event = entry[60];
            record.fcs_bad = entry[59];
            record.is_udp = entry[58];
            record.correction_offset = entry[31:16];
            record.checksum_offset = entry[15:0];
            record.short_preamble = 1'b0;
            record.any_preamble = 1'b1;
            sent_frames[client * 65536 + i] = record;
            clients[client].model_keys.push_back(client * 65536 + i);
        end
        for (int c = 0; c < 8; c++)
            $display("%s: client %0d at %0d ppb, %0d frames", directory, c, $signed(model_params[c][63:32]), clients[c].model_keys.size());
        model_line = 0;
        model_idle = 0;
        return 1'b1;
    endfunction

    // Tests
    logic [31:0] value;
    logic [31:0] before_drop[8];
    logic [31:0] before_rd_err[8];
    bit          slverr;

    task automatic start_traffic(realtime settle);
        reset_all();
        traffic_on = 1'b1;
        wait_ns(settle);
    endtask

    // Loop filter words
    //
    // A word is floor(B x LF_SCALE / N) + LF_GAIN x (fill - 15), saturated. We take N from our
    // own frame starts and B from the client's last three JCs, each with its own Cm and with the
    // Cm before it, because which JC a computation uses depends on when it runs. No other fill
    // level may give any of the same words, or a wrong fill could pass.
    localparam logic [31:0] LF_SCALE_RESET = 32'd421395178;

    function automatic longint filter_word(longint bits, longint period, longint scale, longint gain, int fill);
        longint word = bits * scale / period + gain * (fill - 15);
        if (word < 0)
            return 0;
        if (word > 64'hFFFF_FFFF)
            return 64'hFFFF_FFFF;
        return word;
    endfunction

    function automatic void filter_inputs(int client, ref longint bits[$], ref longint periods[$]);
        client_state cs = clients[client];
        int jcs = cs.cm_history.size();
        int starts = sof_cycle[client].size();
        for (int j = (jcs > 4) ? jcs - 3 : 1; j < jcs; j++) begin
            bits.push_back(8 * cs.cm_history[j] + cs.cnd_history[j] - cs.cnd_history[j - 1]);
            bits.push_back(8 * cs.cm_history[j - 1] + cs.cnd_history[j] - cs.cnd_history[j - 1]);
        end
        for (int s = (starts > 3) ? starts - 3 : 0; s + 1 < starts; s++)
            periods.push_back(sof_cycle[client][s + 1] - sof_cycle[client][s]);
    endfunction

    function automatic void check_filter_word(int client, logic [31:0] word, int fill, logic [31:0] scale, logic [15:0] gain);
        longint bits[$];
        longint periods[$];
        longint expected[$];
        longint other;
        string  setting;
        filter_inputs(client, bits, periods);
        if (bits.size() == 0 || periods.size() == 0) begin
            fail($sformatf("client %0d: no JC or frame period to check FREQ against", client));
            return;
        end
        foreach (bits[b])
            foreach (periods[p])
                expected.push_back(filter_word(bits[b], periods[p], scale, gain, fill));
        setting = $sformatf("fill %0d, LF_SCALE %0d and LF_GAIN %0d", fill, scale, gain);

        // Other fill levels
        for (int f = 0; f <= 30; f++) begin
            if (f == fill)
                continue;
            foreach (bits[b]) begin
                foreach (periods[p]) begin
                    other = filter_word(bits[b], periods[p], scale, gain, f);
                    foreach (expected[i]) begin
                        if (expected[i] == other) begin
                            fail($sformatf("client %0d: fill %0d gives word %08h too, so FREQ cannot show the fill", client, f, other));
                            return;
                        end
                    end
                end
            end
        end

        foreach (expected[i]) begin
            if (expected[i] == word) begin
                $display("client %0d: FREQ %08h is the word for %s", client, word, setting);
                return;
            end
        end
        for (int f = 0; f <= 30; f++) begin
            foreach (bits[b]) begin
                foreach (periods[p]) begin
                    if (filter_word(bits[b], periods[p], scale, gain, f) == word) begin
                        fail($sformatf("client %0d: FREQ %08h at %s is the word for fill %0d (B %0d, N %0d), expected %08h",
                                       client, word, setting, f, bits[b], periods[p], filter_word(bits[b], periods[p], scale, gain, fill)));
                        return;
                    end
                end
            end
        end
        expected.sort();
        fail($sformatf("client %0d: FREQ %08h at %s, expected %08h to %08h", client, word, setting, expected[0], expected[$]));
    endfunction

    // The fill term can pull the frequency word by 15 x LF_GAIN at most before the buffer
    // leaves its bounds, so the rate part of the word must be that close to the client's rate.
    task automatic check_frequency_words();
        real ideal;
        real deviation;
        real reach;
        logic [31:0] gain;
        apb_read(12'h00C, gain);
        reach = 15.0 * gain[15:0] / 4294967296.0 * 1.0e6;
        for (int c = 0; c < 8; c++) begin
            if (clients[c].frame_period == 0)
                continue;
            read_client(c, 8'h04, value);
            ideal = 62.5e6 * (1.0 + clients[c].ppm * 1.0e-6) * tx_period * 1.0e-9 * 4294967296.0;
            if (ideal > 4294967295.0)
                ideal = 4294967295.0;
            deviation = (value - ideal) / 4294967296.0 * 1.0e6;
            $display("client %0d: FREQ %08h, %0.1f ppm from the client's rate", c, value, deviation);
            if (deviation > reach || deviation < -reach)
                fail($sformatf("client %0d: frequency word %0.1f ppm from the client's rate, beyond the %0.1f ppm that the fill term holds in bounds",
                               c, deviation, reach));
        end
    endtask

    task automatic test_workload(bit fast);
        int window;
        real mbaud;
        real lowest;
        for (int c = 0; c < 8; c++) begin
            clients[c].ppm = fast ? 100.0 : -100.0;
            clients[c].event_percent = 40;
            clients[c].tag_max = 2;
            clients[c].lookalike_percent = 15;
        end
        set_pattern("eight");
        start_traffic(0.0);
        watch_cm_words($realtime + (fast ? 90000.0 : 85000.0), 8);
        report_cm_words();
        for (int c = 0; c < 8; c++) begin
            read_client(c, 8'h0C, before_drop[c]);
            read_client(c, 8'h1C, before_rd_err[c]);
        end
        window = fast ? 20500 : 6000;
        counting_valid = 1'b1;
        repeat (window) @(negedge tx_clk);
        counting_valid = 1'b0;
        lowest = 1.0e9;
        for (int c = 0; c < 8; c++) begin
            mbaud = 20.0 * valid_cycles[c] / (window_cycles * tx_period) * 1000.0;
            if (mbaud < lowest)
                lowest = mbaud;
        end
        for (int c = 0; c < 8; c++) begin
            read_client(c, 8'h0C, value);
            if (value != before_drop[c])
                fail($sformatf("client %0d: DROP moved from %08h to %08h", c, before_drop[c], value));
            read_client(c, 8'h1C, value);
            if (value[31:16] != before_rd_err[c][31:16])
                fail($sformatf("client %0d: underflows moved from %0d to %0d", c, before_rd_err[c][31:16], value[31:16]));
            check_no_errors(c);
            require_frames(c, fast ? 200 : 50);
        end
        check_frequency_words();
        check_phase_words();
        if (fast) begin
            quiesce_events(15000.0);
            for (int c = 0; c < 8; c++)
                check_counters_exact(c, 0);
            disable_clients();
        end else begin
            dry_spell();
        end
        traffic_on = 1'b0;
        if (fast) begin
            $display("FIGURE odu_gbps %0.3f", beats_sent * 128.0 / (last_beat_time - first_beat_time + core_period));
            $display("FIGURE client_mbaud %0.3f", lowest);
            if (beats_sent * 128.0 / (last_beat_time - first_beat_time + core_period) < 14.7)
                fail("ODU input below 14.7 Gb/s");
        end else begin
            $display("lowest port rate %0.3f Mbaud", lowest);
        end
        if (fast && lowest < 1250.0)
            fail($sformatf("lowest port rate %0.3f Mbaud", lowest));
        check_delivered($realtime - 40000.0);
    endtask

    // All clients disabled in mid-traffic and enabled again: no frame may start while they are
    // flushed, and every event message written after that must come out corrected, which it
    // cannot if a slot from before survived the flush.
    //
    // We do it twice. The second time the read side has passed about 25 superblocks since
    // the first restart, half the count range away from the superblocks written after the
    // second, so a slot compared against a frame from before the flush would look passed.
    task automatic disable_clients();
        realtime t_off;
        realtime t_on;
        int      corrected_before[8];
        for (int c = 0; c < 8; c++)
            clients[c].event_percent = 40;
        wait_ns(3000.0);
        for (int round = 0; round < 2; round++) begin
            apb_write(12'h004, 32'h0000_0000);
            t_off = $realtime;
            for (int c = 0; c < 8; c++)
                mark_disturbance(c, t_off, t_off + 7000.0, t_off + 22000.0);
            no_start_from = '{1, 1, 1, 1, 1, 1, 1, 1};
            no_start_after = t_off + 1000.0;
            no_start_before = t_off + 8000.0;
            wait_ns(3000.0);
            apb_write(12'h004, 32'h0000_00FF);
            t_on = $realtime;
            if (round == 0)
                wait_ns(22000.0);
        end
        for (int c = 0; c < 8; c++)
            corrected_before[c] = clients[c].events_corrected;
        wait_ns(32000.0);
        for (int c = 0; c < 8; c++) begin
            if (clients[c].events_corrected == corrected_before[c])
                fail($sformatf("client %0d: no corrected message after it was enabled again", c));
            if (clients[c].last_good_start() < t_on + 5000.0)
                fail($sformatf("client %0d: no good frame after it was enabled again", c));
        end
    endtask

    // Every buffer runs dry once and refills with a Sync at the start of its first superblock.
    // The read side hunts for a comma past that message, so its slot must be retired.
    task automatic dry_spell();
        realtime t_start;
        logic [31:0] sb;
        for (int c = 0; c < 8; c++)
            clients[c].event_percent = 40;
        t_start = $realtime;
        for (int c = 0; c < 8; c++) begin
            clients[c].schedule_dry_spell(30, 1'b1);
            cut_expected[c] = 1'b1;
        end
        wait_ns(40000.0);
        quiesce_events(15000.0);
        for (int c = 0; c < 8; c++) begin
            check_counters_exact(c, 1);
            read_client(c, 8'h10, sb);
            if (sb != 32'h0001_0000)
                fail($sformatf("client %0d: SB %08h, expected one delineation loss", c, sb));
            read_client(c, 8'h0C, sb);
            if (sb != 0)
                fail($sformatf("client %0d: DROP %08h", c, sb));
            if (clients[c].last_good_start() < t_start + 30000.0)
                fail($sformatf("client %0d: no good frame after its buffer refilled", c));
            if (cuts_seen[c] != 1)
                fail($sformatf("client %0d: %0d frames cut by the dry buffer, expected one", c, cuts_seen[c]));
        end
    endtask

    task automatic test_core_reset();
        realtime t_assert;
        realtime t_release;
        set_pattern("four");
        start_traffic(58000.0);
        apb_write(12'h004, 32'h0000_007F);
        expect_reg(12'h004, 32'h7F, 32'hFF);
        read_client(0, 8'h14, value);
        if (value[15:0] == 0)
            fail("no message tagged before the reset");

        // Reset in mid-traffic
        #(3.3);
        t_assert = $realtime;
        for (int c = 0; c < 4; c++)
            mark_disturbance(c, t_assert, t_assert + 80000.0, t_assert + 100000.0);
        no_start_from = '{1, 1, 1, 1, 1, 1, 1, 1};
        no_start_after = t_assert + 500.0;
        core_rst_n = 1'b0;
        repeat (6) @(negedge apb_clk);
        expect_reg(12'h000, 32'h4741_0001, 32'hFFFF_FFFF);
        apb_access(1'b0, 12'h004, 32'h0, value, slverr);
        if (!slverr)
            fail("CTRL read during core reset completed without PSLVERR");
        apb_access(1'b1, 12'h004, 32'h0000_0003, value, slverr);
        if (!slverr)
            fail("CTRL write during core reset completed without PSLVERR");
        wait_ns(1500.0);

        // Release, then an access in the first apb_clk cycle after it
        @(negedge apb_clk);
        core_rst_n = 1'b1;
        t_release = $realtime;
        no_start_before = t_release + 20000.0;
        apb_access(1'b0, 12'h004, 32'h0, value, slverr, 1'b1);
        if (!slverr && value[7:0] != 8'hFF)
            fail($sformatf("first CTRL read after core reset gave %08h", value));
        expect_reg(12'h004, 32'hFF, 32'hFF);
        read_client(0, 8'h14, value);
        if (value != 0)
            fail($sformatf("PTP_WR not cleared by core reset: %08h", value));
        expect_reg(12'h008, LF_SCALE_RESET, 32'hFFFF_FFFF);
        expect_reg(12'h00C, 32'd32768, 32'hFFFF);

        // Recovery. Delineation must start from HUNT after the reset, so no loss is counted.
        wait_ns(120000.0);
        for (int c = 0; c < 4; c++) begin
            require_frames(c, 60);
            if (clients[c].last_good_start() < t_release + 60000.0)
                fail($sformatf("client %0d: no good frame after the core reset", c));
            read_client(c, 8'h10, value);
            if (value != 0)
                fail($sformatf("client %0d: SB %08h after the core reset, expected 0", c, value));
        end
        check_delivered($realtime - 40000.0);
    endtask

    task automatic test_tx_reset();
        realtime t_assert;
        set_pattern("four");
        start_traffic(58000.0);
        #(5.1);
        t_assert = $realtime;
        for (int c = 0; c < 4; c++)
            mark_disturbance(c, t_assert, t_assert + 5000.0, t_assert + 40000.0);
        tx_rst_n = 1'b0;
        wait_ns(900.0);
        @(negedge apb_clk);
        tx_rst_n = 1'b1;
        apb_access(1'b0, 12'h11C, 32'h0, value, slverr, 1'b1);
        if (slverr)
            fail("first RD_ERR read after tx reset gave PSLVERR");
        wait_ns(45000.0);
        for (int c = 0; c < 4; c++) begin
            require_frames(c, 40);
            if (clients[c].last_good_start() < t_assert + 20000.0)
                fail($sformatf("client %0d: no good frame after the tx reset", c));
            check_no_errors(c);
        end
        check_delivered($realtime - 40000.0);
        hold_tx_reset_over_words();
    endtask

    task automatic wait_new_word(input int client, input logic [31:0] old, output logic [31:0] word);
        realtime t_limit;
        t_limit = $realtime + 45000.0;
        read_client(client, 8'h04, word);
        while (word == old && $realtime < t_limit) begin
            wait_ns(500.0);
            read_client(client, 8'h04, word);
        end
        if (word == old)
            fail($sformatf("client %0d: no new frequency word within 45 us", client));
    endtask

    // tx_rst_n stays low while the loop filter sends client 3 two words, and LF_GAIN changes
    // between them. We assert the reset at one of the client's frame starts, well before that
    // frame's JC bytes are decoded, so both words are computed with the fill at 0. Both wait
    // in the crossing until the release, and the second must win.
    task automatic hold_tx_reset_over_words();
        realtime     t_assert;
        realtime     t_release;
        logic [31:0] previous;
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] words[4];

        // Two words in reset
        wait_frame_start(3);
        t_assert = $realtime;
        tx_rst_n = 1'b0;
        read_client(3, 8'h04, previous);
        wait_new_word(3, previous, first);
        check_filter_word(3, first, 0, LF_SCALE_RESET, 16'd32768);
        apb_write(12'h00C, 32'd65535);
        wait_new_word(3, first, second);
        $display("client 3: words %08h and %08h sent in tx reset", first, second);
        check_filter_word(3, second, 0, LF_SCALE_RESET, 16'd65535);

        // Clients 0 to 2 got their words in the same round, just before client 3
        for (int c = 0; c < 3; c++) begin
            read_client(c, 8'h04, value);
            check_filter_word(c, value, 0, LF_SCALE_RESET, 16'd65535);
        end

        // Release, with FREQ read in the first apb_clk cycle after it
        for (int c = 0; c < 4; c++)
            mark_disturbance(c, t_assert, $realtime + 5000.0, $realtime + 40000.0);
        @(negedge apb_clk);
        tx_rst_n = 1'b1;
        t_release = $realtime;
        apb_access(1'b0, 12'h164, 32'h0, value, slverr, 1'b1);
        if (slverr || value != second)
            fail($sformatf("client 3: first FREQ read after tx reset gave %08h, PSLVERR %0d, second word %08h", value, slverr, second));

        // Phase steps against FREQ
        wait_ns(2000.0);
        for (int c = 0; c < 4; c++) begin
            read_client(c, 8'h04, words[c]);
            pi_word[c] = words[c];
        end
        measure_pi(512);
        for (int c = 0; c < 4; c++) begin
            read_client(c, 8'h04, value);
            if (value != words[c]) begin
                if (c == 3)
                    fail($sformatf("client 3: FREQ moved from %08h to %08h inside the window", words[c], value));
                continue;
            end
            if (words[c] == FREQ_DEFAULT)
                fail($sformatf("client %0d: FREQ still FREQ_DEFAULT", c));
            if (!pi_matches(c))
                report_pi(c, "FREQ after a long tx reset");
        end
        if (words[3] != second)
            fail($sformatf("client 3: FREQ %08h after tx reset, second word %08h", words[3], second));

        // Recovery
        apb_write(12'h00C, 32'd32768);
        wait_ns(35000.0);
        for (int c = 0; c < 4; c++) begin
            if (clients[c].last_good_start() < t_release + 15000.0)
                fail($sformatf("client %0d: no good frame after the long tx reset", c));
            check_no_errors(c);
        end
        check_delivered($realtime - 40000.0);
    endtask

    task automatic test_apb_reset();
        set_pattern("four");
        start_traffic(50000.0);
        apb_write(12'h004, 32'h0000_007F);
        apb_write(12'h00C, 32'd40000);

        // Registers and their errors
        expect_reg(12'h000, 32'h4741_0001, 32'hFFFF_FFFF);
        expect_reg(12'h00C, 32'd40000, 32'hFFFF);
        apb_access(1'b0, 12'h020, 32'h0, value, slverr);
        if (!slverr)
            fail("unmapped read without PSLVERR");
        apb_access(1'b1, 12'h000, 32'h1234_5678, value, slverr);
        if (!slverr)
            fail("write to ID without PSLVERR");
        expect_reg(12'h000, 32'h4741_0001, 32'hFFFF_FFFF);
        apb_access(1'b1, 12'h104, 32'h1, value, slverr);
        if (!slverr)
            fail("write to FREQ without PSLVERR");
        expect_reg(12'h010, 32'h0F, 32'hFF);
        read_client(2, 8'h04, value);
        if (value < 32'hF000_0000)
            fail($sformatf("client 2 frequency word %08h", value));

        // Reset with a transfer held up
        @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_paddr = 12'h000;
        apb_pwrite = 1'b0;
        #(4.0);
        apb_rst_n = 1'b0;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        repeat (10) begin
            @(negedge apb_clk);
            if (apb_pready !== 1'b0)
                fail("PREADY high while apb_rst_n is asserted");
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (3) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_access(1'b0, 12'h000, 32'h0, value, slverr, 1'b1);
        if (slverr || value != 32'h4741_0001)
            fail($sformatf("first ID read after apb reset gave %08h, PSLVERR %0d", value, slverr));
        expect_reg(12'h004, 32'h7F, 32'hFF);
        expect_reg(12'h00C, 32'd40000, 32'hFFFF);
        wait_ns(20000.0);
        for (int c = 0; c < 4; c++) begin
            require_frames(c, 15);
            check_no_errors(c);
        end
        check_delivered($realtime - 40000.0);
        fill_buffers();
    endtask

    // A slow frequency word for one frame raises the fill of every client by (1 - scale)
    // x 65 superblocks. At 0.83 of LF_SCALE that is 11, from about 15 to 26, and the
    // buffer holds 30, so nothing may be dropped. Another frame at 0.75 of it overflows
    // the buffer by more than ten superblocks. Each one lost is counted once, so the count
    // cannot exceed the 65 superblocks that a client sends in a frame.
    task automatic wait_frame_start(int client);
        int n = sof_count[client];
        while (sof_count[client] == n)
            @(negedge core_clk);
    endtask

    task automatic slow_frame(logic [31:0] scale);
        wait_frame_start(0);
        apb_write(12'h008, scale);
        wait_frame_start(0);
        apb_write(12'h008, LF_SCALE_RESET);
        wait_frame_start(0);
        wait_ns(5000.0);
    endtask

    task automatic fill_buffers();
        logic [31:0] drop_before[4];
        int          sent_before[4];
        realtime     t_over;
        int          dropped;
        for (int c = 0; c < 4; c++)
            read_client(c, 8'h0C, drop_before[c]);
        slow_frame(32'd349757998);
        for (int c = 0; c < 4; c++) begin
            read_client(c, 8'h0C, value);
            if (value != drop_before[c])
                fail($sformatf("client %0d: DROP %08h after a fill below 30 superblocks, was %08h", c, value, drop_before[c]));
        end

        t_over = $realtime;
        for (int c = 0; c < 4; c++) begin
            mark_disturbance(c, t_over, t_over + 110000.0, t_over + 130000.0);
            sent_before[c] = clients[c].gfp_frames;
        end
        slow_frame(32'd316046384);
        for (int c = 0; c < 4; c++) begin
            read_client(c, 8'h0C, value);
            dropped = value[31:16] - drop_before[c][31:16];
            $display("client %0d: %0d superblocks dropped over a full buffer, %0d sent", c, dropped, clients[c].gfp_frames - sent_before[c]);
            if (dropped == 0)
                fail($sformatf("client %0d: no superblock dropped over a full buffer", c));
            if (dropped > 65)
                fail($sformatf("client %0d: %0d superblocks counted as dropped in one frame", c, dropped));
        end
    endtask

    // Every client's frequency word against the formula at three fill levels that we know
    // exactly, which between them set and clear each bit of each fill. The GFP headers are
    // spoiled from the 14th frame on, and the superblock ahead of the first spoiled header is
    // dropped, so the buffers keep 11 superblocks and the read sides wait for 15. The streams carry only idles until the headers are
    // good again. LF_SCALE at 0 then stops the read sides, so the buffers fill to 30. Last,
    // tx_rst_n holds every fill at 0.
    task automatic test_fill_term();
        set_pattern("eight");
        for (int c = 0; c < 8; c++) begin
            clients[c].event_percent = 0;
            clients[c].bad_header_from = 13;
            clients[c].bad_header_count = 170;
            clients[c].push_idles(6000);
        end
        reset_all();
        traffic_on = 1'b1;

        // Fill 11
        wait_frames(3);
        wait_ns(8000.0);
        for (int c = 0; c < 8; c++) begin
            read_client(c, 8'h04, value);
            check_filter_word(c, value, 11, LF_SCALE_RESET, 16'd32768);
            read_client(c, 8'h10, value);
            if (value[31:16] != 1)
                fail($sformatf("client %0d: SB %08h, expected one delineation loss", c, value));
        end

        // Fill 30
        for (int c = 0; c < 8; c++)
            mark_disturbance(c, $realtime, 1.0e6, 1.0e6);
        apb_write(12'h008, 32'd0);
        wait_frames(5);
        wait_ns(8000.0);
        for (int c = 0; c < 8; c++) begin
            read_client(c, 8'h04, value);
            check_filter_word(c, value, 30, 32'd0, 16'd32768);
            read_client(c, 8'h0C, value);
            if (value[31:16] == 0)
                fail($sformatf("client %0d: DROP %08h, no superblock dropped with the read side stopped", c, value));
        end

        // Fill 0, with all sixteen bits of LF_GAIN set
        tx_rst_n = 1'b0;
        apb_write(12'h008, LF_SCALE_RESET);
        apb_write(12'h00C, 32'd65535);
        wait_frames(6);
        wait_ns(8000.0);
        for (int c = 0; c < 8; c++) begin
            read_client(c, 8'h04, value);
            check_filter_word(c, value, 0, LF_SCALE_RESET, 16'd65535);
        end
    endtask

    // CM register reads against the words that the bench's JC bytes give
    int cm_reads = 0;
    int cm_reads_ii = 0;
    int cm_reads_di = 0;
    int cm_misses = 0;

    // A read's word is in use from some frame start between the read's start and its
    // end: the word of frame f is in use from frame f + 1's start beat on, which reaches
    // the JC stage a few core_clk cycles after the bench makes it. Before frame 1 starts,
    // the word in use is the reset value, 0.
    task automatic check_cm_word(int client);
        client_state cs = clients[client];
        logic [31:0] word;
        int first;
        int last;
        bit found;
        first = cs.cm_words.size() - 3;
        read_client(client, 8'h00, word);
        last = cs.cm_words.size() - 2;
        found = (first < 0) && (word === 32'd0);
        if (first < 0)
            first = 0;
        for (int i = first; i <= last; i++)
            if (word === cs.cm_words[i])
                found = 1'b1;
        cm_reads++;
        if (!found) begin
            cm_misses++;
            if (cm_misses <= 5)
                fail($sformatf("client %0d: CM reads %08h, the JC of frames %0d to %0d gives %s", client, word,
                               first, last, cm_word_list(cs, first, last)));
        end else begin
            cm_reads_ii += word[30];
            cm_reads_di += word[31];
        end
    endtask

    function automatic string cm_word_list(client_state cs, int first, int last);
        string text = "";
        for (int i = first; i <= last; i++)
            text = {text, (text == "") ? "" : " ", $sformatf("%08h", cs.cm_words[i])};
        return (text == "") ? "only the reset value" : text;
    endfunction

    function automatic void report_cm_words();
        $display("CM register read %0d times, %0d with II and %0d with DI, %0d not as the JC gives",
                 cm_reads, cm_reads_ii, cm_reads_di, cm_misses);
    endfunction

    // Waits until the given time, reading the CM register of clients 0 to count - 1 on the way
    task automatic watch_cm_words(realtime end_time, int count);
        while (end_time - $realtime > 3000.0) begin
            for (int c = 0; c < count; c++)
                check_cm_word(c);
            wait_ns(1000.0);
        end
        if (end_time > $realtime)
            wait_ns(end_time - $realtime);
    endtask

    task automatic wait_frames(int count);
        for (int c = 0; c < 8; c++)
            while (sof_count[c] < count)
                @(negedge core_clk);
    endtask

    task automatic test_jc_errors();
        logic [31:0] cm_register;
        set_pattern("four");
        clients[2].ppm = -100.0;
        start_traffic(36000.0);

        // JC errors in the next two frames, and a Cm step as one client slows by 2% and back
        clients[0].inject_crc8 = 2;
        clients[1].inject_crc5 = 2;
        clients[3].ppm = -20000.0;
        watch_cm_words($realtime + 34000.0, 4);
        read_client(3, 8'h00, cm_register);
        if (clients[3].cm_history.size() < 3)
            fail("too few frames");
        else if (cm_register[13:0] != clients[3].cm_history[$] && cm_register[13:0] != clients[3].cm_history[$ - 1]
                 && cm_register[13:0] != clients[3].cm_history[$ - 2])
            fail($sformatf("client 3 CM register %0d, recent Cm %0d %0d", cm_register[13:0], clients[3].cm_history[$ - 1], clients[3].cm_history[$]));
        clients[3].ppm = 0.0;
        watch_cm_words($realtime + 56000.0, 4);
        report_cm_words();
        if (cm_reads_ii == 0 || cm_reads_di == 0)
            fail("no CM register read matched a JC with II and one with DI");
        for (int c = 0; c < 4; c++) begin
            read_client(c, 8'h08, value);
            $display("client %0d: JC_ERR CRC-8 %0d CRC-5 %0d, sent %0d and %0d", c, value[15:0], value[31:16], clients[c].crc8_sent, clients[c].crc5_sent);
            if (value[15:0] != clients[c].crc8_sent || value[31:16] != clients[c].crc5_sent)
                fail($sformatf("client %0d: JC_ERR %08h", c, value));
            require_frames(c, 50);
        end
        check_delivered($realtime - 40000.0);
    endtask

    task automatic test_burst();
        realtime t_burst;
        set_pattern("pairs");
        start_traffic(50000.0);
        for (int c = 0; c < 4; c++)
            check_no_errors(c);

        // Beyond the rule: one tributary for 80 cycles running
        t_burst = $realtime;
        mark_disturbance(0, t_burst, t_burst + 12000.0, t_burst + 40000.0);
        for (int i = 0; i < 80; i++)
            override_tribs.push_back(0);
        wait_ns(8000.0);
        read_client(0, 8'h0C, value);
        if (value[15:0] == 0)
            fail("no words dropped after the burst");
        for (int c = 1; c < 4; c++)
            check_no_errors(c);
        wait_ns(45000.0);
        for (int c = 0; c < 4; c++) begin
            require_frames(c, 40);
            if (clients[c].last_good_start() < t_burst + 35000.0)
                fail($sformatf("client %0d: no good frame after the burst", c));
        end
        check_delivered($realtime - 40000.0);
        pause_input(3);
    endtask

    // A tributary stops right after a superblock that ends an event message, once the
    // next core header and a few bytes are through, for longer than the buffer holds
    // (30 superblocks, 15.36 us). A good superblock is published without waiting for more
    // input, so the read side must send all of it, and the message corrected, before the
    // pause ends, and then run dry once. The read side starts again at 15 superblocks
    // after the input resumes.
    localparam real PAUSE_NS = 20000.0;

    task automatic pause_input(int client);
        realtime     t_limit;
        realtime     t_resume;
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        int          missing;
        read_client(client, 8'h1C, errors_before);
        clients[client].event_percent = 60;
        pause_client = client;
        pause_armed = 1'b1;
        t_limit = $realtime + 100000.0;
        while (!paused && $realtime < t_limit)
            wait_ns(200.0);
        if (!paused) begin
            fail($sformatf("client %0d: no superblock ended an event message outside a frame within 100 us", client));
            pause_armed = 1'b0;
            pause_client = -1;
            return;
        end
        $display("client %0d: input paused at %0t for %0.1f us after the superblock that ends frame %0d (%s)",
                 client, pause_start, PAUSE_NS / 1000.0, pause_key & 16'hFFFF, sent_frames[pause_key].kind);
        wait_ns(pause_start + PAUSE_NS - $realtime);

        // Everything written before the pause is out
        if (!sent_frames[pause_key].received)
            fail($sformatf("client %0d: frame %0d, which ends in the last superblock before the pause, did not come out whole within %0.1f us",
                           client, pause_key & 16'hFFFF, PAUSE_NS / 1000.0));
        missing = 0;
        foreach (sent_frames[key])
            if ((key >> 16) == client && superblock_time.exists(key) && superblock_time[key] < pause_start
                && !sent_frames[key].received && !is_exposed(client, key))
                missing++;
        if (missing > 0)
            fail($sformatf("client %0d: %0d frames written before the pause did not come out within it", client, missing));
        read_client(client, 8'h1C, errors_after);
        if (errors_after[31:16] != errors_before[31:16] + 16'd1)
            fail($sformatf("client %0d: underflows went from %0d to %0d over the pause, expected one", client, errors_before[31:16], errors_after[31:16]));

        // Resume
        t_resume = $realtime;
        mark_disturbance(client, t_resume, t_resume + 20000.0, t_resume + 20000.0);
        paused = 1'b0;
        pause_key = -1;
        pause_client = -1;
        wait_ns(15000.0);
        if (clients[client].last_good_start() < t_resume)
            fail($sformatf("client %0d: no good frame within 15 us after its input resumed", client));
    endtask

    task automatic test_ptp_slots();
        logic [31:0] wr;
        set_pattern("four");
        for (int c = 0; c < 4; c++)
            clients[c].event_percent = 30;
        start_traffic(52000.0);
        allow_uncorrected[0] = 1'b1;
        clients[0].event_burst = 14;
        wait_ns(30000.0);
        for (int c = 0; c < 4; c++)
            clients[c].event_percent = 0;
        wait_ns(25000.0);
        read_client(0, 8'h14, wr);
        if (wr[31:16] == 0)
            fail("slots never full");
        if (clients[0].events_uncorrected == 0)
            fail("no message passed uncorrected");
        if (clients[0].corrected_after_burst == 0)
            fail("no corrected message after the full slots");
        for (int c = 0; c < 4; c++)
            check_ptp_counters(c, 1'b1);
        if (wr[31:16] != clients[0].events_uncorrected)
            fail($sformatf("not tagged %0d, pins saw %0d uncorrected", wr[31:16], clients[0].events_uncorrected));
        check_delivered($realtime - 40000.0);
    endtask

    // Every client also sends event messages with a /V/ in their DA, which neither the tagger
    // nor the read side may take for event messages. A slot taken by one of them shows in the
    // exact counters.
    task automatic test_ptp_mix();
        // Client 3 runs at 85% of the port, so that idle cycles land at every place in the
        // field, yet never two within six cycles, which the correction window does not cover
        set_pattern("four");
        clients[0].ppm = -20000.0;
        clients[1].ppm = 100.0;
        clients[2].ppm = -50000.0;
        clients[3].ppm = -150000.0;
        for (int c = 0; c < 4; c++) begin
            clients[c].event_percent = 60;
            clients[c].tag_max = 2;
            clients[c].short_percent = 50;
            clients[c].bad_fcs_percent = 10;
            clients[c].special_percent = 20;
            clients[c].error_percent = 6;
        end
        start_traffic(300000.0);
        for (int c = 0; c < 4; c++) begin
            clients[c].event_percent = 0;
            clients[c].error_percent = 0;
        end
        wait_ns(25000.0);
        for (int c = 0; c < 4; c++) begin
            client_state cs = clients[c];
            $display("client %0d: start positions %b, field lanes %b, %0d fields with an idle cycle, %0d bad FCS, %0d fragments",
                     c, cs.start_positions, cs.field_lanes, cs.idle_in_field, cs.bad_fcs_sent, cs.fragments_sent);
            if (cs.start_positions != 8'h55)
                fail($sformatf("client %0d: corrected messages did not start at every even block position", c));
            if (cs.field_lanes != 2'b11)
                fail($sformatf("client %0d: correction fields did not start in both lanes", c));
            $display("client %0d: %0d of %0d messages with a /V/ in their DA passed unchanged, /S/ places %b",
                     c, cs.errored_passed, cs.errored_sent, cs.errored_starts);
            if (cs.errored_passed < 5 || cs.errored_starts != 8'h51)
                fail($sformatf("client %0d: messages with a /V/ passed at /S/ places %b only (%0d)", c, cs.errored_starts, cs.errored_passed));
            check_ptp_counters(c, 1'b1);
            check_counters_exact(c, 0);
            require_frames(c, 60);
        end
        $display("idle cycles before field bytes %b (lane 1 starts) %b (lane 0 starts)", gap_positions[15:8], gap_positions[7:0]);
        if (gap_positions != 16'hAA54)
            fail("idle cycles did not fall at every place inside a correction field");

        // Words far from the port rate exercise every bit of the frequency word
        check_phase_words(4);
        check_delivered($realtime - 40000.0);
    endtask

    // Clients 4 to 7 with UDP/IPv4 event messages, most of them behind a short preamble. Such a
    // message has the last byte of its UDP header in lane 0, and ptp_mix gives that case only
    // to clients 0 to 3.
    //
    // Messages with IHL 15 and two tags are also cut to 98 to 118 bytes. Those under 110
    // bytes can't hold the correction field before the FCS, so they must pass unchanged and
    // take no slot, which the exact counters show. Close pairs put two decisions in one
    // superblock, and the second message must still be corrected.
    task automatic test_ptp_short();
        set_pattern("upper");
        for (int c = 4; c < 8; c++) begin
            clients[c].event_percent = 60;
            clients[c].udp_only = 1'b1;
            clients[c].short_percent = 75;
            clients[c].bad_fcs_percent = 10;
            clients[c].cut_percent = 12;
            clients[c].close_pairs = 2;
        end
        start_traffic(110000.0);
        for (int c = 4; c < 8; c++) begin
            clients[c].event_percent = 0;
            clients[c].cut_percent = 0;
            clients[c].close_pairs = 0;
        end
        wait_ns(25000.0);
        for (int c = 4; c < 8; c++) begin
            client_state cs = clients[c];
            $display("client %0d: %0d UDP/IPv4 messages with a short preamble corrected", c, cs.short_udp_corrected);
            if (cs.short_udp_corrected < 2)
                fail($sformatf("client %0d: only %0d UDP/IPv4 messages with a short preamble corrected", c, cs.short_udp_corrected));
            $display("client %0d: %0d cut messages sent, %0d too short passed unchanged; %0d close pairs sent, %0d second messages corrected",
                     c, cs.cut_sent, cs.cut_passed, cs.close_pairs_sent, cs.close_seconds_corrected);
            if (cs.cut_passed < 3)
                fail($sformatf("client %0d: only %0d messages too short for the correction field passed", c, cs.cut_passed));
            if (cs.close_seconds_corrected < 2)
                fail($sformatf("client %0d: only %0d second messages of a close pair corrected", c, cs.close_seconds_corrected));
            check_ptp_counters(c, 1'b1);
            check_counters_exact(c, 0);
            require_frames(c, 20);
        end
        check_delivered($realtime - 40000.0);
    endtask

    task automatic test_ptp_model();
        string cases[2] = '{"tests/cases/ptp_positions", "tests/cases/ptp_tags"};
        foreach (cases[n]) begin
            for (int c = 0; c < 8; c++)
                clients[c] = new(c);
            model_next = '{0, 0, 0, 0, 0, 0, 0, 0};
            residence_err_min = 1.0e9;
            residence_err_max = -1.0e9;
            residence_err_sum = 0.0;
            corrected_total = 0;
            if (!load_model_case(cases[n]))
                return;
            model_mode = 1'b1;
            checking = 1'b0;
            reset_all();
            traffic_on = 1'b1;
            while (model_beats_left())
                wait_core(64);
            wait_ns(40000.0);
            traffic_on = 1'b0;
            foreach (sent_frames[key]) begin
                if (!sent_frames[key].received) begin
                    fail($sformatf("%s: client %0d frame %0d never came out", cases[n], key >> 16, key & 16'hFFFF));
                    break;
                end
            end
            report_clients();
        end
    endtask

    // Main sequence
    realtime watchdog_ns;

    initial begin
        real period;
        build_decode_table();
        if (!codec_self_test())
            fail("8B/10B tables");
        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("period_ns=%f", period))
            core_period = period;
        for (int c = 0; c < 8; c++)
            clients[c] = new(c);
        if (test_name == "slow_clients" || test_name == "ptp_mix")
            tx_period = 15.9968;
        watchdog_ns = (test_name == "ptp_model") ? 800000.0 : 600000.0;
        clients_seed();
        client_state::core_period_ns = core_period;
        clocks_on = 1'b1;

        case (test_name)
            "workload":     test_workload(1'b1);
            "slow_clients": test_workload(1'b0);
            "core_reset":   test_core_reset();
            "tx_reset":     test_tx_reset();
            "fill_term":    test_fill_term();
            "apb_reset":    test_apb_reset();
            "jc_errors":    test_jc_errors();
            "burst":        test_burst();
            "ptp_slots":    test_ptp_slots();
            "ptp_mix":      test_ptp_mix();
            "ptp_short":    test_ptp_short();
            "ptp_model":    test_ptp_model();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        if (!model_mode)
            report_clients();
        $display("%0d ODU beats, %0.1f us simulated", beats_sent, $realtime / 1000.0);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    function automatic void clients_seed();
        for (int c = 0; c < 8; c++)
            clients[c].random_state = 32'h1234_5678 + 32'h9E37_79B9 * (c + 1);
    endfunction

    initial begin
        #1;
        wait (clocks_on);
        #(watchdog_ns);
        $display("BENCH FAIL watchdog at %0t", $time);
        $finish;
    end

endmodule
