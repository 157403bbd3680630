// Egress latency and PTP residence of one client pair, from the SRAM ports to the client pins
`timescale 1ns/1ps

module egress_latency_tb;

    localparam real CORE_PERIOD = 8.695;
    localparam real TX_PERIOD   = 15.9968;

    localparam [31:0] FREQ_NOMINAL = 32'd4294537799;
    localparam [31:0] FREQ_SLOW    = 32'd3865470566;

    localparam [8:0] K28_5 = 9'h1BC;
    localparam [8:0] D5_6  = 9'h0C5;
    localparam [8:0] D16_2 = 9'h050;
    localparam [8:0] K_S   = 9'h1FB;
    localparam [8:0] K_T   = 9'h1FD;
    localparam [8:0] K_R   = 9'h1F7;

    localparam LATENCY_LIMIT = 12;

    localparam QUEUE  = 4096;
    localparam STREAM = 131072;
    localparam BLOCKS = STREAM / 8;
    localparam FRAMES = 4096;
    localparam EVENTS = 512;

    // Residence bounds. Every message must be within one count plus 250 ppm of
    // its residence, and none may be further off than the worst error seen on
    // release 1.0. The write time counts a lag of 1.5 counts against a mean age
    // of 1.59, so the mean error is 0.09 count long. The mean must be within a
    // quarter count of that, midway to the mean of a correction half a count
    // off either way, and within a quarter count of zero.
    localparam real COUNT_NS       = 16.0;
    localparam real ERROR_PPM      = 250.0;
    localparam real WORST_ERROR_NS = 12.41;
    localparam real MEAN_ERROR_NS  = 0.09 * COUNT_NS;
    localparam real MEAN_WINDOW_NS = 0.25 * COUNT_NS;

    // Event messages. The spacing is two characters more than nine superblocks,
    // so each /S/ lands two places further into its superblock than the one
    // before, and every 32 messages visit every place that the client's
    // code-group parity allows. A message holds its event slot for a little
    // less than its residence, about 1,020 characters, so two slots suffice.
    localparam EVENT_SPACING = 578;
    localparam EVENT_ROUNDS  = 4;
    localparam EVENT_MINIMUM = 256;
    localparam DRAIN_CYCLES  = 1500;

    // Clocks and resets
    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg tx_rst_n = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
    end

    // Design
    reg  [1:0]  wr_valid = 2'd0;
    reg  [63:0] wr_data = 64'd0;
    reg  [63:0] freq_word = 64'd0;
    reg  [1:0]  freq_load = 2'd0;
    wire [9:0]  fill_level;
    wire [9:0]  stat_event;
    wire [1:0]  stat_locked;
    wire        stat_tx_valid;
    wire [2:0]  stat_tx_select;
    wire [15:0] stat_tx_value;
    wire [4:0]  scan_out;
    wire [39:0] client_data;
    wire [1:0]  client_valid;
    wire [31:0] client_pi;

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
        .cfg_enable(2'b11),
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

    // SRAM B ports, at the macro pins inside each client's buffer wrapper
    wire [1:0] read_enable = {
        dut.client[1].u_lane.u_buffer.u_macro.B_MEN & dut.client[1].u_lane.u_buffer.u_macro.B_REN,
        dut.client[0].u_lane.u_buffer.u_macro.B_MEN & dut.client[0].u_lane.u_buffer.u_macro.B_REN};
    wire [17:0] read_address = {
        dut.client[1].u_lane.u_buffer.u_macro.B_ADDR,
        dut.client[0].u_lane.u_buffer.u_macro.B_ADDR};
    wire [63:0] read_data = {
        dut.client[1].u_lane.u_buffer.u_macro.B_DOUT,
        dut.client[0].u_lane.u_buffer.u_macro.B_DOUT};

    // SRAM A ports, for the flag word writes that start each residence
    wire [1:0] write_enable = {
        dut.client[1].u_lane.u_buffer.u_macro.A_MEN & dut.client[1].u_lane.u_buffer.u_macro.A_WEN,
        dut.client[0].u_lane.u_buffer.u_macro.A_MEN & dut.client[0].u_lane.u_buffer.u_macro.A_WEN};
    wire [17:0] write_address = {
        dut.client[1].u_lane.u_buffer.u_macro.A_ADDR,
        dut.client[0].u_lane.u_buffer.u_macro.A_ADDR};

    integer limit;
    integer errors = 0;

    task note_error;
        input string message;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0s", message);
        end
    endtask

    // Random numbers
    reg [31:0] random_state [0:1];

    task draw;
        input  integer client;
        input  integer range;
        output integer value;
        reg    [31:0]  state;
        begin
            state = random_state[client];
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            random_state[client] = state;
            value = state % range;
        end
    endtask

    // Character queues
    reg [8:0] char_queue [0:2*QUEUE-1];
    integer   char_head [0:1];
    integer   char_tail [0:1];
    integer   frames_sent [0:1];
    reg       pair_parity [0:1];

    task push_char;
        input integer client;
        input [8:0]   value;
        begin
            char_queue[client * QUEUE + char_tail[client] % QUEUE] = value;
            char_tail[client] = char_tail[client] + 1;
        end
    endtask

    task push_idles;
        input integer client;
        input integer pairs;
        integer       i;
        integer       pick;
        begin
            for (i = 0; i < pairs; i = i + 1) begin
                draw(client, 2, pick);
                push_char(client, K28_5);
                push_char(client, pick ? D5_6 : D16_2);
            end
        end
    endtask

    // Ordinary frames with a local EtherType, so no event slot is ever taken and
    // every character reaches the pins as it was read.
    task push_frame;
        input integer client;
        input integer length;
        integer       i;
        integer       value;
        begin
            push_char(client, K_S);
            for (i = 0; i < 6; i = i + 1)
                push_char(client, 9'h055);
            push_char(client, 9'h0D5);
            push_char(client, 9'h000);
            push_char(client, 9'h00A);
            push_char(client, 9'h035);
            push_char(client, 9'h000);
            push_char(client, 9'h001);
            push_char(client, 9'h002);
            push_char(client, 9'h002);
            push_char(client, 9'h047);
            push_char(client, 9'h04D);
            push_char(client, client);
            value = frames_sent[client];
            push_char(client, {1'b0, value[15:8]});
            push_char(client, {1'b0, value[7:0]});
            push_char(client, 9'h088);
            push_char(client, 9'h0B5);
            for (i = 0; i < 50 + length; i = i + 1) begin
                draw(client, 256, value);
                push_char(client, {1'b0, value[7:0]});
            end
            push_char(client, K_T);
            push_char(client, K_R);
            if (char_tail[client][0] != pair_parity[client])
                push_char(client, K_R);
            frames_sent[client] = frames_sent[client] + 1;
        end
    endtask

    // Event messages
    // Each frame's place of its correction field and UDP checksum, by client and
    // sequence number, -1 where it has none
    integer event_field [0:2*FRAMES-1];
    integer event_checksum [0:2*FRAMES-1];
    integer event_sent [0:1];
    integer next_event [0:1];

    function [31:0] crc32_byte;
        input [31:0] crc;
        input [7:0]  value;
        integer      i;
        begin
            crc32_byte = crc ^ {24'd0, value};
            for (i = 0; i < 8; i = i + 1)
                crc32_byte = crc32_byte[0] ? ((crc32_byte >> 1) ^ 32'hEDB8_8320) : (crc32_byte >> 1);
        end
    endfunction

    task push_random;
        input integer client;
        input integer count;
        integer       i;
        integer       value;
        begin
            for (i = 0; i < count; i = i + 1) begin
                draw(client, 256, value);
                push_char(client, {1'b0, value[7:0]});
            end
        end
    endtask

    task push_pair;
        input integer client;
        input [15:0]  value;
        begin
            push_char(client, {1'b0, value[15:8]});
            push_char(client, {1'b0, value[7:0]});
        end
    endtask

    // A PTP event message over Ethernet or over UDP/IPv4, with up to two VLAN
    // tags, the SA of push_frame and a good or bad FCS
    task push_event_frame;
        input integer client;
        integer       i;
        integer       first;
        integer       seq;
        integer       pick;
        integer       tags;
        integer       ihl;
        integer       message_type;
        integer       length;
        integer       value;
        reg   [63:0]  correction;
        reg   [31:0]  crc;
        begin
            seq = frames_sent[client];
            event_checksum[client * FRAMES + seq % FRAMES] = -1;
            push_char(client, K_S);
            for (i = 0; i < 6; i = i + 1)
                push_char(client, 9'h055);
            push_char(client, 9'h0D5);
            first = char_tail[client];

            push_pair(client, 16'h011B);
            push_pair(client, 16'h1900);
            push_pair(client, 16'h0000);
            push_pair(client, 16'h0247);
            push_char(client, 9'h04D);
            push_char(client, client);
            push_pair(client, seq[15:0]);
            draw(client, 3, tags);
            for (i = 0; i < tags; i = i + 1) begin
                draw(client, 2, pick);
                push_pair(client, pick ? 16'h8100 : 16'h88A8);
                draw(client, 4096, value);
                push_pair(client, value[15:0]);
            end

            draw(client, 4, message_type);
            length = (message_type >= 2) ? 54 : 44;
            draw(client, 2, pick);
            if (pick) begin
                push_pair(client, 16'h88F7);
            end else begin
                draw(client, 2, ihl);
                ihl = 5 + ihl;
                push_pair(client, 16'h0800);
                push_char(client, {1'b0, 4'h4, ihl[3:0]});
                push_char(client, 9'h000);
                value = 4 * ihl + 8 + length;
                push_pair(client, value[15:0]);
                push_random(client, 2);
                draw(client, 2, pick);
                push_pair(client, pick ? 16'h4000 : 16'h0000);
                push_char(client, 9'd64);
                push_char(client, 9'd17);
                push_random(client, 2);
                push_pair(client, 16'h0A00);
                push_pair(client, client);
                push_pair(client, 16'hE000);
                push_pair(client, 16'h0181);
                push_random(client, 4 * (ihl - 5));
                push_random(client, 2);
                push_pair(client, 16'd319);
                value = 8 + length;
                push_pair(client, value[15:0]);
                event_checksum[client * FRAMES + seq % FRAMES] = char_tail[client] - first;
                draw(client, 65535, value);
                push_pair(client, value[15:0] + 16'd1);
            end

            push_char(client, {5'd0, message_type[3:0]});
            push_char(client, 9'h002);
            push_pair(client, length[15:0]);
            push_pair(client, 16'h0000);
            push_random(client, 2);
            event_field[client * FRAMES + seq % FRAMES] = char_tail[client] - first;
            draw(client, 4, pick);
            for (i = 0; i < 4; i = i + 1) begin
                draw(client, 65536, value);
                correction[16 * i +: 16] = value[15:0];
            end
            if (pick == 0)
                correction = 64'hFFFF_FFFF_FFFF_8000;
            else if (pick == 1)
                correction = 64'h0000_00FF_FFFF_FFFF;
            for (i = 7; i >= 0; i = i - 1)
                push_char(client, {1'b0, correction[8 * i +: 8]});
            push_random(client, length - 16);
            while (char_tail[client] - first < 60)
                push_char(client, 9'h000);

            crc = 32'hFFFF_FFFF;
            for (i = first; i < char_tail[client]; i = i + 1)
                crc = crc32_byte(crc, char_queue[client * QUEUE + i % QUEUE][7:0]);
            crc = ~crc;
            draw(client, 2, pick);
            if (pick)
                crc = crc ^ 32'h0000_0100;
            for (i = 0; i < 4; i = i + 1)
                push_char(client, {1'b0, crc[8 * i +: 8]});
            push_char(client, K_T);
            push_char(client, K_R);
            if (char_tail[client][0] != pair_parity[client])
                push_char(client, K_R);
            frames_sent[client] = frames_sent[client] + 1;
            event_sent[client] = event_sent[client] + 1;
        end
    endtask

    // One gap and one frame, or idles up to the next event message where the
    // frame would come within six idle pairs of it
    task push_traffic;
        input integer client;
        integer       pick;
        integer       pairs;
        integer       length;
        begin
            draw(client, 6, pick);
            if (pick == 0) begin
                draw(client, 120, pairs);
                pairs = 40 + pairs;
            end else begin
                draw(client, 10, pairs);
                pairs = 6 + pairs;
            end
            draw(client, 160, length);
            if (char_tail[client] + 2 * pairs + 75 + length + 12 > next_event[client]) begin
                push_idles(client, (next_event[client] - char_tail[client]) / 2);
                push_event_frame(client);
                next_event[client] = next_event[client] + EVENT_SPACING;
            end else begin
                push_idles(client, pairs);
                event_field[client * FRAMES + frames_sent[client] % FRAMES] = -1;
                event_checksum[client * FRAMES + frames_sent[client] % FRAMES] = -1;
                push_frame(client, length);
            end
        end
    endtask

    // 64B/65B blocks and GFP-T frames
    function [3:0] control_code;
        input [7:0] value;
        begin
            case (value)
                8'hF7:   control_code = 4'd8;
                8'hFB:   control_code = 4'd9;
                8'hFD:   control_code = 4'd10;
                8'hFE:   control_code = 4'd11;
                default: control_code = {1'b0, value[7:5]};
            endcase
        end
    endfunction

    function [8:0] control_value;
        input [3:0] code;
        begin
            case (code)
                4'd8:    control_value = 9'h1F7;
                4'd9:    control_value = 9'h1FB;
                4'd10:   control_value = 9'h1FD;
                4'd11, 4'd12, 4'd13, 4'd14, 4'd15:
                         control_value = 9'h1FE;
                default: control_value = {1'b1, code[2:0], 5'd28};
            endcase
        end
    endfunction

    function [15:0] crc16_byte;
        input [15:0] crc;
        input [7:0]  value;
        integer      i;
        reg          feedback;
        begin
            crc16_byte = crc;
            for (i = 7; i >= 0; i = i - 1) begin
                feedback = crc16_byte[15] ^ value[i];
                crc16_byte = {crc16_byte[14:0], 1'b0};
                if (feedback)
                    crc16_byte = crc16_byte ^ 16'h1021;
            end
        end
    endfunction

    // Superblock CRC-16 of G.7041, x^16 + x^15 + x^12 + x^10 + x^4 + x^3 + x^2 + x + 1
    function [15:0] superblock_crc_byte;
        input [15:0] crc;
        input [7:0]  value;
        integer      i;
        reg          feedback;
        begin
            superblock_crc_byte = crc;
            for (i = 7; i >= 0; i = i - 1) begin
                feedback = superblock_crc_byte[15] ^ value[i];
                superblock_crc_byte = {superblock_crc_byte[14:0], 1'b0};
                if (feedback)
                    superblock_crc_byte = superblock_crc_byte ^ 16'h941F;
            end
        end
    endfunction

    task encode_block;
        input  integer client;
        output         flag;
        output [63:0]  octets;
        reg    [8:0]   block [0:7];
        integer        p;
        integer        last;
        integer        index;
        begin
            last = -1;
            for (p = 0; p < 8; p = p + 1) begin
                block[p] = char_queue[client * QUEUE + char_head[client] % QUEUE];
                char_head[client] = char_head[client] + 1;
                if (block[p][8])
                    last = p;
            end
            flag = (last >= 0);
            index = 0;
            for (p = 0; p < 8; p = p + 1) begin
                if (block[p][8]) begin
                    octets[8 * index +: 8] = {p != last, p[2:0], control_code(block[p][7:0])};
                    index = index + 1;
                end
            end
            for (p = 0; p < 8; p = p + 1) begin
                if (!block[p][8]) begin
                    octets[8 * index +: 8] = block[p][7:0];
                    index = index + 1;
                end
            end
        end
    endtask

    reg [7:0]  byte_queue [0:2*QUEUE-1];
    integer    byte_head [0:1];
    integer    byte_tail [0:1];
    reg [42:0] scrambler [0:1];

    task push_byte;
        input integer client;
        input [7:0]   value;
        begin
            byte_queue[client * QUEUE + byte_tail[client] % QUEUE] = value;
            byte_tail[client] = byte_tail[client] + 1;
        end
    endtask

    task push_scrambled;
        input integer client;
        input [7:0]   value;
        reg   [7:0]   result;
        integer       i;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                result[i] = value[i] ^ scrambler[client][42];
                scrambler[client] = {scrambler[client][41:0], result[i]};
            end
            push_byte(client, result);
        end
    endtask

    // One superblock a GFP-T frame
    task push_gfp_frame;
        input integer client;
        reg   [7:0]   payload [0:70];
        reg   [63:0]  octets;
        reg           flag;
        reg   [15:0]  crc;
        reg   [31:0]  header;
        integer       b;
        integer       i;
        begin
            while (char_tail[client] - char_head[client] < 64)
                push_traffic(client);
            crc = crc16_byte(crc16_byte(16'h0000, 8'h10), 8'h00);
            payload[0] = 8'h10;
            payload[1] = 8'h00;
            payload[2] = crc[15:8];
            payload[3] = crc[7:0];
            payload[68] = 8'h00;
            for (b = 0; b < 8; b = b + 1) begin
                encode_block(client, flag, octets);
                for (i = 0; i < 8; i = i + 1)
                    payload[4 + 8 * b + i] = octets[8 * i +: 8];
                payload[68][7 - b] = flag;
            end
            crc = 16'h0000;
            for (i = 4; i <= 68; i = i + 1)
                crc = superblock_crc_byte(crc, payload[i]);
            payload[69] = crc[15:8];
            payload[70] = crc[7:0];

            crc = crc16_byte(crc16_byte(16'h0000, 8'h00), 8'd71);
            header = {16'd71, crc} ^ 32'hB6AB31E0;
            for (i = 3; i >= 0; i = i - 1)
                push_byte(client, header[8 * i +: 8]);
            for (i = 0; i < 71; i = i + 1)
                push_scrambled(client, payload[i]);
        end
    endtask

    // Stream words, first byte low
    task next_word;
        input  integer client;
        output [31:0]  word;
        integer        i;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                if (byte_tail[client] == byte_head[client])
                    push_gfp_frame(client);
                word[8 * i +: 8] = byte_queue[client * QUEUE + byte_head[client] % QUEUE];
                byte_head[client] = byte_head[client] + 1;
            end
        end
    endtask

    // Write pacing at the read rate
    real        word_rate [0:1];
    real        word_credit [0:1];
    reg  [31:0] word;
    integer     source;

    always @(negedge core_clk) begin
        wr_valid <= 2'd0;
        if (core_rst_n) begin
            for (source = 0; source < 2; source = source + 1) begin
                word_credit[source] = word_credit[source] + word_rate[source];
                if (word_credit[source] >= 1.0) begin
                    word_credit[source] = word_credit[source] - 1.0;
                    next_word(source, word);
                    wr_valid[source] <= 1'b1;
                    wr_data[32 * source +: 32] <= word;
                end
            end
        end
    end

    // 8B/10B decoding
    // The table is filled from an encoder written from the code tables, so the
    // design's own encoder plays no part in reading the pins.
    function [5:0] six_negative;
        input [4:0] x;
        begin
            case (x)
                5'd0:  six_negative = 6'b100111;
                5'd1:  six_negative = 6'b011101;
                5'd2:  six_negative = 6'b101101;
                5'd3:  six_negative = 6'b110001;
                5'd4:  six_negative = 6'b110101;
                5'd5:  six_negative = 6'b101001;
                5'd6:  six_negative = 6'b011001;
                5'd7:  six_negative = 6'b111000;
                5'd8:  six_negative = 6'b111001;
                5'd9:  six_negative = 6'b100101;
                5'd10: six_negative = 6'b010101;
                5'd11: six_negative = 6'b110100;
                5'd12: six_negative = 6'b001101;
                5'd13: six_negative = 6'b101100;
                5'd14: six_negative = 6'b011100;
                5'd15: six_negative = 6'b010111;
                5'd16: six_negative = 6'b011011;
                5'd17: six_negative = 6'b100011;
                5'd18: six_negative = 6'b010011;
                5'd19: six_negative = 6'b110010;
                5'd20: six_negative = 6'b001011;
                5'd21: six_negative = 6'b101010;
                5'd22: six_negative = 6'b011010;
                5'd23: six_negative = 6'b111010;
                5'd24: six_negative = 6'b110011;
                5'd25: six_negative = 6'b100110;
                5'd26: six_negative = 6'b010110;
                5'd27: six_negative = 6'b110110;
                5'd28: six_negative = 6'b001110;
                5'd29: six_negative = 6'b101110;
                5'd30: six_negative = 6'b011110;
                default: six_negative = 6'b101011;
            endcase
        end
    endfunction

    function [3:0] four_negative;
        input [2:0] y;
        input       control;
        begin
            case (y)
                3'd0: four_negative = 4'b1011;
                3'd1: four_negative = control ? 4'b0110 : 4'b1001;
                3'd2: four_negative = control ? 4'b1010 : 4'b0101;
                3'd3: four_negative = 4'b1100;
                3'd4: four_negative = 4'b1101;
                3'd5: four_negative = control ? 4'b0101 : 4'b1010;
                3'd6: four_negative = control ? 4'b1001 : 4'b0110;
                default: four_negative = control ? 4'b0111 : 4'b1110;
            endcase
        end
    endfunction

    function integer ones;
        input [5:0] bits;
        integer     i;
        begin
            ones = 0;
            for (i = 0; i < 6; i = i + 1)
                ones = ones + bits[i];
        end
    endfunction

    // Encoder, {disparity after, symbol} with bit 0 as a
    function [10:0] encode_symbol;
        input [8:0] character;
        input       disparity;
        reg   [4:0] x;
        reg   [2:0] y;
        reg         control;
        reg   [5:0] six;
        reg   [3:0] four;
        reg         rd;
        reg         alternate;
        begin
            x = character[4:0];
            y = character[7:5];
            control = character[8];
            rd = disparity;
            six = (control && x == 5'd28) ? 6'b001111 : six_negative(x);
            if (rd && !(ones(six) == 3 && !(x == 5'd7 && !control)))
                six = ~six;
            if (ones(six) != 3)
                rd = ~rd;
            if (control) begin
                four = four_negative(y, 1'b1);
                if (rd)
                    four = ~four;
            end else begin
                alternate = (y == 3'd7) && ((!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                                            (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
                four = alternate ? 4'b0111 : four_negative(y, 1'b0);
                if (rd && (ones({2'b00, four}) != 2 || y == 3'd3))
                    four = ~four;
            end
            if (ones({2'b00, four}) != 2)
                rd = ~rd;
            encode_symbol = {rd, four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
        end
    endfunction

    // {known, K, value} for every 10-bit code group
    reg [9:0] symbol_table [0:1023];

    task build_symbol_table;
        integer     value;
        integer     control;
        integer     rd;
        reg [10:0]  coded;
        reg [8:0]   character;
        begin
            for (value = 0; value < 1024; value = value + 1)
                symbol_table[value] = 10'd0;
            for (control = 0; control < 2; control = control + 1) begin
                for (value = 0; value < 256; value = value + 1) begin
                    character = {control[0], value[7:0]};
                    if (!control || value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE) begin
                        for (rd = 0; rd < 2; rd = rd + 1) begin
                            coded = encode_symbol(character, rd[0]);
                            symbol_table[coded[9:0]] = {1'b1, character};
                        end
                    end
                end
            end
        end
    endtask

    // Read and pin records
    // A block's characters are stored in read order, so block k holds stream
    // places 8k to 8k + 7. Each block keeps the cycles that presented the
    // addresses of its first and second words, and block 0 of a superblock also
    // that of the flag word. Every block also keeps its place in its superblock
    // and the time of the edge that wrote the superblock's flag word.
    integer    cycle = 0;
    real       tx_edge = 0.0;
    real       tx_first_edge = 0.0;
    reg [8:0]  read_chars [0:2*STREAM-1];
    integer    first_read_cycle [0:2*BLOCKS-1];
    integer    second_read_cycle [0:2*BLOCKS-1];
    integer    flag_read_cycle [0:2*BLOCKS-1];
    integer    block_place [0:2*BLOCKS-1];
    real       block_written [0:2*BLOCKS-1];
    integer    blocks_read [0:1];
    reg [8:0]  pin_chars [0:2*STREAM-1];
    integer    pin_cycle [0:2*STREAM-1];
    real       pin_time [0:2*STREAM-1];
    integer    pins_seen [0:1];
    reg [7:0]  flags [0:2*30-1];
    reg        flag_known [0:2*30-1];
    integer    flag_cycle [0:2*30-1];
    real       flag_written [0:2*30-1];
    reg [1:0]  held_words [0:1];
    integer    held_address [0:1];
    reg [63:0] held_data [0:1];
    integer    held_cycle [0:3];
    reg        pending [0:1];
    integer    pending_address [0:1];
    integer    pending_cycle [0:1];

    always @(posedge tx_clk) begin
        if (cycle == 0)
            tx_first_edge = $realtime;
        cycle <= cycle + 1;
        tx_edge = $realtime;
    end

    // Flag word writes, by client and slot, sampled in mid-cycle and timed at
    // the next core_clk edge
    real      flag_write_time [0:2*30-1];
    reg [1:0] flag_writing = 2'b00;
    integer   flag_writing_slot [0:1];
    integer   writer;
    integer   timer;

    always @(negedge core_clk) begin
        for (writer = 0; writer < 2; writer = writer + 1) begin
            flag_writing[writer] = write_enable[writer] && write_address[9 * writer +: 9] % 17 == 0 &&
                                   write_address[9 * writer +: 9] < 510;
            flag_writing_slot[writer] = write_address[9 * writer +: 9] / 17;
        end
    end

    always @(posedge core_clk) begin
        for (timer = 0; timer < 2; timer = timer + 1)
            if (flag_writing[timer])
                flag_write_time[timer * 30 + flag_writing_slot[timer]] = $realtime;
    end

    // Block decode
    task decode_block;
        input integer client;
        input         flag;
        input [63:0]  octets;
        input integer first_read;
        input integer second_read;
        input integer flag_read;
        input integer place;
        input real    written;
        reg   [7:0]   control;
        reg   [7:0]   octet;
        reg           more;
        integer       index;
        integer       p;
        integer       base;
        begin
            base = client * STREAM + 8 * blocks_read[client];
            control = 8'd0;
            index = 0;
            for (p = 0; p < 8; p = p + 1)
                read_chars[base + p] = {1'b0, octets[8 * p +: 8]};
            if (flag) begin
                more = 1'b1;
                while (more && index < 8) begin
                    octet = octets[8 * index +: 8];
                    index = index + 1;
                    read_chars[base + octet[6:4]] = control_value(octet[3:0]);
                    control[octet[6:4]] = 1'b1;
                    more = octet[7];
                end
                for (p = 0; p < 8; p = p + 1) begin
                    if (!control[p]) begin
                        read_chars[base + p] = {1'b0, (index < 8) ? octets[8 * index +: 8] : 8'h00};
                        index = index + 1;
                    end
                end
            end
            first_read_cycle[client * BLOCKS + blocks_read[client]] = first_read;
            second_read_cycle[client * BLOCKS + blocks_read[client]] = second_read;
            flag_read_cycle[client * BLOCKS + blocks_read[client]] = flag_read;
            block_place[client * BLOCKS + blocks_read[client]] = place;
            block_written[client * BLOCKS + blocks_read[client]] = written;
            blocks_read[client] = blocks_read[client] + 1;
        end
    endtask

    // Words read, by place in the slot
    // The two words of a block may come in either order, but no other read
    // may come between them.
    task take_read;
        input integer client;
        input integer address;
        input integer presented;
        input [31:0]  data;
        integer       slot;
        integer       offset;
        integer       block;
        integer       half;
        begin
            slot = address / 17;
            offset = address % 17;
            block = (offset - 1) / 2;
            half = (offset - 1) % 2;
            if (address >= 510) begin
                note_error($sformatf("client %0d: read of unused word %0d", client, address));
            end else if (offset == 0) begin
                if (held_words[client] != 2'b00)
                    note_error($sformatf("client %0d: flag word %0d read inside a block", client, address));
                held_words[client] = 2'b00;
                flags[client * 30 + slot] = data[31:24];
                flag_known[client * 30 + slot] = 1'b1;
                flag_cycle[client * 30 + slot] = presented;
                flag_written[client * 30 + slot] = flag_write_time[client * 30 + slot];
            end else begin
                if (held_words[client] != 2'b00 && held_address[client] != address - half) begin
                    note_error($sformatf("client %0d: word %0d read with one word of the block at %0d", client, address, held_address[client]));
                    held_words[client] = 2'b00;
                end
                if (held_words[client][half])
                    note_error($sformatf("client %0d: word %0d read twice in its block", client, address));
                held_address[client] = address - half;
                held_data[client][32 * half +: 32] = data;
                held_cycle[2 * client + half] = presented;
                held_words[client][half] = 1'b1;
                if (held_words[client] == 2'b11) begin
                    held_words[client] = 2'b00;
                    if (!flag_known[client * 30 + slot])
                        note_error($sformatf("client %0d: block at word %0d read without its flag word", client, address - half));
                    else if (blocks_read[client] < BLOCKS)
                        decode_block(client, flags[client * 30 + slot][7 - block], held_data[client],
                                     held_cycle[2 * client], held_cycle[2 * client + 1],
                                     (block == 0) ? flag_cycle[client * 30 + slot] : -1,
                                     block, flag_written[client * 30 + slot]);
                    if (block == 7)
                        flag_known[client * 30 + slot] = 1'b0;
                end
            end
        end
    endtask

    // Everything is sampled in mid-cycle. A read presented in a cycle has its
    // data on B_DOUT in the next one.
    reg [9:0] symbol;
    integer   monitor;
    integer   lane;

    always @(negedge tx_clk) begin
        if (tx_rst_n) begin
            for (monitor = 0; monitor < 2; monitor = monitor + 1) begin
                if (pending[monitor])
                    take_read(monitor, pending_address[monitor], pending_cycle[monitor], read_data[32 * monitor +: 32]);
                pending[monitor] = read_enable[monitor];
                pending_address[monitor] = read_address[9 * monitor +: 9];
                pending_cycle[monitor] = cycle;

                if (client_valid[monitor] && pins_seen[monitor] + 2 <= STREAM) begin
                    for (lane = 0; lane < 2; lane = lane + 1) begin
                        symbol = client_data[20 * monitor + 10 * lane +: 10];
                        if (!symbol_table[symbol][9])
                            pin_chars[monitor * STREAM + pins_seen[monitor]] = 9'h1FF;
                        else
                            pin_chars[monitor * STREAM + pins_seen[monitor]] = symbol_table[symbol][8:0];
                        pin_cycle[monitor * STREAM + pins_seen[monitor]] = cycle;
                        pin_time[monitor * STREAM + pins_seen[monitor]] = tx_edge;
                        pins_seen[monitor] = pins_seen[monitor] + 1;
                    end
                end
            end
        end
    end

    // Matching
    // The n-th character read after the first /S/ is the n-th character on the
    // pins after the first /S/ there. Every character is compared, idles taking
    // either second character because the encoder picks /I1/ or /I2/ itself.
    integer c;
    integer samples;
    integer lowest;
    integer highest;
    integer all_first_lowest;
    integer all_first_highest;
    integer all_second_lowest;
    integer all_second_highest;
    integer client_samples [0:1];
    integer client_lowest [0:1];
    integer client_highest [0:1];
    integer first_lowest [0:1];
    integer first_highest [0:1];
    integer second_lowest [0:1];
    integer second_highest [0:1];
    integer flag_samples [0:1];
    integer flag_lowest [0:1];
    integer flag_highest [0:1];
    integer client_frames [0:1];
    integer idle_blocks [0:1];
    integer idle_slots [0:1];
    reg [7:0] start_places [0:1];
    string    places;
    integer   place;
    reg       changed [0:2*STREAM-1];
    integer   read_origin [0:1];
    integer   pin_origin [0:1];
    integer   residence_count;
    integer   residence_errors_before;
    reg       residence_ok;
    real      residence_lowest_error;
    real      residence_highest_error;
    real      mean_error;
    real      mean_rate;
    real      lag_error;
    real      worst_error;
    string    missing;
    integer   covered [0:1];

    function is_idle_second;
        input [8:0] character;
        begin
            is_idle_second = (character == D5_6) || (character == D16_2);
        end
    endfunction

    task match_client;
        input integer client;
        integer       read_start;
        integer       pin_start;
        integer       block;
        integer       place;
        integer       read_index;
        integer       pin_index;
        integer       delay;
        integer       first_delay;
        integer       second_delay;
        integer       flag_delay;
        integer       idles;
        integer       pin_first;
        integer       pin_last;
        reg   [8:0]   expected;
        reg   [8:0]   seen;
        begin
            read_start = -1;
            pin_start = -1;
            for (read_index = 8 * blocks_read[client] - 1; read_index >= 0; read_index = read_index - 1)
                if (read_chars[client * STREAM + read_index] == K_S)
                    read_start = read_index;
            for (pin_index = pins_seen[client] - 1; pin_index >= 0; pin_index = pin_index - 1)
                if (pin_chars[client * STREAM + pin_index] == K_S)
                    pin_start = pin_index;

            read_origin[client] = read_start;
            pin_origin[client] = pin_start;
            pin_first = -1;
            pin_last = -1;
            if (read_start >= 0 && pin_start >= 0) begin
                for (block = read_start / 8; block < blocks_read[client]; block = block + 1) begin
                    pin_index = 8 * block - read_start + pin_start;
                    if (8 * block > 0 && pin_index >= 0 && pin_index + 8 <= pins_seen[client]) begin
                        idles = 0;
                        for (place = 0; place < 8; place = place + 1) begin
                            read_index = 8 * block + place;
                            expected = read_chars[client * STREAM + read_index];
                            seen = pin_chars[client * STREAM + pin_index + place];
                            if (expected == K_S) begin
                                client_frames[client] = client_frames[client] + 1;
                                start_places[client][place] = 1'b1;
                            end
                            if (expected == K28_5 || is_idle_second(expected))
                                idles = idles + 1;
                            if (read_chars[client * STREAM + read_index - 1] == K28_5 && is_idle_second(expected)) begin
                                if (!is_idle_second(seen))
                                    note_error($sformatf("client %0d: idle read at stream place %0d shows %03h on the pins", client, read_index, seen));
                            end else if (seen != expected && !changed[client * STREAM + read_index]) begin
                                note_error($sformatf("client %0d: stream place %0d read as %03h shows %03h on the pins", client, read_index, expected, seen));
                            end
                        end
                        if (idles == 8)
                            idle_blocks[client] = idle_blocks[client] + 1;

                        // Each word against the block's first character
                        first_delay = pin_cycle[client * STREAM + pin_index] - first_read_cycle[client * BLOCKS + block];
                        second_delay = pin_cycle[client * STREAM + pin_index] - second_read_cycle[client * BLOCKS + block];
                        delay = (first_delay > second_delay) ? first_delay : second_delay;
                        if (client_samples[client] == 0) begin
                            client_lowest[client] = delay;
                            client_highest[client] = delay;
                            first_lowest[client] = first_delay;
                            first_highest[client] = first_delay;
                            second_lowest[client] = second_delay;
                            second_highest[client] = second_delay;
                            pin_first = pin_index;
                        end
                        if (delay < client_lowest[client])
                            client_lowest[client] = delay;
                        if (delay > client_highest[client])
                            client_highest[client] = delay;
                        if (first_delay < first_lowest[client])
                            first_lowest[client] = first_delay;
                        if (first_delay > first_highest[client])
                            first_highest[client] = first_delay;
                        if (second_delay < second_lowest[client])
                            second_lowest[client] = second_delay;
                        if (second_delay > second_highest[client])
                            second_highest[client] = second_delay;

                        // The flag word is read in a free cycle, so it is reported but not limited.
                        if (flag_read_cycle[client * BLOCKS + block] >= 0) begin
                            flag_delay = pin_cycle[client * STREAM + pin_index] - flag_read_cycle[client * BLOCKS + block];
                            if (flag_samples[client] == 0 || flag_delay < flag_lowest[client])
                                flag_lowest[client] = flag_delay;
                            if (flag_samples[client] == 0 || flag_delay > flag_highest[client])
                                flag_highest[client] = flag_delay;
                            flag_samples[client] = flag_samples[client] + 1;
                        end
                        pin_last = pin_index + 7;
                        client_samples[client] = client_samples[client] + 1;
                    end
                end
            end

            // Cycles without a valid slot while the matched characters went out
            if (pin_first >= 0)
                idle_slots[client] = pin_cycle[client * STREAM + pin_last] - pin_cycle[client * STREAM + pin_first] + 1
                                     - (pin_last - pin_first + 1) / 2;
        end
    endtask

    // Event messages as read and at the pins
    // Each frame read is looked up by the sequence number in its SA. The
    // correction field, UDP checksum and FCS of an event message are left out
    // of the comparison above and checked here.
    integer event_start [0:2*EVENTS-1];
    integer event_end [0:2*EVENTS-1];
    integer event_field_place [0:2*EVENTS-1];
    integer event_checksum_place [0:2*EVENTS-1];
    integer events_read [0:1];

    task find_events;
        input integer client;
        integer       base;
        integer       start;
        integer       data;
        integer       finish;
        integer       seq;
        integer       index;
        integer       i;
        begin
            base = client * STREAM;
            events_read[client] = 0;
            for (start = 0; start < 8 * blocks_read[client] && start + 256 < STREAM; start = start + 1) begin
                data = start + 8;
                if (read_chars[base + start] == K_S && read_chars[base + data + 6] == 9'h002 &&
                    read_chars[base + data + 7] == 9'h047 && read_chars[base + data + 8] == 9'h04D &&
                    read_chars[base + data + 9] == client) begin
                    seq = {read_chars[base + data + 10][7:0], read_chars[base + data + 11][7:0]};
                    if (event_field[client * FRAMES + seq % FRAMES] >= 0 && events_read[client] < EVENTS) begin
                        finish = -1;
                        for (i = data; i < 8 * blocks_read[client] && i < data + 256 && finish < 0; i = i + 1)
                            if (read_chars[base + i] == K_T)
                                finish = i;
                        index = client * EVENTS + events_read[client];
                        event_start[index] = start;
                        event_end[index] = finish;
                        event_field_place[index] = data + event_field[client * FRAMES + seq % FRAMES];
                        event_checksum_place[index] = -1;
                        if (event_checksum[client * FRAMES + seq % FRAMES] >= 0)
                            event_checksum_place[index] = data + event_checksum[client * FRAMES + seq % FRAMES];
                        for (i = 0; i < 8; i = i + 1)
                            changed[base + event_field_place[index] + i] = 1'b1;
                        if (event_checksum_place[index] >= 0) begin
                            changed[base + event_checksum_place[index]] = 1'b1;
                            changed[base + event_checksum_place[index] + 1] = 1'b1;
                        end
                        if (finish >= 0)
                            for (i = finish - 4; i < finish; i = i + 1)
                                changed[base + i] = 1'b1;
                        events_read[client] = events_read[client] + 1;
                    end
                end
            end
        end
    endtask

    // Residence as the interface specification defines it, from the flag word
    // write less (63 - k) x 8 ns to the pin edge of the /S/, against the
    // correction gained
    integer    event_count [0:1];
    integer    event_udp [0:1];
    integer    event_unfinished [0:1];
    reg [63:0] event_places [0:1];
    real       error_lowest [0:1];
    real       error_highest [0:1];
    real       error_sum [0:1];
    real       rate_sum [0:1];
    real       tx_period;
    real       residence_lowest [0:1];
    real       residence_highest [0:1];

    task check_events;
        input integer client;
        integer       n;
        integer       index;
        integer       base;
        integer       offset;
        integer       start;
        integer       finish;
        integer       k;
        integer       i;
        reg   [63:0]  sent;
        reg   [63:0]  seen;
        reg   [63:0]  added;
        reg   [31:0]  crc_read;
        reg   [31:0]  crc_pins;
        reg   [31:0]  fcs_read;
        reg   [31:0]  fcs_pins;
        real          written;
        real          gained;
        real          residence;
        real          error;
        real          allowed;
        begin
            base = client * STREAM;
            offset = pin_origin[client] - read_origin[client];
            event_count[client] = 0;
            event_udp[client] = 0;
            event_unfinished[client] = 0;
            event_places[client] = 64'd0;
            error_sum[client] = 0.0;
            rate_sum[client] = 0.0;
            for (n = 0; n < events_read[client]; n = n + 1) begin
                index = client * EVENTS + n;
                start = event_start[index];
                finish = event_end[index];
                if (read_origin[client] < 0 || pin_origin[client] < 0 || finish < 0 ||
                    start + offset < 0 || finish + offset >= pins_seen[client]) begin
                    event_unfinished[client] = event_unfinished[client] + 1;
                end else begin
                    for (i = 0; i < 8; i = i + 1) begin
                        sent = {sent[55:0], read_chars[base + event_field_place[index] + i][7:0]};
                        seen = {seen[55:0], pin_chars[base + event_field_place[index] + offset + i][7:0]};
                    end
                    added = seen - sent;

                    // FCS with the syndrome it was read with
                    crc_read = 32'hFFFF_FFFF;
                    crc_pins = 32'hFFFF_FFFF;
                    for (i = start + 8; i < finish - 4; i = i + 1) begin
                        crc_read = crc32_byte(crc_read, read_chars[base + i][7:0]);
                        crc_pins = crc32_byte(crc_pins, pin_chars[base + i + offset][7:0]);
                    end
                    for (i = 0; i < 4; i = i + 1) begin
                        fcs_read[8 * i +: 8] = read_chars[base + finish - 4 + i][7:0];
                        fcs_pins[8 * i +: 8] = pin_chars[base + finish - 4 + i + offset][7:0];
                    end
                    if (fcs_pins != (fcs_read ^ crc_read ^ crc_pins))
                        note_error($sformatf("client %0d: event message at stream place %0d has FCS %08h, expected %08h",
                                             client, start, fcs_pins, fcs_read ^ crc_read ^ crc_pins));

                    if (event_checksum_place[index] >= 0) begin
                        event_udp[client] = event_udp[client] + 1;
                        if (pin_chars[base + event_checksum_place[index] + offset] != 9'h000 ||
                            pin_chars[base + event_checksum_place[index] + offset + 1] != 9'h000)
                            note_error($sformatf("client %0d: event message at stream place %0d keeps its UDP checksum", client, start));
                    end

                    k = 8 * block_place[client * BLOCKS + start / 8] + start % 8;
                    written = block_written[client * BLOCKS + start / 8];
                    residence = pin_time[base + start + offset] - (written - (63 - k) * 8.0);
                    gained = added;
                    gained = gained / 65536.0;
                    error = gained - residence;
                    allowed = COUNT_NS + ERROR_PPM * 1.0e-6 * residence;
                    if (pin_chars[base + start + offset] != K_S) begin
                        note_error($sformatf("client %0d: event message at stream place %0d has no /S/ on the pins", client, start));
                    end else if (added == 64'd0) begin
                        note_error($sformatf("client %0d: event message at stream place %0d not corrected", client, start));
                    end else if (written < 0.0) begin
                        note_error($sformatf("client %0d: no flag word write seen for stream place %0d", client, start));
                    end else begin
                        if (error > allowed || error < -allowed)
                            note_error($sformatf("client %0d: event message at stream place %0d (k %0d) gained %0.3f ns in a residence of %0.3f ns, error %0.3f ns, limit %0.3f ns",
                                                 client, start, k, gained, residence, error, allowed));
                        if (event_count[client] == 0 || error < error_lowest[client])
                            error_lowest[client] = error;
                        if (event_count[client] == 0 || error > error_highest[client])
                            error_highest[client] = error;
                        if (event_count[client] == 0 || residence < residence_lowest[client])
                            residence_lowest[client] = residence;
                        if (event_count[client] == 0 || residence > residence_highest[client])
                            residence_highest[client] = residence;
                        error_sum[client] = error_sum[client] + error;
                        rate_sum[client] = rate_sum[client] + (residence - (63 - k) * 8.0) * (COUNT_NS / tx_period - 1.0);
                        event_places[client][k] = 1'b1;
                        event_count[client] = event_count[client] + 1;
                    end
                end
            end
        end
    endtask

    // Stimulus
    initial begin
        // A run may tighten the limit but never raise it.
        limit = LATENCY_LIMIT;
        if ($value$plusargs("limit=%d", limit) && limit > LATENCY_LIMIT)
            note_error($sformatf("limit %0d is above %0d cycles", limit, LATENCY_LIMIT));

        build_symbol_table;
        if (encode_symbol(K28_5, 1'b0) != {1'b1, 10'h17C} || encode_symbol(K28_5, 1'b1) != {1'b0, 10'h283} ||
            encode_symbol(D16_2, 1'b1) != {1'b0, 10'h289} || encode_symbol(9'h0B5, 1'b0) != {1'b0, 10'h155})
            note_error("bench 8B/10B encoder fails its own check");

        // Client state
        for (c = 0; c < 2; c = c + 1) begin
            random_state[c] = 32'h1234_5678 + 32'h0101_0101 * c;
            char_head[c] = 0;
            char_tail[c] = 0;
            byte_head[c] = 0;
            byte_tail[c] = 0;
            frames_sent[c] = 0;
            scrambler[c] = 43'd0;
            word_credit[c] = 0.0;
            blocks_read[c] = 0;
            pins_seen[c] = 0;
            idle_slots[c] = 0;
            pending[c] = 1'b0;
            held_words[c] = 2'b00;
            held_address[c] = -1;
            client_samples[c] = 0;
            flag_samples[c] = 0;
            client_frames[c] = 0;
            idle_blocks[c] = 0;
            start_places[c] = 8'd0;
            event_sent[c] = 0;
            events_read[c] = 0;
        end
        for (c = 0; c < 60; c = c + 1) begin
            flag_known[c] = 1'b0;
            flag_write_time[c] = -1.0;
        end
        for (c = 0; c < 2 * STREAM; c = c + 1)
            changed[c] = 1'b0;

        // Client 1 runs slow, so one slot in ten is idle, and starts one character
        // off so that its commas and start characters sit on odd places.
        word_rate[0] = 75.0 / 64.0 * 2.0 * (FREQ_NOMINAL / 4294967296.0) * CORE_PERIOD / TX_PERIOD / 4.0;
        word_rate[1] = 75.0 / 64.0 * 2.0 * (FREQ_SLOW / 4294967296.0) * CORE_PERIOD / TX_PERIOD / 4.0;
        pair_parity[0] = 1'b0;
        pair_parity[1] = 1'b1;
        push_char(1, 9'h04A);

        // Idles first, so that the read side runs well before the first frame
        push_idles(0, 300);
        push_idles(1, 300);
        next_event[0] = char_tail[0] + EVENT_SPACING;
        next_event[1] = char_tail[1] + EVENT_SPACING;

        // Reset and frequency words
        repeat (10) @(posedge core_clk);
        core_rst_n = 1'b1;
        tx_rst_n = 1'b1;

        // The words wait until the synchronized reset has let go of the input registers.
        repeat (8) @(negedge core_clk);
        freq_word = {FREQ_SLOW, FREQ_NOMINAL};
        freq_load = 2'b11;
        @(negedge core_clk);
        freq_load = 2'b00;

        // Run until both clients have sent their share of event messages, and
        // then for long enough that the last of them reaches the pins.
        wait (event_sent[0] >= EVENT_ROUNDS * 32 + 2 && event_sent[1] >= EVENT_ROUNDS * 32 + 2);
        repeat (DRAIN_CYCLES) @(posedge tx_clk);
        @(negedge tx_clk);
        #1;

        samples = 0;
        for (c = 0; c < 2; c = c + 1) begin
            find_events(c);
            match_client(c);
            places = "";
            for (place = 0; place < 8; place = place + 1)
                if (start_places[c][place])
                    places = $sformatf("%s %0d", places, place);
            $display("client %0d: %0d blocks, %0d frames with /S/ at places%s, %0d idle blocks, %0d idle slots",
                     c, client_samples[c], client_frames[c], places, idle_blocks[c], idle_slots[c]);
            if (client_samples[c] > 0)
                $display("client %0d: latency %0d to %0d cycles from the first word, %0d to %0d from the second word",
                         c, first_lowest[c], first_highest[c], second_lowest[c], second_highest[c]);
            if (flag_samples[c] > 0)
                $display("client %0d: flag word read %0d to %0d cycles before block 0 reaches the pins, not limited",
                         c, flag_lowest[c], flag_highest[c]);
            if (client_samples[c] < 200 || client_frames[c] < 10 || idle_blocks[c] < 10)
                note_error($sformatf("client %0d: too little traffic matched", c));
            if (client_samples[c] > 0) begin
                if (samples == 0 || client_lowest[c] < lowest)
                    lowest = client_lowest[c];
                if (samples == 0 || client_highest[c] > highest)
                    highest = client_highest[c];
                if (samples == 0 || first_lowest[c] < all_first_lowest)
                    all_first_lowest = first_lowest[c];
                if (samples == 0 || first_highest[c] > all_first_highest)
                    all_first_highest = first_highest[c];
                if (samples == 0 || second_lowest[c] < all_second_lowest)
                    all_second_lowest = second_lowest[c];
                if (samples == 0 || second_highest[c] > all_second_highest)
                    all_second_highest = second_highest[c];
            end
            samples = samples + client_samples[c];
        end

        // Both words must keep their latency on every block of both clients.
        if (samples > 0) begin
            if (all_first_lowest != all_first_highest)
                note_error($sformatf("latency from the first word varies from %0d to %0d cycles", all_first_lowest, all_first_highest));
            if (all_second_lowest != all_second_highest)
                note_error($sformatf("latency from the second word varies from %0d to %0d cycles", all_second_lowest, all_second_highest));
            $display("latency counts from the read of each block's %0s word, its earlier read",
                     (all_first_highest >= all_second_highest) ? "first" : "second");
        end

        // Residence of every corrected message
        // The /S/ is on an even code-group, and client 1's code-groups start one
        // character into the superblock grid, so each client can place it at
        // the 32 values of k with its own parity.
        residence_count = 0;
        residence_errors_before = errors;
        tx_period = (tx_edge - tx_first_edge) / (cycle - 1);
        for (c = 0; c < 2; c = c + 1) begin
            check_events(c);
            places = "";
            missing = "";
            covered[c] = 0;
            for (place = 0; place < 64; place = place + 1) begin
                if (event_places[c][place]) begin
                    places = $sformatf("%s %0d", places, place);
                    covered[c] = covered[c] + 1;
                end else if (place % 2 == pair_parity[c]) begin
                    missing = $sformatf("%s %0d", missing, place);
                end
            end
            $display("client %0d: %0d event messages sent, %0d corrected and checked (%0d over UDP), %0d unfinished at the end, /S/ at k%0s",
                     c, event_sent[c], event_count[c], event_udp[c], event_unfinished[c], places);
            if (event_count[c] > 0)
                $display("client %0d: residence %0.3f to %0.3f ns, correction error %0.3f to %0.3f ns, mean %0.3f ns",
                         c, residence_lowest[c], residence_highest[c], error_lowest[c], error_highest[c], error_sum[c] / event_count[c]);
            if (missing != "")
                note_error($sformatf("client %0d: no corrected message with /S/ at k%0s", c, missing));
            if (event_count[c] < EVENT_ROUNDS * 32)
                note_error($sformatf("client %0d: %0d event messages checked, fewer than %0d", c, event_count[c], EVENT_ROUNDS * 32));
            if (event_count[c] > 0) begin
                if (residence_count == 0 || error_lowest[c] < residence_lowest_error)
                    residence_lowest_error = error_lowest[c];
                if (residence_count == 0 || error_highest[c] > residence_highest_error)
                    residence_highest_error = error_highest[c];
            end
            residence_count = residence_count + event_count[c];
        end
        if (residence_count < EVENT_MINIMUM)
            note_error($sformatf("%0d event messages checked, fewer than %0d", residence_count, EVENT_MINIMUM));

        // Our tx_clk period is 15.996 ns at the 1 ps resolution, 250 ppm fast, and
        // the design takes a count as 16 ns. Every correction is therefore long by
        // 250 ppm of its counted part, about 2 ns here. The mean as measured must
        // be within a quarter count of zero, and the mean with that known term
        // taken out within a quarter count of the lag's 0.09 count.
        if (residence_count > 0) begin
            mean_error = (error_sum[0] + error_sum[1]) / residence_count;
            mean_rate = (rate_sum[0] + rate_sum[1]) / residence_count;
            lag_error = mean_error - mean_rate;
            worst_error = (-residence_lowest_error > residence_highest_error) ? -residence_lowest_error : residence_highest_error;
            $display("tx_clk period %0.4f ns, a count taken as %0.1f ns adds %0.3f ns to the mean error",
                     tx_period, COUNT_NS, mean_rate);
            if (worst_error > WORST_ERROR_NS)
                note_error($sformatf("worst correction error %0.3f ns, more than %0.2f ns", worst_error, WORST_ERROR_NS));
            if (mean_error > MEAN_WINDOW_NS || mean_error < -MEAN_WINDOW_NS)
                note_error($sformatf("mean correction error %0.3f ns, more than %0.3f ns from zero",
                                     mean_error, MEAN_WINDOW_NS));
            if (lag_error > MEAN_ERROR_NS + MEAN_WINDOW_NS || lag_error < MEAN_ERROR_NS - MEAN_WINDOW_NS)
                note_error($sformatf("mean correction error %0.3f ns without the rate term, outside %0.3f +- %0.3f ns",
                                     lag_error, MEAN_ERROR_NS, MEAN_WINDOW_NS));
        end
        residence_ok = errors == residence_errors_before && residence_count > 0;
        if (residence_count > 0)
            $display("RESIDENCE error %0.3f to %0.3f ns, worst %0.3f ns, mean %0.3f ns, %0.3f ns without the rate term, %0d messages (%0d and %0d, k %0d and %0d of 32 each), limits %0.1f ns + %0.0f ppm each, worst %0.2f ns, mean %0.3f +- %0.3f ns and 0 +- %0.3f ns, %0s",
                     residence_lowest_error, residence_highest_error, worst_error, mean_error, lag_error,
                     residence_count, event_count[0], event_count[1], covered[0], covered[1], COUNT_NS, ERROR_PPM,
                     WORST_ERROR_NS, MEAN_ERROR_NS, MEAN_WINDOW_NS, MEAN_WINDOW_NS, residence_ok ? "PASS" : "FAIL");
        else
            $display("RESIDENCE none, 0 messages, FAIL");

        // Verdict
        if (samples == 0)
            $display("EGRESS LATENCY none, 0 samples, limit %0d, FAIL", limit);
        else if (lowest != highest)
            $display("EGRESS LATENCY %0d to %0d cycles, %0d samples, limit %0d, FAIL", lowest, highest, samples, limit);
        else if (errors > 0 || highest > limit)
            $display("EGRESS LATENCY %0d cycles, %0d samples, limit %0d, FAIL", highest, samples, limit);
        else
            $display("EGRESS LATENCY %0d cycles, %0d samples, limit %0d, PASS", highest, samples, limit);
        $finish(0);
    end

endmodule
