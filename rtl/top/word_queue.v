// Eight-word queues of one client pair in front of the partition's write ports
// The packer keeps the queue pointers at the centre of the band and sends the words with
// each slot's load and the slot to read. We take all of it into one register stage, so the
// loads and the reads stay in step, and register the head word again on its way out. Both
// stages split the long wires between the centre and the pair.
module word_queue (
    input              clk,
    input              rst_n,
    input              test_enable,
    input      [127:0] in_data,
    input      [15:0]  in_load,
    input      [5:0]   in_read,
    input      [1:0]   in_valid,
    output reg [1:0]   out_valid,
    output reg [63:0]  out_data
);

    // Broadcast stage
    reg [127:0] data;
    reg [15:0]  load;
    reg [5:0]   read;
    reg [1:0]   valid;

    always @(posedge clk) begin
        data <= in_data;
        read <= in_read;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load  <= 16'd0;
            valid <= 2'd0;
        end else begin
            load  <= in_load;
            valid <= in_valid;
        end
    end

    // Storage, slot s takes word lane s mod 4
    wire [511:0] storage_flat;

    genvar c;
    genvar s;
    generate
        for (c = 0; c < 2; c = c + 1) begin : gen_client
            for (s = 0; s < 8; s = s + 1) begin : gen_slot
                wire       slot_clock;
                reg [31:0] word;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(load[8*c + s]),
                    .test_enable(test_enable),
                    .gclk(slot_clock)
                );

                always @(posedge slot_clock) begin
                    word <= data[32*(s % 4) +: 32];
                end

                assign storage_flat[256*c + 32*s +: 32] = word;
            end
        end
    endgenerate

    // Head words out
    always @(posedge clk) begin
        out_data <= {storage_flat[256 + 32*read[5:3] +: 32], storage_flat[32*read[2:0] +: 32]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 2'd0;
        else
            out_valid <= valid;
    end

endmodule
