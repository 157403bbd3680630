// This unit decides which buffer word is read in each cycle. It looks at each
// pair slot five cycles before the slot leaves the block decoder, so a block's
// two data words are read in the two cycles just before the block is needed and
// its first character reaches the pins 12 cycles after its first read. After
// reset, flush or underflow we wait for half fill, then read whole blocks until
// one holds a comma and start the output there.
module buffer_read (
    input             clk,
    input             rst_n,
    input             flush,
    input             lead_valid,
    input      [15:0] lead_phase,
    input      [5:0]  wr_count_gray,
    input             block_done,
    input             comma_found,
    input      [2:0]  comma_position,
    output reg        read_enable,
    output reg [8:0]  read_address,
    output reg [1:0]  read_kind,
    output reg [8:0]  read_block,
    output            hunting,
    output reg        slot_valid,
    output reg        slot_emit,
    output reg [15:0] slot_phase,
    output reg [5:0]  rd_count_gray,
    output reg        underflow
);

    localparam [5:0] HALF = 6'd15;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] HUNT = 2'd1;
    localparam [1:0] RUN  = 2'd2;

    localparam [1:0] KIND_NONE  = 2'd0;
    localparam [1:0] KIND_FLAG  = 2'd1;
    localparam [1:0] KIND_WORD1 = 2'd2;
    localparam [1:0] KIND_WORD2 = 2'd3;

    reg [1:0] state;
    reg       hunt_wait;
    reg       word2_pending;
    reg       flag_ready;
    reg       block_loaded;
    reg [1:0] pair_index;
    reg [2:0] block;
    reg [5:0] read_count;
    reg [8:0] base;

    // Write count from the core side
    wire [5:0] write_gray;
    reg  [5:0] write_count;
    integer    i;

    sync_2ff #(.WIDTH(6)) u_write_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(wr_count_gray),
        .q(write_gray)
    );

    always @(*) begin
        write_count[5] = write_gray[5];
        for (i = 4; i >= 0; i = i - 1)
            write_count[i] = write_count[i + 1] ^ write_gray[i];
    end

    wire [5:0] fill      = write_count - read_count;
    wire       available = (fill != 6'd0);

    // Read decision
    wire need_block   = (state == RUN) && lead_valid && (pair_index == 2'd0) && !block_loaded;
    wire run_dry      = need_block && !flag_ready;
    wire hunt_issue   = (state == HUNT) && !hunt_wait && !word2_pending && flag_ready;
    wire issue_word1  = (need_block && flag_ready) || hunt_issue;
    wire issue_word2  = word2_pending;
    wire issue_flag   = (state != IDLE) && !flag_ready && available && !issue_word1 && !issue_word2;
    wire emit         = (state == RUN) && !run_dry;
    wire last_block   = (block == 3'd7);

    wire [8:0] block_offset = {5'd0, block, 1'b0};
    wire [8:0] base_next    = (base == 9'd493) ? 9'd0 : base + 9'd17;

    assign hunting = (state == HUNT);

    // Address and tag to the SRAM B port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable  <= 1'b0;
            read_address <= 9'd0;
            read_kind    <= KIND_NONE;
            read_block   <= 9'd0;
        end else begin
            read_enable <= issue_flag || issue_word1 || issue_word2;
            read_block  <= {read_count, block};
            if (issue_word2) begin
                read_address <= base + block_offset + 9'd2;
                read_kind    <= KIND_WORD2;
            end else if (issue_word1) begin
                read_address <= base + block_offset + 9'd1;
                read_kind    <= KIND_WORD1;
            end else if (issue_flag) begin
                read_address <= base;
                read_kind    <= KIND_FLAG;
            end else begin
                read_kind    <= KIND_NONE;
            end
        end
    end

    // Superblock and block position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count    <= 6'd0;
            base          <= 9'd0;
            block         <= 3'd0;
            flag_ready    <= 1'b0;
            word2_pending <= 1'b0;
        end else if (flush) begin
            read_count    <= 6'd0;
            base          <= 9'd0;
            block         <= 3'd0;
            flag_ready    <= 1'b0;
            word2_pending <= 1'b0;
        end else begin
            word2_pending <= issue_word1;
            if (issue_flag)
                flag_ready <= 1'b1;
            if (issue_word2) begin
                block <= block + 3'd1;
                if (last_block) begin
                    read_count <= read_count + 6'd1;
                    base       <= base_next;
                    flag_ready <= 1'b0;
                end
            end
        end
    end

    // Start, hunt and run
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            hunt_wait    <= 1'b0;
            block_loaded <= 1'b0;
            pair_index   <= 2'd0;
            underflow    <= 1'b0;
        end else if (flush) begin
            state        <= IDLE;
            hunt_wait    <= 1'b0;
            block_loaded <= 1'b0;
            pair_index   <= 2'd0;
            underflow    <= 1'b0;
        end else begin
            underflow <= run_dry;
            case (state)
                IDLE: begin
                    if (fill >= HALF)
                        state <= HUNT;
                end
                HUNT: begin
                    if (issue_word2)
                        hunt_wait <= 1'b1;
                    if (hunt_wait && block_done) begin
                        hunt_wait <= 1'b0;
                        if (comma_found) begin
                            state        <= RUN;
                            pair_index   <= comma_position[2:1] + {1'b0, comma_position[0]};
                            block_loaded <= (comma_position == 3'd0);
                        end
                    end
                end
                default: begin
                    if (run_dry) begin
                        state <= IDLE;
                    end else if (lead_valid) begin
                        pair_index <= pair_index + 2'd1;
                        if (pair_index == 2'd0)
                            block_loaded <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Slot record, five cycles ahead of the decoder output. A pair is not
    // emitted in a flush cycle, because the flush cancels the second read of
    // a block that it would start.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot_emit  <= 1'b0;
            slot_phase <= 16'd0;
        end else begin
            slot_valid <= lead_valid;
            slot_emit  <= emit && !flush;
            slot_phase <= lead_phase;
        end
    end

    // Read count back to the write side, one cycle after the last word was addressed
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_count_gray <= 6'd0;
        else
            rd_count_gray <= read_count ^ {1'b0, read_count[5:1]};
    end

endmodule
