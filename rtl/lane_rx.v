// Lane carrier input
module lane_rx (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [47:0] cin_tdata,
    input  wire        cin_tvalid,
    output wire        cin_tready,
    input  wire        cin_tlast,
    input  wire        cin_tuser,

    input  wire        cfg_enable,
    input  wire        cfg_bypass,
    input  wire        cfg_density,
    input  wire [3:0]  cfg_offset,
    input  wire [10:0] cfg_wait,

    input  wire [1:0]  start_ok,
    input  wire        pipe_empty,

    input  wire [1:0]  half_waiting,
    input  wire [1:0]  half_reading,
    input  wire        issue_active,
    input  wire        issue_half,
    input  wire [8:0]  issue_words,

    output reg         beat_valid,
    output reg  [9:0]  beat_index,
    output reg  [47:0] beat_data,
    output reg         beat_half,
    output reg         beat_parity,
    output reg         beat_first,
    output reg         beat_last,
    output reg         beat_slot_first,
    output reg         beat_slot_last,
    output reg         beat_bypass,
    output reg  [10:0] beat_wait,

    output reg         close_valid,
    output reg         close_word,
    output reg         close_parity,
    output reg         disable_valid,
    output wire        word_half,
    output wire        word_parity,

    output reg         density,
    output reg  [3:0]  offset,
    output reg  [15:0] sts_framing
);

`include "pnc_params.vh"

`ifndef SYNTHESIS
    // Reject an unsupported fold
    initial begin
        assert (FOLD >= FOLD_MIN && FOLD <= FOLD_MAX)
            else $error("lane_rx: FOLD %0d is outside %0d to %0d, which the rest of the lane needs", FOLD, FOLD_MIN, FOLD_MAX);
    end
`endif

    localparam [9:0] LAST_INDEX = SUBCARRIERS - 1;
    localparam [3:0] LAST_SYMBOL = SYMBOLS_PER_SLOT - 1;
    localparam [2:0] GAP_RELOAD = FOLD - 2;

    // Port register and beat cadence
    reg        tready_q;
    reg        pad_q;
    reg [2:0]  gap;
    reg        in_full;
    reg [47:0] in_data;
    reg        in_last;
    reg        in_user;
    reg        in_pad;

    // Framing state
    reg [9:0]  index;
    reg [3:0]  symbol;
    reg        slot_open;
    reg        keep;
    reg        parity;
    reg        write_half;
    reg        padding;
    reg        error_armed;
    reg        enabled;
    reg        enable_request;
    reg        disable_pending;

    assign cin_tready = tready_q;
    assign word_half = write_half;
    assign word_parity = parity;

    // Apply enable at once while no slot is open
    wire enable_now = slot_open ? enabled : enable_request;
    wire disable_now = enabled & ~enable_now;

    // Classify the beat in the input register
    wire at_boundary = (index == 10'd0);
    wire at_end = (index == LAST_INDEX);
    wire early_close = in_full & at_boundary & slot_open & in_user;
    wire next_symbol = in_full & at_boundary & slot_open & ~in_user;
    wire start_wanted = in_full & at_boundary & ~slot_open & enable_now & in_user;
    // The channel memory clears its flags one edge after the disable pulse
    wire start_go = start_wanted & start_ok[parity] & ~disable_pending & ~disable_valid;
    wire hold = early_close | (start_wanted & ~start_go);
    wire consume = in_full & ~hold;
    wire keep_now = at_boundary ? (next_symbol | start_go) : keep;
    wire emit = consume & keep_now;
    wire discard = consume & ~keep_now;
    wire [3:0] symbol_now = start_go ? 4'd0 : (next_symbol ? symbol + 4'd1 : symbol);
    wire full_close = emit & at_end & (symbol == LAST_SYMBOL);

    // Count framing errors, in discarded symbols too while enabled
    wire counted = emit | (discard & enable_now);
    wire error_tlast_early = counted & ~in_pad & in_last & ~at_end;
    wire error_tlast_missing = counted & ~in_pad & ~in_last & at_end;
    wire error_after_slot = discard & at_boundary & error_armed & enable_now;
    wire framing_error = early_close | error_tlast_early | error_tlast_missing | error_after_slot;

    // Check the buffer for the next subcarrier
    wire [1:0] room_half = write_half ? 2'b10 : 2'b01;
    wire near_end = (index >= LAST_INDEX - 10'd1);
    wire reader_behind = issue_active & (issue_half == write_half) & (index[9:1] >= issue_words);
    wire half_blocked = |(room_half & half_waiting) | (|(room_half & half_reading) & (near_end | reader_behind));
    wire need_room = at_boundary | keep;
    wire beat_turn = ~tready_q & ~pad_q & (gap == 3'd0) & ~in_full & ~(need_room & half_blocked);

    // Offer one beat every FOLD cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            tready_q <= 1'b0;
            pad_q <= 1'b0;
            gap <= 3'd0;
        end else begin
            tready_q <= beat_turn & ~padding;
            pad_q <= beat_turn & padding;
            if (tready_q | pad_q) begin
                gap <= GAP_RELOAD;
            end else if (gap != 3'd0) begin
                gap <= gap - 3'd1;
            end
        end
    end

    // Capture the beat or a padding subcarrier
    always @(posedge clk) begin
        if (tready_q) begin
            in_data <= cin_tdata;
            in_last <= cin_tlast;
            in_user <= cin_tuser;
            in_pad <= 1'b0;
        end else if (pad_q) begin
            in_data <= 48'd0;
            in_last <= 1'b0;
            in_user <= 1'b0;
            in_pad <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_full <= 1'b0;
        end else if ((tready_q & cin_tvalid) | pad_q) begin
            in_full <= 1'b1;
        end else if (consume) begin
            in_full <= 1'b0;
        end
    end

    // Count subcarriers, symbols and slots
    always @(posedge clk) begin
        if (!rst_n) begin
            index <= 10'd0;
            symbol <= 4'd0;
            slot_open <= 1'b0;
            keep <= 1'b0;
            parity <= 1'b0;
            write_half <= 1'b0;
            padding <= 1'b0;
            error_armed <= 1'b0;
            enabled <= 1'b0;
            disable_pending <= 1'b0;
        end else begin
            enabled <= enable_now;

            if (consume) begin
                keep <= keep_now;
                symbol <= symbol_now;
            end

            // Hold the count at 0 while disabled, so that it restarts with the first beat after enable
            if (!enable_now) begin
                index <= 10'd0;
            end else if (emit) begin
                if (at_end) begin
                    index <= 10'd0;
                    write_half <= ~write_half;
                    padding <= 1'b0;
                end else begin
                    index <= index + 10'd1;
                    if (in_last & ~in_pad) begin
                        padding <= 1'b1;
                    end
                end
            end else if (discard) begin
                if (at_end | in_last) begin
                    index <= 10'd0;
                end else begin
                    index <= index + 10'd1;
                end
            end

            if (start_go) begin
                slot_open <= 1'b1;
            end else if (early_close | full_close) begin
                slot_open <= 1'b0;
            end

            if (!enable_now) begin
                parity <= 1'b0;
            end else if (early_close | full_close) begin
                parity <= ~parity;
            end

            if (full_close) begin
                error_armed <= 1'b1;
            end else if (start_go | error_after_slot | !enable_now) begin
                error_armed <= 1'b0;
            end

            if (disable_now) begin
                disable_pending <= 1'b1;
            end else if (pipe_empty) begin
                disable_pending <= 1'b0;
            end
        end
    end

    // Register the enable, which reaches most of the framing state
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_request <= 1'b0;
        end else begin
            enable_request <= cfg_enable;
        end
    end

    // Latch PT-RS settings while no slot is open
    always @(posedge clk) begin
        if (!rst_n) begin
            density <= 1'b0;
            offset <= 4'd0;
        end else if (!slot_open) begin
            density <= cfg_density;
            offset <= cfg_offset;
        end
    end

    // Hand the beat on
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= emit;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            beat_index <= index;
            beat_data <= in_data;
            beat_half <= write_half;
            beat_parity <= parity;
            beat_first <= at_boundary;
            beat_last <= at_end;
            beat_slot_first <= start_go;
            beat_slot_last <= (symbol_now == LAST_SYMBOL);
            beat_bypass <= cfg_bypass;
            beat_wait <= cfg_wait;
        end
    end

    // Report slot closes and the disable, which applies once no slot is open
    always @(posedge clk) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            close_word <= 1'b0;
            close_parity <= 1'b0;
            disable_valid <= 1'b0;
        end else begin
            close_valid <= early_close | full_close;
            close_word <= early_close;
            close_parity <= parity;
            disable_valid <= disable_now;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sts_framing <= 16'd0;
        end else if (framing_error) begin
            sts_framing <= sts_framing + 16'd1;
        end
    end

endmodule
