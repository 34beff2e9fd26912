// Mullano-PNC top level
module mullano_pnc (
    input  wire         clk,
    input  wire         hclk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [65:0]  scan_in,
    output wire [65:0]  scan_out,
    input  wire [47:0]  cin0_tdata,
    input  wire         cin0_tvalid,
    output wire         cin0_tready,
    input  wire         cin0_tlast,
    input  wire         cin0_tuser,
    input  wire [47:0]  cin1_tdata,
    input  wire         cin1_tvalid,
    output wire         cin1_tready,
    input  wire         cin1_tlast,
    input  wire         cin1_tuser,
    input  wire [47:0]  cin2_tdata,
    input  wire         cin2_tvalid,
    output wire         cin2_tready,
    input  wire         cin2_tlast,
    input  wire         cin2_tuser,
    input  wire [47:0]  cin3_tdata,
    input  wire         cin3_tvalid,
    output wire         cin3_tready,
    input  wire         cin3_tlast,
    input  wire         cin3_tuser,
    output wire [63:0]  dout0_tdata,
    output wire         dout0_tvalid,
    input  wire         dout0_tready,
    output wire         dout0_tlast,
    output wire         dout0_tuser,
    output wire [63:0]  dout1_tdata,
    output wire         dout1_tvalid,
    input  wire         dout1_tready,
    output wire         dout1_tlast,
    output wire         dout1_tuser,
    output wire [63:0]  dout2_tdata,
    output wire         dout2_tvalid,
    input  wire         dout2_tready,
    output wire         dout2_tlast,
    output wire         dout2_tuser,
    output wire [63:0]  dout3_tdata,
    output wire         dout3_tvalid,
    input  wire         dout3_tready,
    output wire         dout3_tlast,
    output wire         dout3_tuser,
    input  wire [63:0]  chs_tdata,
    input  wire [2:0]   chs_tdest,
    input  wire [8:0]   chs_tuser,
    input  wire         chs_tvalid,
    output wire         chs_tready,
    input  wire         chs_tlast,
    input  wire [271:0] rsb_in,
    output wire [271:0] rsb_out,
    input  wire         ahb_hresetn,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp
);

    // Resets and port gate
    wire         rst_early_n;
    wire         rst_gate_n;
    wire [4:0]   port_open;
    wire [3:0]   lane_rst_n;
    wire         est_rst_n;
    wire         top_rst_n;

    // Register block
    wire [71:0]  cfg_file;
    wire         cfg_mark;
    wire         cfg_busy;
    wire [319:0] status_file;
    wire         main_in_reset;
    wire [71:0]  cfg_main;
    wire         cfg_arrived;
    wire [319:0] status_main;

    // Carrier ports at the lanes
    wire [3:0]   lane_cin_tvalid;
    wire [3:0]   lane_cin_tready;
    wire [3:0]   lane_dout_tvalid;
    wire [3:0]   lane_dout_tready;

    // Gather, lane side and estimator side
    wire [3:0]   lane_gth_valid;
    wire [7:0]   lane_gth_pos;
    wire [3:0]   lane_gth_parity;
    wire [3:0]   lane_gth_half;
    wire [3:0]   lane_gth_final;
    wire [191:0] lane_gth_data;
    wire [3:0]   est_gth_valid;
    wire [7:0]   est_gth_pos;
    wire [3:0]   est_gth_parity;
    wire [3:0]   est_gth_half;
    wire [3:0]   est_gth_final;
    wire [191:0] est_gth_data;

    // Broadcast, estimator side and lane side
    wire [3:0]   est_bc_valid;
    wire         est_bc_half;
    wire [95:0]  est_bc_taps;
    wire [3:0]   lane_bc_valid;
    wire         lane_bc_half;
    wire [95:0]  lane_bc_taps;

    // Channel write bus
    wire [4:0]   chw_valid;
    wire [8:0]   chw_addr;
    wire [63:0]  chw_data;
    wire         chw_last;
    wire [4:0]   chw_west_valid;
    wire [8:0]   chw_west_addr;
    wire [63:0]  chw_west_data;
    wire         chw_west_last;
    wire [2:0]   chw_east_valid;
    wire [8:0]   chw_east_addr;
    wire [63:0]  chw_east_data;
    wire         chw_east_last;
    wire [7:0]   lane_chw_free;
    wire [7:0]   est_chw_free;

    // Status counters
    wire [63:0]  lane_sts_symbols;
    wire [63:0]  lane_sts_framing;
    wire [63:0]  lane_sts_timeouts;
    wire [63:0]  lane_sts_late;
    wire [63:0]  est_sts_solved;

    // Pass-through bus
    wire [271:0] rsb_west;
    wire [271:0] rsb_lane0;
    wire [271:0] rsb_lane1;
    wire [271:0] rsb_est;
    wire [271:0] rsb_lane2;
    wire [271:0] rsb_lane3;

    top_rst u_rst (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .cfg_arrived (cfg_arrived),
        .rst_early_n (rst_early_n),
        .rst_gate_n  (rst_gate_n),
        .port_open   (port_open),
        .lane_rst_n  (lane_rst_n),
        .est_rst_n   (est_rst_n),
        .top_rst_n   (top_rst_n)
    );

    top_ahb u_ahb (
        .hclk          (hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .cfg_file      (cfg_file),
        .cfg_mark      (cfg_mark),
        .cfg_busy      (cfg_busy),
        .main_in_reset (main_in_reset),
        .status_file   (status_file)
    );

    top_cdc u_cdc (
        .hclk          (hclk),
        .ahb_hresetn   (ahb_hresetn),
        .cfg_file      (cfg_file),
        .cfg_mark      (cfg_mark),
        .cfg_busy      (cfg_busy),
        .status_file   (status_file),
        .main_in_reset (main_in_reset),
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_early_n   (rst_early_n),
        .rst_gate_n    (rst_gate_n),
        .top_rst_n     (top_rst_n),
        .cfg_main      (cfg_main),
        .cfg_arrived   (cfg_arrived),
        .status_main   (status_main)
    );

    // Status snapshot, 80 bits per carrier in register order
    assign status_main = {
        est_sts_solved[63:48], lane_sts_late[63:48], lane_sts_timeouts[63:48], lane_sts_framing[63:48], lane_sts_symbols[63:48],
        est_sts_solved[47:32], lane_sts_late[47:32], lane_sts_timeouts[47:32], lane_sts_framing[47:32], lane_sts_symbols[47:32],
        est_sts_solved[31:16], lane_sts_late[31:16], lane_sts_timeouts[31:16], lane_sts_framing[31:16], lane_sts_symbols[31:16],
        est_sts_solved[15:0],  lane_sts_late[15:0],  lane_sts_timeouts[15:0],  lane_sts_framing[15:0],  lane_sts_symbols[15:0]
    };

    // Carrier port gates. The lane side of each handshake is gated as well,
    // so a lane never counts a transfer that the port refused.
    assign cin0_tready = lane_cin_tready[0] & port_open[0];
    assign cin1_tready = lane_cin_tready[1] & port_open[1];
    assign cin2_tready = lane_cin_tready[2] & port_open[2];
    assign cin3_tready = lane_cin_tready[3] & port_open[3];
    assign lane_cin_tvalid = {cin3_tvalid, cin2_tvalid, cin1_tvalid, cin0_tvalid} & port_open[3:0];
    assign dout0_tvalid = lane_dout_tvalid[0] & port_open[0];
    assign dout1_tvalid = lane_dout_tvalid[1] & port_open[1];
    assign dout2_tvalid = lane_dout_tvalid[2] & port_open[2];
    assign dout3_tvalid = lane_dout_tvalid[3] & port_open[3];
    assign lane_dout_tready = {dout3_tready, dout2_tready, dout1_tready, dout0_tready} & port_open[3:0];

    // Channel stream
    top_chs u_chs (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .scan_en    (scan_en),
        .port_open  (port_open[4]),
        .chs_tdata  (chs_tdata),
        .chs_tdest  (chs_tdest),
        .chs_tuser  (chs_tuser),
        .chs_tvalid (chs_tvalid),
        .chs_tready (chs_tready),
        .chs_tlast  (chs_tlast),
        .lane_free  (lane_chw_free),
        .est_free   (est_chw_free),
        .chw_valid  (chw_valid),
        .chw_addr   (chw_addr),
        .chw_data   (chw_data),
        .chw_last   (chw_last)
    );

    // Write bus stations, one between lanes 0 and 1 and one by the estimator.
    // The east station carries only the valids of the estimator and lanes 2 and 3.
    top_chw #(
        .DESTINATIONS (5)
    ) u_chw_west (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_valid  (chw_valid),
        .in_addr   (chw_addr),
        .in_data   (chw_data),
        .in_last   (chw_last),
        .out_valid (chw_west_valid),
        .out_addr  (chw_west_addr),
        .out_data  (chw_west_data),
        .out_last  (chw_west_last)
    );

    top_chw #(
        .DESTINATIONS (3)
    ) u_chw_east (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_valid  (chw_west_valid[4:2]),
        .in_addr   (chw_west_addr),
        .in_data   (chw_west_data),
        .in_last   (chw_west_last),
        .out_valid (chw_east_valid),
        .out_addr  (chw_east_addr),
        .out_data  (chw_east_data),
        .out_last  (chw_east_last)
    );

    top_gather u_gather0 (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .in_valid   (lane_gth_valid[0]),
        .in_pos     (lane_gth_pos[1:0]),
        .in_parity  (lane_gth_parity[0]),
        .in_half    (lane_gth_half[0]),
        .in_final   (lane_gth_final[0]),
        .in_data    (lane_gth_data[47:0]),
        .out_valid  (est_gth_valid[0]),
        .out_pos    (est_gth_pos[1:0]),
        .out_parity (est_gth_parity[0]),
        .out_half   (est_gth_half[0]),
        .out_final  (est_gth_final[0]),
        .out_data   (est_gth_data[47:0])
    );

    top_gather u_gather1 (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .in_valid   (lane_gth_valid[1]),
        .in_pos     (lane_gth_pos[3:2]),
        .in_parity  (lane_gth_parity[1]),
        .in_half    (lane_gth_half[1]),
        .in_final   (lane_gth_final[1]),
        .in_data    (lane_gth_data[95:48]),
        .out_valid  (est_gth_valid[1]),
        .out_pos    (est_gth_pos[3:2]),
        .out_parity (est_gth_parity[1]),
        .out_half   (est_gth_half[1]),
        .out_final  (est_gth_final[1]),
        .out_data   (est_gth_data[95:48])
    );

    top_gather u_gather2 (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .in_valid   (lane_gth_valid[2]),
        .in_pos     (lane_gth_pos[5:4]),
        .in_parity  (lane_gth_parity[2]),
        .in_half    (lane_gth_half[2]),
        .in_final   (lane_gth_final[2]),
        .in_data    (lane_gth_data[143:96]),
        .out_valid  (est_gth_valid[2]),
        .out_pos    (est_gth_pos[5:4]),
        .out_parity (est_gth_parity[2]),
        .out_half   (est_gth_half[2]),
        .out_final  (est_gth_final[2]),
        .out_data   (est_gth_data[143:96])
    );

    top_gather u_gather3 (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .in_valid   (lane_gth_valid[3]),
        .in_pos     (lane_gth_pos[7:6]),
        .in_parity  (lane_gth_parity[3]),
        .in_half    (lane_gth_half[3]),
        .in_final   (lane_gth_final[3]),
        .in_data    (lane_gth_data[191:144]),
        .out_valid  (est_gth_valid[3]),
        .out_pos    (est_gth_pos[7:6]),
        .out_parity (est_gth_parity[3]),
        .out_half   (est_gth_half[3]),
        .out_final  (est_gth_final[3]),
        .out_data   (est_gth_data[191:144])
    );

    top_bcast u_bcast (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_valid  (est_bc_valid),
        .in_half   (est_bc_half),
        .in_taps   (est_bc_taps),
        .out_valid (lane_bc_valid),
        .out_half  (lane_bc_half),
        .out_taps  (lane_bc_taps)
    );

    // Pass-through bus edges
    top_rsb u_rsb_west (
        .clk     (clk),
        .rsb_in  (rsb_in),
        .rsb_out (rsb_west)
    );

    top_rsb u_rsb_east (
        .clk     (clk),
        .rsb_in  (rsb_lane3),
        .rsb_out (rsb_out)
    );

    // Partitions
    pnc_lane u_lane0 (
        .clk          (clk),
        .rst_n        (lane_rst_n[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:0]),
        .scan_out     (scan_out[11:0]),
        .cin_tdata    (cin0_tdata),
        .cin_tvalid   (lane_cin_tvalid[0]),
        .cin_tready   (lane_cin_tready[0]),
        .cin_tlast    (cin0_tlast),
        .cin_tuser    (cin0_tuser),
        .gth_valid    (lane_gth_valid[0]),
        .gth_pos      (lane_gth_pos[1:0]),
        .gth_parity   (lane_gth_parity[0]),
        .gth_half     (lane_gth_half[0]),
        .gth_final    (lane_gth_final[0]),
        .gth_data     (lane_gth_data[47:0]),
        .dout_tdata   (dout0_tdata),
        .dout_tvalid  (lane_dout_tvalid[0]),
        .dout_tready  (lane_dout_tready[0]),
        .dout_tlast   (dout0_tlast),
        .dout_tuser   (dout0_tuser),
        .bc_valid     (lane_bc_valid[0]),
        .bc_half      (lane_bc_half),
        .bc_taps      (lane_bc_taps),
        .chw_valid    (chw_west_valid[0]),
        .chw_addr     (chw_west_addr),
        .chw_data     (chw_west_data),
        .chw_last     (chw_west_last),
        .chw_free     (lane_chw_free[1:0]),
        .chw_ready    (~est_chw_free[1:0]),
        .cfg_enable   (cfg_main[0]),
        .cfg_bypass   (cfg_main[1]),
        .cfg_density  (cfg_main[2]),
        .cfg_offset   (cfg_main[6:3]),
        .cfg_wait     (cfg_main[17:7]),
        .sts_symbols  (lane_sts_symbols[15:0]),
        .sts_framing  (lane_sts_framing[15:0]),
        .sts_timeouts (lane_sts_timeouts[15:0]),
        .sts_late     (lane_sts_late[15:0]),
        .rsb_in       (rsb_west),
        .rsb_out      (rsb_lane0)
    );

    pnc_lane u_lane1 (
        .clk          (clk),
        .rst_n        (lane_rst_n[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:12]),
        .scan_out     (scan_out[23:12]),
        .cin_tdata    (cin1_tdata),
        .cin_tvalid   (lane_cin_tvalid[1]),
        .cin_tready   (lane_cin_tready[1]),
        .cin_tlast    (cin1_tlast),
        .cin_tuser    (cin1_tuser),
        .gth_valid    (lane_gth_valid[1]),
        .gth_pos      (lane_gth_pos[3:2]),
        .gth_parity   (lane_gth_parity[1]),
        .gth_half     (lane_gth_half[1]),
        .gth_final    (lane_gth_final[1]),
        .gth_data     (lane_gth_data[95:48]),
        .dout_tdata   (dout1_tdata),
        .dout_tvalid  (lane_dout_tvalid[1]),
        .dout_tready  (lane_dout_tready[1]),
        .dout_tlast   (dout1_tlast),
        .dout_tuser   (dout1_tuser),
        .bc_valid     (lane_bc_valid[1]),
        .bc_half      (lane_bc_half),
        .bc_taps      (lane_bc_taps),
        .chw_valid    (chw_west_valid[1]),
        .chw_addr     (chw_west_addr),
        .chw_data     (chw_west_data),
        .chw_last     (chw_west_last),
        .chw_free     (lane_chw_free[3:2]),
        .chw_ready    (~est_chw_free[3:2]),
        .cfg_enable   (cfg_main[18]),
        .cfg_bypass   (cfg_main[19]),
        .cfg_density  (cfg_main[20]),
        .cfg_offset   (cfg_main[24:21]),
        .cfg_wait     (cfg_main[35:25]),
        .sts_symbols  (lane_sts_symbols[31:16]),
        .sts_framing  (lane_sts_framing[31:16]),
        .sts_timeouts (lane_sts_timeouts[31:16]),
        .sts_late     (lane_sts_late[31:16]),
        .rsb_in       (rsb_lane0),
        .rsb_out      (rsb_lane1)
    );

    pnc_lane u_lane2 (
        .clk          (clk),
        .rst_n        (lane_rst_n[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[35:24]),
        .scan_out     (scan_out[35:24]),
        .cin_tdata    (cin2_tdata),
        .cin_tvalid   (lane_cin_tvalid[2]),
        .cin_tready   (lane_cin_tready[2]),
        .cin_tlast    (cin2_tlast),
        .cin_tuser    (cin2_tuser),
        .gth_valid    (lane_gth_valid[2]),
        .gth_pos      (lane_gth_pos[5:4]),
        .gth_parity   (lane_gth_parity[2]),
        .gth_half     (lane_gth_half[2]),
        .gth_final    (lane_gth_final[2]),
        .gth_data     (lane_gth_data[143:96]),
        .dout_tdata   (dout2_tdata),
        .dout_tvalid  (lane_dout_tvalid[2]),
        .dout_tready  (lane_dout_tready[2]),
        .dout_tlast   (dout2_tlast),
        .dout_tuser   (dout2_tuser),
        .bc_valid     (lane_bc_valid[2]),
        .bc_half      (lane_bc_half),
        .bc_taps      (lane_bc_taps),
        .chw_valid    (chw_east_valid[0]),
        .chw_addr     (chw_east_addr),
        .chw_data     (chw_east_data),
        .chw_last     (chw_east_last),
        .chw_free     (lane_chw_free[5:4]),
        .chw_ready    (~est_chw_free[5:4]),
        .cfg_enable   (cfg_main[36]),
        .cfg_bypass   (cfg_main[37]),
        .cfg_density  (cfg_main[38]),
        .cfg_offset   (cfg_main[42:39]),
        .cfg_wait     (cfg_main[53:43]),
        .sts_symbols  (lane_sts_symbols[47:32]),
        .sts_framing  (lane_sts_framing[47:32]),
        .sts_timeouts (lane_sts_timeouts[47:32]),
        .sts_late     (lane_sts_late[47:32]),
        .rsb_in       (rsb_est),
        .rsb_out      (rsb_lane2)
    );

    pnc_lane u_lane3 (
        .clk          (clk),
        .rst_n        (lane_rst_n[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[47:36]),
        .scan_out     (scan_out[47:36]),
        .cin_tdata    (cin3_tdata),
        .cin_tvalid   (lane_cin_tvalid[3]),
        .cin_tready   (lane_cin_tready[3]),
        .cin_tlast    (cin3_tlast),
        .cin_tuser    (cin3_tuser),
        .gth_valid    (lane_gth_valid[3]),
        .gth_pos      (lane_gth_pos[7:6]),
        .gth_parity   (lane_gth_parity[3]),
        .gth_half     (lane_gth_half[3]),
        .gth_final    (lane_gth_final[3]),
        .gth_data     (lane_gth_data[191:144]),
        .dout_tdata   (dout3_tdata),
        .dout_tvalid  (lane_dout_tvalid[3]),
        .dout_tready  (lane_dout_tready[3]),
        .dout_tlast   (dout3_tlast),
        .dout_tuser   (dout3_tuser),
        .bc_valid     (lane_bc_valid[3]),
        .bc_half      (lane_bc_half),
        .bc_taps      (lane_bc_taps),
        .chw_valid    (chw_east_valid[1]),
        .chw_addr     (chw_east_addr),
        .chw_data     (chw_east_data),
        .chw_last     (chw_east_last),
        .chw_free     (lane_chw_free[7:6]),
        .chw_ready    (~est_chw_free[7:6]),
        .cfg_enable   (cfg_main[54]),
        .cfg_bypass   (cfg_main[55]),
        .cfg_density  (cfg_main[56]),
        .cfg_offset   (cfg_main[60:57]),
        .cfg_wait     (cfg_main[71:61]),
        .sts_symbols  (lane_sts_symbols[63:48]),
        .sts_framing  (lane_sts_framing[63:48]),
        .sts_timeouts (lane_sts_timeouts[63:48]),
        .sts_late     (lane_sts_late[63:48]),
        .rsb_in       (rsb_lane2),
        .rsb_out      (rsb_lane3)
    );

    pnc_est u_est (
        .clk         (clk),
        .rst_n       (est_rst_n),
        .scan_en     (scan_en),
        .scan_in     (scan_in[57:48]),
        .scan_out    (scan_out[57:48]),
        .gth0_valid  (est_gth_valid[0]),
        .gth0_pos    (est_gth_pos[1:0]),
        .gth0_parity (est_gth_parity[0]),
        .gth0_half   (est_gth_half[0]),
        .gth0_final  (est_gth_final[0]),
        .gth0_data   (est_gth_data[47:0]),
        .gth1_valid  (est_gth_valid[1]),
        .gth1_pos    (est_gth_pos[3:2]),
        .gth1_parity (est_gth_parity[1]),
        .gth1_half   (est_gth_half[1]),
        .gth1_final  (est_gth_final[1]),
        .gth1_data   (est_gth_data[95:48]),
        .gth2_valid  (est_gth_valid[2]),
        .gth2_pos    (est_gth_pos[5:4]),
        .gth2_parity (est_gth_parity[2]),
        .gth2_half   (est_gth_half[2]),
        .gth2_final  (est_gth_final[2]),
        .gth2_data   (est_gth_data[143:96]),
        .gth3_valid  (est_gth_valid[3]),
        .gth3_pos    (est_gth_pos[7:6]),
        .gth3_parity (est_gth_parity[3]),
        .gth3_half   (est_gth_half[3]),
        .gth3_final  (est_gth_final[3]),
        .gth3_data   (est_gth_data[191:144]),
        .bc_valid    (est_bc_valid),
        .bc_half     (est_bc_half),
        .bc_taps     (est_bc_taps),
        .chw_valid   (chw_east_valid[2]),
        .chw_addr    (chw_east_addr),
        .chw_data    (chw_east_data),
        .chw_last    (chw_east_last),
        .chw_free    (est_chw_free),
        .sts_solved  (est_sts_solved),
        .rsb_in      (rsb_lane1),
        .rsb_out     (rsb_est)
    );

    // Top chains are stitched after placement
    assign scan_out[65:58] = 8'd0;

    // Handshakes seen at the ports and at the lanes
    wire [3:0] cin_handshake;
    wire [3:0] dout_handshake;

    assign cin_handshake = {cin3_tvalid & cin3_tready, cin2_tvalid & cin2_tready, cin1_tvalid & cin1_tready, cin0_tvalid & cin0_tready} | (lane_cin_tvalid & lane_cin_tready);
    assign dout_handshake = {dout3_tvalid & dout3_tready, dout2_tvalid & dout2_tready, dout1_tvalid & dout1_tready, dout0_tvalid & dout0_tready} | (lane_dout_tvalid & lane_dout_tready);

    // Latency checks, one station on each hop. A check needs the station out
    // of reset at the edge that loaded it, and skips the first edge, so that
    // a random start state before reset cannot fire it. Fields are compared
    // only with a valid word.
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_check
            gather_latency: assert property (
                @(posedge clk) disable iff (top_rst_n !== 1'b1 || scan_en)
                1'b1 |=> ($past(top_rst_n) !== 1'b1)
                    || (est_gth_valid[c] == $past(lane_gth_valid[c])
                        && (!$past(lane_gth_valid[c])
                            || {est_gth_pos[2*c +: 2], est_gth_parity[c], est_gth_half[c], est_gth_final[c], est_gth_data[48*c +: 48]}
                                == $past({lane_gth_pos[2*c +: 2], lane_gth_parity[c], lane_gth_half[c], lane_gth_final[c], lane_gth_data[48*c +: 48]})))
            );

            broadcast_latency: assert property (
                @(posedge clk) disable iff (top_rst_n !== 1'b1 || scan_en)
                1'b1 |=> ($past(top_rst_n) !== 1'b1)
                    || (lane_bc_valid[c] == $past(est_bc_valid[c])
                        && (!$past(est_bc_valid[c]) || {lane_bc_half, lane_bc_taps} == $past({est_bc_half, est_bc_taps})))
            );

            // No carrier handshake while a port gate or reset copy is asserted.
            // Left on through reset, which is what it checks.
            cin_gated: assert property (
                @(posedge clk) disable iff (scan_en)
                cin_handshake[c] |-> port_open[c] && (&lane_rst_n) && est_rst_n && top_rst_n
            );

            dout_gated: assert property (
                @(posedge clk) disable iff (scan_en)
                dout_handshake[c] |-> port_open[c] && (&lane_rst_n) && est_rst_n && top_rst_n
            );
        end
    endgenerate

    chs_gated: assert property (
        @(posedge clk) disable iff (scan_en)
        chs_tvalid && chs_tready |-> port_open[4] && (&lane_rst_n) && est_rst_n && top_rst_n
    );

endmodule
