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
    localparam [1:0] ISSUE_PHASE = SLOT_PHASE + 2'd2;

    wire slot_cycle  = tdm_phase == SLOT_PHASE;
    wire prep_cycle  = tdm_phase == PREP_PHASE;
    wire issue_cycle = tdm_phase == ISSUE_PHASE;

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

    reg                intake_full;
    reg  [`TASK_W-1:0] intake_task;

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
    reg  [25:0]        job_pos   [0:1];
    reg  [7:0]         job_frac  [0:1];

    wire               job_free;
    wire               issued;
    wire               intake_move = intake_full & (~job_full | job_free);
    // no transfer while in reset
    assign task_ready = ~rst & skid_ready;
    // The intake loads only while it is empty. A job takes at least four
    // clocks, so the intake refills well before the next issue, and the
    // skid pop no longer waits on the issue decision.
    assign next_ready = ~intake_full;

    // ---- patch origin and window check -----------------------------
    // The window test needs only the offset inside the CTU, because the
    // window is the CTU widened by 64 columns and 32 rows each side.
    // CTU positions are registered on entry. A slot's position is set at
    // its header, long before a task of that CTU can reach a lane.
    reg  [15:0]        ctu_pos_q;

    always @(posedge clk)
        ctu_pos_q <= ctu_pos;

    wire               intake_slot = intake_task[`TK_SLOT];
    wire [7:0]         intake_ctu  = ctu_pos_q[8*intake_slot +: 8];
    reg  [12:0]        intake_ox   [0:1];
    reg  [12:0]        intake_oy   [0:1];
    reg  [1:0]         intake_inside;
    reg  signed [14:0] dx, dy;
    reg  [13:0]        mv_x, mv_y;
    integer            l;

    // integer parts of the vectors (mv >> 4)
    always @* begin
        for (l = 0; l < 2; l = l + 1) begin
            mv_x = (l != 0) ? intake_task[75:62] : intake_task[39:26];
            mv_y = (l != 0) ? intake_task[93:80] : intake_task[57:44];
            dx = $signed({8'd0, intake_task[14:10], 2'b00}) + $signed(mv_x) + 15'sd64;
            dy = $signed({8'd0, intake_task[19:15], 2'b00}) + $signed(mv_y) + 15'sd32;
            intake_inside[l] = ~dx[14] & (dx <= 15'sd251) & ~dy[14] & (dy <= 15'sd187);
            intake_ox[l] = {intake_ctu[3:0], 7'd0} - 13'd64 + dx[12:0];
            intake_oy[l] = {intake_ctu[7:4], 7'd0} - 13'd32 + dy[12:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            intake_full <= 1'b0;
            job_full <= 1'b0;
        end else begin
            if (next_valid && next_ready) begin
                intake_full <= 1'b1;
                intake_task <= next_task;
            end else if (intake_move)
                intake_full <= 1'b0;

            if (intake_move) begin
                job_full   <= 1'b1;
                job_second <= 1'b0;
                job_bi     <= intake_task[21:20] == 2'd3;
                job_uni_list   <= intake_task[21:20] == 2'd2;
                job_cu     <= intake_task[`TK_CU];
                job_idx    <= intake_task[`TK_IDX];
                job_slot   <= intake_slot;
                job_last   <= intake_task[`TK_LAST];
                job_sb     <= {intake_task[19:15], intake_task[14:10]};
                job_inside     <= intake_inside;
                job_pos[0] <= {intake_oy[0], intake_ox[0]};
                job_pos[1] <= {intake_oy[1], intake_ox[1]};
                job_frac[0] <= {intake_task[43:40], intake_task[25:22]};
                job_frac[1] <= {intake_task[79:76], intake_task[61:58]};
            end else if (job_free)
                job_full <= 1'b0;
            else if (issued)
                job_second <= 1'b1;
        end
    end

    // =================================================================
    // Slot requests
    // =================================================================
    reg  [4:0]   inflight;
    reg  [4:0]   res_count;
    reg          req_job;
    reg          req_read;
    reg          req_list;
    reg          req_slot;
    reg  [25:0]  req_pos;
    wire         job_list = job_bi ? job_second : job_uni_list;
    reg  [5:0]   held;
    wire         credit   = job_second | (held < RES_DEPTH);

    wire         read_now = job_full & credit & job_inside[job_list];

    always @(posedge clk) begin
        if (rst || issue_cycle) begin
            req_job  <= 1'b0;
            req_read <= 1'b0;
        end else if (prep_cycle) begin
            req_job  <= job_full & credit;
            req_read <= read_now;
            req_list <= job_list;
            req_slot <= job_slot;
            req_pos  <= job_pos[job_list];
        end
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

    // The cache registers its stall, and the lane registers it again
    // before use, so the issue is decided two clocks after the slot.
    reg  [1:0]   stall_q;

    always @(posedge clk)
        stall_q <= rst ? 2'b00 : win_stall;

    assign       issued   = issue_cycle & req_job & ~(req_read & stall_q[req_list]);
    wire         job_end  = ~job_bi | job_second;
    assign       job_free   = issued & job_end;

    // ---- in-flight context, one entry per frame --------------------
    // Patches return WIN_LATENCY clocks after the slot, a whole number of
    // frames, so the context rides a shift register of that many frames.
    // It is written in the issue clock, two clocks after the slot, and
    // read in a slot clock, which still falls within the same frame.
    localparam CTX_W      = 27;
    localparam CTX_FRAMES = WIN_LATENCY / 4;
    localparam CUR_FRAMES = (WIN_LATENCY - `LB_LATENCY) / 4;
    reg  [CTX_W-1:0] ctx_q [0:CTX_FRAMES-1];
    reg  [11:0]      cur_q [0:CUR_FRAMES-1];
    integer          f;
    wire             next_same = intake_full & (intake_task[`TK_CU] == job_cu) &
                                 (intake_task[`TK_IDX] == job_idx) & (intake_slot == job_slot);
    wire             end_run   = job_last | ~next_same;
    wire [CTX_W-1:0] ctx_new   = {job_slot, job_idx, job_cu, ~job_inside[job_list], end_run,
                                  job_end, job_bi, job_second, ~job_second, req_list,
                                  req_read, job_frac[job_list], 1'b1};

    always @(posedge clk) begin
        if (rst) begin
            for (f = 0; f < CTX_FRAMES; f = f + 1) ctx_q[f] <= {CTX_W{1'b0}};
            for (f = 0; f < CUR_FRAMES; f = f + 1) cur_q[f] <= 12'd0;
        end else if (issue_cycle) begin
            ctx_q[0] <= issued ? ctx_new : {CTX_W{1'b0}};
            for (f = 1; f < CTX_FRAMES; f = f + 1) ctx_q[f] <= ctx_q[f-1];
            cur_q[0] <= {issued & ~job_second, job_slot, job_sb};
            for (f = 1; f < CUR_FRAMES; f = f + 1) cur_q[f] <= cur_q[f-1];
        end
    end

    // The current block is asked for CUR_FRAMES after the first patch,
    // so both arrive in the same clock.
    always @(posedge clk or posedge rst) begin
        if (rst)
            lb_req_valid <= 1'b0;
        else if (!prep_cycle)
            lb_req_valid <= 1'b0;
        else
            lb_req_valid <= cur_q[CUR_FRAMES-1][11];
    end

    assign lb_req_slot  = cur_q[CUR_FRAMES-1][10];
    assign lb_req_sb    = cur_q[CUR_FRAMES-1][9:0];

    // =================================================================
    // Patch arrival
    // =================================================================
    wire [CTX_W-1:0] arrival      = ctx_q[CTX_FRAMES-1];
    wire             arrival_v    = slot_cycle & arrival[0];
    wire             arrival_read = arrival[9];
    wire             arrival_list = arrival[10];
    wire             arrival_first= arrival[11];

    reg  [199:0]     patch;
    reg  [127:0]     cur;
    reg  [CTX_W-1:0] col_ctx;
    reg  [2:0]       cols_left;
    reg  [1:0]       col;

    always @(posedge clk) begin
        if (rst) begin
            fault    <= 1'b0;
            cols_left <= 3'd0;
        end else begin
            if (arrival_v) begin
                patch    <= arrival_read ? win_data[200*arrival_list +: 200] : 200'd0;
                col_ctx     <= arrival;
                cols_left <= 3'd4;
                col      <= 2'd0;
                if (arrival_first) cur <= lb_data;
                if (arrival_read && !(win_valid[arrival_list] && win_lane[3*arrival_list +: 3] == LANE))
                    fault <= 1'b1;
                if (arrival_first && !(lb_data_valid && lb_lane == LANE))
                    fault <= 1'b1;
            end else if (cols_left != 3'd0) begin
                cols_left <= cols_left - 3'd1;
                col      <= col + 2'd1;
            end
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

    always @(posedge clk) begin
        h1_v   <= busy & ~rst;
        h1_ctx <= col_ctx;
        h1_col <= col;
        for (r = 0; r < 5; r = r + 1) begin
            h1_base[12*r +: 12] <= {patch[8*(5*r+col) +: 8], 4'd0};
            h1_diff[9*r +: 9]   <= {1'b0, patch[8*(5*r+col+1) +: 8]} -
                                   {1'b0, patch[8*(5*r+col) +: 8]};
        end
        for (r = 0; r < 4; r = r + 1)
            h1_cur[8*r +: 8] <= cur[8*(4*r+col) +: 8];
    end

    // ---- h2: horizontal products -----------------------------------
    // Products and sums take separate clocks, because a combinational
    // MULT18X18D alone uses 3 ns of the 7.1 ns period.
    reg               h2_v;
    reg  [CTX_W-1:0]  h2_ctx;
    reg  [1:0]        h2_col;
    reg  [59:0]       h2_base;
    reg  [69:0]       h2_prod;
    reg  [31:0]       h2_cur;
    integer           hr;

    always @(posedge clk) begin
        h2_v    <= h1_v & ~rst;
        h2_ctx  <= h1_ctx;
        h2_col  <= h1_col;
        h2_cur  <= h1_cur;
        h2_base <= h1_base;
        for (hr = 0; hr < 5; hr = hr + 1)
            h2_prod[14*hr +: 14] <= $signed({1'b0, h1_ctx[4:1]}) * $signed(h1_diff[9*hr +: 9]);
    end

    // ---- h3: horizontal sums ---------------------------------------
    reg               h3_v;
    reg  [CTX_W-1:0]  h3_ctx;
    reg  [1:0]        h3_col;
    reg  [59:0]       h3_h;
    reg  [31:0]       h3_cur;
    integer           hs;

    always @(posedge clk) begin
        h3_v   <= h2_v & ~rst;
        h3_ctx <= h2_ctx;
        h3_col <= h2_col;
        h3_cur <= h2_cur;
        for (hs = 0; hs < 5; hs = hs + 1)
            h3_h[12*hs +: 12] <= h2_base[12*hs +: 12] + h2_prod[14*hs +: 12];
    end

    // ---- v1: vertical differences ----------------------------------
    reg               v1_v;
    reg  [CTX_W-1:0]  v1_ctx;
    reg  [1:0]        v1_col;
    reg  [63:0]       v1_base;
    reg  [51:0]       v1_diff;
    reg  [31:0]       v1_cur;
    integer           vd;

    always @(posedge clk) begin
        v1_v   <= h3_v & ~rst;
        v1_ctx <= h3_ctx;
        v1_col <= h3_col;
        v1_cur <= h3_cur;
        for (vd = 0; vd < 4; vd = vd + 1) begin
            v1_base[16*vd +: 16] <= {h3_h[12*vd +: 12], 4'd0} + 16'd128;
            v1_diff[13*vd +: 13] <= {1'b0, h3_h[12*(vd+1) +: 12]} - {1'b0, h3_h[12*vd +: 12]};
        end
    end

    // ---- v2: vertical products -------------------------------------
    reg               v2a_v;
    reg  [CTX_W-1:0]  v2a_ctx;
    reg  [1:0]        v2a_col;
    reg  [63:0]       v2a_base;
    reg  [67:0]       v2a_prod;
    reg  [31:0]       v2a_cur;
    integer           vp;

    always @(posedge clk) begin
        v2a_v    <= v1_v & ~rst;
        v2a_ctx  <= v1_ctx;
        v2a_col  <= v1_col;
        v2a_cur  <= v1_cur;
        v2a_base <= v1_base;
        for (vp = 0; vp < 4; vp = vp + 1)
            v2a_prod[17*vp +: 17] <= $signed({1'b0, v1_ctx[8:5]}) * $signed(v1_diff[13*vp +: 13]);
    end

    // ---- v3: vertical sums and rounding ----------------------------
    reg               v2_v;
    reg  [CTX_W-1:0]  v2_ctx;
    reg  [1:0]        v2_col;
    reg  [31:0]       v2_p;
    reg  [31:0]       v2_cur;
    reg  [15:0]       vsum;
    integer           vs;

    always @(posedge clk) begin
        v2_v   <= v2a_v & ~rst;
        v2_ctx <= v2a_ctx;
        v2_col <= v2a_col;
        v2_cur <= v2a_cur;
        for (vs = 0; vs < 4; vs = vs + 1) begin
            vsum = v2a_base[16*vs +: 16] + v2a_prod[17*vs +: 16];
            v2_p[8*vs +: 8] <= vsum[15:8];
        end
    end

    // =================================================================
    // Bi-prediction average and SAD
    // =================================================================
    wire         v2_bi     = v2_ctx[13];
    wire         v2_second = v2_ctx[12];
    reg  [127:0] list0_hold;
    reg          avg_v;
    reg  [CTX_W-1:0] avg_ctx;
    reg  [31:0]  avg_pred;
    reg  [31:0]  avg_cur;
    reg  [8:0]   avg;
    integer      ar;

    always @(posedge clk) begin
        avg_v   <= v2_v & ~rst;
        avg_ctx <= v2_ctx;
        avg_cur <= v2_cur;
        if (v2_v && v2_bi && !v2_second)
            list0_hold[32*v2_col +: 32] <= v2_p;
        for (ar = 0; ar < 4; ar = ar + 1) begin
            avg = {1'b0, list0_hold[32*v2_col + 8*ar +: 8]} + {1'b0, v2_p[8*ar +: 8]} + 9'd1;
            avg_pred[8*ar +: 8] <= (v2_bi && v2_second) ? avg[8:1] : v2_p[8*ar +: 8];
        end
    end

    // ---- absolute differences --------------------------------------
    reg          s1_v;
    reg  [CTX_W-1:0] s1_ctx;
    reg  [31:0]  s1_abs;
    integer      sr;

    always @(posedge clk) begin
        s1_v   <= avg_v & ~rst;
        s1_ctx <= avg_ctx;
        for (sr = 0; sr < 4; sr = sr + 1)
            s1_abs[8*sr +: 8] <= (avg_pred[8*sr +: 8] > avg_cur[8*sr +: 8]) ?
                                 avg_pred[8*sr +: 8] - avg_cur[8*sr +: 8] :
                                 avg_cur[8*sr +: 8] - avg_pred[8*sr +: 8];
    end

    // ---- column sum ------------------------------------------------
    reg          s2_v;
    reg  [CTX_W-1:0] s2_ctx;
    reg  [9:0]   s2_sum;
    reg  [1:0]   avg_col, s1_col, s2_col;

    always @(posedge clk) begin
        avg_col  <= v2_col;
        s1_col <= avg_col;
        s2_col <= s1_col;
        s2_v   <= s1_v & ~rst;
        s2_ctx <= s1_ctx;
        s2_sum <= ({2'b00, s1_abs[7:0]} + {2'b00, s1_abs[15:8]}) +
                  ({2'b00, s1_abs[23:16]} + {2'b00, s1_abs[31:24]});
    end

    // ---- run accumulation ------------------------------------------
    wire         s2_bi     = s2_ctx[13];
    wire         s2_second = s2_ctx[12];
    wire         s2_count  = s2_v & ~(s2_bi & ~s2_second);
    wire         s2_jobend = s2_ctx[14];
    wire         s2_endrun = s2_ctx[15];
    wire         s2_out    = s2_ctx[16];
    wire         task_done = s2_v & s2_jobend & (s2_col == 2'd3);

    reg  [22:0]  run_sad;
    reg  [10:0]  run_tasks;
    reg          run_out;
    wire [22:0]  sad_next   = run_sad + (s2_count ? {13'd0, s2_sum} : 23'd0);
    wire [10:0]  tasks_next = run_tasks + 11'd1;
    wire         out_next   = run_out | (s2_v & s2_out);
    wire         emit       = task_done & s2_endrun;
    wire [`LRES_W-1:0] emit_rec = {tasks_next, out_next, sad_next,
                                   s2_ctx[26], s2_ctx[25:23], s2_ctx[22:17]};

    always @(posedge clk) begin
        if (rst) begin
            run_sad   <= 23'd0;
            run_tasks <= 11'd0;
            run_out   <= 1'b0;
        end else if (emit) begin
            run_sad   <= 23'd0;
            run_tasks <= 11'd0;
            run_out   <= 1'b0;
        end else begin
            run_sad   <= sad_next;
            run_out   <= out_next;
            if (task_done) run_tasks <= tasks_next;
        end
    end

    // ---- result FIFO -----------------------------------------------
    reg  [`LRES_W-1:0] res_mem [0:RES_DEPTH-1];
    reg  [3:0]   res_wr, res_rd;
    wire         fifo_valid = res_count != 5'd0;
    wire         fifo_ready;
    wire         res_pop = fifo_valid & fifo_ready;

    always @(posedge clk) begin
        if (rst) begin
            res_wr    <= 4'd0;
            res_rd    <= 4'd0;
            res_count <= 5'd0;
            inflight  <= 5'd0;
            held      <= 6'd0;
        end else begin
            if (emit) begin
                res_mem[res_wr] <= emit_rec;
                res_wr <= res_wr + 4'd1;
            end
            if (res_pop) res_rd <= res_rd + 4'd1;
            res_count <= res_count + {4'd0, emit} - {4'd0, res_pop};
            inflight  <= inflight + {4'd0, issued & ~job_second} - {4'd0, task_done};
            held      <= held + {5'd0, issued & ~job_second} + {5'd0, emit}
                              - {5'd0, task_done} - {5'd0, res_pop};
        end
    end

    // ---- result register toward the collector ----------------------
    sbm_skid #(.WIDTH(`LRES_W)) res_skid (
        .clk(clk), .rst(rst),
        .in_valid(fifo_valid), .in_ready(fifo_ready), .in_data(res_mem[res_rd]),
        .out_valid(res_valid), .out_ready(res_ready), .out_data(res_data)
    );

endmodule
