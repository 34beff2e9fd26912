// MMSE apply stage
module lane_mmse_apply (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         z_valid,
    input  wire [47:0]  z_data,
    input  wire         z_rbfirst,
    input  wire [1:0]   z_tag,
    input  wire         wb_valid,
    input  wire [127:0] wb_w,
    input  wire [15:0]  wb_ns,
    output wire         wb_take,
    output wire         x_valid,
    output wire [63:0]  x_data,
    output wire [1:0]   x_tag
);

`include "pnc_params.vh"

`ifndef SYNTHESIS
    // Reject an unsupported fold
    initial begin
        assert (FOLD >= FOLD_MIN && FOLD <= FOLD_MAX)
            else $error("lane_mmse_apply: FOLD %0d is outside %0d to %0d, the four terms of a beat share the multipliers", FOLD, FOLD_MIN, FOLD_MAX);
    end
`endif

    localparam integer APPLY_LATENCY = 7;
    localparam integer PHASES = 4;

    // Take the back entry at the first subcarrier of an RB
    assign wb_take = z_valid && z_rbfirst;

    reg [47:0]  z_q;
    reg [127:0] w_front;
    reg [15:0]  ns_front;
    wire        front_clk;

    clock_gate u_front_gate (
        .clk         (clk),
        .enable      (wb_take),
        .test_enable (scan_en),
        .gclk        (front_clk)
    );

    always @(posedge front_clk) begin
        w_front <= wb_w;
        ns_front <= wb_ns;
    end

    always @(posedge clk) begin
        if (z_valid) begin
            z_q <= z_data;
        end
    end

    // Phase of each pipeline stage, one-hot per beat
    // The multipliers are shared by the four terms of a beat, so beats must be
    // PHASES cycles apart. The valid and tag pipelines do not depend on it.
    reg [PHASES-1:0] select_phase;
    reg [PHASES-1:0] mult_phase;
    reg [PHASES-1:0] acc_phase;
    reg              out_valid;
    reg [1:0]        tag_pipe [0:APPLY_LATENCY-1];
    integer          i;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_phase <= {PHASES{1'b0}};
            mult_phase <= {PHASES{1'b0}};
            acc_phase <= {PHASES{1'b0}};
            out_valid <= 1'b0;
        end else begin
            select_phase <= {select_phase[PHASES-2:0], z_valid};
            mult_phase <= select_phase;
            acc_phase <= mult_phase;
            out_valid <= acc_phase[PHASES-1];
        end
        tag_pipe[0] <= z_tag;
        for (i = 1; i < APPLY_LATENCY; i = i + 1) begin
            tag_pipe[i] <= tag_pipe[i - 1];
        end
    end

    wire [1:0] term = {select_phase[2] | select_phase[3], select_phase[1] | select_phase[3]};
    wire       acc_first = acc_phase[0];
    wire       acc_last = acc_phase[PHASES-1];
    wire       acc_odd = acc_phase[1] | acc_phase[3];
    wire       acc_any = |acc_phase;

    // Copy the noise scales two cycles after the beat, before the next beat can
    // replace the front entry and late enough to last until the output
    reg [15:0] ns_beat;

    always @(posedge clk) begin
        if (mult_phase[0]) begin
            ns_beat <= ns_front;
        end
    end

    // Term j of output (l, c) is W(l, j/2) times z(j/2), part j%2 for I and the other part for Q
    reg [31:0] w_pick;
    reg [23:0] z_pick;

    always @* begin
        case (term)
            2'd0: begin
                w_pick = {w_front[79:64], w_front[15:0]};
                z_pick = {z_q[23:12], z_q[11:0]};
            end
            2'd1: begin
                w_pick = {w_front[95:80], w_front[31:16]};
                z_pick = {z_q[11:0], z_q[23:12]};
            end
            2'd2: begin
                w_pick = {w_front[111:96], w_front[47:32]};
                z_pick = {z_q[47:36], z_q[35:24]};
            end
            default: begin
                w_pick = {w_front[127:112], w_front[63:48]};
                z_pick = {z_q[35:24], z_q[47:36]};
            end
        endcase
    end

    // Operands of the term, shared by the layers (z) and by the parts (W)
    reg [31:0] w_op;
    reg [23:0] z_op;

    always @(posedge clk) begin
        w_op <= w_pick;
        z_op <= z_pick;
    end

    wire [47:0] x_bus;

    genvar layer;
    genvar part;
    generate
        for (layer = 0; layer < 2; layer = layer + 1) begin : g_layer
            for (part = 0; part < 2; part = part + 1) begin : g_part
                wire signed [15:0] w_value = w_op[16 * layer +: 16];
                wire signed [11:0] z_value = z_op[12 * part +: 12];
                reg  signed [27:0] product;
                reg  signed [29:0] acc;
                reg  [11:0]        x_q;

                always @(posedge clk) begin
                    product <= w_value * z_value;
                end

                // Accumulate with the rounding offset, then saturate
                wire signed [29:0] product_wide = {{2{product[27]}}, product};
                wire signed [29:0] base = acc_first ? 30'sd1024 : acc;
                wire signed [29:0] term_value = (part == 0 && acc_odd) ? -product_wide : product_wide;
                wire signed [29:0] sum = base + term_value;
                wire signed [18:0] scaled = sum[29:11];

                always @(posedge clk) begin
                    if (acc_any) begin
                        acc <= sum;
                    end
                    if (acc_last) begin
                        if (scaled > 19'sd2047) begin
                            x_q <= 12'h7ff;
                        end else if (scaled < -19'sd2048) begin
                            x_q <= 12'h800;
                        end else begin
                            x_q <= scaled[11:0];
                        end
                    end
                end

                assign x_bus[12 * (2 * layer + part) +: 12] = x_q;
            end
        end
    endgenerate

    reg [15:0] ns_out;

    always @(posedge clk) begin
        if (acc_last) begin
            ns_out <= ns_beat;
        end
    end

    assign x_valid = out_valid;
    assign x_data = {ns_out, x_bus};
    assign x_tag = tag_pipe[APPLY_LATENCY-1];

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

    // Check the weights and the beat spacing
    always @(posedge clk) begin
        if (rst_n && checks_armed && z_valid && z_rbfirst) begin
            weights_ready: assert (wb_valid);
        end
        if (rst_n && checks_armed && z_valid) begin
            beat_spacing: assert (FOLD >= PHASES && select_phase[PHASES-2:0] == 0);
        end
    end
`endif

endmodule
