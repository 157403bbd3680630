// Finds PTP event messages in the pair stream and corrects them while they
// pass a window of six pair slots. A parser at the window input follows each
// frame from its SFD and tags the UDP checksum, the changed bytes of the
// correction field and, when /T/ arrives, the FCS. We add the residence with
// full carry one cycle after the last changed byte enters, and every changed
// byte keeps the XOR of its old and new value for the FCS unit.
module ptp_update (
    input             clk,
    input             rst_n,
    input             flush,
    input             in_valid,
    input      [8:0]  in_char0,
    input      [8:0]  in_char1,
    input      [11:0] in_address,
    input      [15:0] in_phase,
    input      [15:0] count,
    input      [5:0]  read_superblock,
    input             slot_valid,
    input      [11:0] slot_address,
    input      [15:0] slot_time,
    output reg        slot_pop,
    output reg        corrected,
    output reg        uncorrected,
    output reg        retired,
    output            out_valid,
    output     [17:0] out_chars,
    output     [1:0]  out_covered,
    output     [1:0]  out_fcs,
    output     [3:0]  out_fcs_index,
    output     [15:0] out_diff,
    output     [15:0] out_phase
);

    // Cycles from the decoder output register to the client pins
    localparam [15:0] EGRESS_COUNTS = 16'd8;

    // The write time carries WRITE_LAG, which rounds the synchronized count's
    // mean age of 1.59 counts up to 2. The residence takes half a count back,
    // so the lag it counts is 1.5, the nearest half count.
    localparam [0:0] LAG_TRIM_HALF = 1'b1;

    localparam [8:0] CHAR_S = 9'h1FB;
    localparam [8:0] CHAR_T = 9'h1FD;
    localparam [8:0] K28_5  = 9'h1BC;

    localparam [1:0] OUTSIDE  = 2'd0;
    localparam [1:0] PREAMBLE = 2'd1;
    localparam [1:0] PAYLOAD  = 2'd2;

    localparam [2:0] SECTION_TYPE  = 3'd0;
    localparam [2:0] SECTION_IPV4  = 3'd1;
    localparam [2:0] SECTION_UDP   = 3'd2;
    localparam [2:0] SECTION_PTP   = 3'd3;
    localparam [2:0] SECTION_OTHER = 3'd4;

    // Window, slot 0 newest, two characters a slot
    reg [5:0]   window_valid;
    reg [95:0]  window_phase;
    reg [107:0] window_char;
    reg [11:0]  window_covered;
    reg [11:0]  window_fcs;
    reg [23:0]  window_fcs_index;
    reg [9:0]   window_cf;
    reg [29:0]  window_cf_index;
    reg [5:0]   window_csum;
    reg [95:0]  window_diff;

    // Frame parser state. The position counts bytes inside the current header
    // and restarts at each new header, so every field test is against a constant.
    reg [1:0] stage;
    reg [2:0] section;
    reg [5:0] position;
    reg [1:0] vlan_count;
    reg [3:0] header_words;
    reg       via_ip;
    reg       event_message;
    reg [7:0] previous_byte;

    reg [1:0] stage_next;
    reg [2:0] section_next;
    reg [5:0] position_next;
    reg [1:0] vlan_next;
    reg [3:0] header_next;
    reg       via_ip_next;
    reg       event_next;
    reg [7:0] previous_next;

    reg       frame_start;
    reg [1:0] frame_end;
    reg       event_found;
    reg       add_due;
    reg       length_due;
    reg [1:0] in_covered;
    reg [1:0] in_cf;
    reg [5:0] in_cf_index;
    reg [1:0] in_csum;

    reg [8:0]  character;
    reg [7:0]  value;
    reg [15:0] field;
    reg [5:0]  here;
    integer    lane;

    always @(*) begin
        stage_next    = stage;
        section_next  = section;
        position_next = position;
        vlan_next     = vlan_count;
        header_next   = header_words;
        via_ip_next   = via_ip;
        event_next    = event_message;
        previous_next = previous_byte;
        frame_start   = 1'b0;
        frame_end     = 2'b00;
        event_found   = 1'b0;
        add_due       = 1'b0;
        length_due    = 1'b0;
        in_covered    = 2'b00;
        in_cf         = 2'b00;
        in_cf_index   = 6'd0;
        in_csum       = 2'b00;
        character     = 9'd0;
        value         = 8'd0;
        field         = 16'd0;
        here          = 6'd0;

        for (lane = 0; lane < 2; lane = lane + 1) begin
            character = (lane == 0) ? in_char0 : in_char1;
            value     = character[7:0];
            field     = {previous_next, value};
            here      = position_next;

            if (in_valid && character == CHAR_S) begin
                if (lane == 0)
                    frame_start = 1'b1;
                stage_next   = PREAMBLE;
                section_next = SECTION_TYPE;
                vlan_next    = 2'd0;
                via_ip_next  = 1'b0;
                event_next   = 1'b0;
            end else if (in_valid && (character == CHAR_T || character == K28_5)) begin
                if (character == CHAR_T && stage_next == PAYLOAD)
                    frame_end[lane] = 1'b1;
                stage_next = OUTSIDE;
            end else if (in_valid && stage_next == PREAMBLE) begin
                if (character == 9'h0D5) begin
                    stage_next    = PAYLOAD;
                    position_next = 6'd0;
                end
            end else if (in_valid && stage_next == PAYLOAD) begin
                in_covered[lane] = 1'b1;
                if (here != 6'd63)
                    position_next = here + 6'd1;

                // A control character inside the frame spoils it
                if (character[8])
                    section_next = SECTION_OTHER;

                case (section_next)
                    SECTION_TYPE: begin
                        if (here == 6'd13) begin
                            if ((field == 16'h8100 || field == 16'h88A8) && vlan_next != 2'd2) begin
                                vlan_next     = vlan_next + 2'd1;
                                position_next = 6'd10;
                            end else if (field == 16'h88F7) begin
                                section_next  = SECTION_PTP;
                                position_next = 6'd0;
                            end else if (field == 16'h0800) begin
                                section_next  = SECTION_IPV4;
                                position_next = 6'd0;
                            end else begin
                                section_next = SECTION_OTHER;
                            end
                        end
                    end
                    SECTION_IPV4: begin
                        if (here == 6'd0) begin
                            header_next = value[3:0];
                            if (value[7:4] != 4'd4 || value[3:0] < 4'd5)
                                section_next = SECTION_OTHER;
                        end
                        // Only unfragmented datagrams carry a whole PTP message
                        if (here == 6'd7 && field[13:0] != 14'd0)
                            section_next = SECTION_OTHER;
                        if (here == 6'd9 && value != 8'd17)
                            section_next = SECTION_OTHER;
                        if (here >= 6'd10 && here[5:2] == header_next - 4'd1 && here[1:0] == 2'd3) begin
                            section_next  = SECTION_UDP;
                            position_next = 6'd0;
                        end
                    end
                    SECTION_UDP: begin
                        if (here == 6'd3 && field != 16'd319)
                            section_next = SECTION_OTHER;
                        if (here == 6'd6 || here == 6'd7)
                            in_csum[lane] = 1'b1;
                        if (here == 6'd7) begin
                            section_next  = SECTION_PTP;
                            via_ip_next   = 1'b1;
                            position_next = 6'd0;
                        end
                    end
                    SECTION_PTP: begin
                        if (here == 6'd0) begin
                            if (value[3:2] == 2'd0) begin
                                event_next  = 1'b1;
                                event_found = 1'b1;
                            end else begin
                                section_next = SECTION_OTHER;
                            end
                        end
                        // The residence starts at bit 19, so only header bytes 8 to 13 can change
                        if (event_next && here >= 6'd8 && here <= 6'd13) begin
                            in_cf[lane]                 = 1'b1;
                            in_cf_index[lane * 3 +: 3] = here[2:0];
                        end
                        if (event_next && here == 6'd13)
                            add_due = 1'b1;
                        // Byte 19 shows room for the FCS after the field
                        if (event_next && here == 6'd19)
                            length_due = 1'b1;
                    end
                    default: begin
                    end
                endcase

                previous_next = value;
            end
        end
    end

    // The parser ignores flush. Characters already in the decoder still reach
    // the pins after a flush, and a corrected frame among them needs its FCS marked.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage         <= OUTSIDE;
            section       <= SECTION_OTHER;
            position      <= 6'd0;
            vlan_count    <= 2'd0;
            header_words  <= 4'd0;
            via_ip        <= 1'b0;
            event_message <= 1'b0;
            previous_byte <= 8'd0;
        end else begin
            stage         <= stage_next;
            section       <= section_next;
            position      <= position_next;
            vlan_count    <= vlan_next;
            header_words  <= header_next;
            via_ip        <= via_ip_next;
            event_message <= event_next;
            previous_byte <= previous_next;
        end
    end

    // Slot search, started by each /S/. A pop takes one cycle to reach the
    // head, so we compare again only once slot_pop has dropped. Between
    // searches we retire a head slot once the buffer read is two superblocks
    // past it, so a slot left behind never gets far enough back for the 6-bit
    // counts to wrap. One superblock of slack covers an /S/ still in the decoder.
    reg        searching;
    reg        has_slot;
    reg [11:0] frame_address;
    reg [15:0] read_time;
    reg [16:0] residence;

    wire [5:0] frame_distance = frame_address[11:6] - slot_address[11:6];
    wire [5:0] read_distance  = read_superblock - slot_address[11:6];
    wire       slot_match     = (slot_address == frame_address);
    wire       slot_passed    = (frame_distance != 6'd0 && !frame_distance[5]) ||
                                (frame_distance == 6'd0 && slot_address[5:0] < frame_address[5:0]);
    wire       slot_behind    = (read_distance >= 6'd2) && (read_distance < 6'd32);
    wire       compare        = searching && !slot_pop && !frame_start;
    wire       sweep          = !searching && !slot_pop && !frame_start && slot_valid && slot_behind;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching     <= 1'b0;
            has_slot      <= 1'b0;
            frame_address <= 12'd0;
            read_time     <= 16'd0;
            residence     <= 17'd0;
            slot_pop      <= 1'b0;
            retired       <= 1'b0;
        end else begin
            slot_pop <= 1'b0;
            retired  <= 1'b0;
            if (frame_start) begin
                searching     <= !flush;
                has_slot      <= 1'b0;
                frame_address <= in_address;
                // The count has moved on by one since the /S/ left the decoder
                read_time     <= count - 16'd1;
            end else if (flush) begin
                searching <= 1'b0;
            end else if (compare) begin
                if (!slot_valid) begin
                    searching <= 1'b0;
                end else if (slot_match) begin
                    searching <= 1'b0;
                    has_slot  <= 1'b1;
                    slot_pop  <= 1'b1;
                    // Half counts: the /S/ entered its superblock 63-k characters before the write time
                    residence <= {read_time - slot_time + EGRESS_COUNTS, LAG_TRIM_HALF} + {11'd0, ~frame_address[5:0]};
                end else if (slot_passed) begin
                    slot_pop <= 1'b1;
                    retired  <= 1'b1;
                end else begin
                    searching <= 1'b0;
                end
            end else if (sweep) begin
                slot_pop <= 1'b1;
                retired  <= 1'b1;
            end
        end
    end

    // Entering pair and window slots 0 to 4
    wire [5:0]   view_valid    = {window_valid[4:0], in_valid};
    wire [107:0] view_char     = {window_char[89:0], in_char1, in_char0};
    wire [11:0]  view_covered  = {window_covered[9:0], in_covered};
    wire [11:0]  view_cf       = {window_cf, in_cf};
    wire [35:0]  view_cf_index = {window_cf_index, in_cf_index};
    wire [7:0]   view_csum     = {window_csum, in_csum};
    wire [95:0]  view_diff     = {window_diff[79:0], 16'd0};

    reg  [107:0] next_char;
    reg  [11:0]  next_covered;
    reg  [11:0]  next_fcs;
    reg  [23:0]  next_fcs_index;
    reg  [95:0]  next_diff;
    reg  [47:0]  field_old;
    reg  [47:0]  field_new;
    reg          marking;
    reg  [2:0]   marked;
    integer      newest;
    integer      octet;
    integer      where;

    // The add and the checksum clear are made one cycle after the parser asks
    // for them, from registered tags only, to keep the parser out of the adder
    // path. Characters are counted newest first below (newest 0 is lane 1 of
    // the entering pair). With one idle slot at most inside the field, byte j
    // of the changed part of the field is then at newest 7-j to 10-j, the
    // checksum within newest 2 to 7, and the FCS within the newest eight.
    reg add_pending;
    reg zero_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_pending  <= 1'b0;
            zero_pending <= 1'b0;
        end else begin
            add_pending  <= add_due;
            zero_pending <= event_found && via_ip_next && has_slot;
        end
    end

    wire apply_add = add_pending && has_slot;
    always @(*) begin
        next_char      = view_char;
        next_covered   = view_covered;
        next_fcs       = {window_fcs[9:0], 2'b00};
        next_fcs_index = {window_fcs_index[19:0], 4'd0};
        next_diff      = view_diff;

        // The four characters before /T/ are the FCS
        marking = 1'b0;
        marked  = 3'd0;
        for (newest = 0; newest < 8; newest = newest + 1) begin
            where = newest ^ 1;
            if (marking && view_valid[newest / 2] && marked != 3'd4) begin
                next_fcs[where]                = 1'b1;
                next_fcs_index[where * 2 +: 2] = 2'd3 - marked[1:0];
                next_covered[where]            = 1'b0;
                marked                         = marked + 3'd1;
            end
            if (newest == 0 && frame_end[1])
                marking = 1'b1;
            if (newest == 1 && frame_end[0])
                marking = 1'b1;
        end

        // Gather, add and scatter the correction field
        field_old = 48'd0;
        for (octet = 0; octet < 6; octet = octet + 1) begin
            for (newest = 7 - octet; newest <= 10 - octet; newest = newest + 1) begin
                where = newest ^ 1;
                if (view_cf[where] && view_cf_index[where * 3 +: 3] == octet[2:0])
                    field_old[(5 - octet) * 8 +: 8] = view_char[where * 9 +: 8];
            end
        end
        field_new = field_old + {28'd0, residence, 3'd0};

        for (newest = 2; newest < 11; newest = newest + 1) begin
            where = newest ^ 1;
            for (octet = 0; octet < 6; octet = octet + 1) begin
                if (newest >= 7 - octet && newest <= 10 - octet && apply_add && view_cf[where] &&
                    view_cf_index[where * 3 +: 3] == octet[2:0]) begin
                    next_char[where * 9 +: 8] = field_new[(5 - octet) * 8 +: 8];
                    next_diff[where * 8 +: 8] = view_char[where * 9 +: 8] ^ field_new[(5 - octet) * 8 +: 8];
                end
            end
        end

        for (where = 2; where < 8; where = where + 1) begin
            if (zero_pending && view_csum[where]) begin
                next_char[where * 9 +: 8] = 8'd0;
                next_diff[where * 8 +: 8] = view_char[where * 9 +: 8];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid   <= 6'd0;
            window_phase   <= 96'd0;
            window_covered <= 12'd0;
            window_fcs     <= 12'd0;
            window_cf      <= 10'd0;
            window_csum    <= 6'd0;
        end else begin
            window_valid   <= view_valid;
            window_phase   <= {window_phase[79:0], in_phase};
            window_covered <= next_covered;
            window_fcs     <= next_fcs;
            window_cf      <= view_cf[9:0];
            window_csum    <= view_csum[5:0];
        end
    end

    always @(posedge clk) begin
        window_char      <= next_char;
        window_fcs_index <= next_fcs_index;
        window_cf_index  <= view_cf_index[29:0];
        window_diff      <= next_diff;
    end

    // Message counts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected   <= 1'b0;
            uncorrected <= 1'b0;
        end else begin
            corrected   <= add_pending && has_slot;
            uncorrected <= length_due && !has_slot;
        end
    end

    assign out_valid     = window_valid[5];
    assign out_chars     = window_char[107:90];
    assign out_covered   = window_covered[11:10];
    assign out_fcs       = window_fcs[11:10];
    assign out_fcs_index = window_fcs_index[23:20];
    assign out_diff      = window_diff[95:80];
    assign out_phase     = window_phase[95:80];

endmodule
