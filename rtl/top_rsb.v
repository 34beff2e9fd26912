// Pass-through bus edge stage
module top_rsb (
    input  wire         clk,
    input  wire [271:0] rsb_in,
    output reg  [271:0] rsb_out
);

    always @(posedge clk) begin
        rsb_out <= rsb_in;
    end

endmodule
