// Estimator tap solver
module est_solve (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   job_valid,
    output reg  [3:0]   job_done,
    input  wire [191:0] job_diagonal,
    input  wire [271:0] job_coupling,
    input  wire [407:0] job_target,
    input  wire [3:0]   job_half,
    input  wire [3:0]   job_parity,
    input  wire [3:0]   job_last,

    output wire         result_valid,
    output reg  [1:0]   result_carrier,
    output reg          result_half,
    output reg          result_parity,
    output reg          result_last,
    output wire [95:0]  result_taps
);

    // A product issued at step s is captured at step s + 4, and a reciprocal
    // started at step s is ready at step s + 10. Steps 0, 11 and 22 start the
    // reciprocals of d, a and f. Steps 10 and 11 issue w(0), steps 16 and 17
    // the residual of w(+1), steps 21 and 22 w(+1), steps 23 and 24 the
    // residual of w(-1) and steps 32 and 33 w(-1). The last step hands the
    // taps over.
    localparam [5:0] LAST_STEP = 6'd38;

    // Capture step of each working register group
    localparam integer SINGLE_GROUPS = 11;
    localparam [65:0] CAPTURE_STEPS = {
        6'd37, 6'd36, 6'd28, 6'd27, 6'd26, 6'd25, 6'd21, 6'd20, 6'd15, 6'd14, 6'd0
    };
    localparam integer DIVIDE_GROUP = 11;

    genvar group;

    integer index;

    reg                 busy;
    reg  [5:0]          step;
    reg  [1:0]          pick;

    // The job of the carrier in work
    reg  [15:0]         a;
    reg  [15:0]         d;
    reg  [15:0]         f;
    reg  signed [16:0]  b_real;
    reg  signed [16:0]  b_imag;
    reg  signed [16:0]  e_real;
    reg  signed [16:0]  e_imag;
    reg  signed [16:0]  p0_real;
    reg  signed [16:0]  p0_imag;
    reg  signed [16:0]  p1_real;
    reg  signed [16:0]  p1_imag;
    reg  signed [16:0]  p2_real;
    reg  signed [16:0]  p2_imag;
    wire [16:0]         loading;

    // Reciprocal
    reg  [16:0]         divisor;
    reg  [4:0]          leading_zeros;
    reg  [16:0]         normalized;
    reg  [15:0]         d16;
    reg  [4:0]          level;
    reg                 below_four;
    reg  [16:0]         remainder;
    reg  [17:0]         quotient;
    reg  [16:0]         trial1;
    reg  [16:0]         trial2;
    reg  [1:0]          quotient_bits;

    // Taps and residuals
    reg                 zero;
    reg                 clip_real;
    reg                 clip_imag;
    reg  signed [15:0]  w0_real;
    reg  signed [15:0]  w0_imag;
    reg  signed [17:0]  np_real;
    reg  signed [17:0]  np_imag;
    reg  signed [17:0]  nm_real;
    reg  signed [17:0]  nm_imag;
    reg  signed [15:0]  wp_real;
    reg  signed [15:0]  wp_imag;
    reg  signed [15:0]  wm_real;
    reg  signed [15:0]  wm_imag;

    // Multiplier operands and pipeline
    reg  signed [17:0]  x1;
    reg  signed [17:0]  y1;
    reg  signed [17:0]  x2;
    reg  signed [17:0]  y2;
    reg  signed [16:0]  offset;
    reg  [4:0]          round_shift;
    reg  signed [17:0]  operand_x1;
    reg  signed [17:0]  operand_y1;
    reg  signed [17:0]  operand_x2;
    reg  signed [17:0]  operand_y2;
    reg  signed [16:0]  operand_offset;
    reg  [4:0]          operand_shift;
    reg  signed [27:0]  partial_low1;
    reg  signed [26:0]  partial_high1;
    reg  signed [27:0]  partial_low2;
    reg  signed [26:0]  partial_high2;
    reg  signed [16:0]  partial_offset;
    reg  [4:0]          partial_shift;
    reg  signed [35:0]  pair1;
    reg  signed [35:0]  pair2;
    reg  signed [30:0]  pair_offset;
    reg  [4:0]          pair_shift;
    reg  signed [37:0]  total;
    reg  [4:0]          total_shift;
    wire signed [37:0]  post;
    wire signed [15:0]  post_sat16;
    wire signed [17:0]  post_sat18;
    wire                post_clips;
    wire signed [17:0]  residual;

    reg  [11:0]         capture;
    wire [11:0]         capture_clk;

    // Take jobs one at a time, lowest carrier first
    always @(*) begin
        pick = 2'd0;
        for (index = 3; index >= 0; index = index - 1) begin
            if (job_valid[index]) begin
                pick = index[1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 6'd0;
            result_carrier <= 2'd0;
        end else if (!busy) begin
            if (|job_valid) begin
                busy <= 1'b1;
                step <= 6'd0;
                result_carrier <= pick;
            end
        end else begin
            if (step == LAST_STEP) begin
                busy <= 1'b0;
            end
            step <= step + 6'd1;
        end
    end

    always @(*) begin
        job_done = 4'd0;
        if (result_valid) begin
            job_done[result_carrier] = 1'b1;
        end
    end

    assign result_valid = busy && step == LAST_STEP;

    // Read the carrier's job, which stays until its taps are out
    always @(*) begin
        a = job_diagonal[48*result_carrier +: 16];
        d = job_diagonal[48*result_carrier + 16 +: 16];
        f = job_diagonal[48*result_carrier + 32 +: 16];
        b_real = job_coupling[68*result_carrier +: 17];
        b_imag = job_coupling[68*result_carrier + 17 +: 17];
        e_real = job_coupling[68*result_carrier + 34 +: 17];
        e_imag = job_coupling[68*result_carrier + 51 +: 17];
        p0_real = job_target[102*result_carrier +: 17];
        p0_imag = job_target[102*result_carrier + 17 +: 17];
        p1_real = job_target[102*result_carrier + 34 +: 17];
        p1_imag = job_target[102*result_carrier + 51 +: 17];
        p2_real = job_target[102*result_carrier + 68 +: 17];
        p2_imag = job_target[102*result_carrier + 85 +: 17];
    end

    // Load the side diagonals with d / 32
    assign loading = {6'd0, d[15:5]};

    // Gate each working register group on its capture steps
    always @(*) begin
        for (index = 0; index < SINGLE_GROUPS; index = index + 1) begin
            capture[index] = busy && step == CAPTURE_STEPS[6*index +: 6];
        end
        capture[DIVIDE_GROUP] = busy && (step <= 6'd9 || (step >= 6'd11 && step <= 6'd20) || (step >= 6'd22 && step <= 6'd31));
    end

    generate
        for (group = 0; group < 12; group = group + 1) begin : g_capture
            clock_gate u_gate (
                .clk         (clk),
                .enable      (capture[group]),
                .test_enable (scan_en),
                .gclk        (capture_clk[group])
            );
        end
    endgenerate

    always @(posedge capture_clk[0]) begin
        zero <= d == 16'd0;
        result_half <= job_half[result_carrier];
        result_parity <= job_parity[result_carrier];
        result_last <= job_last[result_carrier];
    end

    // Issue one two-term product per step
    always @(*) begin
        x1 = 18'sd0;
        y1 = 18'sd0;
        x2 = 18'sd0;
        y2 = 18'sd0;
        offset = 17'sd0;
        round_shift = 5'd0;
        case (step)
            6'd10: begin
                x1 = p1_real;
                y1 = $signed({1'b0, quotient[16:0]});
                round_shift = level + 5'd3;
            end
            6'd11: begin
                x1 = p1_imag;
                y1 = $signed({1'b0, quotient[16:0]});
                round_shift = level + 5'd3;
            end
            6'd16: begin
                x1 = b_real;
                y1 = -w0_real;
                x2 = b_imag;
                y2 = w0_imag;
                offset = p0_real;
                round_shift = level - 5'd1;
            end
            6'd17: begin
                x1 = b_real;
                y1 = -w0_imag;
                x2 = b_imag;
                y2 = -w0_real;
                offset = p0_imag;
                round_shift = level - 5'd1;
            end
            6'd21: begin
                x1 = np_real;
                y1 = $signed({1'b0, quotient[16:0]});
                round_shift = 5'd17;
            end
            6'd22: begin
                x1 = np_imag;
                y1 = $signed({1'b0, quotient[16:0]});
                round_shift = 5'd17;
            end
            6'd23: begin
                x1 = e_real;
                y1 = -w0_real;
                x2 = e_imag;
                y2 = -w0_imag;
                offset = p2_real;
                round_shift = level - 5'd1;
            end
            6'd24: begin
                x1 = e_real;
                y1 = -w0_imag;
                x2 = e_imag;
                y2 = w0_real;
                offset = p2_imag;
                round_shift = level - 5'd1;
            end
            6'd32: begin
                x1 = nm_real;
                y1 = $signed({1'b0, quotient[16:0]});
                round_shift = 5'd17;
            end
            6'd33: begin
                x1 = nm_imag;
                y1 = $signed({1'b0, quotient[16:0]});
                round_shift = 5'd17;
            end
            default: begin
            end
        endcase
    end

    // Register the operands, then split each product at bit 9 of y
    always @(posedge clk) begin
        operand_x1 <= x1;
        operand_y1 <= y1;
        operand_x2 <= x2;
        operand_y2 <= y2;
        operand_offset <= offset;
        operand_shift <= round_shift;
    end

    always @(posedge clk) begin
        partial_low1 <= operand_x1 * $signed({1'b0, operand_y1[8:0]});
        partial_high1 <= operand_x1 * $signed(operand_y1[17:9]);
        partial_low2 <= operand_x2 * $signed({1'b0, operand_y2[8:0]});
        partial_high2 <= operand_x2 * $signed(operand_y2[17:9]);
        partial_offset <= operand_offset;
        partial_shift <= operand_shift;
    end

    // Join the parts of each product, and put the rounding bit under p 2^13
    always @(posedge clk) begin
        pair1 <= (partial_high1 <<< 9) + partial_low1;
        pair2 <= (partial_high2 <<< 9) + partial_low2;
        if (partial_shift == 5'd0) begin
            pair_offset <= partial_offset <<< 13;
        end else begin
            pair_offset <= (partial_offset <<< 13) + $signed(31'd1 << (partial_shift - 5'd1));
        end
        pair_shift <= partial_shift;
    end

    // Add the products and the offset
    always @(posedge clk) begin
        total <= pair1 + pair2 + pair_offset;
        total_shift <= pair_shift;
    end

    // Round by shifting and saturate
    assign post = total >>> total_shift;
    assign post_sat16 = sat16(post);
    assign post_sat18 = sat18(post);
    assign post_clips = post != post_sat16;

    // A side tap is zero when its diagonal is below 4 or w(0) clips
    assign residual = (below_four || clip_real || clip_imag) ? 18'sd0 : post_sat18;

    // Normalize the divisor and divide 2^31 by its top 16 bits, two bits per step
    always @(*) begin
        divisor = {1'b0, d};
        if (step == 6'd11) begin
            divisor = a + loading;
        end else if (step == 6'd22) begin
            divisor = f + loading;
        end
        leading_zeros = 5'd0;
        for (index = 0; index < 17; index = index + 1) begin
            if (divisor[index]) begin
                leading_zeros = 5'd16 - index[4:0];
            end
        end
        normalized = divisor << leading_zeros;
        trial1 = {remainder[15:0], 1'b0};
        quotient_bits[1] = trial1 >= {1'b0, d16};
        if (quotient_bits[1]) begin
            trial1 = trial1 - {1'b0, d16};
        end
        trial2 = {trial1[15:0], 1'b0};
        quotient_bits[0] = trial2 >= {1'b0, d16};
        if (quotient_bits[0]) begin
            trial2 = trial2 - {1'b0, d16};
        end
    end

    always @(posedge capture_clk[DIVIDE_GROUP]) begin
        if (step == 6'd0 || step == 6'd11 || step == 6'd22) begin
            d16 <= normalized[16:1];
            level <= 5'd16 - leading_zeros;
            below_four <= divisor[16:2] == 15'd0;
            remainder <= 17'd8192;
            quotient <= 18'd0;
        end else begin
            remainder <= trial2;
            quotient <= {quotient[15:0], quotient_bits};
        end
    end

    // Capture w(0), the residuals and the side taps
    always @(posedge capture_clk[1]) begin
        w0_real <= post_sat16;
        clip_real <= post_clips;
    end

    always @(posedge capture_clk[2]) begin
        w0_imag <= post_sat16;
        clip_imag <= post_clips;
    end

    always @(posedge capture_clk[3]) begin
        np_real <= residual;
    end

    always @(posedge capture_clk[4]) begin
        np_imag <= residual;
    end

    always @(posedge capture_clk[5]) begin
        wp_real <= post_sat16;
    end

    always @(posedge capture_clk[6]) begin
        wp_imag <= post_sat16;
    end

    always @(posedge capture_clk[7]) begin
        nm_real <= residual;
    end

    always @(posedge capture_clk[8]) begin
        nm_imag <= residual;
    end

    always @(posedge capture_clk[9]) begin
        wm_real <= post_sat16;
    end

    always @(posedge capture_clk[10]) begin
        wm_imag <= post_sat16;
    end

    // Return unity taps when d is zero
    assign result_taps = zero ? {48'd0, 16'd8192, 32'd0}
                              : {wp_imag, wp_real, w0_imag, w0_real, wm_imag, wm_real};

    function signed [15:0] sat16;
        input signed [37:0] value;
        begin
            if (value > 38'sd32767) begin
                sat16 = 16'sh7fff;
            end else if (value < -38'sd32768) begin
                sat16 = -16'sh8000;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    function signed [17:0] sat18;
        input signed [37:0] value;
        begin
            if (value > 38'sd131071) begin
                sat18 = 18'sh1ffff;
            end else if (value < -38'sd131072) begin
                sat18 = -18'sh20000;
            end else begin
                sat18 = value[17:0];
            end
        end
    endfunction

endmodule
