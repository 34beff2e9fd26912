// Symbol buffer SRAM wrapper
module sram_256x128 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    wire gclk;

    // Clock the memory only in cycles that access it. The memory holds no scan flop, so
    // the chains need no memory clock and the test enable stays low.
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (1'b0),
        .gclk        (gclk)
    );

    fakeram_256x128 u_macro (
        .clk     (gclk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
