// MMSE weight unit
module lane_mmse_w (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         job_valid,
    input  wire         job_parity,
    output wire         job_take,
    output wire         chm_rd,
    output wire [7:0]   chm_addr,
    input  wire [127:0] chm_data,
    input  wire [15:0]  nv0,
    input  wire [15:0]  nv1,
    output wire         wb_valid,
    output wire [6:0]   wb_rb,
    output wire [127:0] wb_w,
    output wire [15:0]  wb_ns,
    input  wire         wb_take
);

`include "pnc_params.vh"

`ifndef SYNTHESIS
    // Reject an unsupported fold
    initial begin
        assert (FOLD >= FOLD_MIN && FOLD <= FOLD_MAX)
            else $error("lane_mmse_w: FOLD %0d is outside %0d to %0d, an RB takes 42 cycles of its 11 FOLD budget", FOLD, FOLD_MIN, FOLD_MAX);
    end
`endif

    // Schedule steps, counted from the channel read
    localparam [5:0] STEP_LOAD = 6'd2;
    localparam [5:0] STEP_NORM = 6'd17;
    localparam [5:0] STEP_ALIGN = 6'd18;
    localparam [5:0] STEP_DIV_FIRST = 6'd19;
    localparam [5:0] STEP_DIV_LAST = 6'd26;
    localparam integer STEP_LAST = 40;
    localparam integer LAST_RB = RBS - 1;
    localparam integer OP_BITS = 48;

    // Accumulator start values
    localparam [1:0] INIT_ACC = 2'd0;
    localparam [1:0] INIT_ZERO = 2'd1;
    localparam [1:0] INIT_NV = 2'd2;

    // Result destinations
    localparam [2:0] DEST_NONE = 3'd0;
    localparam [2:0] DEST_G00 = 3'd1;
    localparam [2:0] DEST_G11 = 3'd2;
    localparam [2:0] DEST_G01R = 3'd3;
    localparam [2:0] DEST_G01I = 3'd4;
    localparam [2:0] DEST_KEEP = 3'd5;
    localparam [2:0] DEST_W = 3'd6;
    localparam [2:0] DEST_NS = 3'd7;

    // Operation word: {valid, negate a, init, shift, dest, a, b}
    function [OP_BITS-1:0] op;
        input [21:0] a;
        input [17:0] b;
        input        negate;
        input [1:0]  init;
        input        shift;
        input [2:0]  dest;
        begin
            op = {1'b1, negate, init, shift, dest, a, b};
        end
    endfunction

    function [21:0] wide16;
        input [15:0] x;
        begin
            wide16 = {{6{x[15]}}, x};
        end
    endfunction

    function [17:0] narrow16;
        input [15:0] x;
        begin
            narrow16 = {{2{x[15]}}, x};
        end
    endfunction

    function [5:0] lead_zeros;
        input [43:0] x;
        integer i;
        begin
            lead_zeros = 6'd0;
            for (i = 0; i < 44; i = i + 1) begin
                if (x[i]) begin
                    lead_zeros = 6'd43 - i[5:0];
                end
            end
        end
    endfunction

    function [15:0] top16;
        input [43:0] x;
        input [5:0]  shift;
        reg   [43:0] aligned;
        begin
            aligned = x << shift;
            top16 = aligned[43:28];
        end
    endfunction

    // One restoring step: {quotient bit, remainder}
    function [16:0] div_step;
        input [15:0] remainder;
        input [15:0] divisor;
        reg   [16:0] doubled;
        reg   [15:0] diff;
        begin
            doubled = {remainder, 1'b0};
            diff = doubled[15:0] - divisor;
            if (doubled < {1'b0, divisor}) begin
                div_step = {1'b0, doubled[15:0]};
            end else begin
                div_step = {1'b1, diff};
            end
        end
    endfunction

    // Control state
    reg        running;
    reg [5:0]  step;
    reg        full;
    reg [6:0]  rb;
    reg        parity;
    reg        read_q;

    // Start an RB
    wire idle = !running && !full;
    wire taken = full && wb_take;
    wire start_job = job_valid && (idle || (taken && rb == LAST_RB[6:0]));
    wire start_next = taken && rb != LAST_RB[6:0];
    wire start = start_job || start_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 6'd0;
            full <= 1'b0;
            rb <= 7'd0;
            parity <= 1'b0;
            read_q <= 1'b0;
        end else begin
            read_q <= start;
            if (start) begin
                running <= 1'b1;
                step <= 6'd0;
                rb <= start_job ? 7'd0 : rb + 7'd1;
                if (start_job) begin
                    parity <= job_parity;
                end
            end else if (running) begin
                step <= step + 6'd1;
                if (step == STEP_LAST[5:0]) begin
                    running <= 1'b0;
                end
            end
            if (running && step == STEP_LAST[5:0]) begin
                full <= 1'b1;
            end else if (taken) begin
                full <= 1'b0;
            end
        end
    end

    assign job_take = start_job;
    assign chm_rd = read_q;
    assign chm_addr = {parity, rb};
    assign wb_valid = full;
    assign wb_rb = rb;

    // Latch the channel
    wire       h_clk;
    reg [127:0] h_q;

    clock_gate u_h_gate (
        .clk         (clk),
        .enable      (running && step == STEP_LOAD),
        .test_enable (scan_en),
        .gclk        (h_clk)
    );

    always @(posedge h_clk) begin
        h_q <= chm_data;
    end

    wire [15:0] h00r = h_q[15:0];
    wire [15:0] h00i = h_q[31:16];
    wire [15:0] h10r = h_q[47:32];
    wire [15:0] h10i = h_q[63:48];
    wire [15:0] h01r = h_q[79:64];
    wire [15:0] h01i = h_q[95:80];
    wire [15:0] h11r = h_q[111:96];
    wire [15:0] h11i = h_q[127:112];

    // Select the noise variance of the slot, first used at step 5
    reg [15:0] nv;

    always @(posedge clk) begin
        nv <= parity ? nv1 : nv0;
    end

    // Gram terms and their operand forms
    reg [20:0] g00;
    reg [20:0] g11;
    reg [21:0] g01r;
    reg [21:0] g01i;

    wire [21:0] a_g00 = {1'b0, g00};
    wire [21:0] a_g11 = {1'b0, g11};
    wire [17:0] b_g11_low = {1'b0, g11[16:0]};
    wire [17:0] b_g11_high = {14'd0, g11[20:17]};
    wire [17:0] b_g01r_low = {1'b0, g01r[16:0]};
    wire [17:0] b_g01r_high = {{13{g01r[21]}}, g01r[21:17]};
    wire [17:0] b_g01i_low = {1'b0, g01i[16:0]};
    wire [17:0] b_g01i_high = {{13{g01i[21]}}, g01i[21:17]};
    wire [17:0] b_nv = {2'b00, nv};
    reg  [16:0] recip;
    wire [17:0] b_recip = {1'b0, recip};

    // Adjugate terms: queues in lanes 1 and 2, the accumulator in lane 0
    // A is kept in 38 bits, because |A| < 2^37 for any 16-bit channel. Each queue
    // is as deep as its pushes per RB, so its head is always the first push.
    reg  [37:0] keep1 [0:4];
    reg  [37:0] keep2 [0:3];
    wire [53:0] acc0;
    wire [21:0] a_keep1_low = {5'd0, keep1[0][16:0]};
    wire [21:0] a_keep1_high = {keep1[0][37], keep1[0][37:17]};
    wire [21:0] a_keep2_low = {5'd0, keep2[0][16:0]};
    wire [21:0] a_keep2_high = {keep2[0][37], keep2[0][37:17]};
    wire [21:0] a_acc0_low = {5'd0, acc0[16:0]};
    wire [21:0] a_acc0_high = {acc0[37], acc0[37:17]};

    // Issue table
    reg [OP_BITS-1:0] issue0;
    reg [OP_BITS-1:0] issue1;
    reg [OP_BITS-1:0] issue2;

    always @* begin
        issue0 = {OP_BITS{1'b0}};
        issue1 = {OP_BITS{1'b0}};
        issue2 = {OP_BITS{1'b0}};
        if (running) begin
            case (step)
                // g00, g11 and g01 real
                6'd3: begin
                    issue0 = op(wide16(h00r), narrow16(h00r), 1'b0, INIT_NV, 1'b0, DEST_NONE);
                    issue1 = op(wide16(h01r), narrow16(h01r), 1'b0, INIT_NV, 1'b0, DEST_NONE);
                    issue2 = op(wide16(h00r), narrow16(h01r), 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                end
                6'd4: begin
                    issue0 = op(wide16(h00i), narrow16(h00i), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                    issue1 = op(wide16(h01i), narrow16(h01i), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                    issue2 = op(wide16(h00i), narrow16(h01i), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                end
                6'd5: begin
                    issue0 = op(wide16(h10r), narrow16(h10r), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                    issue1 = op(wide16(h11r), narrow16(h11r), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                    issue2 = op(wide16(h10r), narrow16(h11r), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                end
                6'd6: begin
                    issue0 = op(wide16(h10i), narrow16(h10i), 1'b0, INIT_ACC, 1'b0, DEST_G00);
                    issue1 = op(wide16(h11i), narrow16(h11i), 1'b0, INIT_ACC, 1'b0, DEST_G11);
                    issue2 = op(wide16(h10i), narrow16(h11i), 1'b0, INIT_ACC, 1'b0, DEST_G01R);
                end

                // g01 imaginary in lane 2, det in lane 0, nv g11 in lane 1
                6'd7: begin
                    issue2 = op(wide16(h00r), narrow16(h01i), 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                end
                6'd8: begin
                    issue2 = op(wide16(h00i), narrow16(h01r), 1'b1, INIT_ACC, 1'b0, DEST_NONE);
                end
                6'd9: begin
                    issue0 = op(a_g00, b_g11_low, 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                    issue1 = op(a_g11, b_nv, 1'b0, INIT_ZERO, 1'b0, DEST_KEEP);
                    issue2 = op(wide16(h10r), narrow16(h11i), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                end
                6'd10: begin
                    issue0 = op(a_g00, b_g11_high, 1'b0, INIT_ACC, 1'b1, DEST_NONE);
                    issue2 = op(wide16(h10i), narrow16(h11r), 1'b1, INIT_ACC, 1'b0, DEST_G01I);
                end
                6'd11: begin
                    issue0 = op(g01r, b_g01r_low, 1'b1, INIT_ACC, 1'b0, DEST_NONE);
                    issue1 = op(a_g11, narrow16(h00r), 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                    issue2 = op(a_g00, b_nv, 1'b0, INIT_ZERO, 1'b0, DEST_KEEP);
                end
                6'd12: begin
                    issue0 = op(g01r, b_g01r_high, 1'b1, INIT_ACC, 1'b1, DEST_NONE);
                    issue1 = op(g01r, narrow16(h01r), 1'b1, INIT_ACC, 1'b0, DEST_NONE);
                    issue2 = op(a_g11, narrow16(h00i), 1'b1, INIT_ZERO, 1'b0, DEST_NONE);
                end
                6'd13: begin
                    issue0 = op(g01i, b_g01i_low, 1'b1, INIT_ACC, 1'b0, DEST_NONE);
                    issue1 = op(g01i, narrow16(h01i), 1'b1, INIT_ACC, 1'b0, DEST_KEEP);
                    issue2 = op(g01i, narrow16(h01r), 1'b1, INIT_ACC, 1'b0, DEST_NONE);
                end
                6'd14: begin
                    issue0 = op(g01i, b_g01i_high, 1'b1, INIT_ACC, 1'b1, DEST_NONE);
                    issue1 = op(a_g11, narrow16(h10r), 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                    issue2 = op(g01r, narrow16(h01i), 1'b0, INIT_ACC, 1'b0, DEST_KEEP);
                end

                // adjugate rows times H^H
                6'd15: begin
                    issue1 = op(g01r, narrow16(h11r), 1'b1, INIT_ACC, 1'b0, DEST_NONE);
                    issue2 = op(a_g11, narrow16(h10i), 1'b1, INIT_ZERO, 1'b0, DEST_NONE);
                end
                6'd16: begin
                    issue1 = op(g01i, narrow16(h11i), 1'b1, INIT_ACC, 1'b0, DEST_KEEP);
                    issue2 = op(g01r, narrow16(h11i), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                end
                6'd17: begin
                    issue0 = op(a_g00, narrow16(h11i), 1'b1, INIT_ZERO, 1'b0, DEST_NONE);
                    issue1 = op(a_g00, narrow16(h01r), 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                    issue2 = op(g01i, narrow16(h11r), 1'b1, INIT_ACC, 1'b0, DEST_KEEP);
                end
                6'd18: begin
                    issue0 = op(g01r, narrow16(h10i), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                    issue1 = op(g01r, narrow16(h00r), 1'b1, INIT_ACC, 1'b0, DEST_NONE);
                    issue2 = op(a_g00, narrow16(h01i), 1'b1, INIT_ZERO, 1'b0, DEST_NONE);
                end
                6'd19: begin
                    issue0 = op(g01i, narrow16(h10r), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                    issue1 = op(g01i, narrow16(h00i), 1'b0, INIT_ACC, 1'b0, DEST_KEEP);
                    issue2 = op(g01r, narrow16(h00i), 1'b0, INIT_ACC, 1'b0, DEST_NONE);
                end
                6'd20: begin
                    issue1 = op(a_g00, narrow16(h11r), 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                    issue2 = op(g01i, narrow16(h00r), 1'b0, INIT_ACC, 1'b0, DEST_KEEP);
                end
                6'd21: begin
                    issue1 = op(g01r, narrow16(h10r), 1'b1, INIT_ACC, 1'b0, DEST_NONE);
                end
                6'd22: begin
                    issue1 = op(g01i, narrow16(h10i), 1'b0, INIT_ACC, 1'b0, DEST_KEEP);
                end

                // Results reach the post stage one per cycle from step 31 in the order
                // of the back entry: ns(0), ns(1), then W0 to W7.
                6'd27: begin
                    issue1 = op(a_keep1_low, b_recip, 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                end
                6'd28: begin
                    issue1 = op(a_keep1_high, b_recip, 1'b0, INIT_ACC, 1'b1, DEST_NS);
                    issue2 = op(a_keep2_low, b_recip, 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                end
                6'd29, 6'd31, 6'd33, 6'd35: begin
                    issue1 = op(a_keep1_low, b_recip, 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                    issue2 = op(a_keep2_high, b_recip, 1'b0, INIT_ACC, 1'b1, step == 6'd29 ? DEST_NS : DEST_W);
                end
                6'd30, 6'd32, 6'd34: begin
                    issue1 = op(a_keep1_high, b_recip, 1'b0, INIT_ACC, 1'b1, DEST_W);
                    issue2 = op(a_keep2_low, b_recip, 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                end
                6'd36: begin
                    issue0 = op(a_acc0_low, b_recip, 1'b0, INIT_ZERO, 1'b0, DEST_NONE);
                    issue1 = op(a_keep1_high, b_recip, 1'b0, INIT_ACC, 1'b1, DEST_W);
                end
                6'd37: begin
                    issue0 = op(a_acc0_high, b_recip, 1'b0, INIT_ACC, 1'b1, DEST_W);
                end
                default: begin
                end
            endcase
        end
    end

    // Multiply-accumulate lanes
    wire [3*OP_BITS-1:0] issue_bus = {issue2, issue1, issue0};
    wire [3*38-1:0]      sum_bus;
    wire [3*54-1:0]      acc_bus;
    wire [3*3-1:0]       dest_sum_bus;
    wire [3*3-1:0]       dest_post_bus;

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane
            wire [OP_BITS-1:0] issue = issue_bus[lane*OP_BITS +: OP_BITS];
            wire               issue_negate = issue[46];
            wire [1:0]         issue_init = issue[45:44];
            wire               issue_shift = issue[43];
            wire [2:0]         issue_dest = issue[42:40];
            wire [21:0]        issue_a = issue[39:18];

            reg [1:0]         op_init;
            reg               op_shift;
            reg [2:0]         op_dest;
            reg signed [21:0] op_a;
            reg [17:0]        op_b;
            reg [1:0]         part_init;
            reg               part_shift;
            reg [2:0]         part_dest;
            reg signed [30:0] part_high;
            reg signed [30:0] part_low;
            reg [2:0]         post_dest;
            reg signed [53:0] acc;

            // Register the operands, zero while idle so that the lane holds still
            always @(posedge clk) begin
                if (!rst_n) begin
                    op_init <= INIT_ACC;
                    op_shift <= 1'b0;
                    op_dest <= DEST_NONE;
                end else begin
                    op_init <= issue_init;
                    op_shift <= issue_shift;
                    op_dest <= issue_dest;
                end
                op_a <= issue_negate ? -issue_a : issue_a;
                op_b <= issue[17:0];
            end

            // Multiply by the two halves of b
            wire signed [8:0] b_high = op_b[17:9];
            wire signed [9:0] b_low = {1'b0, op_b[8:0]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    part_init <= INIT_ACC;
                    part_shift <= 1'b0;
                    part_dest <= DEST_NONE;
                end else begin
                    part_init <= op_init;
                    part_shift <= op_shift;
                    part_dest <= op_dest;
                end
                part_high <= op_a * b_high;
                part_low <= op_a * b_low;
            end

            // Accumulate
            wire signed [53:0] high_term = part_shift ? {part_high[27:0], 26'd0} : {{14{part_high[30]}}, part_high, 9'd0};
            wire signed [53:0] low_term = part_shift ? {{6{part_low[30]}}, part_low, 17'd0} : {{23{part_low[30]}}, part_low};
            reg  signed [53:0] base;

            always @* begin
                case (part_init)
                    INIT_ZERO: base = 54'sd0;
                    INIT_NV: base = {30'd0, nv, 8'd0};
                    default: base = acc;
                endcase
            end

            wire signed [53:0] sum = base + high_term + low_term;

            always @(posedge clk) begin
                if (!rst_n) begin
                    post_dest <= DEST_NONE;
                end else begin
                    post_dest <= part_dest;
                end
                acc <= sum;
            end

            assign sum_bus[lane*38 +: 38] = sum[37:0];
            assign acc_bus[lane*54 +: 54] = acc;
            assign dest_sum_bus[lane*3 +: 3] = part_dest;
            assign dest_post_bus[lane*3 +: 3] = post_dest;
        end
    endgenerate

    wire [37:0] sum0 = sum_bus[37:0];
    wire [37:0] sum1 = sum_bus[75:38];
    wire [37:0] sum2 = sum_bus[113:76];
    wire [2:0]  dest_sum0 = dest_sum_bus[2:0];
    wire [2:0]  dest_sum1 = dest_sum_bus[5:3];
    wire [2:0]  dest_sum2 = dest_sum_bus[8:6];
    assign acc0 = acc_bus[53:0];

    // Store the Gram terms
    wire g00_clk;
    wire g11_clk;
    wire g01r_clk;
    wire g01i_clk;

    clock_gate u_g00_gate (
        .clk         (clk),
        .enable      (dest_sum0 == DEST_G00),
        .test_enable (scan_en),
        .gclk        (g00_clk)
    );

    clock_gate u_g11_gate (
        .clk         (clk),
        .enable      (dest_sum1 == DEST_G11),
        .test_enable (scan_en),
        .gclk        (g11_clk)
    );

    clock_gate u_g01r_gate (
        .clk         (clk),
        .enable      (dest_sum2 == DEST_G01R),
        .test_enable (scan_en),
        .gclk        (g01r_clk)
    );

    clock_gate u_g01i_gate (
        .clk         (clk),
        .enable      (dest_sum2 == DEST_G01I),
        .test_enable (scan_en),
        .gclk        (g01i_clk)
    );

    always @(posedge g00_clk) begin
        g00 <= sum0[32:12];
    end

    always @(posedge g11_clk) begin
        g11 <= sum1[32:12];
    end

    always @(posedge g01r_clk) begin
        g01r <= sum2[33:12];
    end

    always @(posedge g01i_clk) begin
        g01i <= sum2[33:12];
    end

    // Queue adjugate terms and pop them as the weights use them
    wire pop1 = issue1[47] && issue1[42:40] >= DEST_W;
    wire pop2 = issue2[47] && issue2[42:40] >= DEST_W;
    wire keep1_clk;
    wire keep2_clk;
    integer k;

    clock_gate u_keep1_gate (
        .clk         (clk),
        .enable      (dest_sum1 == DEST_KEEP || pop1),
        .test_enable (scan_en),
        .gclk        (keep1_clk)
    );

    clock_gate u_keep2_gate (
        .clk         (clk),
        .enable      (dest_sum2 == DEST_KEEP || pop2),
        .test_enable (scan_en),
        .gclk        (keep2_clk)
    );

    always @(posedge keep1_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            keep1[k] <= keep1[k + 1];
        end
        keep1[4] <= sum1;
    end

    always @(posedge keep2_clk) begin
        for (k = 0; k < 3; k = k + 1) begin
            keep2[k] <= keep2[k + 1];
        end
        keep2[3] <= sum2;
    end

    // Normalize det, which stays in lane 0 until the align step
    reg  [5:0]  shift_q;
    reg  [5:0]  drop_q;
    reg  [15:0] divisor;
    reg  [15:0] remainder;
    wire        det_positive = !acc0[53] && acc0 != 54'd0;
    wire [43:0] det_clamped = det_positive ? acc0[43:0] : 44'd1;
    wire [15:0] d16 = top16(det_clamped, shift_q);
    wire [16:0] first_step = div_step(remainder, divisor);
    wire [16:0] second_step = div_step(first_step[15:0], divisor);

    always @(posedge clk) begin
        if (running && step == STEP_NORM) begin
            shift_q <= lead_zeros(det_clamped);
        end
        if (running && step == STEP_ALIGN) begin
            divisor <= d16;
            drop_q <= 6'd47 - shift_q;
            if (d16 == 16'h8000) begin
                remainder <= 16'd0;
                recip <= 17'd1;
            end else begin
                remainder <= 16'h8000;
                recip <= 17'd0;
            end
        end

        // Divide, two quotient bits a cycle
        if (running && step >= STEP_DIV_FIRST && step <= STEP_DIV_LAST) begin
            remainder <= second_step[15:0];
            recip <= {recip[14:0], first_step[16], second_step[16]};
        end
    end

    // Round, saturate and shift into the back entry
    // A shift by 47 - s and a rounded last bit give rnd(x, 48 - s). The noise
    // scale drops 8 more bits, 55 - s in all.
    wire [2:0]  dest_post0 = dest_post_bus[2:0];
    wire [2:0]  dest_post1 = dest_post_bus[5:3];
    wire [2:0]  dest_post2 = dest_post_bus[8:6];
    wire        post0 = dest_post0[2] && dest_post0[1];
    wire        post1 = dest_post1[2] && dest_post1[1];
    wire        post2 = dest_post2[2] && dest_post2[1];
    wire        post_w = dest_post0 == DEST_W || dest_post1 == DEST_W || dest_post2 == DEST_W;
    wire        post_ns = dest_post0 == DEST_NS || dest_post1 == DEST_NS || dest_post2 == DEST_NS;
    wire signed [53:0] post_value = ({54{post0}} & acc0) | ({54{post1}} & acc_bus[107:54]) | ({54{post2}} & acc_bus[161:108]);
    wire signed [53:0] halved = post_value >>> drop_q;
    wire [17:0] rounded = halved[17:0] + 18'd1;
    reg  [15:0] w_word;
    reg  [7:0]  ns_byte;

    // Saturate on the whole word, round on the low bits only
    always @* begin
        if (halved > 54'sd65534) begin
            w_word = 16'h7fff;
        end else if (halved < -54'sd65537) begin
            w_word = 16'h8000;
        end else begin
            w_word = rounded[16:1];
        end
        if (halved > 54'sd65535) begin
            ns_byte = 8'hff;
        end else begin
            ns_byte = halved[15:8];
        end
    end

    wire        w_clk;
    reg [127:0] w_q;
    reg [15:0]  ns_q;

    clock_gate u_w_gate (
        .clk         (clk),
        .enable      (post_w),
        .test_enable (scan_en),
        .gclk        (w_clk)
    );

    always @(posedge w_clk) begin
        w_q <= {w_word, w_q[127:16]};
    end

    always @(posedge clk) begin
        if (post_ns) begin
            ns_q <= {ns_byte, ns_q[15:8]};
        end
    end

    assign wb_w = w_q;
    assign wb_ns = ns_q;

    // Check that the schedule fits the budget from take to valid
    always @(posedge clk) begin
        if (rst_n) begin
            schedule_fits: assert (STEP_LAST + 2 <= 11 * FOLD);
        end
    end

endmodule
