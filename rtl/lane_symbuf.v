// Two-symbol buffer
module lane_symbuf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        beat_valid,
    input  wire [9:0]  beat_index,
    input  wire [47:0] beat_data,
    input  wire        beat_half,

    input  wire        read_valid,
    input  wire        read_half,
    input  wire [8:0]  read_word,
    output reg  [95:0] read_data
);

`include "pnc_params.vh"

`ifndef SYNTHESIS
    // Reject an unsupported fold
    initial begin
        assert (FOLD >= FOLD_MIN && FOLD <= FOLD_MAX)
            else $error("lane_symbuf: FOLD %0d is outside %0d to %0d, which the rest of the lane needs", FOLD, FOLD_MIN, FOLD_MAX);
    end
`endif

    // Keep the even subcarrier until its odd partner arrives
    wire even_clk;
    reg [47:0] even_data;

    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (beat_valid & ~beat_index[0]),
        .test_enable (scan_en),
        .gclk        (even_clk)
    );

    always @(posedge even_clk) begin
        even_data <= beat_data;
    end

    // Write the pair in a cycle without a read of its bank.
    // The beat register upstream holds the odd subcarrier and its index for
    // FOLD cycles, and a read delays the write by one cycle at most.
    reg write_pending;

    wire [8:0] write_word = beat_index[9:1];
    wire [1:0] write_bank = {beat_half, write_word[8]};
    wire [1:0] read_bank = {read_half, read_word[8]};
    wire write_blocked = read_valid & (read_bank == write_bank);
    wire write_now = write_pending & ~write_blocked;
    wire word_ready = beat_valid & beat_index[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (word_ready) begin
            write_pending <= 1'b1;
        end else if (write_now) begin
            write_pending <= 1'b0;
        end
    end

    // Drive the four banks
    wire [127:0] bank_wdata = {16'd0, beat_data, 16'd0, even_data};
    wire [127:0] bank_rdata [0:3];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire read_here = read_valid & (read_bank == bank);
            wire write_here = write_now & (write_bank == bank);

            sram_256x128 u_sram (
                .clk   (clk),
                .ce    (read_here | write_here),
                .we    (write_here),
                .addr  (read_here ? read_word[7:0] : write_word[7:0]),
                .wdata (bank_wdata),
                .rdata (bank_rdata[bank])
            );
        end
    endgenerate

    // Register the read word; it stays until the next read
    reg [1:0] read_bank_q;
    reg       read_valid_q;
    wire      read_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
        end else begin
            read_valid_q <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_bank_q <= read_bank;
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid_q),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= {bank_rdata[read_bank_q][111:64], bank_rdata[read_bank_q][47:0]};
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

    // The pair is written before the next beat replaces it
    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(beat_valid && write_pending && !write_now))
                else $error("lane_symbuf: beat arrived before the pending write");
        end
    end
`endif

endmodule
