// Estimator gather inputs
module est_gather (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   gth_valid,
    input  wire [7:0]   gth_pos,
    input  wire [3:0]   gth_parity,
    input  wire [3:0]   gth_half,
    input  wire [3:0]   gth_final,
    input  wire [191:0] gth_data,
    input  wire [3:0]   word_taken,
    output reg  [3:0]   word_valid,
    output wire [7:0]   word_pos,
    output wire [3:0]   word_parity,
    output wire [3:0]   word_half,
    output wire [3:0]   word_final,
    output wire [191:0] word_data
);

    genvar lane;

    // Hold each lane's word until the correlator takes it
    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 4'b0;
        end else begin
            word_valid <= gth_valid | (word_valid & ~word_taken);
        end
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire gated_clk;
            reg  [1:0]  pos;
            reg         parity;
            reg         half;
            reg         final_element;
            reg  [47:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (gth_valid[lane]),
                .test_enable (scan_en),
                .gclk        (gated_clk)
            );

            always @(posedge gated_clk) begin
                pos <= gth_pos[2*lane +: 2];
                parity <= gth_parity[lane];
                half <= gth_half[lane];
                final_element <= gth_final[lane];
                data <= gth_data[48*lane +: 48];
            end

            assign word_pos[2*lane +: 2] = pos;
            assign word_parity[lane] = parity;
            assign word_half[lane] = half;
            assign word_final[lane] = final_element;
            assign word_data[48*lane +: 48] = data;
        end
    endgenerate

endmodule
