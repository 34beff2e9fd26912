// Main-domain reset and port gate
module top_rst (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       cfg_arrived,
    output wire       rst_early_n,
    output reg        rst_gate_n,
    output reg        port_open,
    (* keep *) output reg  [3:0] lane_rst_n,
    (* keep *) output reg        est_rst_n,
    (* keep *) output reg        top_rst_n
);

    wire rst_sync_n;

    sync #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_sync_n)
    );

    // Bypass the synchronizer in test mode
    assign rst_early_n = test_mode ? rst_n : rst_sync_n;

    // Gate stage, one cycle ahead of the copies
    always @(posedge clk) begin
        rst_gate_n <= rst_early_n;
    end

    // Open the ports only behind released copies and an arrived configuration.
    // The copy terms keep the gate shut through a one-cycle reset pulse, when
    // cfg_arrived is still set from before the pulse.
    always @(posedge clk) begin
        port_open <= rst_early_n & rst_gate_n & top_rst_n & cfg_arrived;
    end

    // Registered copies for each partition and the top. The keep attribute
    // stops synthesis from merging them, because each copy is placed by the
    // partition it drives.
    always @(posedge clk) begin
        lane_rst_n <= {4{rst_gate_n}};
        est_rst_n <= rst_gate_n;
        top_rst_n <= rst_gate_n;
    end

endmodule
