// Estimator PT-RS correlator
module est_corr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   word_valid,
    input  wire [7:0]   word_pos,
    input  wire [3:0]   word_parity,
    input  wire [3:0]   word_half,
    input  wire [3:0]   word_final,
    input  wire [191:0] word_data,
    output reg  [3:0]   word_taken,

    output reg  [1:0]   select_carrier,
    output reg          select_parity,
    input  wire [63:0]  select_word,

    output wire         advance_valid,
    output wire [1:0]   advance_carrier,
    output wire         advance_final,

    output wire         close_valid,
    output wire [1:0]   close_carrier,
    output wire [1:0]   close_mask,

    output reg  [3:0]   job_valid,
    input  wire [3:0]   job_done,
    output wire [319:0] job_r0,
    output wire [319:0] job_rm,
    output wire [319:0] job_rp,
    output wire [159:0] job_energy,
    output wire [15:0]  job_empty,
    output wire [3:0]   job_half,
    output wire [3:0]   job_parity,
    output wire [3:0]   job_last
);

    genvar carrier;
    genvar lag;
    integer index;

    reg                 issue_valid;
    reg  [1:0]          issue_carrier;
    reg  [1:0]          issue_pos;
    reg                 issue_parity;
    reg                 issue_half;
    reg                 issue_final;
    reg  [47:0]         issue_y;
    reg  [63:0]         issue_g;

    reg                 product_valid;
    reg  [1:0]          product_carrier;
    reg  [1:0]          product_pos;
    reg                 product_parity;
    reg                 product_half;
    reg  [2:0]          product_flags;
    reg  signed [19:0]  low_real [0:3];
    reg  signed [19:0]  high_real [0:3];
    reg  signed [19:0]  low_imag [0:3];
    reg  signed [19:0]  high_imag [0:3];
    reg  [15:0]         low_square [0:3];
    reg  signed [16:0]  cross_square [0:3];
    reg  [14:0]         high_square [0:3];
    reg  signed [15:0]  g_part [0:3];
    reg  signed [11:0]  y_real [0:3];
    reg  signed [11:0]  y_imag [0:3];
    reg  signed [29:0]  sum_real_terms;
    reg  signed [29:0]  sum_imag_terms;
    reg  signed [33:0]  sum_energy_terms;

    reg                 term_valid;
    reg  [1:0]          term_carrier;
    reg  [1:0]          term_pos;
    reg                 term_parity;
    reg                 term_half;
    reg  [2:0]          term_flags;
    reg  signed [29:0]  term_real;
    reg  signed [29:0]  term_imag;
    reg  [32:0]         term_energy;

    reg  [15:0]         sum_empty;
    wire [639:0]        sum_real;
    wire [639:0]        sum_imag;
    wire [159:0]        sum_energy;
    reg  signed [39:0]  base_real;
    reg  signed [39:0]  base_imag;
    reg  [39:0]         base_energy;
    wire signed [39:0]  next_real;
    wire signed [39:0]  next_imag;
    wire [39:0]         next_energy;
    wire [3:0]          term_select;
    wire                term_end;
    wire                term_solve;

    // Take the lowest lane with a word
    always @(*) begin
        select_carrier = 2'd0;
        for (index = 3; index >= 0; index = index - 1) begin
            if (word_valid[index]) begin
                select_carrier = index[1:0];
            end
        end
        select_parity = word_parity[select_carrier];
        word_taken = 4'd0;
        if (|word_valid) begin
            word_taken[select_carrier] = 1'b1;
        end
    end

    // Register the word and its channel element
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= |word_valid;
        end
    end

    always @(posedge clk) begin
        issue_carrier <= select_carrier;
        issue_pos <= word_pos[2*select_carrier +: 2];
        issue_parity <= select_parity;
        issue_half <= word_half[select_carrier];
        issue_final <= word_final[select_carrier];
        issue_y <= word_data[48*select_carrier +: 48];
        issue_g <= select_word;
    end

    // Read the next element once the last word of this one is in
    assign advance_valid = issue_valid && issue_pos == 2'd2;
    assign advance_carrier = issue_carrier;
    assign advance_final = issue_final;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= issue_valid;
        end
    end

    // Pair each g part with the y parts it multiplies
    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            g_part[index] = issue_g[16*index +: 16];
        end
        y_real[0] = issue_y[11:0];
        y_imag[0] = issue_y[23:12];
        y_real[1] = issue_y[23:12];
        y_imag[1] = issue_y[11:0];
        y_real[2] = issue_y[35:24];
        y_imag[2] = issue_y[47:36];
        y_real[3] = issue_y[47:36];
        y_imag[3] = issue_y[35:24];
    end

    // Multiply the byte halves of g by y and by g
    always @(posedge clk) begin
        product_carrier <= issue_carrier;
        product_pos <= issue_pos;
        product_parity <= issue_parity;
        product_half <= issue_half;
        product_flags <= issue_y[2:0];
        for (index = 0; index < 4; index = index + 1) begin
            low_real[index] <= $signed({1'b0, g_part[index][7:0]}) * y_real[index];
            high_real[index] <= $signed(g_part[index][15:8]) * y_real[index];
            low_imag[index] <= $signed({1'b0, g_part[index][7:0]}) * y_imag[index];
            high_imag[index] <= $signed(g_part[index][15:8]) * y_imag[index];
            low_square[index] <= g_part[index][7:0] * g_part[index][7:0];
            cross_square[index] <= $signed({1'b0, g_part[index][7:0]}) * $signed(g_part[index][15:8]);
            high_square[index] <= $signed(g_part[index][15:8]) * $signed(g_part[index][15:8]);
        end
    end

    // Add the byte products of both antennas, with the signs of conj(g) y
    always @(*) begin
        sum_real_terms = 30'sd0;
        sum_imag_terms = 30'sd0;
        sum_energy_terms = 34'sd0;
        for (index = 0; index < 4; index = index + 1) begin
            sum_real_terms = sum_real_terms + (high_real[index] <<< 8) + low_real[index];
            if (index[0]) begin
                sum_imag_terms = sum_imag_terms - (high_imag[index] <<< 8) - low_imag[index];
            end else begin
                sum_imag_terms = sum_imag_terms + (high_imag[index] <<< 8) + low_imag[index];
            end
            sum_energy_terms = sum_energy_terms + $signed({1'b0, high_square[index], 16'd0})
                + (cross_square[index] <<< 9) + $signed({1'b0, low_square[index]});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        term_carrier <= product_carrier;
        term_pos <= product_pos;
        term_parity <= product_parity;
        term_half <= product_half;
        term_flags <= product_flags;
        term_real <= sum_real_terms;
        term_imag <= sum_imag_terms;
        term_energy <= sum_energy_terms[32:0];
    end

    // Accumulate into the carrier's sums
    assign term_select = {term_carrier, term_pos};
    assign term_end = term_valid && term_pos == 2'd3;
    assign term_solve = term_end && term_flags[2:1] == 2'b00;

    always @(*) begin
        base_real = 40'sd0;
        base_imag = 40'sd0;
        base_energy = 40'd0;
        for (index = 0; index < 16; index = index + 1) begin
            if (term_select == index[3:0] && !sum_empty[index]) begin
                base_real = sum_real[40*index +: 40];
                base_imag = sum_imag[40*index +: 40];
            end
        end
        for (index = 0; index < 4; index = index + 1) begin
            if (term_carrier == index[1:0] && !sum_empty[4*index + 3]) begin
                base_energy = sum_energy[40*index +: 40];
            end
        end
    end

    assign next_real = base_real + term_real;
    assign next_imag = base_imag + term_imag;
    assign next_energy = base_energy + {7'd0, term_energy};

    // Mark sums empty at the end of the symbol instead of clearing them.
    // The carrier's four flags are set through a decoded mask, because a
    // part-select write at a variable base flattens to a negative shift that
    // the netlist simulation reads as carrier 0.
    wire [15:0] carrier_flags = {{4{term_carrier == 2'd3}}, {4{term_carrier == 2'd2}},
                                 {4{term_carrier == 2'd1}}, {4{term_carrier == 2'd0}}};

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_empty <= 16'hffff;
        end else if (term_end) begin
            sum_empty <= sum_empty | carrier_flags;
        end else if (term_valid) begin
            sum_empty[term_select] <= 1'b0;
            if (term_pos == 2'd1) begin
                sum_empty[4*term_carrier + 3] <= 1'b0;
            end
        end
    end

    generate
        for (carrier = 0; carrier < 4; carrier = carrier + 1) begin : g_carrier
            wire        energy_clk;
            wire        job_clk;
            reg  [39:0] energy;
            reg  [39:0] job_energy_word;
            reg  [79:0] job_r0_word;
            reg  [79:0] job_rm_word;
            reg  [79:0] job_rp_word;
            reg  [3:0]  job_empty_word;
            reg         job_half_bit;
            reg         job_parity_bit;
            reg         job_last_bit;

            for (lag = 0; lag < 3; lag = lag + 1) begin : g_lag
                wire        sum_clk;
                reg  [39:0] real_part;
                reg  [39:0] imag_part;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (term_valid && term_select == 4*carrier + lag),
                    .test_enable (scan_en),
                    .gclk        (sum_clk)
                );

                always @(posedge sum_clk) begin
                    real_part <= next_real;
                    imag_part <= next_imag;
                end

                assign sum_real[40*(4*carrier + lag) +: 40] = real_part;
                assign sum_imag[40*(4*carrier + lag) +: 40] = imag_part;
            end

            assign sum_real[40*(4*carrier + 3) +: 40] = 40'd0;
            assign sum_imag[40*(4*carrier + 3) +: 40] = 40'd0;

            clock_gate u_energy_gate (
                .clk         (clk),
                .enable      (term_valid && term_select == 4*carrier + 1),
                .test_enable (scan_en),
                .gclk        (energy_clk)
            );

            always @(posedge energy_clk) begin
                energy <= next_energy;
            end

            assign sum_energy[40*carrier +: 40] = energy;

            // Snapshot the sums, because the next symbol can start FOLD cycles later
            clock_gate u_job_gate (
                .clk         (clk),
                .enable      (term_solve && term_carrier == carrier),
                .test_enable (scan_en),
                .gclk        (job_clk)
            );

            always @(posedge job_clk) begin
                job_r0_word <= {sum_imag[40*(4*carrier + 1) +: 40], sum_real[40*(4*carrier + 1) +: 40]};
                job_rm_word <= {sum_imag[40*(4*carrier) +: 40], sum_real[40*(4*carrier) +: 40]};
                job_rp_word <= {sum_imag[40*(4*carrier + 2) +: 40], sum_real[40*(4*carrier + 2) +: 40]};
                job_energy_word <= energy;
                job_empty_word <= sum_empty[4*carrier +: 4];
                job_half_bit <= term_half;
                job_parity_bit <= term_parity;
                job_last_bit <= term_flags[0];
            end

            assign job_r0[80*carrier +: 80] = job_r0_word;
            assign job_rm[80*carrier +: 80] = job_rm_word;
            assign job_rp[80*carrier +: 80] = job_rp_word;
            assign job_energy[40*carrier +: 40] = job_energy_word;
            assign job_empty[4*carrier +: 4] = job_empty_word;
            assign job_half[carrier] = job_half_bit;
            assign job_parity[carrier] = job_parity_bit;
            assign job_last[carrier] = job_last_bit;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 4'd0;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (term_solve && term_carrier == index[1:0]) begin
                    job_valid[index] <= 1'b1;
                end else if (job_done[index]) begin
                    job_valid[index] <= 1'b0;
                end
            end
        end
    end

    // Pass close and disable words to the channel memory
    assign close_valid = term_end && term_flags[2:1] != 2'b00;
    assign close_carrier = term_carrier;
    assign close_mask = term_flags[2] ? 2'b11 : (term_parity ? 2'b10 : 2'b01);

endmodule
