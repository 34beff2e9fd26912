// Channel write bus station
module top_chw #(
    parameter integer DESTINATIONS = 5
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [DESTINATIONS-1:0] in_valid,
    input  wire [8:0]  in_addr,
    input  wire [63:0] in_data,
    input  wire        in_last,
    output reg  [DESTINATIONS-1:0] out_valid,
    output reg  [8:0]  out_addr,
    output reg  [63:0] out_data,
    output reg         out_last
);

    // Destination valids
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= {DESTINATIONS{1'b0}};
        end else begin
            out_valid <= in_valid;
        end
    end

    // Shared word
    always @(posedge clk) begin
        out_addr <= in_addr;
        out_data <= in_data;
        out_last <= in_last;
    end

endmodule
