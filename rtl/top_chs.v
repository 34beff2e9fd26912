// Channel stream ingress
module top_chs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        port_open,
    input  wire [63:0] chs_tdata,
    input  wire [2:0]  chs_tdest,
    input  wire [8:0]  chs_tuser,
    input  wire        chs_tvalid,
    output wire        chs_tready,
    input  wire        chs_tlast,
    input  wire [7:0]  lane_free,
    input  wire [7:0]  est_free,
    output reg  [4:0]  chw_valid,
    output reg  [8:0]  chw_addr,
    output reg  [63:0] chw_data,
    output reg         chw_last
);

    // Cycles from one accepted word to the next
    localparam [2:0] GAP_CYCLES = 3'd7;

    reg        ready;
    reg  [2:0] gap;
    reg        word_valid;
    reg  [4:0] word_destination;
    reg [15:0] word_flag;
    reg  [8:0] word_user;
    reg [63:0] word_data;
    reg        word_last;
    reg [15:0] free_seen;
    reg [15:0] last_pending;

    wire       accept;
    wire       word_clk;
    wire       to_lane;
    wire       to_est;
    wire [3:0] flag_index;
    wire [4:0] destination;
    wire [15:0] flag;
    wire       discard;
    wire       parity_free;
    wire       issue;
    wire       retire;
    wire       word_held;

    // Port handshake
    assign chs_tready = ready & port_open;
    assign accept = chs_tvalid & chs_tready;

    // Input word
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    // Decode destination and free flag on the way in, both one-hot and zero
    // for a discarded word, to keep the issue path short
    assign to_lane = ~chs_tdest[2];
    assign to_est = (chs_tdest == 3'd4);
    assign flag_index = to_lane ? {1'b0, chs_tdest[1:0], chs_tuser[8]} : {1'b1, chs_tuser[7:6], chs_tuser[8]};
    assign destination = {to_est, {3'd0, to_lane} << chs_tdest[1:0]};
    assign flag = (to_lane | to_est) ? (16'd1 << flag_index) : 16'd0;

    always @(posedge word_clk) begin
        word_destination <= destination;
        word_flag <= flag;
        word_user <= chs_tuser;
        word_data <= chs_tdata;
        word_last <= chs_tlast;
    end

    // Hold a word while its parity is loaded or its last word is still in flight
    assign discard = (word_destination == 5'd0);
    assign parity_free = |(word_flag & free_seen & ~last_pending);
    assign issue = word_valid & parity_free;
    assign retire = word_valid & (discard | parity_free);
    assign word_held = word_valid & ~retire;

    // Sample the free flags
    always @(posedge clk) begin
        free_seen <= {est_free, lane_free};
    end

    // Track issued last words until their free flag has fallen
    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_flag
            always @(posedge clk) begin
                if (!rst_n) begin
                    last_pending[k] <= 1'b0;
                end else if (issue && word_last && word_flag[k]) begin
                    last_pending[k] <= 1'b1;
                end else if (!free_seen[k]) begin
                    last_pending[k] <= 1'b0;
                end
            end
        end
    endgenerate

    // Pace and hold the port
    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            gap <= 3'd0;
            ready <= 1'b0;
        end else begin
            word_valid <= accept | word_held;

            if (accept) begin
                gap <= GAP_CYCLES;
            end else if (gap != 3'd0) begin
                gap <= gap - 3'd1;
            end

            ready <= ~accept & ~word_held & (gap <= 3'd1);
        end
    end

    // Write bus
    always @(posedge clk) begin
        if (!rst_n) begin
            chw_valid <= 5'd0;
        end else begin
            chw_valid <= issue ? word_destination : 5'd0;
        end
    end

    always @(posedge clk) begin
        chw_addr <= word_user;
        chw_data <= word_data;
        chw_last <= word_last;
    end

endmodule
