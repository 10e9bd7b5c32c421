// ===================================================================
// sbm_scheduler.v : CTU slots, grants, CU and task dispatch
// ===================================================================
`include "sbm_defs.vh"

module sbm_scheduler #(
    parameter LANES       = 7,
    parameter ORDER_DEPTH = 8
) (
    input  wire                 clk,
    // The reset copies assert asynchronously and the input registers
    // reset synchronously. rst is a register released on a clock edge,
    // so both are safe.
    /* verilator lint_off SYNCASYNCNET */
    input  wire                 rst,
    /* verilator lint_on SYNCASYNCNET */

    // parameter banks
    input  wire [319:0]         pp_bank0,
    input  wire [319:0]         pp_bank1,
    input  wire [1:0]           pp_valid,
    output wire [1:0]           pp_busy,

    // CTU events and flush
    input  wire                 ctu_ev_valid,
    input  wire [1:0]           ctu_ev_kind,
    input  wire                 ctu_ev_slot,
    input  wire [63:0]          ctu_ev_hdr,
    output wire [1:0]           slot_free,
    input  wire                 flush,
    input  wire                 count_restart,

    // reference slot state
    input  wire [47:0]          slot_wm_luma,
    input  wire [31:0]          slot_wm_motion,
    input  wire [63:0]          slot_poc,
    input  wire [3:0]           slot_rewrite,
    output wire [11:0]          ref_users,

    // prefetch and grants
    output reg                  pf_valid,
    output reg  [9:0]           pf_target,
    input  wire [1:0]           win_ready,
    input  wire [1:0]           win_fail,
    output reg  [7:0]           ctu_grant,

    // slot state for lanes and caches
    output wire [1:0]           slot_busy,
    output wire [7:0]           slot_ctu_x,
    output wire [7:0]           slot_ctu_y,

    // collocated load
    output wire                 ctu_col_req_valid,
    input  wire                 ctu_col_req_ready,
    output wire                 ctu_col_req_slot,
    output wire                 ctu_col_req_bank,
    output wire [3:0]           ctu_col_req_x,
    output wire [3:0]           ctu_col_req_y,
    input  wire [1:0]           ctu_col_ready,

    // derivation engines
    output wire [1:0]           cu_req_valid,
    input  wire [1:0]           cu_req_ready,
    output wire [31:0]          cu_req,
    output wire [7:0]           cu_ctx,
    input  wire [1:0]           task_valid,
    output wire [1:0]           task_ready,
    input  wire [2*`TASK_W-1:0] task_data,

    // lanes
    output wire [LANES-1:0]     lane_task_valid,
    input  wire [LANES-1:0]     lane_task_ready,
    output wire [LANES*`TASK_W-1:0] lane_task,

    // progress from the collector
    input  wire                 cand_seen_valid,
    input  wire                 cand_seen_slot,
    input  wire                 cand_seen_last,
    input  wire [10:0]          cand_seen_ntask,
    input  wire                 lres_seen_valid,
    input  wire                 lres_seen_slot,
    input  wire [10:0]          lres_seen_count,

    // result order to the collector
    output reg                  order_valid,
    output reg                  order_has_slot,
    output reg                  order_slot,
    output reg                  order_flushed,
    output reg  [63:0]          order_hdr,
    input  wire                 order_pop,
    output reg  [1:0]           slot_finished,
    output wire [127:0]         slot_hdr,
    output wire [5:0]           slot_ctx,
    output wire [5:0]           slot_hit,
    output wire [1:0]           slot_nocand,
    input  wire [1:0]           result_sent
);

    localparam ORDER_BITS = $clog2(ORDER_DEPTH);
    localparam [2:0] PF_SETTLE = 3'd5;

    integer s, k, r;

    // ---------------------------------------------------------------
    // Reset copies
    // ---------------------------------------------------------------
    // Every group of registers has its own copy of the unit reset, so no
    // single net reaches them all. The copies assert with rst and release
    // one clock after it. The input registers use rst itself, so that an
    // input in the first clock after reset is taken, and it reaches the
    // groups once they are out of reset. The keep attribute stops
    // synthesis from merging the copies.
    reg rst_event, rst_table, rst_prefetch, rst_dispatch, rst_lanes;

    initial begin
        rst_event    = 1'b1;
        rst_table    = 1'b1;
        rst_prefetch = 1'b1;
        rst_dispatch = 1'b1;
        rst_lanes    = 1'b1;
    end

    (* keep *) always @(posedge clk or posedge rst) if (rst) rst_event    <= 1'b1; else rst_event    <= 1'b0;
    (* keep *) always @(posedge clk or posedge rst) if (rst) rst_table    <= 1'b1; else rst_table    <= 1'b0;
    (* keep *) always @(posedge clk or posedge rst) if (rst) rst_prefetch <= 1'b1; else rst_prefetch <= 1'b0;
    (* keep *) always @(posedge clk or posedge rst) if (rst) rst_dispatch <= 1'b1; else rst_dispatch <= 1'b0;
    (* keep *) always @(posedge clk or posedge rst) if (rst) rst_lanes    <= 1'b1; else rst_lanes    <= 1'b0;

    // ---------------------------------------------------------------
    // Parameter bank copies
    // ---------------------------------------------------------------
    // The parser loads a bank long before any event names it, so copies
    // two clocks late keep its decode away from the parser's registers.
    // A load is detected between the two copies and registered, so it
    // marks the first clock in which the second copy holds the new bank.
    reg [319:0] bank0_early, bank1_early;
    reg [1:0]   valid_early;
    reg [319:0] bank0, bank1;
    reg [1:0]   bank_valid;
    reg [1:0]   loaded;

    wire [23:0] sign_early [0:1];
    wire [23:0] sign       [0:1];

    assign sign_early[0] = {bank0_early[`PP_POC], bank0_early[`PP_PICNUM]};
    assign sign_early[1] = {bank1_early[`PP_POC], bank1_early[`PP_PICNUM]};
    assign sign[0]       = {bank0[`PP_POC], bank0[`PP_PICNUM]};
    assign sign[1]       = {bank1[`PP_POC], bank1[`PP_PICNUM]};

    always @(posedge clk) begin
        bank0_early <= pp_bank0;
        bank1_early <= pp_bank1;
        valid_early <= pp_valid & {2{~rst}};
        bank0       <= bank0_early;
        bank1       <= bank1_early;
        bank_valid  <= valid_early & {2{~rst_event}};
        loaded[0]   <= ~rst_event & valid_early[0] & (~bank_valid[0] | (sign_early[0] != sign[0]));
        loaded[1]   <= ~rst_event & valid_early[1] & (~bank_valid[1] | (sign_early[1] != sign[1]));
    end

    // picture height and collocated grid rows of each bank, in step with
    // the second copy
    wire [11:0] height_early [0:1];
    reg  [11:0] pic_height   [0:1];
    reg  [7:0]  pic_grid     [0:1];

    assign height_early[0] = bank0_early[`PP_HEIGHT];
    assign height_early[1] = bank1_early[`PP_HEIGHT];

    always @(posedge clk)
        for (k = 0; k < 2; k = k + 1) begin
            pic_height[k] <= height_early[k];
            pic_grid[k]   <= height_early[k][11:4] + {7'd0, |height_early[k][3:0]};
        end

    // ---------------------------------------------------------------
    // Slot table
    // ---------------------------------------------------------------
    reg        used     [0:1];
    reg        closed   [0:1];
    reg        flushed  [0:1];
    reg [63:0] hdr      [0:1];
    reg [2:0]  ctx      [0:1];
    reg [2:0]  hit      [0:1];
    reg [1:0]  ref_l0   [0:1];
    reg [1:0]  ref_l1   [0:1];
    reg [1:0]  ref_col  [0:1];
    reg        uses_l1  [0:1];
    reg        nocand   [0:1];
    reg        col_todo [0:1];
    reg        col_wait [0:1];
    reg        col_armed[0:1];
    reg        col_ok   [0:1];
    reg [6:0]  cu_next  [0:1];
    reg [6:0]  cu_done  [0:1];
    reg [6:0]  cu_taken [0:1];
    reg [19:0] expected [0:1];
    reg [19:0] seen     [0:1];
    reg [19:0] sent     [0:1];
    reg [19:0] returned [0:1];
    reg [1:0]  seen_add  [0:1];
    reg [1:0]  sent_add  [0:1];
    reg [1:0]  taken_add [0:1];
    reg        first_slot;

    wire [6:0] ncu     [0:1];
    wire       good    [0:1];
    wire       derives [0:1];
    wire       finish  [0:1];

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : slot_view
            assign ncu[g]  = hdr[g][`CH_NCU];
            assign good[g] = hdr[g][`CH_STATUS] == 3'd0;

            // CTUs out of raster order are derived and reported, not costed
            assign derives[g] = good[g] | (hdr[g][`CH_STATUS] == 3'd3);

            // Costing is complete once every dispatched CU has sent its
            // last record and every task seen has come back from a lane.
            assign finish[g] = used[g] & (closed[g] | flushed[g]) &
                               (seen_add[g] == 2'd0) & (sent_add[g] == 2'd0) & (taken_add[g] == 2'd0) &
                               (cu_done[g] == cu_taken[g]) &
                               (seen[g] == expected[g]) &
                               (returned[g] == sent[g]) &
                               (flushed[g] | ~derives[g] | nocand[g] | (cu_taken[g] == ncu[g]));

            assign slot_hdr[64*g +: 64]   = hdr[g];
            assign slot_ctx[3*g +: 3]     = ctx[g];
            assign slot_hit[3*g +: 3]     = hit[g];
            assign slot_nocand[g]         = nocand[g];
            assign slot_busy[g]           = used[g];
            assign slot_ctu_x[4*g +: 4]   = hdr[g][`CH_CTU_X];
            assign slot_ctu_y[4*g +: 4]   = hdr[g][`CH_CTU_Y];
        end
    endgenerate

    // ---------------------------------------------------------------
    // Collector and cache port registers
    // ---------------------------------------------------------------
    // Every input from the collector and the caches is registered before
    // use. The counters follow one clock late, and a slot is finished one
    // clock later, which only delays its report.
    reg         seen_valid_q, seen_slot_q, seen_last_q;
    reg  [10:0] seen_ntask_q;
    reg         back_valid_q, back_slot_q;
    reg  [10:0] back_count_q;
    reg         order_pop_q;
    reg  [1:0]  result_sent_q;
    reg  [1:0]  win_ready_q, win_fail_q;

    always @(posedge clk) begin
        seen_valid_q  <= cand_seen_valid & ~rst;
        seen_slot_q   <= cand_seen_slot;
        seen_last_q   <= cand_seen_last;
        seen_ntask_q  <= cand_seen_ntask;
        back_valid_q  <= lres_seen_valid & ~rst;
        back_slot_q   <= lres_seen_slot;
        back_count_q  <= lres_seen_count;
        order_pop_q   <= order_pop & ~rst;
        result_sent_q <= result_sent & {2{~rst}};
        win_ready_q   <= win_ready & {2{~rst}};
        win_fail_q    <= win_fail & {2{~rst}};
        slot_finished <= rst_table ? 2'b00 : {finish[1], finish[0]};
    end

    // ---------------------------------------------------------------
    // Event pipeline
    // ---------------------------------------------------------------
    // The event is registered, the bank and reference slots are looked
    // up, the slot state is compared, and then the tables are updated.
    // Events carry no ready, so a burst of drops is taken one per clock.
    // An event that meets a flush in the stages is marked lost. A lost
    // header still queues its CTU, flushed and without a slot, so that
    // every header the parser took gets a RESULT of status 4.

    reg        ev1_valid, ev1_lost;
    reg [1:0]  ev1_kind;
    reg        ev1_slot;
    reg [63:0] ev1_hdr;
    reg [4:0]  ev1_row_next;

    always @(posedge clk) begin
        ev1_valid    <= ctu_ev_valid & ~rst;
        ev1_lost     <= flush;
        ev1_kind     <= ctu_ev_kind;
        ev1_slot     <= ctu_ev_slot;
        ev1_hdr      <= ctu_ev_hdr;
        ev1_row_next <= {1'b0, ctu_ev_hdr[`CH_CTU_Y]} + 5'd1;
    end

    // bank decode for the header
    wire [319:0] ev_pp      = ev1_hdr[`CH_BANK] ? bank1 : bank0;
    wire         ev_p_slice = ev_pp[`PP_SLICE_P];
    wire         ev_l1      = ev_pp[`PP_NREF_L1] != 3'd0;
    wire         ev_col_use = ev_pp[`PP_SBTMVP_EN] | ev_pp[`PP_AFFINE_EN];
    wire         ev_nocand  = ev_pp[`PP_MAX_CAND] == 3'd0;
    wire [1:0]   ev_idx0    = ev_pp[`PP_CACHED_L0];
    wire [1:0]   ev_idx1    = ev_pp[`PP_CACHED_L1];
    wire [1:0]   ev_cidx    = ev_pp[`PP_COL_REF_IDX];
    wire         ev_col_l1  = ~ev_pp[`PP_COL_FROM_L0] & ~ev_p_slice;
    wire [11:0]  ev_height  = pic_height[ev1_hdr[`CH_BANK]];
    wire [7:0]   grid_rows  = pic_grid[ev1_hdr[`CH_BANK]];

    wire [1:0]  ev_slot0    = ev_pp[`PP_REF_SLOT_L0(ev_idx0)];
    wire [1:0]  ev_slot1    = ev_pp[`PP_REF_SLOT_L1(ev_idx1)];
    wire [15:0] ev_poc0     = ev_pp[`PP_REF_POC_L0(ev_idx0)];
    wire [15:0] ev_poc1     = ev_pp[`PP_REF_POC_L1(ev_idx1)];
    wire [1:0]  ev_slotc    = ev_col_l1 ? ev_pp[`PP_REF_SLOT_L1(ev_cidx)] : ev_pp[`PP_REF_SLOT_L0(ev_cidx)];
    wire [15:0] ev_pocc     = ev_col_l1 ? ev_pp[`PP_REF_POC_L1(ev_cidx)] : ev_pp[`PP_REF_POC_L0(ev_cidx)];

    // rows the CTU needs: window rows for luma, the CTU's grid rows
    // The window ends 160 rows below the CTU's top and the grid 8 rows.
    wire [11:0] ev_win_end  = {ev1_row_next, 7'd32};
    wire [11:0] need_luma   = (ev_win_end > ev_height) ? ev_height : ev_win_end;
    wire [7:0]  grid_end    = {ev1_row_next, 3'd0};
    wire [7:0]  need_motion = (grid_end > grid_rows) ? grid_rows : grid_end;

    // the decoded header waits one clock, then meets the slot state
    reg        evd_valid, evd_lost;
    reg [1:0]  evd_kind;
    reg        evd_slot;
    reg [63:0] evd_hdr;
    reg [1:0]  evd_slot0, evd_slot1, evd_slotc;
    reg [15:0] evd_poc0, evd_poc1, evd_pocc;
    reg [11:0] evd_need_luma;
    reg [7:0]  evd_need_motion;
    reg        evd_l1, evd_col_use, evd_nocand;

    always @(posedge clk) begin
        evd_valid       <= ev1_valid & ~rst_event;
        evd_lost        <= ev1_lost | flush;
        evd_kind        <= ev1_kind;
        evd_slot        <= ev1_slot;
        evd_hdr         <= ev1_hdr;
        evd_slot0       <= ev_slot0;
        evd_slot1       <= ev_slot1;
        evd_slotc       <= ev_slotc;
        evd_poc0        <= ev_poc0;
        evd_poc1        <= ev_poc1;
        evd_pocc        <= ev_pocc;
        evd_need_luma   <= need_luma;
        evd_need_motion <= need_motion;
        evd_l1          <= ev_l1;
        evd_col_use     <= ev_col_use;
        evd_nocand      <= ev_nocand;
    end

    // Every reference slot is compared and the header's slots then pick
    // the results, so no multiplexer stands in front of the compares.
    wire [3:0] luma_ok, motion_ok, poc0_ok, poc1_ok, pocc_ok;

    generate
        for (g = 0; g < 4; g = g + 1) begin : stored
            assign luma_ok[g]   = slot_wm_luma[12*g +: 12] >= evd_need_luma;
            assign motion_ok[g] = slot_wm_motion[8*g +: 8] >= evd_need_motion;
            assign poc0_ok[g]   = slot_poc[16*g +: 16] == evd_poc0;
            assign poc1_ok[g]   = slot_poc[16*g +: 16] == evd_poc1;
            assign pocc_ok[g]   = slot_poc[16*g +: 16] == evd_pocc;
        end
    endgenerate

    wire stored0 = poc0_ok[evd_slot0] & luma_ok[evd_slot0];
    wire stored1 = ~evd_l1 | (poc1_ok[evd_slot1] & luma_ok[evd_slot1]);
    wire storedc = ~evd_col_use | (pocc_ok[evd_slotc] & motion_ok[evd_slotc]);

    wire       evd_drop_hit;

    reg        ev2_valid, ev2_lost;
    reg [1:0]  ev2_kind;
    reg        ev2_slot;
    reg [63:0] ev2_hdr;
    reg [2:0]  ev2_ctx;
    reg [1:0]  ev2_ref_l0, ev2_ref_l1, ev2_ref_col;
    reg        ev2_uses_l1;
    reg        ev2_nocand;
    reg        ev2_drop_hit;
    reg        ev2_pops;
    reg        ev2_opens, ev2_closes;

    always @(posedge clk) begin
        ev2_valid   <= evd_valid & ~rst_event;
        ev2_lost    <= evd_lost | flush;
        ev2_opens   <= evd_valid & ~evd_lost & ~flush & ~rst_event & (evd_kind == 2'd0);
        ev2_closes  <= evd_valid & ~evd_lost & ~flush & ~rst_event &
                       ((evd_kind == 2'd1) | ((evd_kind == 2'd2) & evd_drop_hit));
        ev2_kind    <= evd_kind;
        ev2_slot    <= evd_slot;
        ev2_hdr     <= evd_hdr;
        ev2_ctx     <= {stored1, stored0, storedc};
        ev2_ref_l0  <= evd_slot0;
        ev2_ref_l1  <= evd_slot1;
        ev2_ref_col <= evd_slotc;
        ev2_uses_l1 <= evd_l1;
        ev2_nocand  <= evd_nocand;
        ev2_drop_hit <= evd_drop_hit;
        ev2_pops    <= (evd_kind == 2'd0) | ((evd_kind == 2'd2) & ~evd_drop_hit);
    end

    // A rewrite after the slot state was compared counts as well.
    wire [2:0] ev2_hit = {ev2_uses_l1 & slot_rewrite[ev2_ref_l1], slot_rewrite[ev2_ref_l0],
                          slot_rewrite[ev2_ref_col]};

    // A drop names a slot CTU only when that slot holds the same index.
    wire ev_live     = ev2_valid & ~ev2_lost & ~flush;
    wire ev_header   = ev_live & (ev2_kind == 2'd0);
    wire ev_complete = ev_live & (ev2_kind == 2'd1);
    wire ev_drop     = ev_live & (ev2_kind == 2'd2);
    wire drop_slot   = ev_drop & ev2_drop_hit;
    wire drop_bare   = ev_drop & ~ev2_drop_hit;
    wire ev_pop      = ev_live & ev2_pops;
    wire ev_lost     = ev2_valid & (ev2_lost | flush) & (ev2_kind == 2'd0);

    // A drop is matched to its slot one stage early, against the slot
    // state that the event in stage 2 leaves behind. A header there for
    // the same slot opens it and writes the index that the drop will meet.
    // The compares are taken a clock ahead, when the drop is in stage 1:
    // the slot's index as the event then in stage 2 leaves it, the index
    // of the event then in stage d, which moves to stage 2 with it, and
    // whether the two events name the same slot. The index field is
    // written only by a header and by rst_table, as the table block
    // below makes them.
    wire [7:0] ev1_index  = ev1_hdr[`CH_INDEX];
    wire [7:0] evd_index  = evd_hdr[`CH_INDEX];
    wire [7:0] next_index0 = rst_table ? 8'd0 :
                             (ev_header & (ev2_slot == 1'b0)) ? ev2_hdr[`CH_INDEX] : hdr[0][`CH_INDEX];
    wire [7:0] next_index1 = rst_table ? 8'd0 :
                             (ev_header & (ev2_slot == 1'b1)) ? ev2_hdr[`CH_INDEX] : hdr[1][`CH_INDEX];
    reg  [1:0] evd_match;
    reg        evd_same_ev2, evd_on_ev2;

    always @(posedge clk) begin
        evd_match    <= {next_index1 == ev1_index, next_index0 == ev1_index};
        evd_same_ev2 <= evd_index == ev1_index;
        evd_on_ev2   <= evd_slot == ev1_slot;
    end

    wire       evd_bypass = ev2_opens & ~flush & evd_on_ev2;
    wire       evd_same   = evd_bypass ? evd_same_ev2 : evd_match[evd_slot];
    wire       evd_closes = ev2_closes & ~flush & evd_on_ev2;
    wire       evd_open   = ~result_sent_q[evd_slot] &
                            (evd_bypass | (used[evd_slot] & ~closed[evd_slot] & ~evd_closes));
    assign     evd_drop_hit = evd_open & evd_same;

    // ---------------------------------------------------------------
    // Result order queue
    // ---------------------------------------------------------------
    reg [65:0]           order_mem     [0:ORDER_DEPTH-1];
    reg [ORDER_DEPTH-1:0] order_fl;
    reg [ORDER_BITS-1:0] order_rd, order_wr;
    reg [ORDER_BITS:0]   order_count;

    wire order_push = ev_pop | ev_lost;
    wire [ORDER_BITS-1:0] order_rd_next = order_rd + 1'b1;
    wire [ORDER_BITS-1:0] order_wr_next = order_wr + 1'b1;

    wire order_any = order_count != 0;

    // the head leaves from registers, one clock behind the queue
    always @(posedge clk) begin
        order_valid    <= order_any & ~rst_event;
        order_has_slot <= order_mem[order_rd][65];
        order_slot     <= order_mem[order_rd][64];
        order_hdr      <= order_mem[order_rd][63:0];
        order_flushed  <= order_fl[order_rd];
    end

    always @(posedge clk) begin
        if (rst_event) begin
            order_rd    <= {ORDER_BITS{1'b0}};
            order_wr    <= {ORDER_BITS{1'b0}};
            order_count <= {(ORDER_BITS+1){1'b0}};
            order_fl    <= {ORDER_DEPTH{1'b0}};
        end else begin
            if (order_push) begin
                order_mem[order_wr] <= {ev_header, ev2_slot, ev2_hdr};
                order_fl[order_wr]  <= ev_lost;
                order_wr            <= order_wr_next;
            end
            if (order_pop_q & order_any)
                order_rd <= order_rd_next;
            order_count <= order_count + {{ORDER_BITS{1'b0}}, order_push}
                                       - {{ORDER_BITS{1'b0}}, order_pop_q & order_any};
            if (flush)
                order_fl <= {ORDER_DEPTH{1'b1}};
        end
    end

    // ---------------------------------------------------------------
    // Picture tracking
    // ---------------------------------------------------------------
    // A bank is fresh from a load until the prefetch pointer enters it.
    // A load shows as pp_valid rising or a new picture number and POC.

    reg  [1:0]  fresh;
    reg         older_fresh;
    reg         last_bank;
    reg         last_load;
    reg         header_seen;

    // A flush after the host finished its picture restarts the target on
    // that picture as a guess, because the next picture may not be loaded
    // yet. The guess ends at the next header or load. pf_skip counts CTUs
    // that the pointer passes without a grant, because grants already made
    // will be spent on them.
    reg         pf_guess;
    reg  [2:0]  pf_skip;

    // prefetch pointer
    reg        pf_on;
    reg        pf_bank;
    reg [3:0]  pf_x, pf_y;
    reg [2:0]  pf_settle;
    wire       pf_named;
    wire [9:0] pf_next;

    // The picture size of the target's bank and the end tests are
    // registered in two steps. They lag a move of the pointer by two
    // clocks, and a grant waits longer than that for the target to settle.
    reg  [11:0]  pf_width, pf_height;
    reg  [2:0]   pf_nref1;
    reg          pf_l1, pf_last_x, pf_last_y;
    wire [4:0]   pf_cols   = pf_width[11:7]  + {4'd0, |pf_width[6:0]};
    wire [4:0]   pf_rows   = pf_height[11:7] + {4'd0, |pf_height[6:0]};
    wire         pf_last   = pf_last_x & pf_last_y;
    wire [1:0]   pf_need   = {pf_l1, 1'b1};

    always @(posedge clk) begin
        pf_width  <= pf_bank ? bank1[`PP_WIDTH]   : bank0[`PP_WIDTH];
        pf_height <= pf_bank ? bank1[`PP_HEIGHT]  : bank0[`PP_HEIGHT];
        pf_nref1  <= pf_bank ? bank1[`PP_NREF_L1] : bank0[`PP_NREF_L1];
        pf_l1     <= pf_nref1 != 3'd0;
        pf_last_x <= {1'b0, pf_x} == pf_cols - 5'd1;
        pf_last_y <= {1'b0, pf_y} == pf_rows - 5'd1;
    end

    // promised slots: granted CTUs whose header has not arrived
    reg        promise_slot [0:1];
    reg [1:0]  promise_count;

    wire       promise_pop = ev_pop;
    wire [1:0] promised_mask;
    assign promised_mask[0] = ((promise_count != 0) & ~promise_slot[0]) |
                              ((promise_count == 2) & ~promise_slot[1]);
    assign promised_mask[1] = ((promise_count != 0) &  promise_slot[0]) |
                              ((promise_count == 2) &  promise_slot[1]);

    // The parser takes the lowest slot whose slot_free bit is set. A free
    // slot below the oldest promise is held back, so that the next header
    // always lands in the slot promised to it and named in pf_target.
    wire [1:0] exposed;
    assign exposed[0] = ~used[0] & ((promise_count == 0) | ~promise_slot[0]);
    assign exposed[1] = ~used[1];
    wire [1:0] open_mask = exposed & ~promised_mask;
    wire       pred_slot = ~open_mask[0];

    wire [ORDER_BITS+1:0] occupancy = {1'b0, order_count} + {{ORDER_BITS{1'b0}}, promise_count};
    wire order_room = occupancy < ORDER_DEPTH;
    // A window granted while its rows were missing is finished once the
    // header shows them stored, because the lanes read it unchecked. The
    // CTU's own window is named again and its CUs wait for it.
    reg  [1:0] grant_failed;
    reg  [1:0] refetch;
    // The older CTU is refetched first. A younger CTU cannot dispatch
    // before it, so the older one must never wait for its strips.
    wire       refetch_on   = |refetch;
    wire       refetch_slot = refetch[first_slot] ? first_slot : ~first_slot;
    wire [1:0] refetch_need = {uses_l1[refetch_slot], 1'b1};

    // A header that is not the CTU granted to its slot, or whose bank was
    // loaded or reference slot rewritten since the grant, is refetched the
    // same way, because the lanes would read strips of another picture
    // with no flag.
    reg  [8:0] granted       [0:1];
    reg  [1:0] granted_valid;
    reg  [3:0] bank_windows  [0:1];
    wire [8:0] ev2_window = {ev2_hdr[`CH_CTU_Y], ev2_hdr[`CH_CTU_X], ev2_hdr[`CH_BANK]};
    wire       ev2_good   = ev2_hdr[`CH_STATUS] == 3'd0;
    wire       ev2_named  = ev2_hdr[`CH_STATUS] != 3'd2;
    wire       ev2_other  = ~granted_valid[ev2_slot] | (granted[ev2_slot] != ev2_window);
    wire       ev2_stale  = ev2_good & ev2_other;

    // A header that names a CTU other than its grant moves the pointer
    // behind it, so the grants follow the CTUs that the host sends.
    wire       resync     = ev_header & ev2_named & ev2_other;

    // The target is decoded from the pointer, the slot table, the
    // promises and the refetch bits. The settle count restarts in the
    // clock in which any of them changes, so the target decode stays out
    // of the grant. The scheduler testbench checks that no grant comes
    // within four clocks of a change of pf_valid or pf_target.
    wire       settled      = pf_settle == 3'd0;
    wire       refetch_done = refetch_on & settled & ((refetch_need & ~(win_ready_q | win_fail_q)) == 2'b00);
    wire       pf_moved     = refetch_done || ev_pop || (result_sent_q != 2'b00);

    // Every input of the grant decision below restarts the settle count
    // when it rises, so the decision is taken from registers one clock
    // behind the table. A pop of the order queue only lowers occupancy,
    // and the late copy then delays a grant by one clock at most.
    reg grant_open;
    reg grant_slot;

    always @(posedge clk) begin
        grant_open <= ~rst_prefetch & ~refetch_on & pf_named & order_room & (pf_skip == 3'd0);
        grant_slot <= pred_slot;
    end

    wire grant = grant_open & settled &
                 ((pf_need & ~(win_ready_q | win_fail_q)) == 2'b00);

    // promises still open after this clock
    wire [1:0] promises_left = promise_count + {1'b0, grant} - {1'b0, promise_pop & (promise_count != 2'd0)};

    // The target reaches the caches one clock late and their answer is
    // registered here, so the settle time covers both registers.
    assign     pf_named = refetch_on | (pf_on & (open_mask != 2'b00) & (pf_skip == 3'd0));
    assign     pf_next  = refetch_on ? {refetch_slot, hdr[refetch_slot][`CH_CTU_Y], hdr[refetch_slot][`CH_CTU_X],
                                        hdr[refetch_slot][`CH_BANK]}
                                     : {pred_slot, pf_y, pf_x, pf_bank};

    always @(posedge clk) begin
        pf_valid  <= pf_named & ~rst_prefetch;
        pf_target <= pf_next;
    end

    always @(posedge clk) begin
        if (rst_prefetch | flush | count_restart) begin
            grant_failed <= 2'b00;
            refetch      <= 2'b00;
        end else begin
            if (grant)
                grant_failed[grant_slot] <= |(pf_need & win_fail_q & ~win_ready_q);
            if (ev_header) begin
                refetch[ev2_slot]      <= grant_failed[ev2_slot] | ev2_stale;
                grant_failed[ev2_slot] <= 1'b0;
            end
            if (refetch_done)
                refetch[refetch_slot] <= 1'b0;
        end
    end

    // reference slots read by each bank's windows
    wire [1:0] win_slot0_l0 = bank0[`PP_REF_SLOT_L0(bank0[`PP_CACHED_L0])];
    wire [1:0] win_slot0_l1 = bank0[`PP_REF_SLOT_L1(bank0[`PP_CACHED_L1])];
    wire [1:0] win_slot1_l0 = bank1[`PP_REF_SLOT_L0(bank1[`PP_CACHED_L0])];
    wire [1:0] win_slot1_l1 = bank1[`PP_REF_SLOT_L1(bank1[`PP_CACHED_L1])];

    always @(posedge clk) begin
        bank_windows[0] <= (4'b0001 << win_slot0_l0) |
                           ((bank0[`PP_NREF_L1] != 3'd0) ? (4'b0001 << win_slot0_l1) : 4'b0000);
        bank_windows[1] <= (4'b0001 << win_slot1_l0) |
                           ((bank1[`PP_NREF_L1] != 3'd0) ? (4'b0001 << win_slot1_l1) : 4'b0000);
    end

    always @(posedge clk) begin
        if (rst_prefetch | flush | count_restart)
            granted_valid <= 2'b00;
        else
            for (k = 0; k < 2; k = k + 1)
                if (grant & (grant_slot == k[0])) begin
                    granted[k]       <= pf_target[8:0];
                    granted_valid[k] <= 1'b1;
                end else if ((ev_header & (ev2_slot == k[0])) | loaded[granted[k][0]] |
                             ((slot_rewrite & bank_windows[granted[k][0]]) != 4'b0000) |
                             (drop_bare & (promise_count != 2'd0) & (promise_slot[0] == k[0])) |
                             (refetch_on & (refetch_slot != k[0]) & ~used[k]))
                    granted_valid[k] <= 1'b0;
    end

    // A promise that ends without a header leaves the caches holding a
    // window for its slot. The slot_free bit of that slot drops for one
    // clock, and the rising edge releases the window.
    reg [1:0] release_slot;

    assign slot_free = exposed & ~release_slot;

    // Windows without a CTU or a grant
    // A window named for a free slot ahead of its grant, or for a promise
    // that a refetch overtook, is released as soon as the other slot is
    // named. It would otherwise pin strips that the named fill needs.
    reg  [1:0] window_named;
    wire [1:0] window_kept  = {used[1] | granted_valid[1], used[0] | granted_valid[0]};
    wire [1:0] window_stale = window_named & ~window_kept & {2{pf_valid}} & {~pf_target[9], pf_target[9]};

    always @(posedge clk) begin
        if (rst_prefetch | flush | count_restart)
            release_slot <= (rst_prefetch | (promise_count == 2'd0)) ? 2'b00 : promised_mask;
        else if (drop_bare & (promise_count != 2'd0))
            release_slot <= (promise_slot[0] ? 2'b10 : 2'b01) | window_stale;
        else
            release_slot <= window_stale;
    end

    always @(posedge clk)
        for (k = 0; k < 2; k = k + 1)
            if (rst_prefetch)
                window_named[k] <= 1'b0;
            else if (pf_valid & (pf_target[9] == k[0]))
                window_named[k] <= 1'b1;
            else if (window_stale[k] | release_slot[k] | result_sent_q[k])
                window_named[k] <= 1'b0;

    // The host has finished the picture of the last header when no CTU
    // is in a slot or promised and the pointer has left that picture.
    wire host_done    = header_seen & (promise_count == 2'd0) & ~used[0] & ~used[1] &
                        (~pf_on | (pf_bank != last_bank));
    wire restart_bank = (host_done & pf_on) ? pf_bank : last_bank;

    always @(posedge clk) begin
        if (rst_prefetch) begin
            fresh         <= 2'b00;
            older_fresh   <= 1'b0;
            last_bank     <= 1'b0;
            last_load     <= 1'b0;
            header_seen   <= 1'b0;
            pf_guess      <= 1'b0;
            pf_skip       <= 3'd0;
            pf_on         <= 1'b0;
            pf_bank       <= 1'b0;
            pf_x          <= 4'd0;
            pf_y          <= 4'd0;
            pf_settle     <= PF_SETTLE;
            promise_slot[0] <= 1'b0;
            promise_slot[1] <= 1'b0;
            promise_count <= 2'd0;
            ctu_grant     <= 8'd0;
        end else begin
            // the caches need a few clocks to drop win_ready for a new target
            if (pf_moved)
                pf_settle <= PF_SETTLE;
            else if (pf_settle != 3'd0)
                pf_settle <= pf_settle - 3'd1;

            // fresh banks in load order
            for (k = 0; k < 2; k = k + 1)
                if (loaded[k]) begin
                    fresh[k]  <= 1'b1;
                    last_load <= k[0];
                    if (~fresh[1-k])
                        older_fresh <= k[0];
                end

            if (ev_header & ev2_named) begin
                last_bank   <= ev2_hdr[`CH_BANK];
                header_seen <= 1'b1;
            end

            if (ev_header)
                pf_guess <= 1'b0;

            // pointer moves
            if (flush | count_restart) begin
                // After training the host sends its picture again from the
                // start, and its PICTURE_START may repeat the bank exactly.
                // A host that had finished the picture of the last header
                // goes on with the next one, which is the pointer's own
                // picture when it is loaded, and a guess otherwise. Before
                // the first header since reset the loaded bank is taken.
                pf_skip     <= 3'd0;
                pf_settle   <= PF_SETTLE;
                pf_guess    <= host_done & ~pf_on;
                pf_on       <= host_done & ~pf_on;
                pf_bank     <= last_bank;
                pf_x        <= 4'd0;
                pf_y        <= 4'd0;
                fresh       <= (host_done & ~pf_on) ? 2'b00 :
                               (bank_valid[restart_bank] ? {restart_bank, ~restart_bank} : 2'b11) & bank_valid;
                older_fresh <= restart_bank;
            end else if (resync) begin
                // The pointer passes the header's CTU and those of the
                // promises still open. The other bank is next when it was
                // loaded after the header's bank.
                pf_on     <= 1'b1;
                pf_bank   <= ev2_hdr[`CH_BANK];
                pf_x      <= ev2_hdr[`CH_CTU_X];
                pf_y      <= ev2_hdr[`CH_CTU_Y];
                pf_skip   <= {1'b0, promises_left} + 3'd1;
                pf_settle <= PF_SETTLE;
                fresh[ev2_hdr[`CH_BANK]]  <= 1'b0;
                fresh[~ev2_hdr[`CH_BANK]] <= loaded[~ev2_hdr[`CH_BANK]] |
                                             (bank_valid[~ev2_hdr[`CH_BANK]] & (last_load != ev2_hdr[`CH_BANK]));
            end else if (pf_on & loaded[pf_bank]) begin
                // the current bank was loaded again: restart its picture
                fresh[pf_bank] <= 1'b0;
                pf_guess  <= 1'b0;
                pf_x      <= 4'd0;
                pf_y      <= 4'd0;
                pf_skip   <= pf_guess ? {1'b0, promises_left} : 3'd0;
                pf_settle <= PF_SETTLE;
            end else if (pf_on & pf_guess & loaded[~pf_bank]) begin
                // the host goes on with the picture in the other bank
                fresh[~pf_bank] <= 1'b0;
                pf_guess  <= 1'b0;
                pf_bank   <= ~pf_bank;
                pf_x      <= 4'd0;
                pf_y      <= 4'd0;
                pf_skip   <= {1'b0, promises_left};
                pf_settle <= PF_SETTLE;
            end else if (~pf_on & (fresh != 2'b00)) begin
                // no grant without pf_on, so the start does not wait on it
                pf_on     <= 1'b1;
                pf_guess  <= 1'b0;
                pf_bank   <= (fresh == 2'b11) ? older_fresh : fresh[1];
                fresh[(fresh == 2'b11) ? older_fresh : fresh[1]] <= 1'b0;
                pf_x      <= 4'd0;
                pf_y      <= 4'd0;
                pf_skip   <= pf_guess ? {1'b0, promises_left} : pf_skip;
                pf_settle <= PF_SETTLE;
            end else if (pf_on & (pf_skip != 3'd0)) begin
                // CTUs promised already, passed without a grant. The count
                // carries over into the next picture.
                if (settled) begin
                    pf_skip   <= pf_skip - 3'd1;
                    pf_settle <= PF_SETTLE;
                    if (pf_last)
                        pf_on <= 1'b0;
                    else if (pf_last_x) begin
                        pf_x <= 4'd0;
                        pf_y <= pf_y + 4'd1;
                    end else
                        pf_x <= pf_x + 4'd1;
                end
            end else if (grant) begin
                pf_settle <= PF_SETTLE;
                if (pf_last)
                    pf_on <= 1'b0;
                else if (pf_last_x) begin
                    pf_x <= 4'd0;
                    pf_y <= pf_y + 4'd1;
                end else
                    pf_x <= pf_x + 4'd1;
            end

            // promises and the grant count
            if (flush | count_restart) begin
                promise_count <= 2'd0;
                ctu_grant     <= 8'd0;
            end else begin
                if (grant)
                    ctu_grant <= ctu_grant + 8'd1;
                case ({grant, promise_pop & (promise_count != 0)})
                2'b10: begin
                    promise_slot[promise_count[0]] <= grant_slot;
                    promise_count <= promise_count + 2'd1;
                end
                2'b01: begin
                    promise_slot[0] <= promise_slot[1];
                    promise_count   <= promise_count - 2'd1;
                end
                2'b11: begin
                    if (promise_count == 2'd1) begin
                        promise_slot[0] <= grant_slot;
                    end else begin
                        promise_slot[0] <= promise_slot[1];
                        promise_slot[1] <= grant_slot;
                    end
                end
                default: ;
                endcase
            end
        end
    end

    assign pp_busy[0] = (used[0] & ~hdr[0][`CH_BANK]) | (used[1] & ~hdr[1][`CH_BANK]);
    assign pp_busy[1] = (used[0] &  hdr[0][`CH_BANK]) | (used[1] &  hdr[1][`CH_BANK]);

    // ---------------------------------------------------------------
    // Collocated load requests
    // ---------------------------------------------------------------
    wire col_pick = col_todo[first_slot] ? first_slot : ~first_slot;

    assign ctu_col_req_valid = col_todo[col_pick];
    assign ctu_col_req_slot  = col_pick;
    assign ctu_col_req_bank  = hdr[col_pick][`CH_BANK];
    assign ctu_col_req_x     = hdr[col_pick][`CH_CTU_X];
    assign ctu_col_req_y     = hdr[col_pick][`CH_CTU_Y];

    wire col_accept = ctu_col_req_valid & ctu_col_req_ready;

    // The loader sits with the derivation engines, across the die, so its
    // ready is registered here before it meets the slot state.
    reg [1:0] col_ready_q;
    always @(posedge clk)
        col_ready_q <= ctu_col_ready;

    // ---------------------------------------------------------------
    // CU dispatch
    // ---------------------------------------------------------------
    // Each engine has a one-entry request register, so the next CU is
    // waiting when an engine finishes. CUs go to the engines in turn.

    // cu_more[s] equals cu_next[s] != ncu[s]. It is kept as a register,
    // updated with cu_next, so the compare stays out of the issue.
    reg        cu_more  [0:1];
    reg  [6:0] ncu_less [0:1];

    wire can_cu [0:1];
    assign can_cu[0] = used[0] & closed[0] & ~flushed[0] & derives[0] & ~nocand[0] & col_ok[0] & ~refetch[0] &
                       cu_more[0];
    assign can_cu[1] = used[1] & closed[1] & ~flushed[1] & derives[1] & ~nocand[1] & col_ok[1] & ~refetch[1] &
                       cu_more[1];

    wire older_done = ~used[first_slot] | flushed[first_slot] | ~derives[first_slot] | nocand[first_slot] |
                      ~cu_more[first_slot];

    // The slot choice is registered a clock ahead of the issue. Only an
    // issue or a flush can take a slot's CUs away, so an issue waits one
    // clock after each issue and after a flush, until the choice has
    // seen them.
    reg  cu_go, cu_slot, cu_issued, flush_q;

    reg [1:0]  req_full;
    reg [15:0] req_data [0:1];
    reg [3:0]  req_ctx  [0:1];
    reg        next_engine;

    wire eng_take   = ~req_full[next_engine] ? next_engine : ~next_engine;
    wire cu_issue   = cu_go & ~cu_issued & ~flush_q & (req_full != 2'b11);

    always @(posedge clk) begin
        cu_go     <= ~rst_dispatch & (can_cu[first_slot] | (can_cu[~first_slot] & older_done));
        cu_slot   <= can_cu[first_slot] ? first_slot : ~first_slot;
        cu_issued <= ~rst_dispatch & cu_issue;
        flush_q   <= ~rst_dispatch & flush;
    end
    wire [15:0] cu_word = {hdr[cu_slot][`CH_CTU_Y], hdr[cu_slot][`CH_CTU_X],
                           hdr[cu_slot][`CH_BANK], cu_next[cu_slot][5:0], cu_slot};

    wire [1:0] cu_taken_now = req_full & cu_req_ready;

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1)
            if (rst_dispatch) begin
                cu_more[k]  <= 1'b0;
                ncu_less[k] <= 7'd0;
            end else if (ev_header & (ev2_slot == k[0])) begin
                cu_more[k]  <= ev2_hdr[`CH_NCU] != 7'd0;
                ncu_less[k] <= ev2_hdr[`CH_NCU] - 7'd1;
            end else if (cu_issue & (cu_slot == k[0]) & ~flush)
                cu_more[k]  <= cu_next[k] != ncu_less[k];
    end

    assign cu_req_valid = req_full;
    assign cu_req       = {req_data[1], req_data[0]};
    assign cu_ctx       = {req_ctx[1], req_ctx[0]};

    always @(posedge clk) begin
        if (rst_dispatch) begin
            req_full    <= 2'b00;
            req_data[0] <= 16'd0;
            req_data[1] <= 16'd0;
            req_ctx[0]  <= 4'd0;
            req_ctx[1]  <= 4'd0;
            next_engine <= 1'b0;
        end else begin
            for (k = 0; k < 2; k = k + 1)
                if (req_full[k] & cu_req_ready[k])
                    req_full[k] <= 1'b0;
            if (flush)
                req_full <= 2'b00;
            else if (cu_issue) begin
                req_full[eng_take] <= 1'b1;
                req_data[eng_take] <= cu_word;
                req_ctx[eng_take]  <= {~good[cu_slot], ctx[cu_slot] & ~hit[cu_slot]};
                next_engine        <= ~eng_take;
            end
        end
    end

    // ---------------------------------------------------------------
    // Task dispatch
    // ---------------------------------------------------------------
    // The engine whose next task belongs to the older CTU picks a lane
    // first, so a younger CTU never stretches the costing of the CTU
    // ahead of it. When both or neither serve the older CTU, the engine
    // with the older CU picks first. This keeps the engines out of step,
    // so that one derives its next list while the other feeds the lanes.

    reg [LANES-1:0]        hold_full;
    reg [`TASK_W-1:0]      hold_task [0:LANES-1];

    // Each engine's tasks enter a two-entry buffer, so that task_ready
    // is a register and the lane choice starts from registers.
    reg  [1:0]         ibuf_count     [0:1];
    reg  [`TASK_W-1:0] ibuf_head      [0:1];
    reg  [`TASK_W-1:0] ibuf_next      [0:1];
    reg                ibuf_drop_head [0:1];
    reg                ibuf_drop_next [0:1];
    wire [1:0]         task_pop;

    wire [1:0]         drop_in;
    wire [`TASK_W-1:0] task_in [0:1];
    assign task_in[0] = ibuf_head[0];
    assign task_in[1] = ibuf_head[1];

    // task_ready is a register, so that neither the reset nor the
    // dispatch reaches the engines in the same clock.
    reg  [1:0] task_room;
    wire [1:0] task_held = {ibuf_count[1] != 2'd0, ibuf_count[0] != 2'd0};
    wire [1:0] task_push = task_valid & task_room;
    assign task_ready    = task_room;

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            case ({task_push[k], task_pop[k]})
            2'b10: begin
                if (ibuf_count[k] == 2'd0) begin
                    ibuf_head[k]      <= task_data[`TASK_W*k +: `TASK_W];
                    ibuf_drop_head[k] <= drop_in[k];
                end else begin
                    ibuf_next[k]      <= task_data[`TASK_W*k +: `TASK_W];
                    ibuf_drop_next[k] <= drop_in[k];
                end
                ibuf_count[k] <= ibuf_count[k] + 2'd1;
            end
            2'b01: begin
                ibuf_head[k]      <= ibuf_next[k];
                ibuf_drop_head[k] <= ibuf_drop_next[k];
                ibuf_count[k]     <= ibuf_count[k] - 2'd1;
            end
            2'b11: begin
                if (ibuf_count[k] == 2'd1) begin
                    ibuf_head[k]      <= task_data[`TASK_W*k +: `TASK_W];
                    ibuf_drop_head[k] <= drop_in[k];
                end else begin
                    ibuf_head[k]      <= ibuf_next[k];
                    ibuf_drop_head[k] <= ibuf_drop_next[k];
                    ibuf_next[k]      <= task_data[`TASK_W*k +: `TASK_W];
                    ibuf_drop_next[k] <= drop_in[k];
                end
            end
            default: ;
            endcase
            if (rst_dispatch)
                ibuf_count[k] <= 2'd0;
        end
    end

    // room for one more after this clock
    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1)
            task_room[k] <= ~rst_dispatch &
                            ((ibuf_count[k] == 2'd0) | ((ibuf_count[k] == 2'd1) & ~(task_push[k] & ~task_pop[k])) |
                             ((ibuf_count[k] == 2'd2) & task_pop[k]));
    end

    // Tasks that cannot change a result are dropped here: those of a
    // flushed CTU and those that read a list or collocated grid that was
    // rewritten after the header. The engines send no task for a CTU of
    // status 3 or for rows not stored at the header. The decision is
    // taken as a task enters its buffer, so a task flagged while it
    // waits is costed in vain but does no harm.
    generate
        for (g = 0; g < 2; g = g + 1) begin : drop
            // TK_SLOT and TK_DIR of the incoming task
            wire               slot     = task_data[`TASK_W*g + 9];
            wire [1:0]         dir      = task_data[`TASK_W*g + 20 +: 2];
            wire [2:0]         lost     = hit[slot];
            assign drop_in[g] = flushed[slot] | lost[0] | (dir[0] & lost[1]) | (dir[1] & lost[2]);
        end
    endgenerate
    wire [1:0] task_drop = task_held & {ibuf_drop_head[1], ibuf_drop_head[0]};
    wire [1:0] task_live = task_held & ~{ibuf_drop_head[1], ibuf_drop_head[0]};

    reg elder;

    `include "sbm_lowest.vh"

    // Lanes are chosen one clock ahead from registered state. A chosen
    // lane stays empty until it is filled, because only a placement
    // fills it. Either engine may take any empty lane. The elder picks
    // from the low end and the other engine from the high end, so the two
    // land on one lane only when a single lane is empty. That case is
    // registered beside the targets, and the other engine then yields.
    reg  [LANES-1:0] target0, target1;
    reg              target_any, target_clash, target_elder;

    wire [1:0]       task_place = task_live & {2{target_any}} &
                                  ~{target_clash & ~target_elder, target_clash & target_elder};
    wire [LANES-1:0] pick0      = {LANES{task_place[0]}} & target0;
    wire [LANES-1:0] pick1      = {LANES{task_place[1]}} & target1;

    // The targets of this clock are left out whether or not a task is
    // placed on them, so the choice does not wait for the placement. An
    // unused target can be chosen again a clock later.
    wire [LANES-1:0] avail      = ~hold_full & ~target0 & ~target1;
    wire [LANES-1:0] avail_low  = lowest(avail);
    wire [LANES-1:0] avail_high = highest(avail);

    // more than one lane in the pool
    function several;
        input [LANES-1:0] pool;
        integer b;
        reg     found;
        begin
            several = 1'b0;
            found   = pool[0];
            for (b = 1; b < LANES; b = b + 1) begin
                several = several | (found & pool[b]);
                found   = found | pool[b];
            end
        end
    endfunction

    // exactly one lane empty
    wire             single = (avail != 0) & ~several(avail);

    always @(posedge clk) begin
        if (rst_lanes) begin
            target0      <= {LANES{1'b0}};
            target1      <= {LANES{1'b0}};
            target_any   <= 1'b0;
            target_clash <= 1'b0;
            target_elder <= 1'b0;
        end else begin
            target0      <= elder ? avail_high : avail_low;
            target1      <= elder ? avail_low : avail_high;
            target_any   <= avail != 0;
            target_clash <= single;
            target_elder <= elder;
        end
    end

    assign task_pop = task_place | task_drop;

    // head tasks of the older CTU
    wire [1:0] head_old = task_held & {task_in[1][`TK_SLOT] == first_slot,
                                       task_in[0][`TK_SLOT] == first_slot};

    always @(posedge clk) begin
        if (rst_dispatch)
            elder <= 1'b0;
        else if (head_old == 2'b10)
            elder <= 1'b1;
        else if (head_old == 2'b01)
            elder <= 1'b0;
        else if (cu_taken_now == 2'b01)
            elder <= 1'b1;
        else if (cu_taken_now == 2'b10)
            elder <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst_lanes)
            hold_full <= {LANES{1'b0}};
        else
            for (k = 0; k < LANES; k = k + 1) begin
                if (hold_full[k] & lane_task_ready[k])
                    hold_full[k] <= 1'b0;
                if (pick0[k] | pick1[k])
                    hold_full[k] <= 1'b1;
            end
    end

    // A lane's holding register is loaded in every clock that the lane is
    // a target, placed or not, so its enable and select come from the
    // target registers alone and the drop decisions stay off its 90-odd
    // enables. A target is never full (only a placement fills a lane, and
    // a lane is no target in the clock after it was one), so no held task
    // is overwritten, and a lane that both engines target takes the data
    // of the engine that does not yield.
    always @(posedge clk)
        for (k = 0; k < LANES; k = k + 1)
            if (target0[k] | target1[k])
                hold_task[k] <= (target1[k] & ~(target_clash & ~target_elder)) ? task_in[1] : task_in[0];

    assign lane_task_valid = hold_full;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane_out
            assign lane_task[`TASK_W*g +: `TASK_W] = hold_task[g];
        end
    endgenerate

    // ---------------------------------------------------------------
    // Slot table updates
    // ---------------------------------------------------------------
    // Counter increments are registered first, and a slot is not done
    // while one of its increments is still on the way.
    wire [1:0] tk_slot  = {task_in[1][`TK_SLOT], task_in[0][`TK_SLOT]};

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            seen_add[s]  <= {1'b0, task_pop[0] & (tk_slot[0] == s[0])}
                          + {1'b0, task_pop[1] & (tk_slot[1] == s[0])};
            sent_add[s]  <= {1'b0, task_place[0] & (tk_slot[0] == s[0])}
                          + {1'b0, task_place[1] & (tk_slot[1] == s[0])};
            taken_add[s] <= {1'b0, cu_taken_now[0] & (req_data[0][0] == s[0])}
                          + {1'b0, cu_taken_now[1] & (req_data[1][0] == s[0])};
            if (rst_table) begin
                seen_add[s]  <= 2'd0;
                sent_add[s]  <= 2'd0;
                taken_add[s] <= 2'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_table) begin
            first_slot <= 1'b0;
            for (s = 0; s < 2; s = s + 1) begin
                used[s]     <= 1'b0;
                closed[s]   <= 1'b0;
                flushed[s]  <= 1'b0;
                hdr[s]      <= 64'd0;
                ctx[s]      <= 3'd0;
                hit[s]      <= 3'd0;
                ref_l0[s]   <= 2'd0;
                ref_l1[s]   <= 2'd0;
                ref_col[s]  <= 2'd0;
                uses_l1[s]  <= 1'b0;
                nocand[s]   <= 1'b0;
                col_todo[s] <= 1'b0;
                col_wait[s] <= 1'b0;
                col_armed[s] <= 1'b0;
                col_ok[s]   <= 1'b0;
                cu_next[s]  <= 7'd0;
                cu_done[s]  <= 7'd0;
                cu_taken[s] <= 7'd0;
                expected[s] <= 20'd0;
                seen[s]     <= 20'd0;
                sent[s]     <= 20'd0;
                returned[s] <= 20'd0;
            end
        end else begin
            for (s = 0; s < 2; s = s + 1) begin
                if (ev_complete & (ev2_slot == s[0]) & used[s]) begin
                    closed[s] <= 1'b1;
                    hdr[s][`CH_STATUS] <= ev2_hdr[`CH_STATUS];
                end

                if (drop_slot & (ev2_slot == s[0])) begin
                    closed[s] <= 1'b1;
                    hdr[s][`CH_STATUS] <= ev2_hdr[`CH_STATUS];
                end

                // collocated load: the loader's ready is read from its
                // entry register, from the second clock after the accept,
                // when the fall at the accepting edge has reached it
                if (col_accept & (col_pick == s[0])) begin
                    col_todo[s]  <= 1'b0;
                    col_wait[s]  <= 1'b1;
                    col_armed[s] <= 1'b0;
                end
                if (col_wait[s] & ~col_armed[s])
                    col_armed[s] <= 1'b1;
                if (col_wait[s] & col_armed[s] & col_ready_q[s]) begin
                    col_wait[s]  <= 1'b0;
                    col_armed[s] <= 1'b0;
                    col_ok[s]    <= 1'b1;
                end

                // progress counters
                if (cu_issue & (cu_slot == s[0]) & ~flush)
                    cu_next[s] <= cu_next[s] + 7'd1;
                cu_taken[s] <= cu_taken[s] + {5'd0, taken_add[s]};
                if (seen_valid_q & (seen_slot_q == s[0])) begin
                    expected[s] <= expected[s] + {9'd0, seen_ntask_q};
                    if (seen_last_q)
                        cu_done[s] <= cu_done[s] + 7'd1;
                end
                seen[s] <= seen[s] + {18'd0, seen_add[s]};
                sent[s] <= sent[s] + {18'd0, sent_add[s]};
                if (back_valid_q & (back_slot_q == s[0]))
                    returned[s] <= returned[s] + {9'd0, back_count_q};

                // a rewrite of a slot in use spoils the lists that read it
                for (r = 0; r < 4; r = r + 1)
                    if (slot_rewrite[r] & used[s]) begin
                        if (ref_col[s] == r[1:0])
                            hit[s][0] <= 1'b1;
                        if (ref_l0[s] == r[1:0])
                            hit[s][1] <= 1'b1;
                        if (uses_l1[s] & (ref_l1[s] == r[1:0]))
                            hit[s][2] <= 1'b1;
                    end

                // new CTU in the slot, after the counters so that it wins
                if (ev_header & (ev2_slot == s[0])) begin
                    used[s]     <= 1'b1;
                    closed[s]   <= 1'b0;
                    flushed[s]  <= 1'b0;
                    hdr[s]      <= ev2_hdr;
                    ctx[s]      <= ev2_ctx;
                    hit[s]      <= ev2_hit;
                    ref_l0[s]   <= ev2_ref_l0;
                    ref_l1[s]   <= ev2_ref_l1;
                    ref_col[s]  <= ev2_ref_col;
                    uses_l1[s]  <= ev2_uses_l1;
                    col_todo[s] <= (ev2_hdr[`CH_STATUS] == 3'd0) | (ev2_hdr[`CH_STATUS] == 3'd3);
                    nocand[s]   <= ev2_nocand;
                    col_wait[s] <= 1'b0;
                    col_armed[s] <= 1'b0;
                    col_ok[s]   <= 1'b0;
                    cu_next[s]  <= 7'd0;
                    cu_done[s]  <= 7'd0;
                    cu_taken[s] <= 7'd0;
                    expected[s] <= 20'd0;
                    seen[s]     <= 20'd0;
                    sent[s]     <= 20'd0;
                    returned[s] <= 20'd0;
                    if (~used[1-s])
                        first_slot <= s[0];
                end

                if (flush & used[s]) begin
                    flushed[s]  <= 1'b1;
                    col_todo[s] <= 1'b0;
                    hdr[s][`CH_STATUS] <= 3'd4;
                end

                if (result_sent_q[s]) begin
                    used[s]    <= 1'b0;
                    first_slot <= ~s[0];
                end
            end
        end
    end

    // ---------------------------------------------------------------
    // Reference slot users
    // ---------------------------------------------------------------
    generate
        for (g = 0; g < 4; g = g + 1) begin : users
            wire [1:0] uses;
            assign uses[0] = used[0] & ((ref_l0[0] == g) | (uses_l1[0] & (ref_l1[0] == g)) | (ref_col[0] == g));
            assign uses[1] = used[1] & ((ref_l0[1] == g) | (uses_l1[1] & (ref_l1[1] == g)) | (ref_col[1] == g));
            assign ref_users[3*g +: 3] = {2'b00, uses[0]} + {2'b00, uses[1]};
        end
    endgenerate

`ifndef SYNTHESIS
    // ---- simulation checks ----------------------------------------
    // the rules that the holding registers' enables rest on
    always @(posedge clk) begin
        if (!rst_lanes && ((target0 | target1) & hold_full) != {LANES{1'b0}})
            $display("SCHEDULER ERROR: a full lane is a target at %0t", $realtime);
        if (!rst_lanes && (target0 & target1) != {LANES{1'b0}} && !target_clash)
            $display("SCHEDULER ERROR: both engines target a lane without a clash at %0t", $realtime);
    end
`endif

endmodule
