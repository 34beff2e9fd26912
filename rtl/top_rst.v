// Main-domain reset and port gate
module top_rst (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       cfg_arrived,
    output wire       rst_early_n,
    output reg        rst_gate_n,
    (* keep *) output reg  [4:0] port_open,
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

    // Bypass the synchronizer in test mode. The raw reset passes a gate cell of its
    // own, whose output test_mode holds at 0 in functional mode, so timing and crossing
    // analysis see no path from rst_n around the synchronizer.
    wire rst_bypass_n;

    AND2x2_ASAP7_75t_R u_bypass_gate (
        .A (test_mode),
        .B (rst_n),
        .Y (rst_bypass_n)
    );

    assign rst_early_n = rst_bypass_n | (rst_sync_n & ~test_mode);

    // Gate stage, one cycle ahead of the copies
    always @(posedge clk) begin
        rst_gate_n <= rst_early_n;
    end

    // Open the ports only behind released copies and an arrived configuration.
    // The copy terms keep the gate shut through a one-cycle reset pulse, when
    // cfg_arrived is still set from before the pulse. Each carrier and the
    // channel stream has a gate register of its own, placed by its ports.
    always @(posedge clk) begin
        port_open <= {5{rst_early_n & rst_gate_n & top_rst_n & cfg_arrived}};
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
