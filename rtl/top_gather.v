// Gather bus station
module top_gather (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [1:0]  in_pos,
    input  wire        in_parity,
    input  wire        in_half,
    input  wire        in_final,
    input  wire [47:0] in_data,
    output reg         out_valid,
    output reg  [1:0]  out_pos,
    output reg         out_parity,
    output reg         out_half,
    output reg         out_final,
    output reg  [47:0] out_data
);

    // Valid
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // Word fields
    always @(posedge clk) begin
        out_pos <= in_pos;
        out_parity <= in_parity;
        out_half <= in_half;
        out_final <= in_final;
        out_data <= in_data;
    end

endmodule
