// ===================================================================
// sbm_window_cache.v : reference window cache of one list
// ===================================================================
module sbm_window_cache #(
    parameter LANES  = 7,
    parameter LIST      = 0,
    parameter OUTREG    = 1,
    parameter LOOKAHEAD = 1
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [1:0]         tdm_phase,

    // ---- parameter banks and prefetch ------------------------------
    input  wire [319:0]       pp_bank0,
    input  wire [319:0]       pp_bank1,
    input  wire [1:0]         pp_valid,
    input  wire               pf_valid,
    input  wire [9:0]         pf_target,
    input  wire [1:0]         slot_free,
    output wire               win_ready,
    output wire               win_fail,

    // ---- store manager ---------------------------------------------
    input  wire [47:0]        slot_wm_luma,
    input  wire [63:0]        slot_poc,
    input  wire [31:0]        slot_gen,
    input  wire [3:0]         slot_rewrite,
    output wire               fill_req_valid,
    input  wire               fill_req_rdy,
    output wire [47:0]        fill_req,
    input  wire               fill_rsp_valid,
    input  wire [142:0]       fill_rsp,

    // ---- lane requests ---------------------------------------------
    input  wire [LANES-1:0]   rd_valid,
    input  wire [LANES-1:0]   rd_slot,
    input  wire [13*LANES-1:0] rd_x,
    input  wire [13*LANES-1:0] rd_y,
    output reg  [LANES-1:0]   win_stall,

    // ---- patch broadcast, one bus per port -------------------------
    output reg  [1:0]         win_valid,
    output reg  [5:0]         win_lane,
    output reg  [399:0]       win_data
);

    wire [11:0]  par_wlim0, par_wlim1;
    wire [2:0]   par_base0, par_base1;
    wire         par_odd0, par_odd1;
    wire         blk_valid;
    wire         blk_take;
    wire [10:0]  blk_addr;
    wire [35:0]  blk_en;
    wire [287:0] blk_data;

    // ---- store manager port registers ------------------------------
    // Requests leave through a skid buffer and responses are registered
    // on entry, so the store manager's logic stays out of the fill.
    wire         req_valid;
    wire         req_ready;
    wire [47:0]  req_data;
    reg          rsp_valid_q;
    reg  [142:0] rsp_q;

    sbm_skid #(.WIDTH(48)) fill_skid (
        .clk(clk), .rst(rst),
        .in_valid(req_valid), .in_ready(req_ready), .in_data(req_data),
        .out_valid(fill_req_valid), .out_ready(fill_req_rdy), .out_data(fill_req)
    );

    always @(posedge clk) begin
        rsp_valid_q <= fill_rsp_valid & ~rst;
        rsp_q       <= fill_rsp;
    end

    // ---- parameter bank copies -------------------------------------
    // The parser loads a bank long before a target names it, so the fill
    // decodes a copy one clock late instead of the parser's registers.
    reg  [319:0] bank0_q, bank1_q;
    reg  [1:0]   bank_valid_q;

    always @(posedge clk) begin
        bank0_q      <= pp_bank0;
        bank1_q      <= pp_bank1;
        bank_valid_q <= pp_valid & {2{~rst}};
    end

    sbm_window_fill #(.LIST(LIST), .LOOKAHEAD(LOOKAHEAD)) fill (
        .clk            (clk),
        .rst            (rst),
        .pp_bank0       (bank0_q),
        .pp_bank1       (bank1_q),
        .pp_valid       (bank_valid_q),
        .pf_valid       (pf_valid),
        .pf_target      (pf_target),
        .slot_free      (slot_free),
        .win_ready      (win_ready),
        .win_fail       (win_fail),
        .slot_wm_luma   (slot_wm_luma),
        .slot_poc       (slot_poc),
        .slot_gen       (slot_gen),
        .slot_rewrite   (slot_rewrite),
        .fill_req_valid (req_valid),
        .fill_req_rdy   (req_ready),
        .fill_req       (req_data),
        .fill_rsp_valid (rsp_valid_q),
        .fill_rsp       (rsp_q),
        .par_wlim0      (par_wlim0),
        .par_base0      (par_base0),
        .par_odd0       (par_odd0),
        .par_wlim1      (par_wlim1),
        .par_base1      (par_base1),
        .par_odd1       (par_odd1),
        .blk_valid      (blk_valid),
        .blk_take       (blk_take),
        .blk_addr       (blk_addr),
        .blk_en         (blk_en),
        .blk_data       (blk_data)
    );

    // =================================================================
    // Slot capture and fill scheduling
    // =================================================================
    // Port q in phase p belongs to lane 2p + q. Slots past the last
    // lane are free, and an idle lane slot travels down as a bubble
    // that a waiting block write may fill.
    wire [2:0]   owner0 = {tdm_phase, 1'b0};
    wire [2:0]   owner1 = {tdm_phase, 1'b1};
    wire         lane0  = owner0 < LANES;
    wire         lane1  = owner1 < LANES;

    reg  [2:0]   wait_clocks;
    reg  [3:0]   force_hold;
    wire         force_arm = blk_valid & (wait_clocks == 3'd4) & (force_hold == 4'd0);
    wire         force0    = force_arm & lane0;
    wire         force1    = force_arm & ~lane0 & lane1;

    // The stall leaves one clock after the slot, from a register.
    integer      sl;

    always @(posedge clk) begin
        for (sl = 0; sl < LANES; sl = sl + 1)
            win_stall[sl] <= ~rst & ((force0 & (owner0 == sl[2:0])) | (force1 & (owner1 == sl[2:0])));
    end

    wire [12:0]  lane_x [0:7];
    wire [12:0]  lane_y [0:7];
    wire [7:0]   lane_v;
    wire [7:0]   lane_s;

    genvar gl;
    generate
        for (gl = 0; gl < 8; gl = gl + 1) begin : g_lane
            if (gl < LANES) begin : g_used
                assign lane_x[gl] = rd_x[13*gl +: 13];
                assign lane_y[gl] = rd_y[13*gl +: 13];
                assign lane_v[gl] = rd_valid[gl];
                assign lane_s[gl] = rd_slot[gl];
            end else begin : g_free
                assign lane_x[gl] = 13'd0;
                assign lane_y[gl] = 13'd0;
                assign lane_v[gl] = 1'b0;
                assign lane_s[gl] = 1'b0;
            end
        end
    endgenerate

    reg          s0_valid0, s0_valid1;
    reg  [2:0]   s0_lane0, s0_lane1;
    reg          s0_slot0, s0_slot1;
    reg  [12:0]  s0_x0, s0_x1, s0_y0, s0_y1;

    always @(posedge clk) begin
        s0_valid0 <= ~rst & lane_v[owner0] & ~force0;
        s0_lane0  <= owner0;
        s0_slot0  <= lane_s[owner0];
        s0_x0     <= lane_x[owner0];
        s0_y0     <= lane_y[owner0];
        s0_valid1 <= ~rst & lane_v[owner1] & ~force1;
        s0_lane1  <= owner1;
        s0_slot1  <= lane_s[owner1];
        s0_x1     <= lane_x[owner1];
        s0_y1     <= lane_y[owner1];
    end

    // ---- bank address pipelines ------------------------------------
    wire         busy0, busy1;
    wire         take0 = blk_valid & ~busy0;
    wire         take1 = blk_valid & busy0 & ~busy1;
    assign blk_take = take0 | take1;

    always @(posedge clk) begin
        if (rst) begin
            wait_clocks <= 3'd0;
            force_hold  <= 4'd0;
        end else begin
            if (blk_take || !blk_valid)
                wait_clocks <= 3'd0;
            else if (wait_clocks != 3'd4)
                wait_clocks <= wait_clocks + 3'd1;
            // One forced bubble at a time. It reaches the write stage
            // five clocks after it was made.
            if (force0 || force1)
                force_hold <= 4'd8;
            else if (force_hold != 4'd0)
                force_hold <= force_hold - 4'd1;
        end
    end

    // Write data follows the address to the bank copy stage. The block
    // register holds its data for a clock after every take, so the copy
    // needs no enable.
    reg  [287:0] wr_hold;
    reg  [287:0] wr_mid;
    reg  [287:0] wr_data;
    always @(posedge clk) begin
        wr_hold <= blk_data;
        wr_mid  <= wr_hold;
        wr_data <= wr_mid;
    end

    wire [395:0] addr_a, addr_b;
    wire [35:0]  we_a, we_b;
    wire         rv0, rv1;
    wire [2:0]   rl0, rl1;
    wire [14:0]  selc0, selc1;
    wire [2:0]   selr0, selr1;

    sbm_window_addr port0 (
        .clk (clk), .rst (rst),
        .req_valid (s0_valid0), .req_lane (s0_lane0), .req_slot (s0_slot0),
        .req_x (s0_x0), .req_y (s0_y0),
        .par_wlim0 (par_wlim0), .par_base0 (par_base0), .par_odd0 (par_odd0),
        .par_wlim1 (par_wlim1), .par_base1 (par_base1), .par_odd1 (par_odd1),
        .addr_busy (busy0), .wr_take (take0), .wr_addr (blk_addr), .wr_en (blk_en),
        .bank_addr (addr_a), .bank_we (we_a),
        .rd_valid (rv0), .rd_lane (rl0), .rd_selc (selc0), .rd_selr (selr0)
    );

    sbm_window_addr port1 (
        .clk (clk), .rst (rst),
        .req_valid (s0_valid1), .req_lane (s0_lane1), .req_slot (s0_slot1),
        .req_x (s0_x1), .req_y (s0_y1),
        .par_wlim0 (par_wlim0), .par_base0 (par_base0), .par_odd0 (par_odd0),
        .par_wlim1 (par_wlim1), .par_base1 (par_base1), .par_odd1 (par_odd1),
        .addr_busy (busy1), .wr_take (take1), .wr_addr (blk_addr), .wr_en (blk_en),
        .bank_addr (addr_b), .bank_we (we_b),
        .rd_valid (rv1), .rd_lane (rl1), .rd_selc (selc1), .rd_selr (selr1)
    );

    // =================================================================
    // Banks
    // =================================================================
    wire [287:0] dout_a, dout_b;

    genvar gb;
    generate
        for (gb = 0; gb < 36; gb = gb + 1) begin : g_bank
            sbm_window_bank #(.OUTREG(OUTREG)) bank (
                .clk    (clk),
                .addr_a (addr_a[11*gb +: 11]),
                .we_a   (we_a[gb]),
                .din_a  (wr_data[8*gb +: 8]),
                .dout_a (dout_a[8*gb +: 8]),
                .addr_b (addr_b[11*gb +: 11]),
                .we_b   (we_b[gb]),
                .din_b  (wr_data[8*gb +: 8]),
                .dout_b (dout_b[8*gb +: 8])
            );
        end
    endgenerate

    // ---- align selects with the registered bank output -------------
    reg  [3:0]   rv0_q, rv1_q;
    reg  [11:0]  rl0_q, rl1_q;
    reg  [71:0]  sel0_q, sel1_q;
    reg  [287:0] bank_q0, bank_q1;

    always @(posedge clk) begin
        rv0_q   <= {rv0_q[2:0], rv0 & ~rst};
        rv1_q   <= {rv1_q[2:0], rv1 & ~rst};
        rl0_q   <= {rl0_q[8:0], rl0};
        rl1_q   <= {rl1_q[8:0], rl1};
        sel0_q  <= {sel0_q[53:0], selc0, selr0};
        sel1_q  <= {sel1_q[53:0], selc1, selr1};
        bank_q0 <= dout_a;
        bank_q1 <= dout_b;
    end

    // =================================================================
    // Rotators and broadcast
    // =================================================================
    wire         pv0, pv1;
    wire [2:0]   pl0, pl1;
    wire [199:0] patch0, patch1;

    sbm_window_rotate rot0 (
        .clk (clk), .rst (rst), .bank_data (bank_q0),
        .in_valid (rv0_q[3]), .in_lane (rl0_q[11:9]),
        .in_selc (sel0_q[71:57]), .in_selr (sel0_q[56:54]),
        .out_valid (pv0), .out_lane (pl0), .out_patch (patch0)
    );

    sbm_window_rotate rot1 (
        .clk (clk), .rst (rst), .bank_data (bank_q1),
        .in_valid (rv1_q[3]), .in_lane (rl1_q[11:9]),
        .in_selc (sel1_q[71:57]), .in_selr (sel1_q[56:54]),
        .out_valid (pv1), .out_lane (pl1), .out_patch (patch1)
    );

    reg  [1:0]   bc_valid;
    reg  [5:0]   bc_lane;
    reg  [399:0] bc_data;

    always @(posedge clk) begin
        bc_valid <= rst ? 2'b00 : {pv1, pv0};
        bc_lane  <= {pl1, pl0};
        bc_data  <= {patch1, patch0};
        win_valid <= rst ? 2'b00 : bc_valid;
        win_lane  <= bc_lane;
        win_data  <= bc_data;
    end

endmodule
