// Lane channel memory and slot life cycle
module lane_chmem (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         chw_valid,
    input  wire [8:0]   chw_addr,
    input  wire [63:0]  chw_data,
    input  wire         chw_last,
    output reg  [1:0]   chw_free,
    input  wire [1:0]   chw_ready,

    input  wire         chm_rd,
    input  wire [7:0]   chm_addr,
    output reg  [127:0] chm_data,
    output reg  [15:0]  nv0,
    output reg  [15:0]  nv1,

    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire         beat_slot_first,
    input  wire         beat_parity,
    input  wire         close_valid,
    input  wire         close_parity,
    input  wire         disable_valid,
    input  wire         done_valid,

    output wire         job_valid,
    output wire         job_parity,
    input  wire         job_take,

    output wire [1:0]   start_ok,
    output wire         pipe_empty
);

`include "pnc_params.vh"

    localparam [6:0] LANE_RBS = RBS;

    // Channel-stream port register
    reg        chw_valid_q;
    reg [8:0]  chw_addr_q;
    reg [63:0] chw_data_q;
    reg        chw_last_q;
    reg [1:0]  chw_ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            chw_valid_q <= 1'b0;
            chw_ready_q <= 2'b00;
        end else begin
            chw_valid_q <= chw_valid;
            chw_ready_q <= chw_ready;
        end
    end

    always @(posedge clk) begin
        chw_addr_q <= chw_addr;
        chw_data_q <= chw_data;
        chw_last_q <= chw_last;
    end

    // Load flags
    reg [1:0] loaded;
    reg [1:0] last_pending;
    reg [1:0] busy;
    reg [1:0] closed;

    wire [1:0] free = ~(loaded | last_pending);

    // Decode the word: parity, layer, RB
    wire       word_parity = chw_addr_q[8];
    wire       word_layer = chw_addr_q[7];
    wire [6:0] word_rb = chw_addr_q[6:0];
    wire       word_channel = (word_rb < LANE_RBS);
    wire       word_noise = (word_rb == 7'd127) & ~word_layer;
    wire       word_kept = free[word_parity] & (word_channel | word_noise | chw_last_q);

    // Holding register, written to the SRAM or noise register in a cycle without a read
    reg        hold_valid;
    reg        hold_channel;
    reg        hold_noise;
    reg        hold_last;
    reg        hold_parity;
    reg        hold_layer;
    reg [6:0]  hold_rb;
    reg [63:0] hold_data;
    wire       hold_clk;

    wire word_new = chw_valid_q & word_kept;
    wire drain = hold_valid & ~chm_rd;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (word_new) begin
            hold_valid <= 1'b1;
        end else if (drain) begin
            hold_valid <= 1'b0;
        end
    end

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (word_new),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_channel <= word_channel;
        hold_noise <= word_noise;
        hold_last <= chw_last_q;
        hold_parity <= word_parity;
        hold_layer <= word_layer;
        hold_rb <= word_rb;
        hold_data <= chw_data_q;
    end

    // Layer SRAMs at address 128 p + r
    wire [63:0] layer_rdata [0:1];

    genvar layer;
    generate
        for (layer = 0; layer < 2; layer = layer + 1) begin : g_layer
            wire write_here = drain & hold_channel & (hold_layer == layer);

            sram_256x64 u_sram (
                .clk   (clk),
                .ce    (chm_rd | write_here),
                .we    (write_here),
                .addr  (chm_rd ? chm_addr : {hold_parity, hold_rb}),
                .wdata (hold_data),
                .rdata (layer_rdata[layer])
            );
        end
    endgenerate

    // Register the SRAM outputs every cycle; the word of a read is there two cycles after it
    always @(posedge clk) begin
        chm_data <= {layer_rdata[1], layer_rdata[0]};
    end

    // Noise variance registers
    always @(posedge clk) begin
        if (!rst_n) begin
            nv0 <= 16'd0;
            nv1 <= 16'd0;
        end else if (drain & hold_noise) begin
            if (hold_parity) begin
                nv1 <= hold_data[15:0];
            end else begin
                nv0 <= hold_data[15:0];
            end
        end
    end

    // Symbols in flight, in order, for jobs and for completion
    reg [3:0] job_parities;
    reg [1:0] job_head;
    reg [1:0] job_tail;
    reg [2:0] job_count;
    reg [3:0] done_parities;
    reg [1:0] done_head;
    reg [1:0] done_tail;
    reg [2:0] done_count;
    reg [3:0] symbols [0:1];

    wire symbol_start = beat_valid & beat_first;
    wire done_parity = done_parities[done_head];

    assign job_valid = (job_count != 3'd0);
    assign job_parity = job_parities[job_head];

    always @(posedge clk) begin
        if (!rst_n) begin
            job_head <= 2'd0;
            job_tail <= 2'd0;
            job_count <= 3'd0;
            done_head <= 2'd0;
            done_tail <= 2'd0;
            done_count <= 3'd0;
        end else begin
            if (symbol_start) begin
                job_tail <= job_tail + 2'd1;
                done_tail <= done_tail + 2'd1;
            end
            if (job_take) begin
                job_head <= job_head + 2'd1;
            end
            if (done_valid) begin
                done_head <= done_head + 2'd1;
            end
            job_count <= job_count + {2'd0, symbol_start} - {2'd0, job_take};
            done_count <= done_count + {2'd0, symbol_start} - {2'd0, done_valid};
        end
    end

    always @(posedge clk) begin
        if (symbol_start) begin
            job_parities[job_tail] <= beat_parity;
            done_parities[done_tail] <= beat_parity;
        end
    end

    // Slot life cycle of each parity
    wire [1:0] retire;
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_parity
            assign retire[p] = busy[p] & closed[p] & (symbols[p] == 4'd0);
            assign start_ok[p] = loaded[p] & ~busy[p] & chw_ready_q[p];
        end
    endgenerate

    assign pipe_empty = ~busy[0] & ~busy[1];

    wire [1:0] last_arrives = {2{chw_valid_q & chw_last_q}} & free & {word_parity, ~word_parity};
    wire [1:0] last_written = {2{drain & hold_last}} & {hold_parity, ~hold_parity};

    integer k;
    always @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 2'b00;
            last_pending <= 2'b00;
            busy <= 2'b00;
            closed <= 2'b00;
            symbols[0] <= 4'd0;
            symbols[1] <= 4'd0;
            chw_free <= 2'b00;
        end else begin
            for (k = 0; k < 2; k = k + 1) begin
                if (beat_valid & beat_slot_first & (beat_parity == k[0])) begin
                    busy[k] <= 1'b1;
                end else if (retire[k]) begin
                    busy[k] <= 1'b0;
                end

                if (close_valid & (close_parity == k[0])) begin
                    closed[k] <= 1'b1;
                end else if (retire[k]) begin
                    closed[k] <= 1'b0;
                end

                symbols[k] <= symbols[k] + {3'd0, symbol_start & (beat_parity == k[0])} - {3'd0, done_valid & (done_parity == k[0])};

                // A disable clears the parities that no slot uses, and a load that ends later stays
                if (retire[k] | (disable_valid & ~busy[k])) begin
                    loaded[k] <= 1'b0;
                end else if (last_written[k]) begin
                    loaded[k] <= 1'b1;
                end

                last_pending[k] <= (last_pending[k] | last_arrives[k]) & ~last_written[k];
            end
            chw_free <= ~(loaded | last_pending | last_arrives);
        end
    end

`ifndef SYNTHESIS
    // Arm the checks when a reset of at least four edges is released, so that every
    // register they read is defined. From a random start the top's reset chain can
    // show the lane a false reset of four edges at most, released for one edge
    // before the real reset arrives, so no check runs on undefined state.
    localparam [2:0] ARM_EDGES = 3'd4;

    reg [2:0] reset_edges = 3'd0;
    reg       checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (reset_edges != ARM_EDGES) begin
                reset_edges <= reset_edges + 3'd1;
            end
        end else begin
            if (reset_edges == ARM_EDGES) begin
                checks_armed <= 1'b1;
            end
            reset_edges <= 3'd0;
        end
    end

    // The holding register is empty again before the next word
    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(word_new && hold_valid && !drain))
                else $error("lane_chmem: holding register overrun");
            assert (!(symbol_start && job_count == 3'd4 && !job_take))
                else $error("lane_chmem: job queue overrun");
            assert (!(symbol_start && done_count == 3'd4 && !done_valid))
                else $error("lane_chmem: completion queue overrun");
        end
    end
`endif

endmodule
