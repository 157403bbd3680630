// Traffic, codecs and per-client state for the Galium-GMP testbench
package galium_gmp_tb_pkg;

    localparam int PAYLOAD_BYTES = 15232;
    localparam int FRAME_BEATS = 956;
    localparam logic [31:0] CORE_XOR = 32'hB6AB_31E0;
    localparam byte unsigned K_COMMA = 8'hBC;
    localparam byte unsigned K_S = 8'hFB;
    localparam byte unsigned K_T = 8'hFD;
    localparam byte unsigned K_R = 8'hF7;
    localparam byte unsigned K_V = 8'hFE;

    // CRCs
    function automatic logic [7:0] crc8_jc(logic [15:0] bits);
        logic [7:0] crc = 8'h00;
        for (int i = 15; i >= 0; i--) begin
            logic feedback = crc[7] ^ bits[i];
            crc = {crc[6:0], 1'b0};
            if (feedback)
                crc ^= 8'h0D;
        end
        return crc;
    endfunction

    function automatic logic [4:0] crc5_jc(logic [9:0] bits);
        logic [4:0] crc = 5'h00;
        for (int i = 9; i >= 0; i--) begin
            logic feedback = crc[4] ^ bits[i];
            crc = {crc[3:0], 1'b0};
            if (feedback)
                crc ^= 5'h15;
        end
        return crc;
    endfunction

    function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] value);
        for (int i = 7; i >= 0; i--) begin
            logic feedback = crc[15] ^ value[i];
            crc = {crc[14:0], 1'b0};
            if (feedback)
                crc ^= 16'h1021;
        end
        return crc;
    endfunction

    // Superblock CRC-16 of G.7041, x^16 + x^15 + x^12 + x^10 + x^4 + x^3 + x^2 + x + 1
    function automatic logic [15:0] superblock_crc_byte(logic [15:0] crc, logic [7:0] value);
        for (int i = 7; i >= 0; i--) begin
            logic feedback = crc[15] ^ value[i];
            crc = {crc[14:0], 1'b0};
            if (feedback)
                crc ^= 16'h941F;
        end
        return crc;
    endfunction

    function automatic logic [31:0] crc32_bytes(const ref byte unsigned data[$], input int count);
        logic [31:0] crc = 32'hFFFF_FFFF;
        for (int n = 0; n < count; n++) begin
            crc ^= {24'h0, data[n]};
            for (int i = 0; i < 8; i++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
        return ~crc;
    endfunction

    // 8B/10B
    //
    // Six-bit codes are written abcdei and four-bit codes fghj, left to right, for a negative
    // running disparity entering the sub-block. Symbol bit 0 is a.
    localparam logic [5:0] SIX_NEG [32] = '{
        6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
        6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
        6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
        6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    localparam logic [3:0] FOUR_DATA_NEG [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    localparam logic [3:0] FOUR_K_NEG [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};

    function automatic int ones(logic [5:0] bits);
        int n = 0;
        for (int i = 0; i < 6; i++)
            n += bits[i];
        return n;
    endfunction

    function automatic logic [9:0] encode_8b10b(logic [7:0] value, bit k, bit rd_in, output bit rd_out);
        logic [4:0] x = value[4:0];
        logic [2:0] y = value[7:5];
        logic [5:0] six;
        logic [3:0] four;
        bit rd = rd_in;
        bit alternate;
        six = (k && x == 28) ? 6'b001111 : SIX_NEG[x];
        if (rd && !(ones(six) == 3 && !(x == 7 && !k)))
            six = ~six;
        if (ones(six) != 3)
            rd = ~rd;
        if (k) begin
            four = FOUR_K_NEG[y];
            if (rd)
                four = ~four;
        end else begin
            alternate = (y == 7) && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14)));
            four = alternate ? 4'b0111 : FOUR_DATA_NEG[y];
            if (rd && (ones({2'b00, four}) != 2 || y == 3))
                four = ~four;
        end
        if (ones({2'b00, four}) != 2)
            rd = ~rd;
        rd_out = rd;
        return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
    endfunction

    // {valid at RD+, valid at RD-, disparity flips, K, value}
    logic [11:0] decode_table [1024];

    function automatic bit is_control(logic [7:0] value);
        return value[4:0] == 28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
    endfunction

    function automatic void build_decode_table();
        bit rd_out;
        logic [9:0] symbol;
        for (int i = 0; i < 1024; i++)
            decode_table[i] = '0;
        for (int kk = 0; kk < 2; kk++) begin
            for (int v = 0; v < 256; v++) begin
                if (kk == 1 && !is_control(v[7:0]))
                    continue;
                for (int rd = 0; rd < 2; rd++) begin
                    symbol = encode_8b10b(v[7:0], kk[0], rd[0], rd_out);
                    decode_table[symbol][10 + rd] = 1'b1;
                    decode_table[symbol][9] = (rd_out != rd[0]);
                    decode_table[symbol][8] = kk[0];
                    decode_table[symbol][7:0] = v[7:0];
                end
            end
        end
    endfunction

    function automatic bit codec_self_test();
        bit rd_out;
        bit ok = 1'b1;
        ok &= encode_8b10b(8'hBC, 1'b1, 1'b0, rd_out) == 10'h17C && rd_out == 1'b1;
        ok &= encode_8b10b(8'hBC, 1'b1, 1'b1, rd_out) == 10'h283 && rd_out == 1'b0;
        ok &= encode_8b10b(8'h50, 1'b0, 1'b1, rd_out) == 10'h289 && rd_out == 1'b0;
        ok &= encode_8b10b(8'hB5, 1'b0, 1'b0, rd_out) == 10'h155 && rd_out == 1'b0;
        ok &= encode_8b10b(8'hFB, 1'b1, 1'b0, rd_out) == 10'h05B;
        return ok;
    endfunction

    // 64B/65B control codes
    function automatic logic [3:0] control_code(logic [7:0] value);
        case (value)
            8'hF7: return 4'd8;
            8'hFB: return 4'd9;
            8'hFD: return 4'd10;
            8'hFE: return 4'd11;
            default: return {1'b0, value[7:5]};
        endcase
    endfunction

    function automatic logic [7:0] control_value(logic [3:0] code);
        case (code)
            4'd8: return 8'hF7;
            4'd9: return 8'hFB;
            4'd10: return 8'hFD;
            4'd11, 4'd12, 4'd13, 4'd14, 4'd15: return 8'hFE;
            default: return {code[2:0], 5'd28};
        endcase
    endfunction

    function automatic void decode_block(bit flag, byte unsigned octets[8], output bit [8:0] block[8]);
        bit control[8];
        int index = 0;
        logic [7:0] octet;
        for (int i = 0; i < 8; i++) begin
            control[i] = 1'b0;
            block[i] = {1'b0, octets[i]};
        end
        if (!flag)
            return;
        do begin
            octet = octets[index];
            index++;
            block[octet[6:4]] = {1'b1, control_value(octet[3:0])};
            control[octet[6:4]] = 1'b1;
        end while (octet[7] && index < 8);
        for (int p = 0; p < 8; p++) begin
            if (!control[p]) begin
                block[p] = {1'b0, (index < 8) ? octets[index] : 8'h00};
                index++;
            end
        end
    endfunction

    function automatic int frame_key_of(int client, const ref byte unsigned data[$]);
        if (data.size() < 14 || data[6] != 8'h02 || data[7] != 8'h47 || data[8] != 8'h4D || data[9] != client)
            return -1;
        return client * 65536 + {data[10], data[11]};
    endfunction

    // One Ethernet frame as sent
    class frame_record;
        byte unsigned data[$];
        int  seq;
        bit  is_event;
        bit  is_udp;
        bit  fcs_bad;
        bit  short_preamble;
        bit  any_preamble;
        bit  after_burst;
        bit  received;
        bit  may_vanish;
        bit  cut_short;
        bit  close_second;
        int  correction_offset;
        int  checksum_offset;
        int  error_at = -1;
        string kind = "";
        int  tags;

        function bit same_bytes(const ref byte unsigned other[$]);
            if (other.size() != data.size())
                return 1'b0;
            foreach (data[i])
                if (data[i] != other[i])
                    return 1'b0;
            return 1'b1;
        endfunction

        // As seen on the line, where a /V/ stands in for the byte at error_at
        function bit same_line_bytes(const ref byte unsigned other[$], input int error_seen);
            if (error_seen != error_at || other.size() != data.size())
                return 1'b0;
            foreach (data[i])
                if (i != error_at && data[i] != other[i])
                    return 1'b0;
            return 1'b1;
        endfunction

        function bit in_ptp_field(int i);
            if (!is_event)
                return 1'b0;
            if (i >= correction_offset && i < correction_offset + 8)
                return 1'b1;
            if (is_udp && (i == checksum_offset || i == checksum_offset + 1))
                return 1'b1;
            return 1'b0;
        endfunction

        function bit same_except_ptp(const ref byte unsigned other[$]);
            if (other.size() != data.size())
                return 1'b0;
            for (int i = 0; i < data.size() - 4; i++)
                if (!in_ptp_field(i) && data[i] != other[i])
                    return 1'b0;
            return 1'b1;
        endfunction

        // Compares what came out with what was sent; returns the correction added
        function bit compare_with(const ref byte unsigned other[$], input int preamble, input int preamble_seen,
                                  output longint added, output string why);
            logic [63:0] sent_field;
            logic [63:0] got_field;
            logic [31:0] fcs_sent;
            logic [31:0] fcs_got;
            logic [31:0] fcs_want;
            int n = data.size();
            added = 0;
            why = "";
            if (other.size() != n) begin
                why = $sformatf("length %0d, sent %0d", other.size(), n);
                return 1'b0;
            end
            if (!any_preamble && preamble_seen != preamble) begin
                why = $sformatf("%0d preamble octets, sent %0d", preamble_seen, preamble);
                return 1'b0;
            end
            for (int i = 0; i < n - 4; i++) begin
                if (!in_ptp_field(i) && data[i] != other[i]) begin
                    why = $sformatf("byte %0d is %02h, sent %02h", i, other[i], data[i]);
                    return 1'b0;
                end
            end
            fcs_sent = {data[n - 1], data[n - 2], data[n - 3], data[n - 4]};
            fcs_got = {other[n - 1], other[n - 2], other[n - 3], other[n - 4]};
            fcs_want = fcs_sent ^ crc32_bytes(data, n - 4) ^ crc32_bytes(other, n - 4);
            if (fcs_got != fcs_want) begin
                why = $sformatf("FCS %08h, expected %08h (sent %08h, %s)", fcs_got, fcs_want, fcs_sent, fcs_bad ? "bad" : "good");
                return 1'b0;
            end
            if (!is_event)
                return 1'b1;
            for (int i = 0; i < 8; i++) begin
                sent_field = {sent_field[55:0], data[correction_offset + i]};
                got_field = {got_field[55:0], other[correction_offset + i]};
            end
            added = longint'(got_field - sent_field);
            // A corrected message has its UDP checksum zeroed, an uncorrected one keeps it
            if (is_udp && added != 0 && (other[checksum_offset] != 0 || other[checksum_offset + 1] != 0)) begin
                why = $sformatf("UDP checksum %02h%02h not zeroed", other[checksum_offset], other[checksum_offset + 1]);
                return 1'b0;
            end
            if (is_udp && added == 0 && (other[checksum_offset] != data[checksum_offset] || other[checksum_offset + 1] != data[checksum_offset + 1])) begin
                why = $sformatf("UDP checksum %02h%02h of an uncorrected message, sent %02h%02h",
                                other[checksum_offset], other[checksum_offset + 1], data[checksum_offset], data[checksum_offset + 1]);
                return 1'b0;
            end
            return 1'b1;
        endfunction
    endclass

    // Generator, bench-side demapper and pin checker state of one client
    class client_state;
        int client;
        int unsigned random_state;

        // Traffic knobs
        real ppm = 100.0;
        int  event_percent = 30;
        int  special_percent = 10;
        int  tag_max = 2;
        int  short_percent = 0;
        bit  udp_only = 1'b0;
        int  bad_fcs_percent = 0;
        int  event_burst = 0;
        bit  burst_done = 1'b0;
        int  lookalike_percent = 0;
        bit  short_gap = 1'b0;
        int  cut_percent = 0;
        int  close_pairs = 0;
        bit  close_pair_due = 1'b0;
        int  error_percent = 0;

        // Character and stream generation
        bit [8:0]     chars[$];
        longint       char_count = 0;
        int           seq = 0;
        byte unsigned stream[$];
        bit [42:0]    scrambler = '0;
        frame_record  new_frames[$];
        longint       event_marks[$];
        int           bad_fcs_sent = 0;
        int           fragments_sent = 0;
        int           cut_sent = 0;
        int           close_pairs_sent = 0;
        int           errored_sent = 0;
        int           gfp_frames = 0;
        int           bad_header_from = -1;
        int           bad_header_count = 0;
        bit           force_sync = 1'b0;

        // GMP mapping
        int  row = 1;
        int  beat = 0;
        int  j = 0;
        int  cm_cur = 0;
        int  cm_next = 0;
        int  cm_history[$];
        int  cnd_history[$];
        real bits_acc = 0.0;
        int  frame_period = 7648;
        logic [7:0] jc[6];
        int  inject_crc8 = 0;
        int  inject_crc5 = 0;
        int  crc8_sent = 0;
        int  crc5_sent = 0;
        logic [31:0] cm_words[$];

        // Bench-side demapper
        int  mon_row = 0;
        int  mon_j = 0;
        int  mon_cm = 0;
        int  mon_cm_next = 0;
        logic [7:0] mon_jc[6];
        int  gfp_state = 0;
        int  gfp_index = 0;
        logic [31:0] gfp_header = '0;
        bit [42:0] descrambler = '0;
        byte unsigned gfp_frame[75];
        bit  mon_synced = 1'b0;
        bit  mon_in_frame = 1'b0;
        bit  mon_sfd = 1'b0;
        byte unsigned mon_bytes[$];
        int  mon_error_at = -1;
        int  mon_ended = -1;
        realtime mon_start;
        int  mon_position;
        int  model_keys[$];

        // Pin checker
        bit  rd_known = 1'b0;
        bit  rd = 1'b0;
        bit  out_idle_next = 1'b0;
        int  out_config_left = 0;
        bit  out_idle_rd = 1'b0;
        bit  out_idle_rd_known = 1'b0;
        bit  out_in_frame = 1'b0;
        bit  out_started = 1'b0;
        bit  out_sfd = 1'b0;
        bit  out_gap = 1'b0;
        int  out_preamble = 0;
        int  out_lane_of_sfd = 0;
        int  out_error_at = -1;
        realtime out_start;
        byte unsigned out_bytes[$];
        bit  out_gap_before[$];
        int  out_last_seq = -1;
        int  out_model_next = 0;
        string last_mismatch;
        realtime last_good_time = 0.0;
        int  frames_good = 0;
        int  frames_lost = 0;
        int  frames_damaged = 0;
        int  events_corrected = 0;
        int  events_uncorrected = 0;
        int  corrected_after_burst = 0;
        int  short_udp_corrected = 0;
        int  cut_passed = 0;
        int  close_seconds_corrected = 0;
        int  errored_passed = 0;
        bit [7:0] errored_starts = '0;
        int  idles_checked = 0;
        int  idle_in_field = 0;
        bit [7:0] start_positions = '0;
        bit [1:0] field_lanes = '0;

        function new(int number);
            client = number;
        endfunction

        function int unsigned random();
            random_state ^= random_state << 13;
            random_state ^= random_state >> 17;
            random_state ^= random_state << 5;
            return random_state;
        endfunction

        function int pick(int range);
            return int'(random() % range);
        endfunction

        // Stream bits per core cycle, from 1.25 Gbaud less the 8B/10B overhead and 75 bytes per 64 characters
        function real bits_per_cycle();
            return 0.125 * (1.0 + ppm * 1.0e-6) * 9.375 * core_period_ns;
        endfunction

        static real core_period_ns = 8.695;

        // Characters
        function void push_char(bit k, logic [7:0] value);
            chars.push_back({k, value});
            char_count++;
        endfunction

        function void push_idles(int pairs);
            for (int i = 0; i < pairs; i++) begin
                push_char(1'b1, K_COMMA);
                push_char(1'b0, pick(2) ? 8'hC5 : 8'h50);
            end
        endfunction

        function void push_frame(frame_record record);
            push_char(1'b1, K_S);
            repeat (record.short_preamble ? 5 : 6)
                push_char(1'b0, 8'h55);
            push_char(1'b0, 8'hD5);
            foreach (record.data[i]) begin
                if (i == record.error_at)
                    push_char(1'b1, K_V);
                else
                    push_char(1'b0, record.data[i]);
            end
            push_char(1'b1, K_T);
            push_char(1'b1, K_R);
            if (char_count % 2 == 1)
                push_char(1'b1, K_R);
            new_frames.push_back(record);
        endfunction

        // Frame contents
        function void push16(frame_record record, int value);
            record.data.push_back(value[15:8]);
            record.data.push_back(value[7:0]);
        endfunction

        function void push_header(frame_record record, bit multicast, int tags = -1);
            if (multicast) begin
                record.data = '{8'h01, 8'h1B, 8'h19, 8'h00, 8'h00, 8'h00};
            end else begin
                record.data = '{8'h00, 8'h0A, 8'h35, 8'h00, 8'h01, 8'h02};
            end
            record.data.push_back(8'h02);
            record.data.push_back(8'h47);
            record.data.push_back(8'h4D);
            record.data.push_back(client[7:0]);
            push16(record, seq);
            record.tags = (tags < 0) ? pick(tag_max + 1) : tags;

            // Some tag control fields look like a TPID, which only the place of a field tells apart
            repeat (record.tags) begin
                push16(record, pick(2) ? 16'h8100 : 16'h88A8);
                push16(record, (pick(4) == 0) ? (pick(2) ? 16'h8100 : 16'h88A8) : pick(4096));
            end
        endfunction

        function logic [63:0] correction_value();
            case (pick(6))
                0: return 64'h0;
                1: return 64'hFFFF_FFFF_FFFF_8000;
                2: return 64'h0000_00FF_FFFF_FFFF;
                3: return 64'hFFFF_FFFF_F000_0000;
                4: return {random(), random()};
                default: return {32'h0, random() & 32'h3FFF_FFFF};
            endcase
        endfunction

        function void push_ptp(frame_record record, int message_type, bit event_message);
            int length = (message_type == 2 || message_type == 3) ? 54 : 44;
            logic [63:0] correction = correction_value();
            record.data.push_back({pick(16) == 0 ? 4'h1 : 4'h0, message_type[3:0]});
            record.data.push_back(8'h02);
            push16(record, length);
            record.data.push_back(8'h00);
            record.data.push_back(8'h00);
            push16(record, pick(65536));
            if (event_message)
                record.correction_offset = record.data.size();
            for (int i = 7; i >= 0; i--)
                record.data.push_back(correction[8*i +: 8]);
            repeat (length - 16)
                record.data.push_back(pick(256));
        endfunction

        function void push_ipv4(frame_record record, int payload, int ihl, int fragment, int protocol);
            int start = record.data.size();
            logic [31:0] sum = 0;
            push16(record, 16'h0800);
            start = record.data.size();
            record.data.push_back({4'h4, ihl[3:0]});
            record.data.push_back(8'h00);
            push16(record, 4 * ihl + payload);
            push16(record, pick(65536));
            push16(record, fragment);
            record.data.push_back(8'd64);
            record.data.push_back(protocol[7:0]);
            push16(record, 0);
            record.data.push_back(8'd10);
            record.data.push_back(8'd0);
            record.data.push_back(8'd0);
            record.data.push_back(client[7:0]);
            record.data.push_back(8'd224);
            record.data.push_back(8'd0);
            record.data.push_back(8'd1);
            record.data.push_back(8'd129);
            for (int i = 5; i < ihl; i++) begin
                record.data.push_back(8'h01);
                record.data.push_back(8'h01);
                record.data.push_back(8'h01);
                record.data.push_back(8'h00);
            end
            for (int i = 0; i < 4 * ihl; i += 2)
                sum += {record.data[start + i], record.data[start + i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            record.data[start + 10] = ~sum[15:8];
            record.data[start + 11] = ~sum[7:0];
        endfunction

        function void push_udp(frame_record record, int port, int payload);
            push16(record, 16'h0400 + pick(1024));
            push16(record, port);
            push16(record, 8 + payload);
            record.checksum_offset = record.data.size();
            push16(record, 16'h0001 + pick(65535));
        endfunction

        function void finish_record(frame_record record, bit bad_fcs);
            logic [31:0] fcs;
            while (record.data.size() < 60)
                record.data.push_back(8'h00);
            fcs = crc32_bytes(record.data, record.data.size());
            if (bad_fcs) begin
                fcs ^= 32'h0000_0100 << pick(20);
                bad_fcs_sent++;
            end
            record.fcs_bad = bad_fcs;
            for (int i = 0; i < 4; i++)
                record.data.push_back(fcs[8*i +: 8]);
        endfunction

        // UDP/IPv4 message to port 319 with IHL 15 and two tags, so PTP byte 0 is at byte 90
        // and the correction field at 98 to 105, cut to length bytes with its FCS. Below
        // 110 bytes the field runs into the FCS, so the frame is no event message.
        function void push_cut_message(frame_record record, int length);
            int message_type = pick(4);
            push_header(record, 1'b0, 2);
            push_ipv4(record, length - 86, 15, pick(2) ? 16'h4000 : 16'h0000, 17);
            push_udp(record, 319, length - 94);
            record.is_event = (length >= 110);
            record.is_udp = record.is_event;
            record.cut_short = !record.is_event;
            push_ptp(record, message_type, record.is_event);
            while (record.data.size() > length - 4)
                void'(record.data.pop_back());
            record.kind = $sformatf("PTP type %0d over UDP, IHL 15, cut to %0d bytes", message_type, length);
            cut_sent++;
        endfunction

        // A cut message of 110 bytes, whose PTP byte 19 is its last FCS byte, then two idles
        // and a Sync over Ethernet. Byte 19 of both lands in one superblock, so the tagger
        // must hold two decisions for its publish.
        function void push_close_pair();
            frame_record first = new;
            frame_record second = new;
            int place;

            // Byte 109 of the first frame is 117 characters after its /S/, at an odd place
            place = 1 + 2 * pick(7);
            push_idles(5);
            while ((char_count + 117) % 64 != place)
                push_idles(1);
            first.seq = seq;
            first.after_burst = burst_done;
            event_marks.push_back(char_count);
            push_cut_message(first, 110);
            finish_record(first, pick(100) < bad_fcs_percent);
            push_frame(first);
            seq++;

            push_idles(2);
            second.seq = seq;
            second.after_burst = burst_done;
            second.kind = "Sync over Ethernet two idles behind a cut message of 110 bytes";
            second.is_event = 1'b1;
            second.close_second = 1'b1;
            event_marks.push_back(char_count);
            push_header(second, 1'b1, 0);
            push16(second, 16'h88F7);
            push_ptp(second, 0, 1'b1);
            finish_record(second, 1'b0);
            push_frame(second);
            seq++;
            close_pairs_sent++;
        endfunction

        // An event message with a /V/ in its DA, as a code-group error on the client's line
        // leaves it. The frame has a control character where the DA must have a byte, so it
        // follows none of the recognition rules. It must pass unchanged, take no slot and be
        // counted in no PTP register. The /S/ is put at place 0, 4 or 6 of its block, where
        // the /V/'s block holds neither the SFD nor the EtherType, so a tagger that read on
        // past the /V/ would find a good event message.
        function void push_errored_message(frame_record record);
            int start_place[3] = '{0, 4, 6};
            int first_byte[3] = '{0, 4, 2};
            int choice = pick(3);
            int message_type = pick(4);
            int ptp_length = (message_type >= 2) ? 54 : 44;
            while (char_count % 8 != start_place[choice])
                push_idles(1);
            record.short_preamble = 1'b0;
            record.error_at = first_byte[choice] + pick(6 - first_byte[choice]);
            push_header(record, 1'b1);
            if (pick(2)) begin
                record.kind = $sformatf("PTP type %0d over Ethernet with a /V/ at byte %0d", message_type, record.error_at);
                push16(record, 16'h88F7);
            end else begin
                record.kind = $sformatf("PTP type %0d over UDP with a /V/ at byte %0d", message_type, record.error_at);
                push_ipv4(record, 8 + ptp_length, 5, 16'h0000, 17);
                push_udp(record, 319, ptp_length);
            end
            push_ptp(record, message_type, 1'b0);
            errored_sent++;
        endfunction

        // Frames that are not event messages, although a TPID or the PTP EtherType
        // shows up in them at a place where only a tag or the EtherType may be in another
        // frame. They must pass unchanged and take no event slot. Half of them lose a
        // preamble octet, which moves their fields to the other word lanes.
        function void push_lookalike(frame_record record);
            record.short_preamble = pick(2);
            push_header(record, 1'b0, 0);
            if (pick(2)) begin
                record.kind = "untagged, with a TPID and the PTP EtherType after its own EtherType";
                push16(record, 16'h88B5);
                push16(record, 16'h8100);
                push16(record, 16'h88F7);
                record.data.push_back(8'h00);
                record.data.push_back(8'h02);
                push16(record, 16'h88F7);
                record.data.push_back(8'h00);
            end else begin
                record.kind = "one tag whose control field and payload look like a TPID";
                record.tags = 1;
                push16(record, 16'h8100);
                push16(record, 16'h8100);
                push16(record, 16'h88B5);
                push16(record, 16'h8100);
                push16(record, 16'h88F7);
                record.data.push_back(8'h00);
            end
            repeat (46 + pick(40))
                record.data.push_back(pick(256));
        endfunction

        // One frame and its idle gap
        function void generate_traffic();
            frame_record record = new;
            int choice;
            int message_type;
            int ihl;
            int ptp_length;
            bit in_burst;

            // At most two event messages in 1,600 characters (25 superblocks, more than the
            // buffer holds), so that even two slots never fill outside a deliberate burst
            in_burst = event_burst > 0;
            while (event_marks.size() > 0 && event_marks[0] < char_count - 1600)
                void'(event_marks.pop_front());

            // A Sync with two tags, 80 characters from /S/ to the next comma, right at a superblock start
            if (force_sync) begin
                force_sync = 1'b0;
                record.seq = seq;
                record.after_burst = burst_done;
                record.kind = "Sync over Ethernet at a superblock start";
                record.is_event = 1'b1;
                record.may_vanish = 1'b1;
                event_marks.push_back(char_count);
                push_header(record, 1'b1, 2);
                push16(record, 16'h88F7);
                push_ptp(record, 0, 1'b1);
                finish_record(record, 1'b0);
                push_frame(record);
                seq++;
                return;
            end

            // A close pair waits until both slots are free
            if (close_pairs > 0 && !in_burst && !close_pair_due && pick(10) == 0)
                close_pair_due = 1'b1;
            if (close_pair_due && close_pairs > 0 && event_marks.size() == 0) begin
                close_pair_due = 1'b0;
                close_pairs--;
                push_close_pair();
                return;
            end

            if (short_gap) begin
                short_gap = 1'b0;
                push_idles(2);
            end else begin
                push_idles(in_burst ? 5 : 5 + pick(8));
            end
            record.seq = seq;
            record.short_preamble = pick(100) < short_percent;
            record.after_burst = burst_done;
            choice = pick(100);
            if (error_percent > 0 && !in_burst && pick(100) < error_percent) begin
                push_errored_message(record);
            end else if (cut_percent > 0 && !in_burst && choice < cut_percent) begin
                int length = 98 + pick(21);
                if (length >= 110 && (event_marks.size() == 2 || close_pair_due))
                    length = 98 + pick(12);
                if (length >= 110)
                    event_marks.push_back(char_count);
                push_cut_message(record, length);
            end else if (in_burst || (choice < event_percent && event_marks.size() < 2 && !close_pair_due)) begin
                message_type = in_burst ? 0 : pick(4);
                if (!in_burst && pick(4) == 0)
                    message_type = 8 + pick(6);
                record.is_event = message_type < 4;
                if (record.is_event)
                    event_marks.push_back(char_count);
                ihl = 5 + pick(2);
                ptp_length = (message_type == 2 || message_type == 3) ? 54 : 44;
                if (in_burst || (!udp_only && pick(2) == 0)) begin
                    record.kind = $sformatf("PTP type %0d over Ethernet", message_type);
                    push_header(record, 1'b1);
                    push16(record, 16'h88F7);
                    push_ptp(record, message_type, record.is_event);
                end else begin
                    bit general_port = pick(6) == 0;
                    record.kind = $sformatf("PTP type %0d over UDP port %0d, IHL %0d", message_type, general_port ? 320 : 319, ihl);
                    push_header(record, 1'b0);
                    push_ipv4(record, 8 + ptp_length, ihl, pick(2) ? 16'h4000 : 16'h0000, 17);
                    push_udp(record, general_port ? 320 : 319, ptp_length);
                    if (general_port)
                        record.is_event = 1'b0;
                    record.is_udp = record.is_event;
                    push_ptp(record, message_type, record.is_event);
                end
            end else if (choice < event_percent + special_percent) begin
                // Fragments and look-alikes that must pass unchanged
                push_header(record, 1'b0);
                case (pick(3))
                    0: begin
                        record.kind = "later IPv4 fragment imitating a Sync";
                        push_ipv4(record, 64, 5, 16'h00B9 | (pick(2) << 13), 17);
                        push16(record, 16'h1234);
                        push16(record, 319);
                        push16(record, 52);
                        push16(record, 16'hA5A5);
                        push_ptp(record, 0, 1'b0);
                        fragments_sent++;
                    end
                    1: begin
                        record.kind = "first IPv4 fragment of a Delay_Req";
                        push_ipv4(record, 8 + 44, 6, 16'h2000, 17);
                        push_udp(record, 319, 44);
                        push_ptp(record, 1, 1'b0);
                        fragments_sent++;
                    end
                    default: begin
                        record.kind = "TCP to port 319";
                        push_ipv4(record, 8 + 44, 5, 16'h0000, 6);
                        push_udp(record, 319, 44);
                        push_ptp(record, 0, 1'b0);
                    end
                endcase
            end else if (lookalike_percent > 0 && pick(100) < lookalike_percent) begin
                push_lookalike(record);
            end else begin
                record.kind = "ordinary";
                push_header(record, 1'b0);
                if (pick(2)) begin
                    push16(record, 16'h88B5);
                    repeat (46 + pick(200))
                        record.data.push_back(pick(256));
                end else begin
                    int length = 20 + pick(100);
                    push_ipv4(record, 8 + length, 5, 16'h0000, 17);
                    push_udp(record, 5000, length);
                    repeat (length)
                        record.data.push_back(pick(256));
                end
            end
            finish_record(record, !in_burst && pick(100) < bad_fcs_percent);
            push_frame(record);
            seq++;
            if (in_burst) begin
                event_burst--;
                if (event_burst == 0) begin
                    push_idles(1000);
                    burst_done = 1'b1;
                end
            end
        endfunction

        // 64B/65B blocks into a GFP-T frame
        function void encode_block(bit [8:0] block[8], output bit flag, output byte unsigned octets[8]);
            int index = 0;
            int last = -1;
            for (int p = 0; p < 8; p++)
                if (block[p][8])
                    last = p;
            flag = (last >= 0);
            if (!flag) begin
                for (int p = 0; p < 8; p++)
                    octets[p] = block[p][7:0];
                return;
            end
            for (int p = 0; p < 8; p++) begin
                if (block[p][8]) begin
                    octets[index] = {p != last, p[2:0], control_code(block[p][7:0])};
                    index++;
                end
            end
            for (int p = 0; p < 8; p++) begin
                if (!block[p][8]) begin
                    octets[index] = block[p][7:0];
                    index++;
                end
            end
        endfunction

        function byte unsigned scramble(byte unsigned value);
            byte unsigned result;
            for (int i = 7; i >= 0; i--) begin
                result[i] = value[i] ^ scrambler[42];
                scrambler = {scrambler[41:0], result[i]};
            end
            return result;
        endfunction

        function byte unsigned descramble(byte unsigned value);
            byte unsigned result;
            for (int i = 7; i >= 0; i--) begin
                result[i] = value[i] ^ descrambler[42];
                descrambler = {descrambler[41:0], value[i]};
            end
            return result;
        endfunction

        function void build_gfp_frame();
            byte unsigned payload[71];
            bit [8:0]     block[8];
            byte unsigned octets[8];
            bit           flag;
            logic [15:0]  crc;
            logic [31:0]  header;
            while (chars.size() < 64)
                generate_traffic();
            payload[0] = 8'h10;
            payload[1] = 8'h00;
            crc = crc16_byte(crc16_byte(16'h0, 8'h10), 8'h00);
            payload[2] = crc[15:8];
            payload[3] = crc[7:0];
            payload[68] = 8'h00;
            for (int b = 0; b < 8; b++) begin
                for (int i = 0; i < 8; i++)
                    block[i] = chars.pop_front();
                encode_block(block, flag, octets);
                for (int i = 0; i < 8; i++)
                    payload[4 + 8*b + i] = octets[i];
                payload[68][7 - b] = flag;
            end
            crc = 16'h0;
            for (int i = 4; i <= 68; i++)
                crc = superblock_crc_byte(crc, payload[i]);
            payload[69] = crc[15:8];
            payload[70] = crc[7:0];
            crc = crc16_byte(crc16_byte(16'h0, 8'h00), 8'd71);
            header = {16'd71, crc} ^ CORE_XOR;
            if (gfp_frames >= bad_header_from && gfp_frames < bad_header_from + bad_header_count)
                header ^= 32'h0001_0000;
            gfp_frames++;
            for (int i = 3; i >= 0; i--)
                stream.push_back(header[8*i +: 8]);
            for (int i = 0; i < 71; i++)
                stream.push_back(scramble(payload[i]));
        endfunction

        function byte unsigned stream_byte();
            if (stream.size() == 0)
                build_gfp_frame();
            return stream.pop_front();
        endfunction

        // Idles up to a superblock boundary, with the core headers of the last frames before it
        // spoiled, then a Sync at the start of the next superblock. Delineation is lost for the
        // spoiled frames, the buffer runs dry, and the read side restarts on that superblock.
        //
        // With cut set, a long frame runs into the spoiled frames, so the last superblock
        // stored ends inside it and the buffer runs dry in mid-frame. After the Sync the
        // gap is two idles, so the block of the first comma also holds the next /S/.
        function void schedule_dry_spell(int spoiled, bit cut = 1'b0);
            int queued = chars.size();
            int total;
            int middle;
            int first_bad;
            if (cut) begin
                frame_record record = new;
                push_idles(6);
                record.seq = seq;
                record.kind = "ordinary, cut by a dry buffer";
                push_header(record, 1'b0, 0);
                push16(record, 16'h88B5);
                repeat (300)
                    record.data.push_back(pick(256));
                finish_record(record, 1'b0);
                middle = chars.size() + 160;
                push_frame(record);
                seq++;
            end
            total = chars.size() + 64 * (spoiled + 4);
            total = (total + 63) / 64 * 64;
            push_idles((total - chars.size()) / 2);
            first_bad = cut ? middle / 64 : total / 64 - 1 - spoiled;
            bad_header_from = gfp_frames + first_bad;
            bad_header_count = total / 64 - 1 - first_bad;
            force_sync = 1'b1;
            generate_traffic();
            short_gap = cut;
        endfunction

        function realtime last_good_start();
            return last_good_time;
        endfunction
    endclass

endpackage
