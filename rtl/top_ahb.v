// AHB-Lite register block
module top_ahb (
    input  wire         hclk,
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
    output wire         ahb_hresp,
    output wire [71:0]  cfg_file,
    output wire         cfg_mark,
    input  wire         cfg_busy,
    input  wire         main_in_reset,
    input  wire [319:0] status_file
);

    localparam [31:0] ID_VALUE = 32'h504E4301;
    localparam [10:0] WAIT_RESET = 11'h400;

    reg        write_pending;
    reg        read_pending;
    reg [9:0]  address;
    reg [3:0]  enable;
    reg [3:0]  bypass;
    reg [3:0]  density;
    reg [15:0] offset;
    reg [43:0] wait_limit;
    reg [31:0] read_word;

    wire       access;
    wire       carrier_space;
    wire [1:0] carrier;
    wire [2:0] index;
    wire       write_cfg;
    wire       write_wait;
    wire [3:0] offset_written;

    // Address phase
    assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;

    always @(posedge hclk) begin
        if (!ahb_hresetn) begin
            write_pending <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            write_pending <= access & ahb_hwrite;
            read_pending <= access & ~ahb_hwrite;
        end
    end

    // Byte and halfword accesses address their whole word
    always @(posedge hclk) begin
        address <= ahb_haddr[11:2];
    end

    // Decode
    assign carrier_space = (address[9:5] == 5'b00010);
    assign carrier = address[4:3];
    assign index = address[2:0];
    assign write_cfg = write_pending & carrier_space & (index == 3'd0);
    assign write_wait = write_pending & carrier_space & (index == 3'd1);
    assign cfg_mark = write_cfg | write_wait;

    // Clamp the PT-RS offset to 11
    assign offset_written = (ahb_hwdata[7:4] > 4'd11) ? 4'd11 : ahb_hwdata[7:4];

    // Register file
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_carrier
            always @(posedge hclk) begin
                if (!ahb_hresetn) begin
                    enable[c] <= 1'b0;
                    bypass[c] <= 1'b0;
                    density[c] <= 1'b0;
                    offset[4*c +: 4] <= 4'd0;
                end else if (write_cfg && carrier == c) begin
                    enable[c] <= ahb_hwdata[0];
                    bypass[c] <= ahb_hwdata[1];
                    density[c] <= ahb_hwdata[2];
                    offset[4*c +: 4] <= offset_written;
                end
            end

            always @(posedge hclk) begin
                if (!ahb_hresetn) begin
                    wait_limit[11*c +: 11] <= WAIT_RESET;
                end else if (write_wait && carrier == c) begin
                    wait_limit[11*c +: 11] <= ahb_hwdata[10:0];
                end
            end

            assign cfg_file[18*c +: 18] = {wait_limit[11*c +: 11], offset[4*c +: 4], density[c], bypass[c], enable[c]};
        end
    endgenerate

    // Read data
    always @(*) begin
        read_word = 32'd0;
        if (address == 10'd0) begin
            read_word = ID_VALUE;
        end
        if (address == 10'd1) begin
            read_word = {30'd0, cfg_busy, main_in_reset};
        end
        if (carrier_space) begin
            case (index)
                3'd0: read_word = {24'd0, offset[4*carrier +: 4], 1'b0, density[carrier], bypass[carrier], enable[carrier]};
                3'd1: read_word = {21'd0, wait_limit[11*carrier +: 11]};
                3'd2: read_word = {16'd0, status_file[80*carrier +: 16]};
                3'd3: read_word = {16'd0, status_file[80*carrier + 16 +: 16]};
                3'd4: read_word = {16'd0, status_file[80*carrier + 32 +: 16]};
                3'd5: read_word = {16'd0, status_file[80*carrier + 48 +: 16]};
                3'd6: read_word = {16'd0, status_file[80*carrier + 64 +: 16]};
                default: read_word = 32'd0;
            endcase
            if (main_in_reset && index >= 3'd2) begin
                read_word = 32'd0;
            end
        end
    end

    assign ahb_hrdata = read_pending ? read_word : 32'd0;
    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

endmodule
