// ===================================================================
// sbm_lane.v : bilinear interpolation and SAD lane
// ===================================================================
`include "sbm_defs.vh"

module sbm_lane #(
    parameter LANE        = 0,
    parameter WIN_LATENCY = 16,
    parameter RES_DEPTH   = 16
) (
    input  wire              clk,
    input  wire              rst,
    input  wire [1:0]        tdm_phase,

    // ---- tasks and CTU positions -----------------------------------
    input  wire              task_valid,
    output wire              task_ready,
    input  wire [`TASK_W-1:0] task_data,
    input  wire [15:0]       ctu_pos,

    // ---- window caches ---------------------------------------------
    output reg  [1:0]        win_req_valid,
    output wire              win_req_slot,
    output wire [12:0]       win_req_x,
    output wire [12:0]       win_req_y,
    input  wire [1:0]        win_stall,
    input  wire [1:0]        win_valid,
    input  wire [5:0]        win_lane,
    input  wire [399:0]      win_data,

    // ---- CTU store -------------------------------------------------
    output reg               lb_req_valid,
    output wire              lb_req_slot,
    output wire [9:0]        lb_req_sb,
    input  wire [127:0]      lb_data,
    input  wire [2:0]        lb_lane,
    input  wire              lb_data_valid,

    // ---- results ---------------------------------------------------
    output wire              res_valid,
    input  wire              res_ready,
    output wire [`LRES_W-1:0] res_data,

    output wire              busy,
    output reg               fault
);

    localparam [1:0] SLOT_PHASE  = LANE / 2;
    localparam [1:0] PREP_PHASE  = SLOT_PHASE - 2'd1;
    localparam [1:0] CHECK_PHASE = SLOT_PHASE + 2'd1;

    genvar g, l;

    // =================================================================
    // Frame decode
    // =================================================================
    // The phase counter advances every clock, so each decode is taken
    // from the phase one clock early and leaves a register. The request
    // block, the issue check and the context shift own their copies.
    reg prep_cycle, check_cycle, issue_cycle, shift_cycle, cur_cycle;

    (* keep *) always @(posedge clk) prep_cycle  <= tdm_phase == PREP_PHASE - 2'd1;
    (* keep *) always @(posedge clk) check_cycle <= tdm_phase == SLOT_PHASE;
    (* keep *) always @(posedge clk) issue_cycle <= tdm_phase == CHECK_PHASE;
    (* keep *) always @(posedge clk) shift_cycle <= tdm_phase == CHECK_PHASE;
    (* keep *) always @(posedge clk) cur_cycle   <= tdm_phase == CHECK_PHASE;

    // =================================================================
    // Task intake
    // =================================================================
    // Tasks enter through a skid buffer, so task_ready is a register and
    // the scheduler's holding register meets no logic of this lane.
    wire               skid_ready;
    wire               next_valid;
    wire               next_ready;
    wire [`TASK_W-1:0] next_task;

    sbm_skid #(.WIDTH(`TASK_W)) task_skid (
        .clk(clk), .rst(rst),
        .in_valid(task_valid), .in_ready(skid_ready), .in_data(task_data),
        .out_valid(next_valid), .out_ready(next_ready), .out_data(next_task)
    );

    // no transfer while in reset
    assign task_ready = ~rst & skid_ready;

    // The intake loads only while it is empty. A job takes at least four
    // clocks, so the intake refills well before the next issue, and the
    // skid pop no longer waits on the issue decision.
    reg                intake_full;
    reg  [21:0]        intake_task;
    reg                intake_last;
    reg  [9:0]         intake_key;
    reg                intake_same;
    wire               intake_load = next_valid & ~intake_full;
    wire [9:0]         next_key    = {next_task[`TK_SLOT], next_task[`TK_IDX], next_task[`TK_CU]};

    assign next_ready = ~intake_full;

    // ---- job registers ---------------------------------------------
    reg                job_full;
    reg                job_second;
    reg                job_bi;
    reg                job_uni_list;
    reg  [5:0]         job_cu;
    reg  [2:0]         job_idx;
    reg                job_slot;
    reg                job_last;
    reg  [9:0]         job_sb;
    reg  [1:0]         job_inside;
    reg  [51:0]        job_pos;
    reg  [15:0]        job_frac;

    // ---- issue decision --------------------------------------------
    // The stall is masked with the list that was asked for as it is
    // registered. The take of the intake then depends on four registers
    // only. Every register group has its own copy of the masked stall,
    // so that each group gets its own take, and its own copy of the
    // intake load.
    localparam TAKES = 4;
    reg              req_job;
    reg              req_free;
    reg  [1:0]       req_wait;
    reg              issue_go;
    reg              issue_free;
    reg  [TAKES-1:0] stall_hit;
    reg  [2:0]       intake_open;
    wire [TAKES-1:0] take = {TAKES{intake_full}} &
                            (~{TAKES{job_full}} | ({TAKES{issue_free}} & ~stall_hit));
    wire             issued   = issue_go & ~stall_hit[0];
    wire             job_free = issue_free & ~stall_hit[0];
    wire             intake_next = intake_full ? ~take[0] : next_valid;

    generate
        for (g = 0; g < TAKES; g = g + 1) begin : take_copy
            (* keep *) always @(posedge clk)
                stall_hit[g] <= |(win_stall & req_wait);
        end

        for (g = 0; g < 3; g = g + 1) begin : open_copy
            (* keep *) always @(posedge clk)
                intake_open[g] <= rst | ~intake_next;
        end
    endgenerate

    always @(posedge clk) begin
        issue_go   <= ~rst & check_cycle & req_job;
        issue_free <= ~rst & check_cycle & req_free;
    end

    // ---- intake and job state --------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            intake_full <= 1'b0;
            job_full    <= 1'b0;
        end else begin
            intake_full <= intake_next;

            if (take[0]) begin
                job_full   <= 1'b1;
                job_second <= 1'b0;
            end else if (job_free)
                job_full <= 1'b0;
            else if (issued)
                job_second <= 1'b1;
        end
    end

    // ---- end of run ------------------------------------------------
    // A waiting task continues the run of the job ahead when its key
    // matches. The job ahead is the task loaded before it, so the key is
    // compared as the task enters the intake.
    always @(posedge clk)
        if (intake_load) begin
            intake_key  <= next_key;
            intake_same <= next_key == intake_key;
        end

    // ---- task fields -----------------------------------------------
    always @(posedge clk)
        if (intake_open[0]) begin
            intake_task <= next_task[21:0];
            intake_last <= next_task[`TK_LAST];
        end

    always @(posedge clk)
        if (take[1]) begin
            job_bi       <= intake_task[`TK_DIR] == 2'd3;
            job_uni_list <= intake_task[`TK_DIR] == 2'd2;
            job_cu       <= intake_task[`TK_CU];
            job_idx      <= intake_task[`TK_IDX];
            job_slot     <= intake_task[`TK_SLOT];
            job_last     <= intake_last;
            job_sb       <= {intake_task[`TK_SBY], intake_task[`TK_SBX]};
        end

    // ---- patch origin and window check, per list -------------------
    // The window test needs only the offset inside the CTU, because the
    // window is the CTU widened by 64 columns and 32 rows each side.
    // Offsets and origins are added as a task enters the intake, and the
    // window bounds are compared as it moves on, so no adder feeds a
    // compare within one clock. CTU positions are registered on entry. A
    // slot's position is set at its header, long before a task of that
    // CTU can reach a lane.
    reg  [15:0]        ctu_pos_q;

    always @(posedge clk)
        ctu_pos_q <= ctu_pos;

    wire [7:0]         next_ctu = ctu_pos_q[8*next_task[`TK_SLOT] +: 8];

    generate
        for (l = 0; l < 2; l = l + 1) begin : list
            localparam MV = 22 + 36 * l;
            wire [13:0] mv_x = next_task[MV+17:MV+4];
            wire [13:0] mv_y = next_task[MV+35:MV+22];
            reg  signed [14:0] dx, dy;
            reg  [12:0] origin_x, origin_y;
            reg  [7:0]  fraction;

            // integer parts of the vectors (mv >> 4)
            always @(posedge clk)
                if (intake_open[1+l]) begin
                    dx       <= $signed({8'd0, next_task[`TK_SBX], 2'b00}) + $signed(mv_x);
                    dy       <= $signed({8'd0, next_task[`TK_SBY], 2'b00}) + $signed(mv_y);
                    origin_x <= {2'b00, next_ctu[3:0], next_task[`TK_SBX], 2'b00} + mv_x[12:0];
                    origin_y <= {2'b00, next_ctu[7:4], next_task[`TK_SBY], 2'b00} + mv_y[12:0];
                    fraction <= {next_task[MV+21:MV+18], next_task[MV+3:MV]};
                end

            always @(posedge clk)
                if (take[2+l]) begin
                    job_inside[l]       <= (dx >= -15'sd64) & (dx <= 15'sd187) &
                                           (dy >= -15'sd32) & (dy <= 15'sd155);
                    job_pos[26*l +: 26] <= {origin_y, origin_x};
                    job_frac[8*l +: 8]  <= fraction;
                end
        end
    endgenerate

    // =================================================================
    // Slot requests
    // =================================================================
    reg  [4:0]   res_count;
    reg          req_read;
    reg          req_list;
    reg          req_slot;
    reg  [25:0]  req_pos;
    wire         job_list = job_bi ? job_second : job_uni_list;
    wire         job_end  = ~job_bi | job_second;
    reg  [5:0]   held;
    wire         credit   = job_second | (held < RES_DEPTH);
    wire         job_go   = job_full & credit;
    wire         read_now = job_go & job_inside[job_list];

    always @(posedge clk) begin
        if (rst) begin
            req_job  <= 1'b0;
            req_free <= 1'b0;
            req_read <= 1'b0;
            req_wait <= 2'b00;
        end else if (prep_cycle) begin
            req_job  <= job_go;
            req_free <= job_go & job_end;
            req_read <= read_now;
            req_wait <= {2{read_now}} & {job_list, ~job_list};
        end
    end

    always @(posedge clk)
        if (prep_cycle) begin
            req_list <= job_list;
            req_slot <= job_slot;
            req_pos  <= job_pos[26*job_list +: 26];
        end

    // The request is a register that is set for the slot clock only. It
    // clears as the reset asserts, so no request leaves in reset.
    always @(posedge clk or posedge rst) begin
        if (rst)
            win_req_valid <= 2'b00;
        else if (!prep_cycle)
            win_req_valid <= 2'b00;
        else
            win_req_valid <= {2{read_now}} & {job_list, ~job_list};
    end

    assign win_req_slot  = req_slot;
    assign win_req_x     = req_pos[12:0];
    assign win_req_y     = req_pos[25:13];

    // ---- in-flight context, one entry per frame --------------------
    // Patches return WIN_LATENCY clocks after the slot, a whole number of
    // frames, so the context rides a shift register of that many frames.
    // It is written in the issue clock, two clocks after the slot, and
    // read in a slot clock, which still falls within the same frame.
    // Only the valid bits are reset.
    localparam CTX_W      = 27;
    localparam CTX_FRAMES = WIN_LATENCY / 4;
    localparam CUR_FRAMES = (WIN_LATENCY - `LB_LATENCY) / 4;
    reg  [CTX_W-1:0]      ctx_q [0:CTX_FRAMES-1];
    reg  [CTX_FRAMES-1:0] ctx_valid;
    reg  [10:0]           cur_q [0:CUR_FRAMES-1];
    reg  [CUR_FRAMES-1:0] cur_valid;
    integer               f, h;
    wire                  end_run = job_last | ~(intake_full & intake_same);
    wire [CTX_W-1:0]      ctx_new = {job_slot, job_idx, job_cu, ~job_inside[job_list], end_run,
                                     job_end, job_bi, job_second, ~job_second, req_list,
                                     req_read, job_frac[8*job_list +: 8], 1'b1};

    always @(posedge clk) begin
        if (rst) begin
            ctx_valid <= {CTX_FRAMES{1'b0}};
            cur_valid <= {CUR_FRAMES{1'b0}};
        end else if (issue_cycle) begin
            ctx_valid <= {ctx_valid[CTX_FRAMES-2:0], issued};
            cur_valid <= {cur_valid[CUR_FRAMES-2:0], issued & ~job_second};
        end
    end

    always @(posedge clk)
        if (shift_cycle) begin
            ctx_q[0] <= ctx_new;
            for (f = 1; f < CTX_FRAMES; f = f + 1) ctx_q[f] <= ctx_q[f-1];
        end

    always @(posedge clk)
        if (cur_cycle) begin
            cur_q[0] <= {job_slot, job_sb};
            for (h = 1; h < CUR_FRAMES; h = h + 1) cur_q[h] <= cur_q[h-1];
        end

    // The current block is asked for CUR_FRAMES after the first patch,
    // so both arrive in the same clock.
    always @(posedge clk or posedge rst) begin
        if (rst)
            lb_req_valid <= 1'b0;
        else if (!prep_cycle)
            lb_req_valid <= 1'b0;
        else
            lb_req_valid <= cur_valid[CUR_FRAMES-1];
    end

    assign lb_req_slot  = cur_q[CUR_FRAMES-1][10];
    assign lb_req_sb    = cur_q[CUR_FRAMES-1][9:0];

    // =================================================================
    // Patch arrival
    // =================================================================
    // The arrival is known one clock before the slot. Each row group of
    // the patch gets its own registered load, list and clear, because
    // one enable for 200 registers is too wide a net.
    wire [CTX_W-1:0] arrival = ctx_q[CTX_FRAMES-1];
    wire             arriving = prep_cycle & ctx_valid[CTX_FRAMES-1];

    reg  [199:0]     patch;
    reg  [127:0]     cur;
    reg  [CTX_W-1:0] col_ctx;
    reg  [2:0]       cols_left;
    reg  [11:0]      column;
    reg              arrive, arrive_read, arrive_list, arrive_first;

    generate
        for (g = 0; g < 5; g = g + 1) begin : patch_row
            reg load, source, clear;

            (* keep *) always @(posedge clk) begin
                load   <= arriving;
                source <= arrival[10];
                clear  <= ~arrival[9];
            end

            always @(posedge clk)
                if (load)
                    patch[40*g +: 40] <= clear ? 40'd0 : win_data[200*source + 40*g +: 40];
        end

        for (g = 0; g < 2; g = g + 1) begin : cur_half
            reg load;

            (* keep *) always @(posedge clk)
                load <= arriving & arrival[11];

            always @(posedge clk)
                if (load)
                    cur[64*g +: 64] <= lb_data[64*g +: 64];
        end
    endgenerate

    always @(posedge clk) begin
        arrive       <= arriving;
        arrive_read  <= arrival[9];
        arrive_list  <= arrival[10];
        arrive_first <= arrival[11];
        if (arrive)
            col_ctx <= arrival;
    end

    // The column counts from the arrival while the lane is busy. Each
    // row of the patch and the current block select with their own copy.
    generate
        for (g = 0; g < 6; g = g + 1) begin : column_copy
            (* keep *) always @(posedge clk)
                column[2*g +: 2] <= arrive ? 2'd0 : column[2*g +: 2] + 2'd1;
        end
    endgenerate

    wire patch_missing = arrive_read &
                         ~(win_valid[arrive_list] && win_lane[3*arrive_list +: 3] == LANE);
    wire block_missing = arrive_first & ~(lb_data_valid && lb_lane == LANE);

    always @(posedge clk) begin
        if (rst) begin
            fault     <= 1'b0;
            cols_left <= 3'd0;
        end else begin
            if (arrive && (patch_missing || block_missing))
                fault <= 1'b1;
            if (arrive)
                cols_left <= 3'd4;
            else if (cols_left != 3'd0)
                cols_left <= cols_left - 3'd1;
        end
    end

    assign busy = cols_left != 3'd0;

    // =================================================================
    // Interpolation, one column of four samples per clock
    // =================================================================
    // ---- h1: horizontal differences --------------------------------
    reg               h1_v;
    reg  [CTX_W-1:0]  h1_ctx;
    reg  [1:0]        h1_col;
    reg  [59:0]       h1_base;
    reg  [44:0]       h1_diff;
    reg  [31:0]       h1_cur;
    integer           r;

    // column selects
    wire [39:0] pick_left, pick_right;
    wire [31:0] pick_cur;

    generate
        for (g = 0; g < 5; g = g + 1) begin : column_pick
            sbm_mux4 left  (.d(patch[40*g +: 32]),     .sel(column[2*g +: 2]), .q(pick_left[8*g +: 8]));
            sbm_mux4 right (.d(patch[40*g + 8 +: 32]), .sel(column[2*g +: 2]), .q(pick_right[8*g +: 8]));
        end
        for (g = 0; g < 4; g = g + 1) begin : cur_pick
            sbm_mux4 sample (.d(cur[32*g +: 32]), .sel(column[10 +: 2]), .q(pick_cur[8*g +: 8]));
        end
    endgenerate

    always @(posedge clk) begin
        h1_v   <= busy & ~rst;
        h1_ctx <= col_ctx;
        h1_col <= column[10 +: 2];
        for (r = 0; r < 5; r = r + 1) begin
            h1_base[12*r +: 12] <= {pick_left[8*r +: 8], 4'd0};
            h1_diff[9*r +: 9]   <= {1'b0, pick_right[8*r +: 8]} - {1'b0, pick_left[8*r +: 8]};
        end
        h1_cur <= pick_cur;
    end

    // ---- delay lines ------------------------------------------------
    // The current samples and the result key ride through the pipeline
    // with no logic on the way, so they wait in distributed RAM instead
    // of 314 flip-flops a lane. Every stage advances on every clock, so
    // a write pointer that counts every clock and reads 7 and 9 entries
    // behind it give the 8 clocks from h1 to avg and the 10 from h1 to
    // s2. The grade-7 image failed placement with the flip-flops at 79 %.
    reg  [3:0]  delay_wr;
    reg  [31:0] cur_line [0:15];
    reg  [9:0]  key_line [0:15];
    wire [3:0]  cur_rd = delay_wr - 4'd7;
    wire [3:0]  key_rd = delay_wr - 4'd9;

    initial delay_wr = 4'd0;

    always @(posedge clk) begin
        delay_wr           <= delay_wr + 4'd1;
        cur_line[delay_wr] <= h1_cur;
        key_line[delay_wr] <= h1_ctx[26:17];
    end

    // ---- h1m: multiplier inputs ------------------------------------
    // The placer spreads a lane's multipliers along the DSP row, so the
    // differences and a copy of the fraction per multiplier are
    // registered once more on their way there.
    reg               h1m_v;
    reg  [CTX_W-1:0]  h1m_ctx;
    reg  [1:0]        h1m_col;
    reg  [59:0]       h1m_base;
    reg  [44:0]       h1m_diff;
    reg  [19:0]       h1m_fx;

    always @(posedge clk) begin
        h1m_v    <= h1_v & ~rst;
        h1m_ctx  <= h1_ctx;
        h1m_col  <= h1_col;
        h1m_base <= h1_base;
        h1m_diff <= h1_diff;
    end

    generate
        for (g = 0; g < 5; g = g + 1) begin : h1m_fraction
            (* keep *) always @(posedge clk)
                h1m_fx[4*g +: 4] <= h1_ctx[4:1];
        end
    endgenerate

    // ---- h2: horizontal products -----------------------------------
    // Products and sums take separate clocks, because a combinational
    // MULT18X18D alone uses 3 ns of the 7.1 ns period.
    reg               h2_v;
    reg  [CTX_W-1:0]  h2_ctx;
    reg  [1:0]        h2_col;
    reg  [59:0]       h2_base;
    reg  [69:0]       h2_prod;
    integer           hr;

    always @(posedge clk) begin
        h2_v    <= h1m_v & ~rst;
        h2_ctx  <= h1m_ctx;
        h2_col  <= h1m_col;
        h2_base <= h1m_base;
        for (hr = 0; hr < 5; hr = hr + 1)
            h2_prod[14*hr +: 14] <= $signed({1'b0, h1m_fx[4*hr +: 4]}) * $signed(h1m_diff[9*hr +: 9]);
    end

    // ---- h3: horizontal sums ---------------------------------------
    reg               h3_v;
    reg  [CTX_W-1:0]  h3_ctx;
    reg  [1:0]        h3_col;
    reg  [59:0]       h3_h;
    integer           hs;

    always @(posedge clk) begin
        h3_v   <= h2_v & ~rst;
        h3_ctx <= h2_ctx;
        h3_col <= h2_col;
        for (hs = 0; hs < 5; hs = hs + 1)
            h3_h[12*hs +: 12] <= h2_base[12*hs +: 12] + h2_prod[14*hs +: 12];
    end

    // ---- v1: vertical differences ----------------------------------
    reg               v1_v;
    reg  [CTX_W-1:0]  v1_ctx;
    reg  [1:0]        v1_col;
    reg  [63:0]       v1_base;
    reg  [51:0]       v1_diff;
    integer           vd;

    always @(posedge clk) begin
        v1_v   <= h3_v & ~rst;
        v1_ctx <= h3_ctx;
        v1_col <= h3_col;
        for (vd = 0; vd < 4; vd = vd + 1) begin
            v1_base[16*vd +: 16] <= {h3_h[12*vd +: 12], 4'd0} + 16'd128;
            v1_diff[13*vd +: 13] <= {1'b0, h3_h[12*(vd+1) +: 12]} - {1'b0, h3_h[12*vd +: 12]};
        end
    end

    // ---- v1m: multiplier inputs ------------------------------------
    reg               v1m_v;
    reg  [CTX_W-1:0]  v1m_ctx;
    reg  [1:0]        v1m_col;
    reg  [63:0]       v1m_base;
    reg  [51:0]       v1m_diff;
    reg  [15:0]       v1m_fy;

    always @(posedge clk) begin
        v1m_v    <= v1_v & ~rst;
        v1m_ctx  <= v1_ctx;
        v1m_col  <= v1_col;
        v1m_base <= v1_base;
        v1m_diff <= v1_diff;
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : v1m_fraction
            (* keep *) always @(posedge clk)
                v1m_fy[4*g +: 4] <= v1_ctx[8:5];
        end
    endgenerate

    // ---- v2: vertical products -------------------------------------
    reg               v2a_v;
    reg  [CTX_W-1:0]  v2a_ctx;
    reg  [1:0]        v2a_col;
    reg  [63:0]       v2a_base;
    reg  [67:0]       v2a_prod;
    integer           vp;

    always @(posedge clk) begin
        v2a_v    <= v1m_v & ~rst;
        v2a_ctx  <= v1m_ctx;
        v2a_col  <= v1m_col;
        v2a_base <= v1m_base;
        for (vp = 0; vp < 4; vp = vp + 1)
            v2a_prod[17*vp +: 17] <= $signed({1'b0, v1m_fy[4*vp +: 4]}) * $signed(v1m_diff[13*vp +: 13]);
    end

    // ---- v3: vertical sums and rounding ----------------------------
    reg               v2_v;
    reg  [CTX_W-1:0]  v2_ctx;
    reg  [1:0]        v2_col;
    reg  [31:0]       v2_p;
    reg  [15:0]       vsum;
    integer           vs;

    always @(posedge clk) begin
        v2_v   <= v2a_v & ~rst;
        v2_ctx <= v2a_ctx;
        v2_col <= v2a_col;
        for (vs = 0; vs < 4; vs = vs + 1) begin
            vsum = v2a_base[16*vs +: 16] + v2a_prod[17*vs +: 16];
            v2_p[8*vs +: 8] <= vsum[15:8];
        end
    end

    // =================================================================
    // Bi-prediction average and SAD
    // =================================================================
    // The list 1 pass of a bi-prediction task follows its list 0 pass
    // column for column, so list 0 waits in a four-column shift register
    // that both passes advance, and no column select is needed.
    wire         v2_bi     = v2_ctx[13];
    wire         v2_second = v2_ctx[12];
    reg  [127:0] list0_hold;
    reg  [3:0]   hold_shift;
    wire [127:0] hold_in = {list0_hold[95:0], v2_p};
    reg          avg_v;
    reg  [CTX_W-1:0] avg_ctx;
    reg  [31:0]  avg_pred;
    reg  [31:0]  avg_cur;
    reg  [8:0]   avg;
    integer      ar;

    always @(posedge clk) begin
        avg_v   <= v2_v & ~rst;
        avg_ctx <= v2_ctx;
        avg_cur <= cur_line[cur_rd];
        for (ar = 0; ar < 4; ar = ar + 1) begin
            avg = {1'b0, list0_hold[96 + 8*ar +: 8]} + {1'b0, v2_p[8*ar +: 8]} + 9'd1;
            avg_pred[8*ar +: 8] <= (v2_bi && v2_second) ? avg[8:1] : v2_p[8*ar +: 8];
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : hold_column
            (* keep *) always @(posedge clk)
                hold_shift[g] <= v2a_v & v2a_ctx[13];

            always @(posedge clk)
                if (hold_shift[g])
                    list0_hold[32*g +: 32] <= hold_in[32*g +: 32];
        end
    endgenerate

    // ---- absolute differences --------------------------------------
    reg          s1_v;
    reg  [16:12] s1_ctx;
    reg  [31:0]  s1_abs;
    integer      sr;

    always @(posedge clk) begin
        s1_v   <= avg_v & ~rst;
        s1_ctx <= avg_ctx[16:12];
        for (sr = 0; sr < 4; sr = sr + 1)
            s1_abs[8*sr +: 8] <= (avg_pred[8*sr +: 8] > avg_cur[8*sr +: 8]) ?
                                 avg_pred[8*sr +: 8] - avg_cur[8*sr +: 8] :
                                 avg_cur[8*sr +: 8] - avg_pred[8*sr +: 8];
    end

    // ---- column sum ------------------------------------------------
    // The run flags are decoded here, a clock ahead of their use. A
    // column that is not counted, the list 0 pass of a bi-prediction
    // task, enters the sum as zero.
    reg          s2_done;
    reg          s2_emit;
    reg          s2_outside;
    reg  [9:0]   s2_sum;
    reg  [9:0]   s2_key;
    reg  [1:0]   avg_col, s1_col;
    wire         s1_count = s1_v & ~(s1_ctx[13] & ~s1_ctx[12]);
    wire         s1_done  = s1_v & s1_ctx[14] & (s1_col == 2'd3);

    always @(posedge clk) begin
        avg_col    <= v2_col;
        s1_col     <= avg_col;
        s2_done    <= ~rst & s1_done;
        s2_emit    <= ~rst & s1_done & s1_ctx[15];
        s2_outside <= s1_v & s1_ctx[16];
        s2_key     <= key_line[key_rd];
        s2_sum     <= s1_count ? ({2'b00, s1_abs[7:0]} + {2'b00, s1_abs[15:8]}) +
                                 ({2'b00, s1_abs[23:16]} + {2'b00, s1_abs[31:24]}) : 10'd0;
    end

    // ---- run accumulation ------------------------------------------
    reg  [22:0]  run_sad;
    reg  [10:0]  run_tasks;
    reg          run_out;
    wire [22:0]  sad_next   = run_sad + {13'd0, s2_sum};
    wire [10:0]  tasks_next = run_tasks + 11'd1;
    wire         out_next   = run_out | s2_outside;

    always @(posedge clk) begin
        if (rst || s2_emit) begin
            run_sad   <= 23'd0;
            run_tasks <= 11'd0;
            run_out   <= 1'b0;
        end else begin
            run_sad   <= sad_next;
            run_out   <= out_next;
            if (s2_done) run_tasks <= tasks_next;
        end
    end

    // ---- result FIFO -----------------------------------------------
    // A closed run is registered before it is written, and the FIFO
    // keeps a registered not-empty flag, so the pop meets no adder or
    // compare. held counts in-flight tasks and queued results together.
    reg  [`LRES_W-1:0] res_mem [0:RES_DEPTH-1];
    reg  [`LRES_W-1:0] res_rec;
    reg          res_push;
    reg  [3:0]   res_wr, res_rd;
    reg          res_any;
    reg  [5:0]   held_step;
    reg  [4:0]   count_step;
    wire         fifo_ready;
    wire         res_pop    = res_any & fifo_ready;
    wire         issue_new  = issued & ~job_second;
    wire         task_quiet = s2_done & ~s2_emit;

    always @(posedge clk) begin
        res_push <= ~rst & s2_emit;
        res_rec  <= {tasks_next, out_next, sad_next, s2_key};
        if (res_push)
            res_mem[res_wr] <= res_rec;
    end

    always @* begin
        case ({issue_new, task_quiet, res_pop})
        3'b100:         held_step = 6'd1;
        3'b010, 3'b001,
        3'b111:         held_step = 6'h3f;
        3'b011:         held_step = 6'h3e;
        default:        held_step = 6'd0;
        endcase
        case ({res_push, res_pop})
        2'b10:   count_step = 5'd1;
        2'b01:   count_step = 5'h1f;
        default: count_step = 5'd0;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            res_wr    <= 4'd0;
            res_rd    <= 4'd0;
            res_count <= 5'd0;
            res_any   <= 1'b0;
            held      <= 6'd0;
        end else begin
            if (res_push) res_wr <= res_wr + 4'd1;
            if (res_pop)  res_rd <= res_rd + 4'd1;
            res_count <= res_count + count_step;
            res_any   <= res_push | (res_count > 5'd1) | (res_any & ~res_pop);
            held      <= held + held_step;
        end
    end

    // ---- result register toward the collector ----------------------
    sbm_skid #(.WIDTH(`LRES_W)) res_skid (
        .clk(clk), .rst(rst),
        .in_valid(res_any), .in_ready(fifo_ready), .in_data(res_mem[res_rd]),
        .out_valid(res_valid), .out_ready(res_ready), .out_data(res_data)
    );

endmodule
