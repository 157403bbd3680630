// Client streams, GFP-T framing and pin checks for the directed case benches
package cases_pkg;

    localparam logic [8:0] K28_4 = 9'h19C;
    localparam logic [8:0] K28_5 = 9'h1BC;
    localparam logic [8:0] K_S   = 9'h1FB;
    localparam logic [8:0] K_T   = 9'h1FD;
    localparam logic [8:0] K_R   = 9'h1F7;
    localparam logic [8:0] D5_6  = 9'h0C5;
    localparam logic [8:0] D16_2 = 9'h050;

    localparam logic [31:0] CORE_XOR = 32'hB6AB_31E0;

    // cHEC and tHEC use x^16 + x^12 + x^5 + 1. The superblock CRC is the one of
    // G.7041 clause 8.1.2.1, x^16 + x^15 + x^12 + x^10 + x^4 + x^3 + x^2 + x + 1.
    localparam logic [15:0] HEC_POLY        = 16'h1021;
    localparam logic [15:0] SUPERBLOCK_POLY = 16'h941F;

    function automatic logic [15:0] crc16(logic [15:0] crc, logic [7:0] value, logic [15:0] poly);
        for (int i = 7; i >= 0; i--) begin
            logic feedback = crc[15] ^ value[i];
            crc = {crc[14:0], 1'b0};
            if (feedback)
                crc ^= poly;
        end
        return crc;
    endfunction

    // The G.7041 Appendix III.2 example: 80h and 64 zero octets give 9AA2h
    function automatic bit superblock_crc_self_test();
        logic [15:0] crc = crc16(16'h0000, 8'h80, SUPERBLOCK_POLY);
        repeat (64)
            crc = crc16(crc, 8'h00, SUPERBLOCK_POLY);
        return crc == 16'h9AA2;
    endfunction

    function automatic logic [31:0] crc32(logic [31:0] crc, logic [7:0] value);
        crc ^= {24'h0, value};
        for (int i = 0; i < 8; i++)
            crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        return crc;
    endfunction

    function automatic bit is_idle_second(logic [8:0] value);
        return value == D5_6 || value == D16_2;
    endfunction

    function automatic string char_text(logic [8:0] value);
        if (value == 9'h1FF)
            return "invalid";
        return $sformatf("%s%02h", value[8] ? "K" : "D", value[7:0]);
    endfunction

    // 8B/10B, codes written abcdei fghj for a negative running disparity, bit 0 is a
    function automatic int ones(logic [5:0] bits);
        int count = 0;
        for (int i = 0; i < 6; i++)
            count += bits[i];
        return count;
    endfunction

    function automatic logic [5:0] six_negative(logic [4:0] x);
        logic [5:0] table_six [32] = '{
            6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
            6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
            6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
            6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
        return table_six[x];
    endfunction

    function automatic logic [10:0] encode_symbol(logic [8:0] character, bit disparity);
        logic [4:0] x = character[4:0];
        logic [2:0] y = character[7:5];
        bit         control = character[8];
        bit         rd = disparity;
        bit         alternate;
        logic [5:0] six;
        logic [3:0] four;
        logic [3:0] four_data [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
        logic [3:0] four_control [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
        six = (control && x == 5'd28) ? 6'b001111 : six_negative(x);
        if (rd && !(ones(six) == 3 && !(x == 5'd7 && !control)))
            six = ~six;
        if (ones(six) != 3)
            rd = ~rd;
        if (control) begin
            four = four_control[y];
            if (rd)
                four = ~four;
        end else begin
            alternate = (y == 3'd7) && ((!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                                        (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
            four = alternate ? 4'b0111 : four_data[y];
            if (rd && (ones({2'b00, four}) != 2 || y == 3'd3))
                four = ~four;
        end
        if (ones({2'b00, four}) != 2)
            rd = ~rd;
        return {rd, four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
    endfunction

    // {valid at RD+, valid at RD-, disparity flips, character} for every code group
    logic [11:0] decode_table [1024];

    function automatic void build_decode_table();
        logic [10:0] coded;
        logic [8:0]  character;
        for (int i = 0; i < 1024; i++)
            decode_table[i] = '0;
        for (int control = 0; control < 2; control++) begin
            for (int value = 0; value < 256; value++) begin
                character = {control[0], value[7:0]};
                if (control && !(value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE))
                    continue;
                for (int rd = 0; rd < 2; rd++) begin
                    coded = encode_symbol(character, rd[0]);
                    decode_table[coded[9:0]][10 + rd] = 1'b1;
                    decode_table[coded[9:0]][9] = coded[10] != rd[0];
                    decode_table[coded[9:0]][8:0] = character;
                end
            end
        end
    endfunction

    // 64B/65B control codes
    function automatic logic [3:0] control_code(logic [7:0] value);
        case (value)
            8'hF7:   return 4'd8;
            8'hFB:   return 4'd9;
            8'hFD:   return 4'd10;
            8'hFE:   return 4'd11;
            default: return {1'b0, value[7:5]};
        endcase
    endfunction

    // One MAC frame as sent, FCS included
    class frame_record;
        byte unsigned data[$];
        int    seq;
        int    start = -1;
        bit    is_event;
        int    field = -1;
        int    checksum = -1;
        string kind;
    endclass

    // What the pins showed of one frame
    class delivery;
        frame_record frame;
        int          pin;
        realtime     time_at_pins;
        bit          complete;
        longint      added;
    endclass

    // One client's character stream and its GFP-T bytes
    class client_stream;
        int           client;
        int unsigned  random_state;
        logic [8:0]   chars[$];
        bit           free[$];
        frame_record  frames[int];
        frame_record  by_seq[int];
        int           starts[$];
        int           seq = 0;
        byte unsigned bytes[$];
        bit [42:0]    scrambler = '0;
        int           superblocks = 0;
        bit           corrupt[int];

        // Pacing at the partition's ports and the flag word time of each superblock
        int           pause_after[int];
        int           stop_word = -1;
        realtime      flag_time[int];

        function new(int number, int unsigned seed);
            client = number;
            random_state = seed;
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

        function int size();
            return chars.size();
        endfunction

        // Characters
        function void push_char(logic [8:0] value, bit is_free = 1'b0);
            chars.push_back(value);
            free.push_back(is_free);
        endfunction

        function void push_idles(int pairs);
            for (int i = 0; i < pairs; i++) begin
                push_char(K28_5);
                push_char(pick(2) ? D5_6 : D16_2);
            end
        endfunction

        // Idles up to an even place
        function void idles_to(int place);
            if (place % 2 != 0 || place < chars.size() || chars.size() % 2 != 0)
                $fatal(1, "client %0d: idles from %0d cannot reach place %0d", client, chars.size(), place);
            push_idles((place - chars.size()) / 2);
        endfunction

        function void push_frame(frame_record record);
            record.start = chars.size();
            frames[record.start] = record;
            by_seq[record.seq] = record;
            starts.push_back(record.start);
            push_char(K_S);
            repeat (6)
                push_char(9'h055);
            push_char(9'h0D5);
            foreach (record.data[i])
                push_char({1'b0, record.data[i]}, record.is_event && (record.data.size() - i <= 4 ||
                          (i >= record.field && i < record.field + 8) ||
                          (record.checksum >= 0 && (i == record.checksum || i == record.checksum + 1))));
            push_char(K_T);
            push_char(K_R);
            if (chars.size() % 2 != 0)
                push_char(K_R);
        endfunction

        // Frame contents
        function void push16(frame_record record, int value);
            record.data.push_back(value[15:8]);
            record.data.push_back(value[7:0]);
        endfunction

        function frame_record new_record(int tags);
            frame_record record = new;
            record.seq = seq;
            seq++;
            record.data = '{8'h01, 8'h1B, 8'h19, 8'h00, 8'h00, 8'h00, 8'h02, 8'h47, 8'h4D};
            record.data.push_back(client[7:0]);
            push16(record, record.seq);
            repeat (tags) begin
                push16(record, pick(2) ? 16'h8100 : 16'h88A8);
                push16(record, pick(4096));
            end
            return record;
        endfunction

        function void finish(frame_record record);
            logic [31:0] fcs = 32'hFFFF_FFFF;
            while (record.data.size() < 60)
                record.data.push_back(8'h00);
            foreach (record.data[i])
                fcs = crc32(fcs, record.data[i]);
            fcs = ~fcs;
            for (int i = 0; i < 4; i++)
                record.data.push_back(fcs[8*i +: 8]);
        endfunction

        function frame_record ordinary(int length);
            frame_record record = new_record(0);
            record.kind = "ordinary";
            push16(record, 16'h88B5);
            repeat (length)
                record.data.push_back(pick(256));
            finish(record);
            return record;
        endfunction

        // PTP header and body, from messageType on
        function void push_ptp(frame_record record, int message_type, int body);
            logic [63:0] correction = {random(), random()};
            record.data.push_back({4'h0, message_type[3:0]});
            record.data.push_back(8'h02);
            push16(record, body);
            push16(record, 0);
            push16(record, pick(65536));
            record.field = record.data.size();
            for (int i = 7; i >= 0; i--)
                record.data.push_back(correction[8*i +: 8]);
            repeat (body - 16)
                record.data.push_back(pick(256));
        endfunction

        // An event message over Ethernet, or over UDP/IPv4 when ihl is not 0.
        // A length above 0 cuts or pads the frame to that many bytes with its FCS.
        function frame_record event_message(int tags, int ihl, int length = 0);
            frame_record record = new_record(tags);
            int message_type = pick(4);
            int body = (message_type >= 2) ? 54 : 44;
            record.is_event = 1'b1;
            if (ihl == 0) begin
                record.kind = $sformatf("event over Ethernet, %0d tags", tags);
                push16(record, 16'h88F7);
            end else begin
                int header = record.data.size() + 2;
                logic [31:0] sum = 0;
                record.kind = $sformatf("event over UDP, IHL %0d, %0d tags", ihl, tags);
                push16(record, 16'h0800);
                record.data.push_back({4'h4, ihl[3:0]});
                record.data.push_back(8'h00);
                push16(record, 4 * ihl + 8 + body);
                push16(record, pick(65536));
                push16(record, pick(2) ? 16'h4000 : 16'h0000);
                record.data.push_back(8'd64);
                record.data.push_back(8'd17);
                push16(record, 0);
                record.data.push_back(8'd10);
                record.data.push_back(8'd0);
                record.data.push_back(8'd0);
                record.data.push_back(client[7:0]);
                record.data.push_back(8'd224);
                record.data.push_back(8'd0);
                record.data.push_back(8'd1);
                record.data.push_back(8'd129);
                repeat (4 * (ihl - 5))
                    record.data.push_back(8'h01);
                for (int i = 0; i < 4 * ihl; i += 2)
                    sum += {record.data[header + i], record.data[header + i + 1]};
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                record.data[header + 10] = ~sum[15:8];
                record.data[header + 11] = ~sum[7:0];
                push16(record, 16'h0400 + pick(1024));
                push16(record, 319);
                push16(record, 8 + body);
                record.checksum = record.data.size();
                push16(record, 16'h0001 + pick(65535));
            end
            push_ptp(record, message_type, body);
            if (length > 0) begin
                while (record.data.size() > length - 4)
                    void'(record.data.pop_back());
                while (record.data.size() < length - 4)
                    record.data.push_back(pick(256));
                if (record.field + 8 > length - 4) begin
                    record.is_event = 1'b0;
                    record.kind = {record.kind, ", too short for its correction field"};
                end
                if (ihl != 0)
                    fit_lengths(record, ihl);
            end
            finish(record);
            return record;
        endfunction

        // IPv4 total length, its header checksum and the UDP length of a frame whose
        // size was set from outside
        function void fit_lengths(frame_record record, int ihl);
            int          header = record.checksum - 6 - 4 * ihl;
            int          total = record.data.size() - header;
            logic [31:0] sum = 0;
            record.data[header + 2] = total[15:8];
            record.data[header + 3] = total[7:0];
            record.data[header + 10] = 8'h00;
            record.data[header + 11] = 8'h00;
            for (int i = 0; i < 4 * ihl; i += 2)
                sum += {record.data[header + i], record.data[header + i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            record.data[header + 10] = ~sum[15:8];
            record.data[header + 11] = ~sum[7:0];
            record.data[record.checksum - 2] = 8'((total - 4 * ihl) >> 8);
            record.data[record.checksum - 1] = 8'(total - 4 * ihl);
        endfunction

        // Idles and ordinary frames up to an even place
        function void background(int place, int longest = 300, int widest_gap = 12);
            int length;
            while (chars.size() < place) begin
                length = 46 + pick(longest - 45);
                if (chars.size() + 2 * widest_gap + length + 40 > place) begin
                    idles_to(place);
                end else begin
                    push_idles(5 + pick(widest_gap - 4));
                    push_frame(ordinary(length));
                end
            end
        endfunction

        // GFP-T frames, one per superblock, up to the last whole superblock
        function void build();
            byte unsigned payload[71];
            logic [8:0]   block[8];
            logic [15:0]  crc;
            logic [31:0]  header;
            int           index;
            int           last;
            while (64 * (superblocks + 1) <= chars.size()) begin
                payload[68] = 8'h00;
                for (int b = 0; b < 8; b++) begin
                    last = -1;
                    for (int p = 0; p < 8; p++) begin
                        block[p] = chars[64 * superblocks + 8 * b + p];
                        if (block[p][8])
                            last = p;
                    end
                    index = 0;
                    for (int p = 0; p < 8; p++) begin
                        if (block[p][8]) begin
                            payload[4 + 8 * b + index] = {p != last, p[2:0], control_code(block[p][7:0])};
                            index++;
                        end
                    end
                    for (int p = 0; p < 8; p++) begin
                        if (!block[p][8]) begin
                            payload[4 + 8 * b + index] = block[p][7:0];
                            index++;
                        end
                    end
                    payload[68][7 - b] = last >= 0;
                end
                payload[0] = 8'h10;
                payload[1] = 8'h00;
                crc = crc16(crc16(16'h0, 8'h10, HEC_POLY), 8'h00, HEC_POLY);
                payload[2] = crc[15:8];
                payload[3] = crc[7:0];
                crc = 16'h0;
                for (int i = 4; i <= 68; i++)
                    crc = crc16(crc, payload[i], SUPERBLOCK_POLY);
                if (corrupt.exists(superblocks))
                    crc ^= 16'h0001;
                payload[69] = crc[15:8];
                payload[70] = crc[7:0];
                crc = crc16(crc16(16'h0, 8'h00, HEC_POLY), 8'd71, HEC_POLY);
                header = {16'd71, crc} ^ CORE_XOR;
                for (int i = 3; i >= 0; i--)
                    bytes.push_back(header[8*i +: 8]);
                for (int i = 0; i < 71; i++) begin
                    byte unsigned scrambled;
                    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                        scrambled[bit_index] = payload[i][bit_index] ^ scrambler[42];
                        scrambler = {scrambler[41:0], scrambled[bit_index]};
                    end
                    bytes.push_back(scrambled);
                end
                superblocks++;
            end
        endfunction

        function int words();
            return bytes.size() / 4;
        endfunction

        function logic [31:0] word(int index);
            return {bytes[4*index + 3], bytes[4*index + 2], bytes[4*index + 1], bytes[4*index]};
        endfunction

        // The word that carries byte 74, the last, of a superblock's GFP-T frame
        function int last_word(int superblock);
            return (75 * superblock + 74) / 4;
        endfunction

        // The superblock whose last byte a word carries, or -1
        function int ending_in(int index);
            int superblock = (4 * index + 3 - 74) / 75;
            if (4 * index + 3 < 74 || 75 * superblock + 74 < 4 * index)
                return -1;
            return superblock;
        endfunction
    endclass

    // Characters at one client's pins and their comparison with the stream
    class client_pins;
        int          client;
        logic [8:0]  chars[$];
        realtime     times[$];
        longint      cycles[$];
        bit          rd_known = 1'b0;
        bit          rd;
        int          errors = 0;
        int          src_of[$];
        bit          jump[$];
        int          resyncs = 0;
        int          splices = 0;
        int          highest = -1;
        delivery     delivered[$];

        function new(int number);
            client = number;
        endfunction

        string       first = "";

        function void error(string message);
            if (first == "")
                first = message;
            errors++;
            if (errors <= 8)
                $display("ERROR client %0d: %s", client, message);
        endfunction

        function void take(logic [9:0] symbol, realtime at, longint cycle);
            logic [11:0] entry = decode_table[symbol];
            if (entry[11:10] == 2'b00) begin
                error($sformatf("invalid code group %03h at cycle %0d", symbol, cycle));
                rd_known = 1'b0;
                chars.push_back(9'h1FF);
            end else begin
                if (rd_known && !entry[10 + rd]) begin
                    error($sformatf("running disparity error at cycle %0d", cycle));
                    rd_known = 1'b0;
                end
                if (rd_known) begin
                    rd ^= entry[9];
                end else if (entry[11:10] != 2'b11) begin
                    rd = entry[11] ^ entry[9];
                    rd_known = 1'b1;
                end
                chars.push_back(entry[8:0]);
            end
            times.push_back(at);
            cycles.push_back(cycle);
        endfunction

        function bit idle_at(int i);
            return chars[i] == K28_5 || (i > 0 && chars[i - 1] == K28_5 && is_idle_second(chars[i]));
        endfunction

        function bit same(client_stream source, int i, int p);
            logic [8:0] seen = chars[i];
            logic [8:0] sent = source.chars[p];
            if (seen == sent)
                return 1'b1;
            if (p > 0 && source.chars[p - 1] == K28_5 && is_idle_second(sent))
                return is_idle_second(seen);
            return source.free[p] && !seen[8];
        endfunction

        function bit window(client_stream source, int i, int p, int length);
            int compared = 0;
            for (int j = 0; j < length && i + j < chars.size() && p + j < source.chars.size(); j++) begin
                if (!same(source, i + j, p + j))
                    return 1'b0;
                compared++;
            end
            return compared >= 8;
        endfunction

        // Every character at the pins must be the stream's, in order. The output may be
        // cut off by idles and restart at a frame start further on. Where superblocks are
        // dropped, and splice allows it, the stream may also jump by whole superblocks.
        function void compare(client_stream source, bit splice);
            int  i = 0;
            int  p = 0;
            int  last = -1;
            int  segment = 0;
            bit  synced = 1'b0;
            bit  skipping = 1'b0;
            bit  found;
            src_of.delete();
            jump.delete();
            foreach (chars[n]) begin
                src_of.push_back(-1);
                jump.push_back(1'b0);
            end
            while (i < chars.size()) begin
                if (!synced) begin
                    if (idle_at(i)) begin
                        skipping = 1'b0;
                        i++;
                        continue;
                    end
                    if (skipping) begin
                        i++;
                        continue;
                    end
                    if (chars[i] != K_S) begin
                        error($sformatf("%s at pin character %0d after idles, not a frame start", char_text(chars[i]), i));
                        skipping = 1'b1;
                        i++;
                        continue;
                    end
                    if (i + 24 > chars.size())
                        break;
                    found = 1'b0;
                    foreach (source.starts[n]) begin
                        if (source.starts[n] > last && window(source, i, source.starts[n], 24)) begin
                            p = source.starts[n];
                            found = 1'b1;
                            break;
                        end
                    end
                    if (!found) begin
                        error($sformatf("frame at pin character %0d (cycle %0d) is not in the stream", i, cycles[i]));
                        skipping = 1'b1;
                        i++;
                        continue;
                    end
                    synced = 1'b1;
                    segment = i;
                    jump[i] = 1'b1;
                    resyncs++;
                end
                if (p >= source.chars.size()) begin
                    if (!idle_at(i)) begin
                        error($sformatf("pin character %0d lies beyond the stream", i));
                        break;
                    end
                    synced = 1'b0;
                    last = p;
                    continue;
                end
                if (same(source, i, p)) begin
                    src_of[i] = p;
                    if (p > highest)
                        highest = p;
                    i++;
                    p++;
                    continue;
                end
                if (chars[i] == K28_5 || chars[i] == K_S) begin
                    synced = 1'b0;
                    last = p;
                    continue;
                end
                found = 1'b0;
                if (splice) begin
                    int boundary = p - p % 64;
                    int from = i - (p - boundary);
                    for (int m = 1; m <= 64 && from >= segment && !found; m++) begin
                        if (window(source, from, boundary + 64 * m, 64)) begin
                            for (int k = from; k < i; k++)
                                src_of[k] = boundary + 64 * m + k - from;
                            p = boundary + 64 * m + i - from;
                            jump[from] = 1'b1;
                            segment = from;
                            splices++;
                            found = 1'b1;
                        end
                    end
                end
                if (!found) begin
                    error($sformatf("pin character %0d (cycle %0d) is %s where the stream has %s (place %0d, superblock %0d character %0d)",
                                    i, cycles[i], char_text(chars[i]), char_text(source.chars[p]), p, p / 64, p % 64));
                    synced = 1'b0;
                    skipping = 1'b1;
                    last = p;
                    i++;
                end
            end
            collect(source);
        endfunction

        // Frames at the pins. A frame is complete when every character from its /S/ to
        // its /T/ came out in order; its FCS must then keep the error syndrome it was
        // sent with, and an event message's UDP checksum is zero once it is corrected.
        function void collect(client_stream source);
            delivered.delete();
            foreach (chars[i]) begin
                delivery     item;
                frame_record record;
                int          j;
                int          size;
                logic [31:0] crc_sent;
                logic [31:0] crc_seen;
                logic [31:0] fcs_sent;
                logic [31:0] fcs_seen;
                logic [63:0] field_sent;
                logic [63:0] field_seen;
                if (src_of[i] < 0 || chars[i] != K_S || !source.frames.exists(src_of[i]))
                    continue;
                record = source.frames[src_of[i]];
                item = new;
                item.frame = record;
                item.pin = i;
                item.time_at_pins = times[i];
                item.complete = 1'b0;
                item.added = 0;
                size = record.data.size();
                j = i + 1;
                while (j < chars.size() && j - i < size + 9 && src_of[j] == src_of[j - 1] + 1 && !jump[j])
                    j++;
                if (j - i == size + 9 && chars[j - 1] == K_T) begin
                    item.complete = 1'b1;
                    crc_sent = 32'hFFFF_FFFF;
                    crc_seen = 32'hFFFF_FFFF;
                    for (int n = 0; n < size - 4; n++) begin
                        crc_sent = crc32(crc_sent, record.data[n]);
                        crc_seen = crc32(crc_seen, chars[i + 8 + n][7:0]);
                    end
                    for (int n = 0; n < 4; n++) begin
                        fcs_sent[8*n +: 8] = record.data[size - 4 + n];
                        fcs_seen[8*n +: 8] = chars[i + 8 + size - 4 + n][7:0];
                    end
                    if (fcs_seen != (fcs_sent ^ crc_sent ^ crc_seen))
                        error($sformatf("frame %0d (%s) came out whole at cycle %0d with FCS %08h, %08h is due",
                                        record.seq, record.kind, cycles[i], fcs_seen, fcs_sent ^ crc_sent ^ crc_seen));
                    if (record.is_event) begin
                        for (int n = 0; n < 8; n++) begin
                            field_sent = {field_sent[55:0], record.data[record.field + n]};
                            field_seen = {field_seen[55:0], chars[i + 8 + record.field + n][7:0]};
                        end
                        item.added = longint'(field_seen - field_sent);
                        if (record.checksum >= 0) begin
                            logic [15:0] sum_sent = {record.data[record.checksum], record.data[record.checksum + 1]};
                            logic [15:0] sum_seen = {chars[i + 8 + record.checksum][7:0], chars[i + 9 + record.checksum][7:0]};
                            if (item.added != 0 && sum_seen != 16'h0000)
                                error($sformatf("frame %0d corrected with UDP checksum %04h", record.seq, sum_seen));
                            if (item.added == 0 && sum_seen != sum_sent)
                                error($sformatf("frame %0d uncorrected with UDP checksum %04h, sent %04h", record.seq, sum_seen, sum_sent));
                        end
                    end
                end
                delivered.push_back(item);
            end
        endfunction

        function delivery find(int seq);
            foreach (delivered[n])
                if (delivered[n].frame.seq == seq && delivered[n].complete)
                    return delivered[n];
            return null;
        endfunction
    endclass

endpackage
