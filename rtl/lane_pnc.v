// Phase-noise correction and readout
module lane_pnc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        bc_valid,
    input  wire        bc_half,
    input  wire [95:0] bc_taps,

    input  wire        beat_valid,
    input  wire        beat_half,
    input  wire        beat_first,
    input  wire        beat_last,
    input  wire        beat_slot_first,
    input  wire        beat_bypass,
    input  wire [10:0] beat_wait,

    output wire [1:0]  half_waiting,
    output wire [1:0]  half_reading,
    output wire        issue_active,
    output wire        issue_half,
    output wire [8:0]  issue_words,

    output reg         read_valid,
    output reg         read_half,
    output reg  [8:0]  read_word,
    input  wire [95:0] read_data,

    input  wire        credit_ok,
    output wire        issue,

    output wire        z_valid,
    output wire [47:0] z_data,
    output wire        z_rbfirst,
    output wire [1:0]  z_tag,

    output reg  [15:0] sts_timeouts,
    output reg  [15:0] sts_late
);

`include "pnc_params.vh"

`ifndef SYNTHESIS
    // Reject an unsupported fold
    initial begin
        assert (FOLD >= FOLD_MIN && FOLD <= FOLD_MAX)
            else $error("lane_pnc: FOLD %0d is outside %0d to %0d, the four filter parts need four cycles and the gap counter holds FOLD - 1 in 3 bits", FOLD, FOLD_MIN, FOLD_MAX);
    end
`endif

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] FILL = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] READY = 2'd3;

    localparam [9:0] LAST_INDEX = SUBCARRIERS - 1;
    localparam [2:0] GAP_RELOAD = FOLD - 1;
    localparam [95:0] UNITY_TAPS = {16'd0, 16'd0, 16'd0, 16'd8192, 16'd0, 16'd0};

    // Window load modes
    localparam [1:0] LOAD_FIRST = 2'd0;
    localparam [1:0] LOAD_LOW = 2'd1;
    localparam [1:0] LOAD_HIGH = 2'd2;
    localparam [1:0] LOAD_ZERO = 2'd3;

    // Broadcast port register
    reg        bc_valid_q;
    reg        bc_half_q;
    reg [95:0] bc_taps_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            bc_valid_q <= 1'b0;
        end else begin
            bc_valid_q <= bc_valid;
        end
    end

    always @(posedge clk) begin
        bc_half_q <= bc_half;
        bc_taps_q <= bc_taps;
    end

    // Symbol record and tap set of each half
    reg [1:0]  state [0:1];
    reg        record_bypass [0:1];
    reg        record_first [0:1];
    reg [10:0] record_wait [0:1];
    reg [10:0] wait_count [0:1];
    reg        unity [0:1];
    reg [95:0] taps [0:1];
    reg [1:0]  reading;

    // Readout issue state
    reg        next_half;
    reg        active;
    reg        active_half;
    reg        active_unity;
    reg        active_first;
    reg [9:0]  index;
    reg [3:0]  rb_phase;
    reg [2:0]  gap;
    reg [8:0]  words;

    wire start = ~active & (state[next_half] == READY);
    assign issue = active & (gap == 3'd0) & credit_ok;

    // Judge arriving taps against each half
    wire [1:0] taps_here;
    wire [1:0] in_time;
    wire [1:0] accept;
    wire [1:0] expire;
    wire [1:0] late;

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_judge
            assign taps_here[h] = bc_valid_q & (bc_half_q == h);
            assign in_time[h] = (state[h] == WAIT) & (wait_count[h] <= record_wait[h]);
            assign accept[h] = taps_here[h] & in_time[h];
            assign expire[h] = (state[h] == WAIT) & ~accept[h] & (wait_count[h] >= record_wait[h]);
            assign late[h] = taps_here[h] & ~record_bypass[h] & ~in_time[h];
            assign half_waiting[h] = (state[h] == WAIT) | (state[h] == READY);
        end
    endgenerate

    assign half_reading = reading;
    assign issue_active = active;
    assign issue_half = active_half;
    assign issue_words = words;

    // The multiplier reads a half's taps until the last part of its last subcarrier
    reg        stage1_valid;
    reg        stage1_last;
    reg        stage1_half;

    wire release_half = stage1_valid & stage1_last;

    // Track each half through fill, wait and readout
    integer i;
    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 0; i < 2; i = i + 1) begin
                state[i] <= IDLE;
                record_bypass[i] <= 1'b0;
                record_first[i] <= 1'b0;
                record_wait[i] <= 11'd0;
                wait_count[i] <= 11'd0;
                unity[i] <= 1'b0;
            end
            reading <= 2'b00;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (beat_valid & (beat_half == i[0]) & beat_first) begin
                    state[i] <= FILL;
                    record_bypass[i] <= beat_bypass;
                    record_first[i] <= beat_slot_first;
                    record_wait[i] <= beat_wait;
                end else if (beat_valid & (beat_half == i[0]) & beat_last) begin
                    if (record_bypass[i]) begin
                        state[i] <= READY;
                        unity[i] <= 1'b1;
                    end else begin
                        state[i] <= WAIT;
                        wait_count[i] <= 11'd2;
                    end
                end else if (start & (next_half == i[0])) begin
                    state[i] <= IDLE;
                end else if (accept[i]) begin
                    state[i] <= READY;
                    unity[i] <= 1'b0;
                end else if (expire[i]) begin
                    state[i] <= READY;
                    unity[i] <= 1'b1;
                end else if (state[i] == WAIT) begin
                    wait_count[i] <= wait_count[i] + 11'd1;
                end

                if (release_half & (stage1_half == i[0])) begin
                    reading[i] <= 1'b0;
                end
                if (start & (next_half == i[0])) begin
                    reading[i] <= 1'b1;
                end
            end
        end
    end

    generate
        for (h = 0; h < 2; h = h + 1) begin : g_taps
            wire taps_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (accept[h]),
                .test_enable (scan_en),
                .gclk        (taps_clk)
            );

            always @(posedge taps_clk) begin
                taps[h] <= bc_taps_q;
            end
        end
    endgenerate

    // Count timeouts and late taps
    always @(posedge clk) begin
        if (!rst_n) begin
            sts_timeouts <= 16'd0;
            sts_late <= 16'd0;
        end else begin
            sts_timeouts <= sts_timeouts + {15'd0, expire[0]} + {15'd0, expire[1]};
            if (|late) begin
                sts_late <= sts_late + 16'd1;
            end
        end
    end

    // Issue one subcarrier every FOLD cycles
    wire issue_read = (index == 10'd0) | (index[0] & (index != LAST_INDEX));
    wire [8:0] issue_word = index[9:1] + {8'd0, index[0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            next_half <= 1'b0;
            active <= 1'b0;
            active_half <= 1'b0;
            active_unity <= 1'b0;
            active_first <= 1'b0;
            index <= 10'd0;
            rb_phase <= 4'd0;
            gap <= 3'd0;
            words <= 9'd0;
        end else begin
            if (start) begin
                active <= 1'b1;
                active_half <= next_half;
                active_unity <= unity[next_half];
                active_first <= record_first[next_half];
                next_half <= ~next_half;
                index <= 10'd0;
                rb_phase <= 4'd0;
                words <= 9'd0;
            end else if (issue) begin
                if (index == LAST_INDEX) begin
                    active <= 1'b0;
                end
                index <= index + 10'd1;
                rb_phase <= (rb_phase == 4'd11) ? 4'd0 : rb_phase + 4'd1;
                if (issue_read) begin
                    words <= issue_word + 9'd1;
                end
            end

            if (issue) begin
                gap <= GAP_RELOAD;
            end else if (gap != 3'd0) begin
                gap <= gap - 3'd1;
            end
        end
    end

    // Issue stage
    reg       issued;
    reg       issued_half;
    reg       issued_unity;
    reg [1:0] issued_mode;
    reg       issued_rbfirst;
    reg       issued_tuser;
    reg       issued_tlast;

    always @(posedge clk) begin
        if (!rst_n) begin
            issued <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            issued <= issue;
            read_valid <= issue & issue_read;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_half <= active_half;
            read_word <= issue_word;
            issued_half <= active_half;
            issued_unity <= active_unity;
            issued_rbfirst <= (rb_phase == 4'd0);
            issued_tuser <= active_first & (index == 10'd0);
            issued_tlast <= (index == LAST_INDEX);
            if (index == 10'd0) begin
                issued_mode <= LOAD_FIRST;
            end else if (index == LAST_INDEX) begin
                issued_mode <= LOAD_ZERO;
            end else if (index[0]) begin
                issued_mode <= LOAD_LOW;
            end else begin
                issued_mode <= LOAD_HIGH;
            end
        end
    end

    // Wait for the buffer word, two stages
    reg [1:0] delay_valid;
    reg       delay_half [0:1];
    reg       delay_unity [0:1];
    reg [1:0] delay_mode [0:1];
    reg       delay_rbfirst [0:1];
    reg       delay_tuser [0:1];
    reg       delay_tlast [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= 2'b00;
        end else begin
            delay_valid <= {delay_valid[0], issued};
        end
    end

    always @(posedge clk) begin
        delay_half[0] <= issued_half;
        delay_unity[0] <= issued_unity;
        delay_mode[0] <= issued_mode;
        delay_rbfirst[0] <= issued_rbfirst;
        delay_tuser[0] <= issued_tuser;
        delay_tlast[0] <= issued_tlast;
        delay_half[1] <= delay_half[0];
        delay_unity[1] <= delay_unity[0];
        delay_mode[1] <= delay_mode[0];
        delay_rbfirst[1] <= delay_rbfirst[0];
        delay_tuser[1] <= delay_tuser[0];
        delay_tlast[1] <= delay_tlast[0];
    end

    // Sample window y(k+1), y(k), y(k-1)
    reg [47:0] sample_next;
    reg [47:0] sample_this;
    reg [47:0] sample_prev;
    reg        current_half;
    reg        current_last;
    reg        current_unity;
    reg        current_rbfirst;
    reg        current_tuser;
    reg        current_tlast;
    wire       window_clk;

    wire window_load = delay_valid[1];

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always @(posedge window_clk) begin
        case (delay_mode[1])
            LOAD_FIRST: begin
                sample_prev <= 48'd0;
                sample_this <= read_data[47:0];
                sample_next <= read_data[95:48];
            end
            LOAD_LOW: begin
                sample_prev <= sample_this;
                sample_this <= sample_next;
                sample_next <= read_data[47:0];
            end
            LOAD_HIGH: begin
                sample_prev <= sample_this;
                sample_this <= sample_next;
                sample_next <= read_data[95:48];
            end
            default: begin
                sample_prev <= sample_this;
                sample_this <= sample_next;
                sample_next <= 48'd0;
            end
        endcase
        current_half <= delay_half[1];
        current_unity <= delay_unity[1];
        current_rbfirst <= delay_rbfirst[1];
        current_tuser <= delay_tuser[1];
        current_tlast <= delay_tlast[1];
        current_last <= (delay_mode[1] == LOAD_ZERO);
    end

    // Step through the four output parts: antenna 0 I, Q, antenna 1 I, Q
    reg phase_valid [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            phase_valid[0] <= 1'b0;
            phase_valid[1] <= 1'b0;
            phase_valid[2] <= 1'b0;
            phase_valid[3] <= 1'b0;
        end else begin
            phase_valid[0] <= window_load;
            phase_valid[1] <= phase_valid[0];
            phase_valid[2] <= phase_valid[1];
            phase_valid[3] <= phase_valid[2];
        end
    end

    wire       phase_any = phase_valid[0] | phase_valid[1] | phase_valid[2] | phase_valid[3];
    wire [1:0] phase = phase_valid[1] ? 2'd1 : (phase_valid[2] ? 2'd2 : (phase_valid[3] ? 2'd3 : 2'd0));
    wire       antenna = phase[1];
    wire       quadrature = phase[0];

    // Select multiplier operands
    wire [143:0] window = {sample_prev, sample_this, sample_next};

    reg signed [11:0] operand_a [0:2];
    reg signed [11:0] operand_b [0:2];
    reg [95:0]        tap_operand;
    reg               stage1_quadrature;
    reg [1:0]         stage1_phase;
    reg               stage1_rbfirst;
    reg               stage1_tuser;
    reg               stage1_tlast;

    integer t;
    always @(posedge clk) begin
        for (t = 0; t < 3; t = t + 1) begin
            if (quadrature) begin
                operand_a[t] <= window[48 * t + 24 * antenna + 12 +: 12];
                operand_b[t] <= window[48 * t + 24 * antenna +: 12];
            end else begin
                operand_a[t] <= window[48 * t + 24 * antenna +: 12];
                operand_b[t] <= window[48 * t + 24 * antenna + 12 +: 12];
            end
        end
        tap_operand <= current_unity ? UNITY_TAPS : taps[current_half];
        stage1_half <= current_half;
        stage1_last <= current_last & phase_valid[3];
        stage1_quadrature <= quadrature;
        stage1_phase <= phase;
        stage1_rbfirst <= current_rbfirst;
        stage1_tuser <= current_tuser;
        stage1_tlast <= current_tlast;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= phase_any;
        end
    end

    // Multiply in two halves of the sample: tap real part by operand a,
    // imaginary part by operand b, each against sample bits 11:6 (signed) and 5:0
    reg signed [21:0] high_a [0:2];
    reg signed [21:0] low_a [0:2];
    reg signed [21:0] high_b [0:2];
    reg signed [21:0] low_b [0:2];
    reg               stage2_valid;
    reg               stage2_quadrature;
    reg [1:0]         stage2_phase;
    reg               stage2_rbfirst;
    reg               stage2_tuser;
    reg               stage2_tlast;

    always @(posedge clk) begin
        for (t = 0; t < 3; t = t + 1) begin
            high_a[t] <= $signed(tap_operand[32 * t +: 16]) * $signed(operand_a[t][11:6]);
            low_a[t] <= $signed(tap_operand[32 * t +: 16]) * $signed({1'b0, operand_a[t][5:0]});
            high_b[t] <= $signed(tap_operand[32 * t + 16 +: 16]) * $signed(operand_b[t][11:6]);
            low_b[t] <= $signed(tap_operand[32 * t + 16 +: 16]) * $signed({1'b0, operand_b[t][5:0]});
        end
        stage2_quadrature <= stage1_quadrature;
        stage2_phase <= stage1_phase;
        stage2_rbfirst <= stage1_rbfirst;
        stage2_tuser <= stage1_tuser;
        stage2_tlast <= stage1_tlast;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    // Sum the products of each operand
    wire signed [30:0] sum_a = (high_a[0] <<< 6) + (high_a[1] <<< 6) + (high_a[2] <<< 6) + low_a[0] + low_a[1] + low_a[2];
    wire signed [30:0] sum_b = (high_b[0] <<< 6) + (high_b[1] <<< 6) + (high_b[2] <<< 6) + low_b[0] + low_b[1] + low_b[2];

    reg signed [30:0] total_a;
    reg signed [30:0] total_b;
    reg               stage3_valid;
    reg               stage3_quadrature;
    reg [1:0]         stage3_phase;
    reg               stage3_rbfirst;
    reg               stage3_tuser;
    reg               stage3_tlast;

    always @(posedge clk) begin
        total_a <= sum_a;
        total_b <= sum_b;
        stage3_quadrature <= stage2_quadrature;
        stage3_phase <= stage2_phase;
        stage3_rbfirst <= stage2_rbfirst;
        stage3_tuser <= stage2_tuser;
        stage3_tlast <= stage2_tlast;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    // Combine: I takes a - b, Q takes a + b, with the rounding constant
    reg signed [30:0] accumulator;
    reg               stage4_valid;
    reg [1:0]         stage4_phase;
    reg               stage4_rbfirst;
    reg               stage4_tuser;
    reg               stage4_tlast;

    always @(posedge clk) begin
        accumulator <= total_a + (stage3_quadrature ? total_b : -total_b) + 31'sd4096;
        stage4_phase <= stage3_phase;
        stage4_rbfirst <= stage3_rbfirst;
        stage4_tuser <= stage3_tuser;
        stage4_tlast <= stage3_tlast;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    // Shift and saturate to 12 bits
    wire signed [17:0] shifted = accumulator[30:13];
    wire [11:0] part = (shifted > 18'sd2047) ? 12'h7ff : ((shifted < -18'sd2048) ? 12'h800 : shifted[11:0]);

    reg [35:0] parts;

    always @(posedge clk) begin
        if (stage4_valid) begin
            case (stage4_phase)
                2'd0: parts[11:0] <= part;
                2'd1: parts[23:12] <= part;
                2'd2: parts[35:24] <= part;
                default: parts <= parts;
            endcase
        end
    end

    // The apply stage registers z at once
    assign z_valid = stage4_valid & (stage4_phase == 2'd3);
    assign z_data = {part, parts};
    assign z_rbfirst = stage4_rbfirst;
    assign z_tag = {stage4_tuser, stage4_tlast};

endmodule
