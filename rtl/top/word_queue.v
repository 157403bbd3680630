// Eight-word queue of one client in front of its partition write port
// Up to four words arrive per beat and one leaves per cycle. The packer hands the words
// already rotated, so slot s always loads word lane s mod 4 and only its clock gate is
// decoded. Words that do not fit are counted and the queue is emptied, because the stream
// has a gap from then on and the partition re-hunts its delineation.
module word_queue (
    input              clk,
    input              rst_n,
    input              test_enable,
    input              in_write,
    input      [2:0]   in_count,
    input      [127:0] in_data,
    output             out_valid,
    output     [31:0]  out_data,
    output reg [2:0]   dropped
);

    reg [3:0] write_pointer;
    reg [3:0] read_pointer;

    // Space, counting the word that leaves this cycle
    wire [3:0] occupancy = write_pointer - read_pointer;
    wire       reading   = occupancy != 4'd0;
    wire [3:0] space     = 4'd8 - occupancy + {3'd0, reading};
    wire [3:0] incoming  = in_write ? {1'b0, in_count} : 4'd0;
    wire       overflow  = incoming > space;
    wire [3:0] write_end = write_pointer + incoming;

    // The write pointer always advances by the full count to stay in step with the packer.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            dropped       <= 3'd0;
        end else begin
            write_pointer <= write_end;
            dropped       <= overflow ? incoming[2:0] - space[2:0] : 3'd0;
            if (overflow)
                read_pointer <= write_end;
            else if (reading)
                read_pointer <= read_pointer + 4'd1;
        end
    end

    // Storage
    wire [255:0] storage_flat;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : gen_slot
            wire [2:0] slot_offset = s[2:0] - write_pointer[2:0];
            wire       slot_load   = {1'b0, slot_offset} < incoming;
            wire       slot_clock;
            reg [31:0] word;

            clock_gate u_gate (
                .clk(clk),
                .enable(slot_load),
                .test_enable(test_enable),
                .gclk(slot_clock)
            );

            always @(posedge slot_clock) begin
                word <= in_data[32*(s % 4) +: 32];
            end

            assign storage_flat[32*s +: 32] = word;
        end
    endgenerate

    // Head word out, registered at the partition's input
    assign out_valid = reading;
    assign out_data  = storage_flat[32*read_pointer[2:0] +: 32];

endmodule
