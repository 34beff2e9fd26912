// Estimator broadcast port
module est_bcast (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         result_valid,
    input  wire [1:0]   result_carrier,
    input  wire         result_half,
    input  wire [95:0]  result_taps,
    output reg  [3:0]   bc_valid,
    output reg          bc_half,
    output reg  [95:0]  bc_taps
);

    wire taps_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            bc_valid <= 4'd0;
        end else begin
            bc_valid <= {4{result_valid}} & (4'd1 << result_carrier);
        end
    end

    clock_gate u_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gclk        (taps_clk)
    );

    always @(posedge taps_clk) begin
        bc_half <= result_half;
        bc_taps <= result_taps;
    end

endmodule
