// Lane partition
module pnc_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [11:0]  scan_in,
    output wire [11:0]  scan_out,

    input  wire [47:0]  cin_tdata,
    input  wire         cin_tvalid,
    output wire         cin_tready,
    input  wire         cin_tlast,
    input  wire         cin_tuser,

    output wire         gth_valid,
    output wire [1:0]   gth_pos,
    output wire         gth_parity,
    output wire         gth_half,
    output wire         gth_final,
    output wire [47:0]  gth_data,

    output wire [63:0]  dout_tdata,
    output wire         dout_tvalid,
    input  wire         dout_tready,
    output wire         dout_tlast,
    output wire         dout_tuser,

    input  wire         bc_valid,
    input  wire         bc_half,
    input  wire [95:0]  bc_taps,

    input  wire         chw_valid,
    input  wire [8:0]   chw_addr,
    input  wire [63:0]  chw_data,
    input  wire         chw_last,
    output wire [1:0]   chw_free,
    input  wire [1:0]   chw_ready,

    input  wire         cfg_enable,
    input  wire         cfg_bypass,
    input  wire         cfg_density,
    input  wire [3:0]   cfg_offset,
    input  wire [10:0]  cfg_wait,

    output wire [15:0]  sts_symbols,
    output wire [15:0]  sts_framing,
    output wire [15:0]  sts_timeouts,
    output wire [15:0]  sts_late,

    input  wire [271:0] rsb_in,
    output wire [271:0] rsb_out
);

    // Scan chains are stitched after placement
    assign scan_out = 12'd0;

    // Start the reset tree from a register, so that the port budget of rst_n does
    // not limit it. The lane then enters and leaves reset one cycle after rst_n,
    // still inside the time for which the top holds the port gates closed.
    reg local_rst_n;

    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // Input beats
    wire        beat_valid;
    wire [9:0]  beat_index;
    wire [47:0] beat_data;
    wire        beat_half;
    wire        beat_parity;
    wire        beat_first;
    wire        beat_last;
    wire        beat_slot_first;
    wire        beat_slot_last;
    wire        beat_bypass;
    wire [10:0] beat_wait;

    wire        close_valid;
    wire        close_word;
    wire        close_parity;
    wire        disable_valid;
    wire        word_half;
    wire        word_parity;
    wire        density;
    wire [3:0]  offset;

    wire [1:0]  start_ok;
    wire        pipe_empty;
    wire [1:0]  half_waiting;
    wire [1:0]  half_reading;
    wire        issue_active;
    wire        issue_half;
    wire [8:0]  issue_words;

    lane_rx u_rx (
        .clk             (clk),
        .rst_n           (local_rst_n),
        .cin_tdata       (cin_tdata),
        .cin_tvalid      (cin_tvalid),
        .cin_tready      (cin_tready),
        .cin_tlast       (cin_tlast),
        .cin_tuser       (cin_tuser),
        .cfg_enable      (cfg_enable),
        .cfg_bypass      (cfg_bypass),
        .cfg_density     (cfg_density),
        .cfg_offset      (cfg_offset),
        .cfg_wait        (cfg_wait),
        .start_ok        (start_ok),
        .pipe_empty      (pipe_empty),
        .half_waiting    (half_waiting),
        .half_reading    (half_reading),
        .issue_active    (issue_active),
        .issue_half      (issue_half),
        .issue_words     (issue_words),
        .beat_valid      (beat_valid),
        .beat_index      (beat_index),
        .beat_data       (beat_data),
        .beat_half       (beat_half),
        .beat_parity     (beat_parity),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .beat_slot_first (beat_slot_first),
        .beat_slot_last  (beat_slot_last),
        .beat_bypass     (beat_bypass),
        .beat_wait       (beat_wait),
        .close_valid     (close_valid),
        .close_word      (close_word),
        .close_parity    (close_parity),
        .disable_valid   (disable_valid),
        .word_half       (word_half),
        .word_parity     (word_parity),
        .density         (density),
        .offset          (offset),
        .sts_framing     (sts_framing)
    );

    // Gather port
    lane_ptrs u_ptrs (
        .clk            (clk),
        .rst_n          (local_rst_n),
        .beat_valid     (beat_valid),
        .beat_index     (beat_index),
        .beat_data      (beat_data),
        .beat_half      (beat_half),
        .beat_parity    (beat_parity),
        .beat_first     (beat_first),
        .beat_last      (beat_last),
        .beat_slot_last (beat_slot_last),
        .density        (density),
        .offset         (offset),
        .close_valid    (close_valid),
        .close_word     (close_word),
        .close_parity   (close_parity),
        .disable_valid  (disable_valid),
        .word_half      (word_half),
        .word_parity    (word_parity),
        .gth_valid      (gth_valid),
        .gth_pos        (gth_pos),
        .gth_parity     (gth_parity),
        .gth_half       (gth_half),
        .gth_final      (gth_final),
        .gth_data       (gth_data)
    );

    // Symbol buffer
    wire        read_valid;
    wire        read_half;
    wire [8:0]  read_word;
    wire [95:0] read_data;

    lane_symbuf u_symbuf (
        .clk        (clk),
        .rst_n      (local_rst_n),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_index (beat_index),
        .beat_data  (beat_data),
        .beat_half  (beat_half),
        .read_valid (read_valid),
        .read_half  (read_half),
        .read_word  (read_word),
        .read_data  (read_data)
    );

    // Correction filter and readout
    wire        credit_ok;
    wire        issue;
    wire        z_valid;
    wire [47:0] z_data;
    wire        z_rbfirst;
    wire [1:0]  z_tag;

    lane_pnc u_pnc (
        .clk             (clk),
        .rst_n           (local_rst_n),
        .scan_en         (scan_en),
        .bc_valid        (bc_valid),
        .bc_half         (bc_half),
        .bc_taps         (bc_taps),
        .beat_valid      (beat_valid),
        .beat_half       (beat_half),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .beat_slot_first (beat_slot_first),
        .beat_bypass     (beat_bypass),
        .beat_wait       (beat_wait),
        .half_waiting    (half_waiting),
        .half_reading    (half_reading),
        .issue_active    (issue_active),
        .issue_half      (issue_half),
        .issue_words     (issue_words),
        .read_valid      (read_valid),
        .read_half       (read_half),
        .read_word       (read_word),
        .read_data       (read_data),
        .credit_ok       (credit_ok),
        .issue           (issue),
        .z_valid         (z_valid),
        .z_data          (z_data),
        .z_rbfirst       (z_rbfirst),
        .z_tag           (z_tag),
        .sts_timeouts    (sts_timeouts),
        .sts_late        (sts_late)
    );

    // Channel memory
    wire         chm_rd;
    wire [7:0]   chm_addr;
    wire [127:0] chm_data;
    wire [15:0]  nv0;
    wire [15:0]  nv1;
    wire         job_valid;
    wire         job_parity;
    wire         job_take;
    wire         x_valid;
    wire [63:0]  x_data;
    wire [1:0]   x_tag;

    lane_chmem u_chmem (
        .clk             (clk),
        .rst_n           (local_rst_n),
        .scan_en         (scan_en),
        .chw_valid       (chw_valid),
        .chw_addr        (chw_addr),
        .chw_data        (chw_data),
        .chw_last        (chw_last),
        .chw_free        (chw_free),
        .chw_ready       (chw_ready),
        .chm_rd          (chm_rd),
        .chm_addr        (chm_addr),
        .chm_data        (chm_data),
        .nv0             (nv0),
        .nv1             (nv1),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_slot_first (beat_slot_first),
        .beat_parity     (beat_parity),
        .close_valid     (close_valid),
        .close_parity    (close_parity),
        .disable_valid   (disable_valid),
        .done_valid      (x_valid & x_tag[0]),
        .job_valid       (job_valid),
        .job_parity      (job_parity),
        .job_take        (job_take),
        .start_ok        (start_ok),
        .pipe_empty      (pipe_empty)
    );

    // MMSE detector
    wire         wb_valid;
    wire [6:0]   wb_rb;
    wire [127:0] wb_w;
    wire [15:0]  wb_ns;
    wire         wb_take;

    lane_mmse_w u_mmse_w (
        .clk        (clk),
        .rst_n      (local_rst_n),
        .scan_en    (scan_en),
        .job_valid  (job_valid),
        .job_parity (job_parity),
        .job_take   (job_take),
        .chm_rd     (chm_rd),
        .chm_addr   (chm_addr),
        .chm_data   (chm_data),
        .nv0        (nv0),
        .nv1        (nv1),
        .wb_valid   (wb_valid),
        .wb_rb      (wb_rb),
        .wb_w       (wb_w),
        .wb_ns      (wb_ns),
        .wb_take    (wb_take)
    );

    lane_mmse_apply u_mmse_apply (
        .clk       (clk),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .z_valid   (z_valid),
        .z_data    (z_data),
        .z_rbfirst (z_rbfirst),
        .z_tag     (z_tag),
        .wb_valid  (wb_valid),
        .wb_w      (wb_w),
        .wb_ns     (wb_ns),
        .wb_take   (wb_take),
        .x_valid   (x_valid),
        .x_data    (x_data),
        .x_tag     (x_tag)
    );

    // Output stream
    lane_tx u_tx (
        .clk         (clk),
        .rst_n       (local_rst_n),
        .scan_en     (scan_en),
        .x_valid     (x_valid),
        .x_data      (x_data),
        .x_tag       (x_tag),
        .issue       (issue),
        .credit_ok   (credit_ok),
        .dout_tdata  (dout_tdata),
        .dout_tvalid (dout_tvalid),
        .dout_tready (dout_tready),
        .dout_tlast  (dout_tlast),
        .dout_tuser  (dout_tuser),
        .sts_symbols (sts_symbols)
    );

    // Pass-through bus
    lane_rsb u_rsb (
        .clk     (clk),
        .rsb_in  (rsb_in),
        .rsb_out (rsb_out)
    );

endmodule
