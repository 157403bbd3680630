// 8B/10B encoder for two characters a cycle with the running disparity chained through both
module enc_8b10b (
    input             clk,
    input             rst_n,
    input             in_valid,
    input      [17:0] in_chars,
    input      [15:0] in_phase,
    output reg        out_valid,
    output reg [19:0] out_data,
    output reg [15:0] out_phase
);

    localparam [8:0] K28_5 = 9'h1BC;
    localparam [8:0] D5_6  = 9'h0C5;
    localparam [8:0] D16_2 = 9'h050;

    // Returns the ending disparity above the symbol. Disparity 1 is positive, and symbol bit 0 is 'a'.
    function [10:0] encode;
        input [8:0] character;
        input       disparity;
        reg   [4:0] low;
        reg   [2:0] high;
        reg         control;
        reg         k28;
        reg   [5:0] six;
        reg   [3:0] four;
        reg   [2:0] ones;
        reg         six_unbalanced;
        reg         four_unbalanced;
        reg         middle;
        reg         alternate;
        begin
            low     = character[4:0];
            high    = character[7:5];
            control = character[8];
            k28     = control && (low == 5'd28);

            // 5B/6B, abcdei for negative disparity
            case (low)
                5'd0:    six = 6'b100111;
                5'd1:    six = 6'b011101;
                5'd2:    six = 6'b101101;
                5'd3:    six = 6'b110001;
                5'd4:    six = 6'b110101;
                5'd5:    six = 6'b101001;
                5'd6:    six = 6'b011001;
                5'd7:    six = 6'b111000;
                5'd8:    six = 6'b111001;
                5'd9:    six = 6'b100101;
                5'd10:   six = 6'b010101;
                5'd11:   six = 6'b110100;
                5'd12:   six = 6'b001101;
                5'd13:   six = 6'b101100;
                5'd14:   six = 6'b011100;
                5'd15:   six = 6'b010111;
                5'd16:   six = 6'b011011;
                5'd17:   six = 6'b100011;
                5'd18:   six = 6'b010011;
                5'd19:   six = 6'b110010;
                5'd20:   six = 6'b001011;
                5'd21:   six = 6'b101010;
                5'd22:   six = 6'b011010;
                5'd23:   six = 6'b111010;
                5'd24:   six = 6'b110011;
                5'd25:   six = 6'b100110;
                5'd26:   six = 6'b010110;
                5'd27:   six = 6'b110110;
                5'd28:   six = k28 ? 6'b001111 : 6'b001110;
                5'd29:   six = 6'b101110;
                5'd30:   six = 6'b011110;
                default: six = 6'b101011;
            endcase
            ones           = {2'b00, six[0]} + {2'b00, six[1]} + {2'b00, six[2]}
                           + {2'b00, six[3]} + {2'b00, six[4]} + {2'b00, six[5]};
            six_unbalanced = (ones != 3'd3);
            if (disparity && (six_unbalanced || (low == 5'd7 && !control)))
                six = ~six;
            middle = disparity ^ six_unbalanced;

            // 3B/4B, fghj for negative disparity at this point
            alternate = (!middle && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
                        (middle && (low == 5'd11 || low == 5'd13 || low == 5'd14));
            case (high)
                3'd0:    four = 4'b1011;
                3'd1:    four = control ? 4'b0110 : 4'b1001;
                3'd2:    four = control ? 4'b1010 : 4'b0101;
                3'd3:    four = 4'b1100;
                3'd4:    four = 4'b1101;
                3'd5:    four = control ? 4'b0101 : 4'b1010;
                3'd6:    four = control ? 4'b1001 : 4'b0110;
                default: four = (control || alternate) ? 4'b0111 : 4'b1110;
            endcase
            four_unbalanced = (high == 3'd0 || high == 3'd4 || high == 3'd7);
            if (middle && (control || four_unbalanced || high == 3'd3))
                four = ~four;

            encode = {middle ^ four_unbalanced,
                      four[0], four[1], four[2], four[3],
                      six[0], six[1], six[2], six[3], six[4], six[5]};
        end
    endfunction

    reg        disparity;
    reg  [8:0] lane1;
    wire [10:0] first;
    wire [10:0] second;

    // Idles take /I1/ or /I2/ from our own disparity ahead of the K28.5
    always @(*) begin
        lane1 = in_chars[17:9];
        if (in_chars[8:0] == K28_5 && (lane1 == D5_6 || lane1 == D16_2))
            lane1 = disparity ? D5_6 : D16_2;
    end

    assign first  = encode(in_chars[8:0], disparity);
    assign second = encode(lane1, first[10]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disparity <= 1'b0;
            out_valid <= 1'b0;
            out_data  <= 20'd0;
            out_phase <= 16'd0;
        end else begin
            out_valid <= in_valid;
            out_phase <= in_phase;
            if (in_valid) begin
                disparity <= second[10];
                out_data  <= {second[9:0], first[9:0]};
            end
        end
    end

endmodule
