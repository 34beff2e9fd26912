// Register block clock crossings
module top_cdc (
    input  wire         hclk,
    input  wire         ahb_hresetn,
    input  wire [71:0]  cfg_file,
    input  wire         cfg_mark,
    output wire         cfg_busy,
    output reg  [319:0] status_file,
    output wire         main_in_reset,
    input  wire         clk,
    input  wire         scan_en,
    input  wire         rst_early_n,
    input  wire         rst_gate_n,
    input  wire         top_rst_n,
    output reg  [71:0]  cfg_main,
    output reg          cfg_arrived,
    input  wire [319:0] status_main
);

    // Reset values of one carrier: wait limit 0x400, all else 0
    localparam [17:0] CARRIER_RESET = 18'h20000;

    // Minimum request-low times. They outlast a stale level in the far
    // synchronizer after a one-sided reset, so held data never changes while
    // the far side can still capture it.
    localparam [1:0] CFG_LOW_CYCLES = 2'd3;
    localparam [3:0] STS_LOW_CYCLES = 4'd15;

    reg         cfg_req;
    reg         cfg_dirty;
    reg  [1:0]  cfg_low_count;
    reg  [71:0] cfg_hold;
    reg         cfg_ack;
    reg         cfg_need;
    reg         sts_req;
    reg  [3:0]  sts_low_count;
    reg  [319:0] sts_snapshot;
    reg         sts_ack;
    reg         main_reset;

    wire        cfg_req_sync;
    wire        cfg_ack_sync;
    wire        cfg_need_sync;
    wire        cfg_start;
    wire        cfg_capture;
    wire        sts_req_sync;
    wire        sts_ack_sync;
    wire        sts_start;
    wire        sts_capture;
    wire        cfg_hold_clk;
    wire        cfg_main_clk;
    wire        sts_snapshot_clk;
    wire        status_file_clk;

    // Synchronizers
    sync #(.WIDTH(1)) u_sync_cfg_req (
        .clk (clk),
        .d   (cfg_req),
        .q   (cfg_req_sync)
    );

    sync #(.WIDTH(1)) u_sync_cfg_ack (
        .clk (hclk),
        .d   (cfg_ack),
        .q   (cfg_ack_sync)
    );

    sync #(.WIDTH(1)) u_sync_cfg_need (
        .clk (hclk),
        .d   (cfg_need),
        .q   (cfg_need_sync)
    );

    sync #(.WIDTH(1)) u_sync_sts_req (
        .clk (hclk),
        .d   (sts_req),
        .q   (sts_req_sync)
    );

    sync #(.WIDTH(1)) u_sync_sts_ack (
        .clk (clk),
        .d   (sts_ack),
        .q   (sts_ack_sync)
    );

    sync #(.WIDTH(1)) u_sync_main_reset (
        .clk (hclk),
        .d   (main_reset),
        .q   (main_in_reset)
    );

    // Configuration sender, hclk
    assign cfg_start = ~cfg_req & ~cfg_ack_sync & (cfg_low_count == CFG_LOW_CYCLES) & (cfg_dirty | cfg_need_sync);
    assign cfg_busy = cfg_dirty | cfg_req | cfg_need_sync;

    always @(posedge hclk) begin
        if (!ahb_hresetn) begin
            cfg_req <= 1'b0;
            cfg_dirty <= 1'b1;
            cfg_low_count <= 2'd0;
        end else begin
            if (cfg_start) begin
                cfg_req <= 1'b1;
            end else if (cfg_ack_sync) begin
                cfg_req <= 1'b0;
            end

            if (cfg_mark) begin
                cfg_dirty <= 1'b1;
            end else if (cfg_start) begin
                cfg_dirty <= 1'b0;
            end

            if (cfg_req) begin
                cfg_low_count <= 2'd0;
            end else if (cfg_low_count != CFG_LOW_CYCLES) begin
                cfg_low_count <= cfg_low_count + 2'd1;
            end
        end
    end

    // Hold the file for the transfer
    clock_gate u_cfg_hold_gate (
        .clk         (hclk),
        .enable      (cfg_start),
        .test_enable (scan_en),
        .gclk        (cfg_hold_clk)
    );

    always @(posedge cfg_hold_clk) begin
        cfg_hold <= cfg_file;
    end

    // Configuration receiver, clk
    // The acknowledge follows the request even in reset, so the handshake
    // always completes. Reset takes priority over a capture, and the need
    // level then asks for another transfer.
    assign cfg_capture = cfg_req_sync & ~cfg_ack;

    always @(posedge clk) begin
        cfg_ack <= cfg_req_sync;
    end

    always @(posedge clk) begin
        if (!top_rst_n) begin
            cfg_need <= 1'b1;
            cfg_arrived <= 1'b0;
        end else if (cfg_capture) begin
            cfg_need <= 1'b0;
            cfg_arrived <= 1'b1;
        end
    end

    clock_gate u_cfg_main_gate (
        .clk         (clk),
        .enable      (cfg_capture | ~top_rst_n),
        .test_enable (scan_en),
        .gclk        (cfg_main_clk)
    );

    always @(posedge cfg_main_clk) begin
        if (!top_rst_n) begin
            cfg_main <= {4{CARRIER_RESET}};
        end else begin
            cfg_main <= cfg_hold;
        end
    end

    // Status sender, clk
    assign sts_start = ~sts_req & ~sts_ack_sync & (sts_low_count == STS_LOW_CYCLES);

    always @(posedge clk) begin
        if (!top_rst_n) begin
            sts_req <= 1'b0;
            sts_low_count <= 4'd0;
        end else begin
            if (sts_start) begin
                sts_req <= 1'b1;
            end else if (sts_ack_sync) begin
                sts_req <= 1'b0;
            end

            if (sts_req) begin
                sts_low_count <= 4'd0;
            end else if (sts_low_count != STS_LOW_CYCLES) begin
                sts_low_count <= sts_low_count + 4'd1;
            end
        end
    end

    clock_gate u_sts_snapshot_gate (
        .clk         (clk),
        .enable      (sts_start),
        .test_enable (scan_en),
        .gclk        (sts_snapshot_clk)
    );

    always @(posedge sts_snapshot_clk) begin
        sts_snapshot <= status_main;
    end

    // Flag the main reset until a snapshot taken after release has landed
    always @(posedge clk) begin
        if (!rst_early_n || !rst_gate_n || !top_rst_n) begin
            main_reset <= 1'b1;
        end else if (sts_req && sts_ack_sync) begin
            main_reset <= 1'b0;
        end
    end

    // Status receiver, hclk
    assign sts_capture = sts_req_sync & ~sts_ack;

    always @(posedge hclk) begin
        sts_ack <= sts_req_sync;
    end

    clock_gate u_status_file_gate (
        .clk         (hclk),
        .enable      (sts_capture),
        .test_enable (scan_en),
        .gclk        (status_file_clk)
    );

    always @(posedge status_file_clk) begin
        status_file <= sts_snapshot;
    end

endmodule
