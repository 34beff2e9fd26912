// Broadcast bus station
module top_bcast (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  in_valid,
    input  wire        in_half,
    input  wire [95:0] in_taps,
    output reg  [3:0]  out_valid,
    output reg         out_half,
    output reg  [95:0] out_taps
);

    // Carrier valids
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 4'd0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // Taps and half tag
    always @(posedge clk) begin
        out_half <= in_half;
        out_taps <= in_taps;
    end

endmodule
