// ===================================================================
// sbm_costing.v : CTU store, scheduling, caches, lanes and results
// ===================================================================
`include "sbm_defs.vh"

module sbm_costing #(
    parameter LANES = 7
) (
    input  wire         clk,
    input  wire         rst,

    // parameter banks
    input  wire [319:0] pp_bank0,
    input  wire [319:0] pp_bank1,
    input  wire [1:0]   pp_valid,
    output wire [1:0]   pp_busy,

    // CTU store writes, events and flush from the parser
    input  wire         cs_wr_en,
    input  wire         cs_wr_slot,
    input  wire         cs_wr_job,
    input  wire [11:0]  cs_wr_addr,
    input  wire [63:0]  cs_wr_data,
    input  wire         ctu_ev_valid,
    input  wire [1:0]   ctu_ev_kind,
    input  wire         ctu_ev_slot,
    input  wire [63:0]  ctu_ev_hdr,
    output wire [1:0]   slot_free,
    input  wire         flush,
    input  wire         count_restart,

    // reference slot state and fills
    input  wire [47:0]  slot_wm_luma,
    input  wire [31:0]  slot_wm_motion,
    input  wire [63:0]  slot_poc,
    input  wire [31:0]  slot_gen,
    input  wire [3:0]   slot_rewrite,
    output wire         fill_req_valid,
    input  wire         fill_req_rdy,
    output wire [47:0]  fill_req,
    input  wire         fill_rsp_valid,
    input  wire [142:0] fill_rsp,

    // derivation
    output wire         ctu_col_req_valid,
    input  wire         ctu_col_req_ready,
    output wire         ctu_col_req_slot,
    output wire         ctu_col_req_bank,
    output wire [3:0]   ctu_col_req_x,
    output wire [3:0]   ctu_col_req_y,
    input  wire [1:0]   ctu_col_ready,
    output wire [1:0]   cu_req_valid,
    input  wire [1:0]   cu_req_ready,
    output wire [31:0]  cu_req,
    output wire [7:0]   cu_ctx,
    input  wire [25:0]  jr_addr,
    output wire [127:0] jr_data,
    input  wire [1:0]   cand_valid,
    output wire [1:0]   cand_ready,
    input  wire [2*`CAND_W-1:0] cand,
    input  wire [1:0]   task_valid,
    output wire [1:0]   task_ready,
    input  wire [2*`TASK_W-1:0] task_data,

    // parser messages and the outbound stream
    input  wire         pob_valid,
    output wire         pob_ready,
    input  wire [1:0]   pob_kind,
    input  wire [63:0]  pob_data,
    output wire         ob_valid,
    input  wire         ob_ready,
    output wire [1:0]   ob_kind,
    output wire [63:0]  ob_data,
    output wire [7:0]   ctu_grant,

    // observation
    output wire [1:0]   ctu_slot_busy,
    output wire [LANES-1:0] lane_busy,
    output wire         lane_fault,
    output wire [11:0]  ref_users
);

    // ---------------------------------------------------------------
    // Unit resets and time-division phases
    // ---------------------------------------------------------------
    // Each unit gets its own reset copy and its own phase counter. All
    // copies leave reset on the same edge, so the counters stay in step.
    wire             rst_store, rst_scheduler, rst_collector, rst_fill;
    wire [1:0]       rst_cache;
    wire [LANES-1:0] rst_lane;

    sbm_reset_local reset_store     (.clk(clk), .rst_in(rst), .rst(rst_store));
    sbm_reset_local reset_scheduler (.clk(clk), .rst_in(rst), .rst(rst_scheduler));
    sbm_reset_local reset_collector (.clk(clk), .rst_in(rst), .rst(rst_collector));
    sbm_reset_local reset_fill      (.clk(clk), .rst_in(rst), .rst(rst_fill));

    reg [1:0] store_phase;

    always @(posedge clk) begin
        if (rst_store)
            store_phase <= 2'd0;
        else
            store_phase <= store_phase + 2'd1;
    end

    // ---------------------------------------------------------------
    // Nets between units
    // ---------------------------------------------------------------
    // caches and prefetch
    wire [1:0]   cache_fill_valid, cache_fill_rdy;
    wire [95:0]  cache_fill_req;
    wire         pf_valid;
    wire [9:0]   pf_target;
    wire [1:0]   win_ready, win_fail;
    wire [7:0]   slot_ctu_x, slot_ctu_y;

    // lanes
    wire [LANES-1:0]          lane_task_valid, lane_task_ready;
    wire [LANES*`TASK_W-1:0]  lane_task;
    wire [LANES-1:0]          lres_valid, lres_ready;
    wire [LANES*`LRES_W-1:0]  lres_data;
    wire [LANES-1:0]          lane_faults;
    wire [LANES-1:0]          lb_req_valid, lb_req_slot;
    wire [10*LANES-1:0]       lb_req_sb;
    wire [255:0]              lb_data;
    wire [5:0]                lb_lane;
    wire [1:0]                lb_data_valid;
    wire [2*LANES-1:0]        lane_win_valid;
    wire [LANES-1:0]          lane_win_slot;
    wire [13*LANES-1:0]       lane_win_x, lane_win_y;

    // window cache outputs, per list
    wire [LANES-1:0] win_stall [0:1];
    wire [1:0]       win_valid [0:1];
    wire [5:0]       win_lane  [0:1];
    wire [399:0]     win_data  [0:1];

    // scheduler to collector
    wire         cand_seen_valid, cand_seen_slot, cand_seen_last;
    wire [10:0]  cand_seen_ntask;
    wire         lres_seen_valid, lres_seen_slot;
    wire [10:0]  lres_seen_count;
    wire         order_valid, order_has_slot, order_slot, order_flushed, order_pop;
    wire [63:0]  order_hdr;
    wire [1:0]   slot_finished, slot_nocand, result_sent;
    wire [127:0] slot_hdr;
    wire [5:0]   slot_ctx, slot_hit;

    // ---------------------------------------------------------------
    // CTU store, scheduler and collector
    // ---------------------------------------------------------------
    sbm_ctu_store #(.LANES(LANES)) u_store (
        .clk(clk), .rst(rst_store),
        .cs_wr_en(cs_wr_en), .cs_wr_slot(cs_wr_slot), .cs_wr_job(cs_wr_job),
        .cs_wr_addr(cs_wr_addr), .cs_wr_data(cs_wr_data),
        .jr_addr(jr_addr), .jr_data(jr_data),
        .tdm_phase(store_phase), .lb_req_valid(lb_req_valid), .lb_req_slot(lb_req_slot),
        .lb_req_sb(lb_req_sb), .lb_data(lb_data), .lb_lane(lb_lane), .lb_data_valid(lb_data_valid)
    );

    sbm_scheduler #(.LANES(LANES)) u_scheduler (
        .clk(clk), .rst(rst_scheduler),
        .pp_bank0(pp_bank0), .pp_bank1(pp_bank1), .pp_valid(pp_valid), .pp_busy(pp_busy),
        .ctu_ev_valid(ctu_ev_valid), .ctu_ev_kind(ctu_ev_kind), .ctu_ev_slot(ctu_ev_slot),
        .ctu_ev_hdr(ctu_ev_hdr), .slot_free(slot_free),
        .flush(flush), .count_restart(count_restart),
        .slot_wm_luma(slot_wm_luma), .slot_wm_motion(slot_wm_motion), .slot_poc(slot_poc),
        .slot_rewrite(slot_rewrite), .ref_users(ref_users),
        .pf_valid(pf_valid), .pf_target(pf_target), .win_ready(win_ready), .win_fail(win_fail),
        .ctu_grant(ctu_grant),
        .slot_busy(ctu_slot_busy), .slot_ctu_x(slot_ctu_x), .slot_ctu_y(slot_ctu_y),
        .ctu_col_req_valid(ctu_col_req_valid), .ctu_col_req_ready(ctu_col_req_ready),
        .ctu_col_req_slot(ctu_col_req_slot), .ctu_col_req_bank(ctu_col_req_bank),
        .ctu_col_req_x(ctu_col_req_x), .ctu_col_req_y(ctu_col_req_y), .ctu_col_ready(ctu_col_ready),
        .cu_req_valid(cu_req_valid), .cu_req_ready(cu_req_ready), .cu_req(cu_req), .cu_ctx(cu_ctx),
        .task_valid(task_valid), .task_ready(task_ready), .task_data(task_data),
        .lane_task_valid(lane_task_valid), .lane_task_ready(lane_task_ready), .lane_task(lane_task),
        .cand_seen_valid(cand_seen_valid), .cand_seen_slot(cand_seen_slot),
        .cand_seen_last(cand_seen_last), .cand_seen_ntask(cand_seen_ntask),
        .lres_seen_valid(lres_seen_valid), .lres_seen_slot(lres_seen_slot),
        .lres_seen_count(lres_seen_count),
        .order_valid(order_valid), .order_has_slot(order_has_slot), .order_slot(order_slot),
        .order_flushed(order_flushed), .order_hdr(order_hdr), .order_pop(order_pop),
        .slot_finished(slot_finished), .slot_hdr(slot_hdr), .slot_ctx(slot_ctx), .slot_hit(slot_hit),
        .slot_nocand(slot_nocand), .result_sent(result_sent)
    );

    sbm_collector #(.LANES(LANES)) u_collector (
        .clk(clk), .rst(rst_collector),
        .cand_valid(cand_valid), .cand_ready(cand_ready), .cand_data(cand),
        .lres_valid(lres_valid), .lres_ready(lres_ready), .lres_data(lres_data),
        .cand_seen_valid(cand_seen_valid), .cand_seen_slot(cand_seen_slot),
        .cand_seen_last(cand_seen_last), .cand_seen_ntask(cand_seen_ntask),
        .lres_seen_valid(lres_seen_valid), .lres_seen_slot(lres_seen_slot),
        .lres_seen_count(lres_seen_count),
        .order_valid(order_valid), .order_has_slot(order_has_slot), .order_slot(order_slot),
        .order_flushed(order_flushed), .order_hdr(order_hdr), .order_pop(order_pop),
        .slot_finished(slot_finished), .slot_hdr(slot_hdr), .slot_ctx(slot_ctx), .slot_hit(slot_hit),
        .slot_nocand(slot_nocand), .result_sent(result_sent),
        .pr_valid(pob_valid), .pr_ready(pob_ready), .pr_kind(pob_kind), .pr_data(pob_data),
        .ob_valid(ob_valid), .ob_ready(ob_ready), .ob_kind(ob_kind), .ob_data(ob_data)
    );

    // ---------------------------------------------------------------
    // Window caches
    // ---------------------------------------------------------------
    genvar l, i;
    generate
        for (l = 0; l < 2; l = l + 1) begin : cache
            wire [LANES-1:0] rd_valid;
            reg  [1:0]       phase;

            sbm_reset_local reset (.clk(clk), .rst_in(rst), .rst(rst_cache[l]));

            always @(posedge clk) begin
                if (rst_cache[l])
                    phase <= 2'd0;
                else
                    phase <= phase + 2'd1;
            end

            for (i = 0; i < LANES; i = i + 1) begin : request
                assign rd_valid[i] = lane_win_valid[2*i + l];
            end

            sbm_window_cache #(.LANES(LANES), .LIST(l)) u_cache (
                .clk(clk), .rst(rst_cache[l]), .tdm_phase(phase),
                .pp_bank0(pp_bank0), .pp_bank1(pp_bank1), .pp_valid(pp_valid),
                .pf_valid(pf_valid), .pf_target(pf_target), .slot_free(slot_free),
                .win_ready(win_ready[l]), .win_fail(win_fail[l]),
                .slot_wm_luma(slot_wm_luma), .slot_poc(slot_poc), .slot_gen(slot_gen),
                .slot_rewrite(slot_rewrite),
                .fill_req_valid(cache_fill_valid[l]), .fill_req_rdy(cache_fill_rdy[l]),
                .fill_req(cache_fill_req[48*l +: 48]),
                .fill_rsp_valid(fill_rsp_valid), .fill_rsp(fill_rsp),
                .rd_valid(rd_valid), .rd_slot(lane_win_slot), .rd_x(lane_win_x), .rd_y(lane_win_y),
                .win_stall(win_stall[l]),
                .win_valid(win_valid[l]), .win_lane(win_lane[l]), .win_data(win_data[l])
            );

`ifndef SYNTHESIS
            // ---- simulation check ------------------------------------
            // A patch read must meet the window of the CTU in its slot
            integer n;

            always @(posedge clk)
                for (n = 0; n < LANES; n = n + 1)
                    if (!rst_cache[l] && rd_valid[n] &&
                        (!u_cache.fill.tgt_valid[lane_win_slot[n]] ||
                         u_cache.fill.tgt_bank[lane_win_slot[n]] != slot_hdr[64*lane_win_slot[n] + `CH_BANK] ||
                         u_cache.fill.tgt_col[lane_win_slot[n]]  != slot_ctu_x[4*lane_win_slot[n] +: 4] ||
                         u_cache.fill.tgt_row[lane_win_slot[n]]  != slot_ctu_y[4*lane_win_slot[n] +: 4]))
                        $display("COSTING ERROR: lane %0d reads list %0d for slot %0d from another window at %0t",
                                 n, l, lane_win_slot[n], $realtime);
`endif
        end
    endgenerate

    // Both caches share the store manager's fill port. The port stays
    // with a cache until its request is taken, then passes to the other.
    // A skid buffer holds the port side, so fill_req_rdy meets registers.
    reg         fill_owner;
    wire        merge_valid = cache_fill_valid[fill_owner] | cache_fill_valid[~fill_owner];
    wire        merge_ready;
    wire        fill_pick   = cache_fill_valid[fill_owner] ? fill_owner : ~fill_owner;
    wire [47:0] merge_req   = cache_fill_req[48*fill_pick +: 48];

    assign cache_fill_rdy = {2{merge_ready}} & {fill_pick, ~fill_pick};

    always @(posedge clk) begin
        if (rst_fill)
            fill_owner <= 1'b0;
        else if (merge_valid & merge_ready)
            fill_owner <= ~fill_pick;
    end

    sbm_skid #(.WIDTH(48)) fill_skid (
        .clk(clk), .rst(rst_fill),
        .in_valid(merge_valid), .in_ready(merge_ready), .in_data(merge_req),
        .out_valid(fill_req_valid), .out_ready(fill_req_rdy), .out_data(fill_req)
    );

    // ---------------------------------------------------------------
    // Lanes
    // ---------------------------------------------------------------
    wire [15:0] ctu_pos = {slot_ctu_y[7:4], slot_ctu_x[7:4], slot_ctu_y[3:0], slot_ctu_x[3:0]};

    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane
            localparam PORT = i % 2;
            reg [1:0] phase;

            sbm_reset_local reset (.clk(clk), .rst_in(rst), .rst(rst_lane[i]));

            always @(posedge clk) begin
                if (rst_lane[i])
                    phase <= 2'd0;
                else
                    phase <= phase + 2'd1;
            end

            sbm_lane #(.LANE(i)) u_lane (
                .clk(clk), .rst(rst_lane[i]), .tdm_phase(phase),
                .task_valid(lane_task_valid[i]), .task_ready(lane_task_ready[i]),
                .task_data(lane_task[`TASK_W*i +: `TASK_W]), .ctu_pos(ctu_pos),
                .win_req_valid(lane_win_valid[2*i +: 2]), .win_req_slot(lane_win_slot[i]),
                .win_req_x(lane_win_x[13*i +: 13]), .win_req_y(lane_win_y[13*i +: 13]),
                .win_stall({win_stall[1][i], win_stall[0][i]}),
                .win_valid({win_valid[1][PORT], win_valid[0][PORT]}),
                .win_lane({win_lane[1][3*PORT +: 3], win_lane[0][3*PORT +: 3]}),
                .win_data({win_data[1][200*PORT +: 200], win_data[0][200*PORT +: 200]}),
                .lb_req_valid(lb_req_valid[i]), .lb_req_slot(lb_req_slot[i]),
                .lb_req_sb(lb_req_sb[10*i +: 10]),
                .lb_data(lb_data[128*PORT +: 128]), .lb_lane(lb_lane[3*PORT +: 3]),
                .lb_data_valid(lb_data_valid[PORT]),
                .res_valid(lres_valid[i]), .res_ready(lres_ready[i]),
                .res_data(lres_data[`LRES_W*i +: `LRES_W]),
                .busy(lane_busy[i]), .fault(lane_faults[i])
            );
        end
    endgenerate

    assign lane_fault = |lane_faults;

endmodule
