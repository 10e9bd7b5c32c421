// ===================================================================
// sbm_col_loader.v : collocated grid fetch and two-slot buffer
// ===================================================================
`include "sbm_defs.vh"

module sbm_col_loader (
    input  wire         clk,
    input  wire         rst,

    input  wire [319:0] pp_bank0,
    input  wire [319:0] pp_bank1,

    input  wire         ctu_col_req_valid,
    output wire         ctu_col_req_ready,
    input  wire         ctu_col_req_slot,
    input  wire         ctu_col_req_bank,
    input  wire [3:0]   ctu_col_req_x,
    input  wire [3:0]   ctu_col_req_y,
    output reg  [1:0]   ctu_col_ready,

    output reg          col_req_valid,
    input  wire         col_req_rdy,
    output reg  [31:0]  col_req,
    input  wire         col_rsp_valid,
    input  wire [68:0]  col_rsp,

    input  wire [7:0]   rd_addr_0,
    output wire [105:0] rd_data_0,
    input  wire [7:0]   rd_addr_1,
    output wire [105:0] rd_data_1
);

    // ---- request register -----------------------------------------
    // A request is taken into its own register with a flop ready, and
    // only the bank multiplexer lies between the ports and the fields.
    // The slot's ctu_col_ready falls on the accepting edge, so the
    // scheduler never sees the old grid as loaded.
    localparam S_IDLE    = 3'd0;
    localparam S_DECODE1 = 3'd1;
    localparam S_DECODE2 = 3'd2;
    localparam S_REQ     = 3'd3;
    localparam S_RSP     = 3'd4;

    reg [2:0]  state;
    reg        request_ready;
    reg        slot;
    reg [3:0]  ctu_x;
    reg [3:0]  ctu_y;
    reg        col_l1;
    reg [1:0]  col_idx;
    reg [7:0]  slots_l0;
    reg [7:0]  slots_l1;
    reg [11:0] pic_w;
    reg [11:0] pic_h;
    reg        loaded;

    wire         accept = ctu_col_req_valid & request_ready;
    wire [319:0] pp     = ctu_col_req_bank ? pp_bank1 : pp_bank0;

    assign ctu_col_req_ready = request_ready;

    always @(posedge clk) begin
        if (accept) begin
            slot     <= ctu_col_req_slot;
            ctu_x    <= ctu_col_req_x;
            ctu_y    <= ctu_col_req_y;
            col_l1   <= ~pp[`PP_COL_FROM_L0] & ~pp[`PP_SLICE_P];
            col_idx  <= pp[`PP_COL_REF_IDX];
            slots_l0 <= pp[263:256];
            slots_l1 <= pp[271:264];
            pic_w    <= pp[`PP_WIDTH];
            pic_h    <= pp[`PP_HEIGHT];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ctu_col_ready <= 2'b00;
        end else begin
            if (accept)
                ctu_col_ready[ctu_col_req_slot] <= 1'b0;
            if (loaded)
                ctu_col_ready[slot] <= 1'b1;
        end
    end

    // ---- fetch sequencer ------------------------------------------
    // Grid columns are exact because the width is a multiple of 64.
    // Rows round up so that a height of 8 mod 16 keeps its last row.
    reg [1:0] ref_slot;
    reg [6:0] grid_w;
    reg [6:0] grid_h;
    reg [6:0] grid_row;
    reg [6:0] grid_col;
    reg [3:0] count;
    reg [3:0] rows;
    reg [2:0] row;
    reg [4:0] beats_left;

    wire [6:0] cols_left = grid_w - grid_col;
    wire [6:0] rows_left = grid_h - grid_row;

    // responses are registered on entry
    reg        rsp_valid;
    reg [68:0] rsp;

    always @(posedge clk) begin
        rsp <= col_rsp;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= S_IDLE;
            request_ready <= 1'b0;
            loaded        <= 1'b0;
            rsp_valid     <= 1'b0;
            col_req_valid <= 1'b0;
            col_req       <= 32'd0;
            ref_slot      <= 2'd0;
            grid_w        <= 7'd0;
            grid_h        <= 7'd0;
            grid_row      <= 7'd0;
            grid_col      <= 7'd0;
            count         <= 4'd0;
            rows          <= 4'd0;
            row           <= 3'd0;
            beats_left    <= 5'd0;
        end else begin
            rsp_valid <= col_rsp_valid;
            loaded    <= 1'b0;
            if (col_req_valid && col_req_rdy)
                col_req_valid <= 1'b0;

            case (state)
            S_IDLE: begin
                request_ready <= ~accept & ~loaded;
                if (accept)
                    state <= S_DECODE1;
            end

            S_DECODE1: begin
                ref_slot <= col_l1 ? slots_l1[2*col_idx +: 2] : slots_l0[2*col_idx +: 2];
                grid_w   <= pic_w[10:4];
                grid_h   <= pic_h[10:4] + {6'd0, |pic_h[3:0]};
                grid_row <= {ctu_y, 3'b000};
                grid_col <= {ctu_x, 3'b000};
                row      <= 3'd0;
                state    <= S_DECODE2;
            end

            S_DECODE2: begin
                count <= (cols_left > 7'd9) ? 4'd9 : cols_left[3:0];
                rows  <= (rows_left > 7'd8) ? 4'd8 : rows_left[3:0];
                state <= S_REQ;
            end

            // The request leaves on its own, and no response can come
            // before the store manager has taken it.
            S_REQ: begin
                col_req_valid <= 1'b1;
                col_req       <= {12'd0, count, grid_col, grid_row, ref_slot};
                beats_left    <= {count, 1'b0};
                state         <= S_RSP;
            end

            S_RSP:
                if (rsp_valid) begin
                    beats_left <= beats_left - 5'd1;
                    if (beats_left == 5'd1) begin
                        if ({1'b0, row} == rows - 4'd1) begin
                            loaded <= 1'b1;
                            state  <= S_IDLE;
                        end else begin
                            row      <= row + 3'd1;
                            grid_row <= grid_row + 7'd1;
                            state    <= S_REQ;
                        end
                    end
                end

            default:
                state <= S_IDLE;
            endcase
        end
    end

    // ---- entry buffer ---------------------------------------------
    // Each engine reads its own copy, so both can read on every clock.
    // The two beats of an entry go to separate halves, which keeps the
    // write independent of beat order.
    wire [7:0] wr_addr   = {slot, row, rsp[`CR2_ENTRY]};
    wire       wr_first  = rsp_valid & ~rsp[`CR2_SECOND] & (state == S_RSP);
    wire       wr_second = rsp_valid & rsp[`CR2_SECOND] & (state == S_RSP);

    wire [53:0] half0_0;
    wire [51:0] half1_0;
    wire [53:0] half0_1;
    wire [51:0] half1_1;

    sbm_ram_sdp #(.WIDTH(54), .ADDR_WIDTH(8)) u_first_0 (
        .wr_clk(clk), .wr_en(wr_first), .wr_addr(wr_addr), .wr_data(rsp[53:0]),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(rd_addr_0), .rd_data(half0_0));

    sbm_ram_sdp #(.WIDTH(52), .ADDR_WIDTH(8)) u_second_0 (
        .wr_clk(clk), .wr_en(wr_second), .wr_addr(wr_addr), .wr_data(rsp[51:0]),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(rd_addr_0), .rd_data(half1_0));

    sbm_ram_sdp #(.WIDTH(54), .ADDR_WIDTH(8)) u_first_1 (
        .wr_clk(clk), .wr_en(wr_first), .wr_addr(wr_addr), .wr_data(rsp[53:0]),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(rd_addr_1), .rd_data(half0_1));

    sbm_ram_sdp #(.WIDTH(52), .ADDR_WIDTH(8)) u_second_1 (
        .wr_clk(clk), .wr_en(wr_second), .wr_addr(wr_addr), .wr_data(rsp[51:0]),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(rd_addr_1), .rd_data(half1_1));

    assign rd_data_0 = {half1_0, half0_0};
    assign rd_data_1 = {half1_1, half0_1};

endmodule
