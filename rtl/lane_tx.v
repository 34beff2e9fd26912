// Lane detected-stream output
module lane_tx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        x_valid,
    input  wire [63:0] x_data,
    input  wire [1:0]  x_tag,

    input  wire        issue,
    output reg         credit_ok,

    output reg  [63:0] dout_tdata,
    output reg         dout_tvalid,
    input  wire        dout_tready,
    output reg         dout_tlast,
    output reg         dout_tuser,

    output reg  [15:0] sts_symbols
);

    // Fourteen stored entries, the staging register and the port register make 16
    localparam integer DEPTH = 14;
    localparam [3:0] LAST_ENTRY = DEPTH - 1;
    localparam [4:0] CAPACITY = 5'd16;

    reg [65:0] entry [0:DEPTH-1];
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg [3:0]  count;

    reg        stage_valid;
    reg [65:0] stage_data;

    // dout_tready reaches only the port register, the staging flag and its own copy
    wire taken = dout_tvalid & dout_tready;
    wire port_load = ~dout_tvalid | taken;
    wire refill = ~stage_valid & (count != 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            dout_tvalid <= 1'b0;
        end else if (port_load) begin
            dout_tvalid <= stage_valid;
        end
    end

    // Gate the data register's clock with the handshake, to keep dout_tready off its 66 enables
    wire port_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (scan_en),
        .gclk        (port_clk)
    );

    always @(posedge port_clk) begin
        dout_tdata <= stage_data[63:0];
    end

    // Clear the flags when no beat moves in, so that they are never unknown.
    // The gate is open during reset, because dout_tvalid is 0 then.
    always @(posedge port_clk) begin
        if (!rst_n) begin
            dout_tuser <= 1'b0;
            dout_tlast <= 1'b0;
        end else begin
            dout_tuser <= stage_valid & stage_data[65];
            dout_tlast <= stage_valid & stage_data[64];
        end
    end

    // Refill the staging register from the entries
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else if (refill) begin
            stage_valid <= 1'b1;
        end else if (port_load) begin
            stage_valid <= 1'b0;
        end
    end

    wire stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (refill),
        .test_enable (scan_en),
        .gclk        (stage_clk)
    );

    // Select the oldest entry; pointers past the last entry never occur and give 0
    reg [65:0] oldest;
    integer i;

    always @(*) begin
        oldest = 66'd0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (read_pointer == i[3:0]) begin
                oldest = entry[i];
            end
        end
    end

    always @(posedge stage_clk) begin
        stage_data <= oldest;
    end

    // Store detected beats, one clock gate for each entry
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (x_valid & (write_pointer == e)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry[e] <= {x_tag, x_data};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 4'd0;
        end else begin
            if (x_valid) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
            end
            if (refill) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
            end
            count <= count + {3'd0, x_valid} - {3'd0, refill};
        end
    end

    // Return a credit one cycle after each transfer
    reg       taken_q;
    reg [4:0] credits;

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_q <= 1'b0;
            credits <= CAPACITY;
            credit_ok <= 1'b0;
        end else begin
            taken_q <= taken;
            credits <= credits - {4'd0, issue} + {4'd0, taken_q};
            credit_ok <= (credits - {4'd0, issue} + {4'd0, taken_q}) != 5'd0;
        end
    end

    // Count detected symbols
    always @(posedge clk) begin
        if (!rst_n) begin
            sts_symbols <= 16'd0;
        end else if (x_valid & x_tag[0]) begin
            sts_symbols <= sts_symbols + 16'd1;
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

    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(x_valid && count == LAST_ENTRY + 4'd1 && !refill))
                else $error("lane_tx: output FIFO overflow");
        end
    end
`endif

endmodule
