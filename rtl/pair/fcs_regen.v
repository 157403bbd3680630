// FCS update for frames changed by the PTP unit.
// We run a CRC-32 with zero start over the XOR of the sent and received bytes.
// Because the CRC is linear, this register equals CRC32(received) XOR
// CRC32(sent), so XORing it into the received FCS keeps a bad FCS bad, and an
// unchanged frame (all differences zero) passes exactly as received. The fixed
// characters have no register of their own and are encoded in the same cycle.
module fcs_regen (
    input         clk,
    input         rst_n,
    input         in_valid,
    input  [17:0] in_chars,
    input  [1:0]  in_covered,
    input  [1:0]  in_fcs,
    input  [3:0]  in_fcs_index,
    input  [15:0] in_diff,
    output [17:0] out_chars
);

    localparam [8:0] CHAR_S = 9'h1FB;

    // Reflected CRC-32 step over one byte, least significant bit first
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer      bit_index;
        reg   [31:0] state;
        begin
            state = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                if (state[0] ^ data[bit_index])
                    state = {1'b0, state[31:1]} ^ 32'hEDB88320;
                else
                    state = {1'b0, state[31:1]};
            end
            crc_byte = state;
        end
    endfunction

    reg  [31:0] difference;
    wire [31:0] start      = (in_chars[8:0] == CHAR_S) ? 32'd0 : difference;
    wire [31:0] after0     = in_covered[0] ? crc_byte(start, in_diff[7:0]) : start;
    wire [31:0] after1     = in_covered[1] ? crc_byte(after0, in_diff[15:8]) : after0;
    wire [7:0]  fix0       = start[in_fcs_index[1:0] * 8 +: 8];
    wire [7:0]  fix1       = after0[in_fcs_index[3:2] * 8 +: 8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            difference <= 32'd0;
        else if (in_valid)
            difference <= after1;
    end

    assign out_chars[8:0]  = in_fcs[0] ? {in_chars[8], in_chars[7:0] ^ fix0} : in_chars[8:0];
    assign out_chars[17:9] = in_fcs[1] ? {in_chars[17], in_chars[16:9] ^ fix1} : in_chars[17:9];

endmodule
