// PTP event message finder on the write side of one client.
// Each completed superblock is read back through port A, one word (half a block)
// per free cycle, and the characters are parsed from /S/ through the SFD, the MAC
// header, up to two VLAN tags and IPv4/UDP to the first PTP byte. For an event
// message we push the /S/ address and its superblock's write time into the slots,
// then publish the superblock once its last word has been parsed.
module event_tagger (
    input         clk,
    input         rst_n,
    input         flush,

    input         ready,
    input  [7:0]  ready_flags,
    input         ready_break,
    input  [15:0] ready_time,
    output        tagger_full,
    output        publish,
    input  [5:0]  scan_count,
    output        scan_read,
    output [3:0]  scan_word,
    input         read_grant,
    input  [31:0] a_dout,

    output        push,
    output [11:0] push_address,
    output [15:0] push_time,
    input         slots_full,
    output        message_tagged,
    output        message_missed
);

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] PREAMBLE = 2'd1;
    localparam [1:0] FRAME    = 2'd2;

    localparam [6:0] K_LIMIT = 7'd127;

    // Superblocks waiting for the scan. One completes every 75 stream bytes, about
    // 56 core cycles at the ODU0 rate, and its 17 writes leave some 39 free cycles for
    // our 16 reads and the two-cycle read latency. Beats of one client can still bunch
    // (two in eight cycles), so we let a second superblock wait behind the one being
    // scanned. A third is dropped by the writer and counted, which needs a client
    // running at more than half a word per cycle for several superblocks.
    reg        current_valid;
    reg [7:0]  current_flags;
    reg        current_break;
    reg [15:0] current_time;
    reg        waiting_valid;
    reg [7:0]  waiting_flags;
    reg        waiting_break;
    reg [15:0] waiting_time;

    // Read-back pipeline
    reg [3:0]  read_word;
    reg        reads_done;
    reg        issued;
    reg        returned;
    reg [31:0] read_data;
    reg [3:0]  parse_word;

    // Control octets of a flagged block, kept for its second word
    reg [3:0]  upper_data;
    reg [3:0]  upper_start;

    // Frame parse state
    reg [1:0]  mode;
    reg [6:0]  index;
    reg        vlan_outer;
    reg        vlan_inner;
    reg        ip_found;
    reg        ip_good;
    reg        udp_good;
    reg [6:0]  ip_offset;
    reg [6:0]  udp_offset;
    reg [15:0] recent;
    reg [15:0] frame_time;
    reg [11:0] frame_address;

    wire last_parse  = returned && (parse_word == 4'd15);
    wire take_ready  = ready && !(current_valid && waiting_valid);

    // Queue of completed superblocks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            waiting_valid <= 1'b0;
        end else if (flush) begin
            current_valid <= 1'b0;
            waiting_valid <= 1'b0;
        end else begin
            if (last_parse) begin
                current_valid <= waiting_valid || take_ready;
                waiting_valid <= waiting_valid && take_ready;
            end else if (take_ready) begin
                current_valid <= 1'b1;
                waiting_valid <= current_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (last_parse ? (take_ready && !waiting_valid) : (take_ready && !current_valid)) begin
            current_flags <= ready_flags;
            current_break <= ready_break;
            current_time  <= ready_time;
        end else if (last_parse) begin
            current_flags <= waiting_flags;
            current_break <= waiting_break;
            current_time  <= waiting_time;
        end

        if (take_ready && (last_parse ? waiting_valid : current_valid)) begin
            waiting_flags <= ready_flags;
            waiting_break <= ready_break;
            waiting_time  <= ready_time;
        end
    end

    // Read issue and return
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word  <= 4'd0;
            reads_done <= 1'b0;
            issued     <= 1'b0;
            returned   <= 1'b0;
            parse_word <= 4'd0;
        end else if (flush) begin
            read_word  <= 4'd0;
            reads_done <= 1'b0;
            issued     <= 1'b0;
            returned   <= 1'b0;
            parse_word <= 4'd0;
        end else begin
            issued   <= read_grant;
            returned <= issued;

            if (read_grant) begin
                read_word <= read_word + 4'd1;
                if (read_word == 4'd15)
                    reads_done <= 1'b1;
            end

            if (last_parse)
                reads_done <= 1'b0;

            if (returned)
                parse_word <= parse_word + 4'd1;
        end
    end

    // The macro's output arrives late in the cycle, so it goes straight into a
    // register with no enable in front
    always @(posedge clk) begin
        read_data <= a_dout;
    end

    // Block decode
    wire       block_flag = current_flags[3'd7 - parse_word[3:1]];
    wire       upper_half = parse_word[0];
    wire [7:0] octet_0    = read_data[7:0];
    wire [7:0] octet_1    = read_data[15:8];
    wire [7:0] octet_2    = read_data[23:16];
    wire [7:0] octet_3    = read_data[31:24];

    // Leading control octets {more, position, code}. With the shortest inter-frame gap
    // a block holding /S/ has at most four control characters, so a block with more
    // is only checked for the end of a frame and never starts one.
    wire [3:0] control;

    assign control[0] = 1'b1;
    assign control[1] = octet_0[7];
    assign control[2] = octet_0[7] && octet_1[7];
    assign control[3] = octet_0[7] && octet_1[7] && octet_2[7];

    wire too_many = octet_0[7] && octet_1[7] && octet_2[7] && octet_3[7];

    // A lane is data at its own place when every control sits before it
    reg [7:0] after_controls;
    reg [7:0] start_at;
    integer   lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            after_controls[lane] = !too_many
                && (!control[0] || octet_0[6:4] < lane[2:0])
                && (!control[1] || octet_1[6:4] < lane[2:0])
                && (!control[2] || octet_2[6:4] < lane[2:0])
                && (!control[3] || octet_3[6:4] < lane[2:0]);
        end
    end

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            start_at[lane] = ((control[0] && octet_0[6:4] == lane[2:0] && octet_0[3:0] == 4'd9)
                || (control[1] && octet_1[6:4] == lane[2:0] && octet_1[3:0] == 4'd9)
                || (control[2] && octet_2[6:4] == lane[2:0] && octet_2[3:0] == 4'd9)
                || (control[3] && octet_3[6:4] == lane[2:0] && octet_3[3:0] == 4'd9))
                && !too_many
                && (lane == 7 || after_controls[(lane + 1) % 8]);
        end
    end

    reg [3:0] lane_data;
    reg [3:0] lane_start;

    always @(*) begin
        if (!block_flag) begin
            lane_data  = 4'b1111;
            lane_start = 4'b0000;
        end else if (upper_half) begin
            lane_data  = upper_data;
            lane_start = upper_start;
        end else begin
            lane_data  = after_controls[3:0];
            lane_start = start_at[3:0];
        end
    end

    always @(posedge clk) begin
        if (returned && !upper_half) begin
            upper_data  <= after_controls[7:4];
            upper_start <= start_at[7:4];
        end
    end

    // Lane bytes with the two before them
    wire [63:0] stream = {read_data, recent, 16'd0};
    wire        fresh  = (parse_word == 4'd0) && current_break;
    wire [1:0]  mode_in = fresh ? IDLE : mode;

    // Field matching on whole data words inside a frame. Every flag used here was
    // set at least four bytes earlier, so it comes from a register.
    reg       event_found;
    reg       set_outer;
    reg       set_inner;
    reg       set_ip;
    reg       clear_ip;
    reg       set_udp;
    reg [6:0] new_ip_offset;
    reg [6:0] new_udp_offset;
    reg [6:0] position;
    reg [7:0] octet;
    reg [7:0] octet_back;
    reg [7:0] octet_back2;
    reg       payload_start;

    always @(*) begin
        event_found    = 1'b0;
        set_outer      = 1'b0;
        set_inner      = 1'b0;
        set_ip         = 1'b0;
        clear_ip       = 1'b0;
        set_udp        = 1'b0;
        new_ip_offset  = ip_offset;
        new_udp_offset = udp_offset;
        position       = 7'd0;
        octet          = 8'd0;
        octet_back     = 8'd0;
        octet_back2    = 8'd0;
        payload_start  = 1'b0;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            position    = index + {5'd0, lane[1:0]};
            octet       = stream[8 * lane + 32 +: 8];
            octet_back  = stream[8 * lane + 24 +: 8];
            octet_back2 = stream[8 * lane + 16 +: 8];

            if (mode_in == FRAME && !block_flag && index != K_LIMIT) begin
                // VLAN tags
                if (position == 7'd13 && ({octet_back, octet} == 16'h8100 || {octet_back, octet} == 16'h88A8))
                    set_outer = 1'b1;
                if (position == 7'd17 && vlan_outer && ({octet_back, octet} == 16'h8100 || {octet_back, octet} == 16'h88A8))
                    set_inner = 1'b1;

                // EtherType and the first payload byte
                payload_start = (position == 7'd14)
                    || (position == 7'd18 && vlan_outer)
                    || (position == 7'd22 && vlan_inner);

                if (payload_start && {octet_back2, octet_back} == 16'h88F7 && octet[3:2] == 2'd0)
                    event_found = 1'b1;

                if (payload_start && {octet_back2, octet_back} == 16'h0800 && octet[7:4] == 4'd4 && octet[3:0] >= 4'd5) begin
                    set_ip         = 1'b1;
                    new_ip_offset  = position;
                    new_udp_offset = position + {1'b0, octet[3:0], 2'b00};
                end

                // IPv4 header: whole datagram only, protocol UDP
                if (ip_found && position == ip_offset + 7'd7 && (octet_back[5:0] != 6'd0 || octet != 8'd0))
                    clear_ip = 1'b1;
                if (ip_found && position == ip_offset + 7'd9 && octet != 8'd17)
                    clear_ip = 1'b1;

                // UDP destination port 319, then the PTP header
                if (ip_good && position == udp_offset + 7'd3 && {octet_back, octet} == 16'd319)
                    set_udp = 1'b1;
                if (udp_good && position == udp_offset + 7'd8 && octet[3:2] == 2'd0)
                    event_found = 1'b1;
            end
        end
    end

    // Frame start and preamble, lane by lane
    reg [1:0]  next_mode;
    reg [6:0]  next_index;
    reg        started;
    reg [1:0]  start_lane;

    always @(*) begin
        next_mode  = mode_in;
        next_index = (index > K_LIMIT - 7'd4) ? K_LIMIT : index + 7'd4;
        started    = 1'b0;
        start_lane = 2'd0;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (lane_start[lane]) begin
                next_mode  = PREAMBLE;
                started    = 1'b1;
                start_lane = lane[1:0];
            end else if (!lane_data[lane]) begin
                next_mode = IDLE;
            end else if (next_mode == PREAMBLE) begin
                if (stream[8 * lane + 32 +: 8] == 8'hD5) begin
                    next_mode  = FRAME;
                    next_index = {5'd0, 2'd3 - lane[1:0]};
                end else if (stream[8 * lane + 32 +: 8] != 8'h55) begin
                    next_mode = IDLE;
                end
            end
        end

        if (event_found)
            next_mode = IDLE;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode       <= IDLE;
            index      <= 7'd0;
            vlan_outer <= 1'b0;
            vlan_inner <= 1'b0;
            ip_found   <= 1'b0;
            ip_good    <= 1'b0;
            udp_good   <= 1'b0;
        end else if (flush) begin
            mode <= IDLE;
        end else if (returned) begin
            mode  <= next_mode;
            index <= next_index;

            if (next_mode != FRAME || mode_in != FRAME) begin
                vlan_outer <= 1'b0;
                vlan_inner <= 1'b0;
                ip_found   <= 1'b0;
                ip_good    <= 1'b0;
                udp_good   <= 1'b0;
            end else begin
                if (set_outer)
                    vlan_outer <= 1'b1;
                if (set_inner)
                    vlan_inner <= 1'b1;
                if (set_ip) begin
                    ip_found <= 1'b1;
                    ip_good  <= 1'b1;
                end
                if (clear_ip)
                    ip_good <= 1'b0;
                if (set_udp)
                    udp_good <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (returned) begin
            recent <= read_data[31:16];

            if (set_ip) begin
                ip_offset  <= new_ip_offset;
                udp_offset <= new_udp_offset;
            end

            if (started) begin
                frame_time    <= current_time;
                frame_address <= {scan_count, parse_word[3:1], upper_half, start_lane};
            end
        end
    end

    assign tagger_full = current_valid && waiting_valid;
    assign publish     = last_parse;
    assign scan_read   = current_valid && !reads_done && !flush;
    assign scan_word   = read_word;

    wire found = returned && event_found && !flush;

    assign push         = found && !slots_full;
    assign push_address = frame_address;
    assign push_time    = frame_time;
    assign message_tagged       = push;
    assign message_missed     = found && slots_full;

endmodule
