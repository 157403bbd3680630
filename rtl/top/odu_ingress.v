// Input registers at the north pins
module odu_ingress (
    input              clk,
    input              rst_n,
    input      [127:0] odu_data,
    input      [2:0]   odu_trib,
    input              odu_valid,
    input              odu_sor,
    input              odu_sof,
    output reg [127:0] beat_data,
    output reg [2:0]   beat_client,
    output reg [7:0]   beat_select,
    output reg         beat_payload,
    output reg         beat_overhead,
    output reg         beat_frame_start
);

    // Beat contents
    always @(posedge clk) begin
        beat_data   <= odu_data;
        beat_client <= odu_trib;
        beat_select <= 8'd1 << odu_trib;
    end

    // Beat type
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_payload     <= 1'b0;
            beat_overhead    <= 1'b0;
            beat_frame_start <= 1'b0;
        end else begin
            beat_payload     <= odu_valid & ~odu_sor;
            beat_overhead    <= odu_valid & odu_sor;
            beat_frame_start <= odu_valid & odu_sor & odu_sof;
        end
    end

endmodule
