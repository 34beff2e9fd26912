// Estimator tap solver
module est_solve (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   job_valid,
    output reg  [3:0]   job_done,
    input  wire [319:0] job_r0,
    input  wire [319:0] job_rm,
    input  wire [319:0] job_rp,
    input  wire [159:0] job_energy,
    input  wire [15:0]  job_empty,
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

    // Every product issued at step s is captured at step s + 4. Step 2 issues
    // |a|^2, steps 5 to 10 e conj(a) and b conj(a) into the queue, steps 17 to
    // 22 the queue times rq once the divider has run in steps 7 to 16, and
    // steps 25 to 28 the side taps. The last step hands the taps over.
    localparam [5:0] LAST_STEP = 6'd33;

    // Capture step of each working register group
    localparam integer SINGLE_GROUPS = 17;
    localparam [101:0] CAPTURE_STEPS = {
        6'd32, 6'd31, 6'd30, 6'd29, 6'd26, 6'd25, 6'd24, 6'd23, 6'd22, 6'd21,
        6'd7, 6'd6, 6'd4, 6'd3, 6'd2, 6'd1, 6'd0
    };
    localparam integer DIVIDE_GROUP = 17;
    localparam integer QUEUE_GROUP = 18;

    genvar group;

    integer index;

    reg                 busy;
    reg  [5:0]          step;
    reg  [1:0]          pick;

    // Normalized inputs
    reg  [4:0]          shift_t;
    reg                 zero;
    reg  signed [15:0]  a_real;
    reg  signed [15:0]  a_imag;
    reg  signed [17:0]  bm_real;
    reg  signed [17:0]  bm_imag;
    reg  signed [17:0]  bp_real;
    reg  signed [17:0]  bp_imag;
    reg  [17:0]         e;

    // Reciprocal
    reg  [31:0]         q;
    reg  [4:0]          u;
    reg  [15:0]         d16;
    reg  [16:0]         remainder;
    reg  [17:0]         quotient;

    // Products waiting for the reciprocal, oldest in entry 0
    reg  signed [34:0]  queue [0:5];

    // Taps and intermediate v
    reg  signed [15:0]  w0_real;
    reg  signed [15:0]  w0_imag;
    reg  signed [17:0]  vm_real;
    reg  signed [17:0]  vm_imag;
    reg  signed [17:0]  vp_real;
    reg  signed [17:0]  vp_imag;
    reg  signed [15:0]  wm_real;
    reg  signed [15:0]  wm_imag;
    reg  signed [15:0]  wp_real;
    reg  signed [15:0]  wp_imag;

    // Normalizer signals
    reg  signed [40:0]  source_real;
    reg  signed [40:0]  source_imag;
    reg  [39:0]         sign_free;
    reg  [4:0]          next_t;
    wire signed [40:0]  shifted_real;
    wire signed [40:0]  shifted_imag;
    wire signed [17:0]  clamped_real;
    wire signed [17:0]  clamped_imag;
    wire [17:0]         clamped_energy;

    // Multiplier operands and pipeline
    reg  signed [18:0]  x1;
    reg  signed [17:0]  y1;
    reg  signed [18:0]  x2;
    reg  signed [17:0]  y2;
    reg                 wide;
    reg  [5:0]          round_shift;
    reg  signed [18:0]  operand_x1;
    reg  signed [17:0]  operand_y1;
    reg  signed [18:0]  operand_x2;
    reg  signed [17:0]  operand_y2;
    reg                 operand_wide;
    reg  [5:0]          operand_shift;
    reg  signed [28:0]  partial_low1;
    reg  signed [28:0]  partial_high1;
    reg  signed [28:0]  partial_low2;
    reg  signed [28:0]  partial_high2;
    reg                 partial_wide;
    reg  [5:0]          partial_shift;
    reg  signed [37:0]  pair1;
    reg  signed [37:0]  pair2;
    reg  signed [53:0]  pair_rounding;
    reg                 pair_wide;
    reg  [5:0]          pair_shift;
    reg  signed [53:0]  total;
    reg  [5:0]          total_shift;
    wire signed [53:0]  post;
    wire signed [15:0]  post_sat16;
    wire signed [17:0]  post_sat18;

    reg  [4:0]          leading_zeros;
    reg  [16:0]         trial1;
    reg  [16:0]         trial2;
    reg  [1:0]          quotient_bits;

    wire [31:0]         normalized_q;

    reg  [18:0]         capture;
    wire [18:0]         capture_clk;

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

    // Select the sum for this step, zero when the symbol had none
    always @(*) begin
        source_real = 41'sd0;
        source_imag = 41'sd0;
        case (step)
            6'd0,
            6'd1: begin
                if (!job_empty[4*result_carrier + 1]) begin
                    source_real = $signed({job_r0[80*result_carrier + 39], job_r0[80*result_carrier +: 40]});
                    source_imag = $signed({job_r0[80*result_carrier + 79], job_r0[80*result_carrier + 40 +: 40]});
                end
            end
            6'd2: begin
                if (!job_empty[4*result_carrier]) begin
                    source_real = $signed({job_rm[80*result_carrier + 39], job_rm[80*result_carrier +: 40]});
                    source_imag = $signed({job_rm[80*result_carrier + 79], job_rm[80*result_carrier + 40 +: 40]});
                end
            end
            6'd3: begin
                if (!job_empty[4*result_carrier + 2]) begin
                    source_real = $signed({job_rp[80*result_carrier + 39], job_rp[80*result_carrier +: 40]});
                    source_imag = $signed({job_rp[80*result_carrier + 79], job_rp[80*result_carrier + 40 +: 40]});
                end
            end
            default: begin
                if (!job_empty[4*result_carrier + 3]) begin
                    source_real = $signed({1'b0, job_energy[40*result_carrier +: 40]});
                end
            end
        endcase
    end

    // Find the smallest t that brings both parts of r(0) into 16 bits
    always @(*) begin
        sign_free = source_real[39:0] ^ {40{source_real[40]}};
        sign_free = sign_free | (source_imag[39:0] ^ {40{source_imag[40]}});
        next_t = 5'd0;
        for (index = 15; index < 39; index = index + 1) begin
            if (sign_free[index]) begin
                next_t = index[4:0] - 5'd14;
            end
        end
    end

    assign shifted_real = source_real >>> shift_t;
    assign shifted_imag = source_imag >>> shift_t;
    assign clamped_real = sat18(shifted_real);
    assign clamped_imag = sat18(shifted_imag);
    assign clamped_energy = (shifted_real[40:18] != 23'd0) ? 18'h3ffff : shifted_real[17:0];

    // Gate each working register group on its capture steps
    always @(*) begin
        for (index = 0; index < SINGLE_GROUPS; index = index + 1) begin
            capture[index] = busy && step == CAPTURE_STEPS[6*index +: 6];
        end
        capture[DIVIDE_GROUP] = busy && step >= 6'd7 && step <= 6'd16;
        capture[QUEUE_GROUP] = busy && ((step >= 6'd9 && step <= 6'd14) || (step >= 6'd17 && step <= 6'd22));
    end

    generate
        for (group = 0; group < 19; group = group + 1) begin : g_capture
            clock_gate u_gate (
                .clk         (clk),
                .enable      (capture[group]),
                .test_enable (scan_en),
                .gclk        (capture_clk[group])
            );
        end
    endgenerate

    always @(posedge capture_clk[0]) begin
        shift_t <= next_t;
        zero <= source_real == 41'sd0 && source_imag == 41'sd0;
        result_half <= job_half[result_carrier];
        result_parity <= job_parity[result_carrier];
        result_last <= job_last[result_carrier];
    end

    always @(posedge capture_clk[1]) begin
        a_real <= shifted_real[15:0];
        a_imag <= shifted_imag[15:0];
    end

    always @(posedge capture_clk[2]) begin
        bm_real <= clamped_real;
        bm_imag <= clamped_imag;
    end

    always @(posedge capture_clk[3]) begin
        bp_real <= clamped_real;
        bp_imag <= clamped_imag;
    end

    always @(posedge capture_clk[4]) begin
        e <= clamped_energy;
    end

    // Issue one two-term product per step
    always @(*) begin
        x1 = 19'sd0;
        y1 = 18'sd0;
        x2 = 19'sd0;
        y2 = 18'sd0;
        wide = 1'b0;
        round_shift = 6'd0;
        case (step)
            6'd2: begin
                x1 = a_real;
                y1 = a_real;
                x2 = a_imag;
                y2 = a_imag;
            end
            6'd5: begin
                x1 = $signed({1'b0, e});
                y1 = a_real;
            end
            6'd6: begin
                x1 = $signed({1'b0, e});
                y1 = -a_imag;
            end
            6'd7: begin
                x1 = bm_real;
                y1 = a_real;
                x2 = bm_imag;
                y2 = a_imag;
            end
            6'd8: begin
                x1 = bm_imag;
                y1 = a_real;
                x2 = bm_real;
                y2 = -a_imag;
            end
            6'd9: begin
                x1 = bp_real;
                y1 = a_real;
                x2 = bp_imag;
                y2 = a_imag;
            end
            6'd10: begin
                x1 = bp_imag;
                y1 = a_real;
                x2 = bp_real;
                y2 = -a_imag;
            end
            6'd17,
            6'd18,
            6'd19,
            6'd20,
            6'd21,
            6'd22: begin
                x1 = $signed(queue[0][34:17]);
                y1 = $signed({1'b0, quotient[16:0]});
                x2 = $signed({2'b00, queue[0][16:0]});
                y2 = $signed({1'b0, quotient[16:0]});
                wide = 1'b1;
                round_shift = 6'd34 - {1'b0, u};
            end
            6'd25: begin
                x1 = vm_real;
                y1 = -w0_real;
                x2 = vm_imag;
                y2 = w0_imag;
                round_shift = 6'd13;
            end
            6'd26: begin
                x1 = vm_real;
                y1 = -w0_imag;
                x2 = vm_imag;
                y2 = -w0_real;
                round_shift = 6'd13;
            end
            6'd27: begin
                x1 = vp_real;
                y1 = -w0_real;
                x2 = vp_imag;
                y2 = w0_imag;
                round_shift = 6'd13;
            end
            6'd28: begin
                x1 = vp_real;
                y1 = -w0_imag;
                x2 = vp_imag;
                y2 = -w0_real;
                round_shift = 6'd13;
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
        operand_wide <= wide;
        operand_shift <= round_shift;
    end

    always @(posedge clk) begin
        partial_low1 <= operand_x1 * $signed({1'b0, operand_y1[8:0]});
        partial_high1 <= operand_x1 * $signed(operand_y1[17:9]);
        partial_low2 <= operand_x2 * $signed({1'b0, operand_y2[8:0]});
        partial_high2 <= operand_x2 * $signed(operand_y2[17:9]);
        partial_wide <= operand_wide;
        partial_shift <= operand_shift;
    end

    // Join the parts of each product and prepare the rounding bit
    always @(posedge clk) begin
        pair1 <= (partial_high1 <<< 9) + partial_low1;
        pair2 <= (partial_high2 <<< 9) + partial_low2;
        if (partial_shift == 6'd0) begin
            pair_rounding <= 54'sd0;
        end else begin
            pair_rounding <= $signed(54'd1 << (partial_shift - 6'd1));
        end
        pair_wide <= partial_wide;
        pair_shift <= partial_shift;
    end

    // Add the products and the rounding bit
    always @(posedge clk) begin
        if (pair_wide) begin
            total <= (pair1 <<< 17) + pair2 + pair_rounding;
        end else begin
            total <= pair1 + pair2 + pair_rounding;
        end
        total_shift <= pair_shift;
    end

    // Round by shifting and saturate
    assign post = total >>> total_shift;
    assign post_sat16 = sat16(post);
    assign post_sat18 = sat18(post);

    // Normalize q and divide 2^31 by its top 16 bits, two bits per step
    always @(*) begin
        leading_zeros = 5'd0;
        for (index = 0; index < 32; index = index + 1) begin
            if (q[index]) begin
                leading_zeros = 5'd31 - index[4:0];
            end
        end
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

    assign normalized_q = q << leading_zeros;

    always @(posedge capture_clk[5]) begin
        q <= post[31:0];
    end

    always @(posedge capture_clk[6]) begin
        u <= leading_zeros;
        d16 <= normalized_q[31:16];
    end

    always @(posedge capture_clk[DIVIDE_GROUP]) begin
        if (step == 6'd7) begin
            remainder <= 17'd8192;
            quotient <= 18'd0;
        end else begin
            remainder <= trial2;
            quotient <= {quotient[15:0], quotient_bits};
        end
    end

    // Queue the products that wait for the reciprocal
    always @(posedge capture_clk[QUEUE_GROUP]) begin
        for (index = 0; index < 5; index = index + 1) begin
            queue[index] <= queue[index + 1];
        end
        queue[5] <= post[34:0];
    end

    // Capture w(0), v and the side taps
    always @(posedge capture_clk[7]) begin
        w0_real <= post_sat16;
    end

    always @(posedge capture_clk[8]) begin
        w0_imag <= post_sat16;
    end

    always @(posedge capture_clk[9]) begin
        vm_real <= post_sat18;
    end

    always @(posedge capture_clk[10]) begin
        vm_imag <= post_sat18;
    end

    always @(posedge capture_clk[11]) begin
        vp_real <= post_sat18;
    end

    always @(posedge capture_clk[12]) begin
        vp_imag <= post_sat18;
    end

    always @(posedge capture_clk[13]) begin
        wm_real <= post_sat16;
    end

    always @(posedge capture_clk[14]) begin
        wm_imag <= post_sat16;
    end

    always @(posedge capture_clk[15]) begin
        wp_real <= post_sat16;
    end

    always @(posedge capture_clk[16]) begin
        wp_imag <= post_sat16;
    end

    // Return unity taps when r(0) is zero
    assign result_taps = zero ? {48'd0, 16'd8192, 32'd0}
                              : {wp_imag, wp_real, w0_imag, w0_real, wm_imag, wm_real};

    function signed [15:0] sat16;
        input signed [53:0] value;
        begin
            if (value > 54'sd32767) begin
                sat16 = 16'sh7fff;
            end else if (value < -54'sd32768) begin
                sat16 = -16'sh8000;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    function signed [17:0] sat18;
        input signed [53:0] value;
        begin
            if (value > 54'sd131071) begin
                sat18 = 18'sh1ffff;
            end else if (value < -54'sd131072) begin
                sat18 = -18'sh20000;
            end else begin
                sat18 = value[17:0];
            end
        end
    endfunction

endmodule
