// ===================================================================
// sbm_derive_engine.v : subblock merge list and task generator
// ===================================================================
`include "sbm_defs.vh"

module sbm_derive_engine (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [319:0]          pp_bank0,
    input  wire [319:0]          pp_bank1,
    input  wire [1:0]            pp_nobwd,

    input  wire                  cu_req_valid,
    output wire                  cu_req_ready,
    input  wire [15:0]           cu_req,
    input  wire [3:0]            cu_ctx,

    output reg  [12:0]           jr_addr,
    input  wire [63:0]           jr_data,

    output reg  [7:0]            col_addr,
    input  wire [105:0]          col_data,

    output wire                  cand_valid,
    input  wire                  cand_ready,
    output wire [`CAND_W-1:0]    cand,

    output wire                  task_valid,
    input  wire                  task_ready,
    output wire [`TASK_W-1:0]    task_data
);

    // ================================================================
    // Helpers
    // ================================================================
    // Sums of clauses 8.5.5.5 and 8.5.5.9 stay below 2^31 in magnitude
    // for 18-bit control points, so 33 bits hold every partial sum.
    function signed [32:0] sx18;
        input [17:0] v;
        begin
            sx18 = {{15{v[17]}}, v};
        end
    endfunction

    // ITU-T H.266, clause 8.5.2.14 with rightShift 7: ties go towards
    // zero, (v + 64 - (v >= 0)) >> 7
    function signed [25:0] round7;
        input signed [32:0] v;
        reg   signed [32:0] r;
        begin
            r = (v + 33'sd64 - $signed({32'd0, ~v[32]})) >>> 7;
            round7 = r[25:0];
        end
    endfunction

    function signed [19:0] diff20;
        input [17:0] a;
        input [17:0] b;
        begin
            diff20 = $signed({a[17], a[17], a}) - $signed({b[17], b[17], b});
        end
    endfunction

    function signed [18:0] diff19;
        input [17:0] a;
        input [17:0] b;
        begin
            diff19 = $signed({a[17], a}) - $signed({b[17], b});
        end
    endfunction

    function signed [18:0] sum19;
        input [17:0] a;
        input [17:0] b;
        begin
            sum19 = $signed({a[17], a}) + $signed({b[17], b});
        end
    endfunction

    function signed [32:0] sx19;
        input signed [18:0] v;
        begin
            sx19 = {{14{v[18]}}, v};
        end
    endfunction

    function signed [25:0] sx20;
        input signed [19:0] v;
        begin
            sx20 = {{6{v[19]}}, v};
        end
    endfunction

    // The range tests look at the bits above 17 only, because a compare
    // against a constant is built as a carry chain.
    function [17:0] clip18;
        input signed [25:0] v;
        begin
            clip18 = (~v[25] & (|v[24:17]))  ? 18'h1FFFF :
                     ( v[25] & ~(&v[24:17])) ? 18'h20000 : v[17:0];
        end
    endfunction

    function [35:0] clip_mv;
        input signed [25:0] x;
        input signed [25:0] y;
        begin
            clip_mv = {clip18(y), clip18(x)};
        end
    endfunction

    // ================================================================
    // States
    // ================================================================
    localparam ST_IDLE      = 5'd0;
    localparam ST_FETCH     = 5'd1;
    localparam ST_PREP1     = 5'd2;
    localparam ST_PREP2     = 5'd3;
    localparam ST_LOOKUP    = 5'd4;
    localparam ST_SCAN      = 5'd5;
    localparam ST_INH_A     = 5'd6;
    localparam ST_INH_B     = 5'd7;
    localparam ST_INH_FETCH = 5'd8;
    localparam ST_INH_MUL   = 5'd9;
    localparam ST_CONST     = 5'd10;
    localparam ST_ZERO      = 5'd11;
    localparam ST_HANDOFF   = 5'd12;
    localparam ST_PREP0     = 5'd16;

    (* fsm_encoding = "one-hot" *)
    reg [4:0] state;

    localparam EM_IDLE  = 2'd0;
    localparam EM_REC   = 2'd1;
    localparam EM_SETUP = 2'd2;
    localparam EM_RUN   = 2'd3;

    reg [1:0] emit_state;

    // step counters, each cleared outside its own state
    reg [1:0] pk_step;
    reg [3:0] lk_step;
    reg [3:0] mul_step;
    reg [3:0] cst_step;
    reg [3:0] set_step;

    // ================================================================
    // CU request and parameters
    // ================================================================
    reg        cu_slot;
    reg [5:0]  cu_idx;
    reg [3:0]  ctu_x;
    reg [3:0]  ctu_y;
    reg        col_ok;
    reg [1:0]  list_ok;
    reg        cu_error;

    reg [15:0] poc;
    reg        slice_p;
    reg        col_from_l0;
    reg [1:0]  col_ref_idx;
    reg [1:0]  cached0;
    reg [1:0]  cached1;
    reg        sbtmvp_en;
    reg        affine_en;
    reg        six_en;
    reg [2:0]  max_cand;
    reg [11:0] pic_w;
    reg [11:0] pic_h;
    reg [63:0] ref_poc0;
    reg [63:0] ref_poc1;
    reg        no_backward;

    // ---- CU request slice -----------------------------------------
    wire        req_valid_in;
    wire [15:0] req_word;
    wire [3:0]  req_ctx;

    sbm_derive_slice #(.WIDTH(20)) u_req_slice (
        .clk(clk), .rst(rst),
        .in_valid(cu_req_valid), .in_ready(cu_req_ready), .in_data({cu_ctx, cu_req}),
        .out_valid(req_valid_in), .out_ready(state == ST_IDLE), .out_data({req_ctx, req_word}));

    // The parameter fields are taken through the bank multiplexer alone
    // and decoded on later clocks, because the banks sit in the parser.
    wire [319:0] pp_sel = req_word[7] ? pp_bank1 : pp_bank0;

    // ================================================================
    // CU record
    // ================================================================
    // Beats 0 to 14 stay here. The affine block of the inherited
    // neighbour is read again when it is needed.
    reg [63:0]  rec [0:`CU_BEATS_FIXED-1];
    reg [255:0] n_aff;
    reg [5:0]   fetch_beat;
    reg [5:0]   fetch_end;
    reg         addr_valid;
    reg [5:0]   addr_beat;
    reg         fetch_valid;
    reg [5:0]   fetch_beat_d;

    // jr_data follows the registered address by two clocks and is
    // registered on entry, so a beat lands three clocks after its
    // address. Write enables are decoded one clock ahead, because each
    // one steers 64 flip-flops.
    reg  [63:0] jr_beat;
    reg         fetch_valid_d;
    reg  [5:0]  fetch_beat_dd;
    wire [5:0]  aff_offset = fetch_beat_dd - `CU_BEATS_FIXED;
    reg  [18:0] fetch_we;
    integer     wb;

    always @(posedge clk) begin
        jr_beat       <= jr_data;
        fetch_beat_d  <= addr_beat;
        fetch_beat_dd <= fetch_beat_d;
        for (wb = 0; wb < `CU_BEATS_FIXED; wb = wb + 1)
            fetch_we[wb] <= fetch_valid_d && (fetch_beat_dd == wb[5:0]);
        for (wb = 0; wb < 4; wb = wb + 1)
            fetch_we[`CU_BEATS_FIXED + wb] <= fetch_valid_d && (fetch_beat_dd >= `CU_BEATS_FIXED) &&
                                               (aff_offset[1:0] == wb[1:0]);
        for (wb = 0; wb < `CU_BEATS_FIXED; wb = wb + 1)
            if (fetch_we[wb])
                rec[wb] <= jr_beat;
        for (wb = 0; wb < 4; wb = wb + 1)
            if (fetch_we[`CU_BEATS_FIXED + wb])
                n_aff[64*wb +: 64] <= jr_beat;
    end

    // header fields, copied once the record is in
    wire [63:0] hdr = rec[0];
    reg  [4:0]  x4;
    reg  [4:0]  y4;
    reg  [2:0]  log2w;
    reg  [2:0]  log2h;
    reg  [7:0]  cb_w;
    reg  [7:0]  cb_h;
    reg  [2:0]  shift_w;
    reg  [2:0]  shift_h;
    reg  [2:0]  half_h;
    reg  [3:0]  rot_shift;
    wire [10:0] xcb   = {ctu_x, x4, 2'd0};
    wire [10:0] ycb   = {ctu_y, y4, 2'd0};
    wire [3:0]  log2_area = {1'b0, log2w} + {1'b0, log2h};

    // neighbour n (A0 A1 A2 B0 B1 B2 B3) beats
    wire [63:0] nba [0:6];
    wire [63:0] nbb [0:6];
    genvar gn;
    generate
        for (gn = 0; gn < 7; gn = gn + 1) begin : g_nb
            assign nba[gn] = rec[1 + 2*gn];
            assign nbb[gn] = rec[2 + 2*gn];
        end
    endgenerate

    function [1:0] nb_pf;
        input [63:0] a;
        begin
            nb_pf = {a[`NBA_PF1], a[`NBA_PF0]};
        end
    endfunction

    // ================================================================
    // Per-CU values
    // ================================================================
    reg [1:0]         a1_hit;
    reg [35:0]        tmv_raw;
    reg signed [13:0] tmv_x;
    reg signed [13:0] tmv_y;
    reg signed [16:0] cur_diff0;
    reg signed [16:0] cur_diff1;
    reg [7:0]         hi_x;
    reg [6:0]         hi_y;
    reg signed [15:0] base_x;
    reg signed [15:0] base_y;
    reg [7:0]         ctr_addr;
    reg               cp4_ok;
    reg [7:0]         cp4_addr;
    reg [4:0]         nx_last;
    reg [4:0]         ny_last;
    reg [4:0]         scan_i_last;
    reg [8:0]         scan_total;
    reg [10:0]        ntask;

    wire [1:0]  a1_pf   = nb_pf(nba[`NB_A1]) & {2{nba[`NB_A1][`NBA_AVAIL]}};
    wire [1:0]  a1_r0   = nba[`NB_A1][`NBA_REF0];
    wire [1:0]  a1_r1   = nba[`NB_A1][`NBA_REF1];
    wire [15:0] col_poc = col_from_l0 ? ref_poc0[16*col_ref_idx +: 16]
                                      : ref_poc1[16*col_ref_idx +: 16];

    // The POCs are picked on one clock and compared on the next, so that
    // the reference multiplexers and the 16-bit compares do not share a
    // clock.
    reg  [1:0]  a1_pf_q;
    reg  [15:0] a1_poc0;
    reg  [15:0] a1_poc1;
    reg  [15:0] col_poc_q;
    wire a1_l0_hit = a1_pf_q[0] & (a1_poc0 == col_poc_q);
    wire a1_l1_hit = a1_pf_q[1] & ~slice_p & (a1_poc1 == col_poc_q);

    // ITU-T H.266, clause 8.5.2.14 with rightShift 4
    function signed [13:0] round4;
        input [17:0] v;
        reg signed [18:0] r;
        begin
            r = ($signed({v[17], v}) + 19'sd8 - $signed({18'd0, ~v[17]})) >>> 4;
            round4 = r[13:0];
        end
    endfunction

    wire signed [15:0] tmv_x16 = {{2{tmv_x[13]}}, tmv_x};
    wire signed [15:0] tmv_y16 = {{2{tmv_y[13]}}, tmv_y};

    reg  [11:0] room_x;
    reg  [11:0] room_y;
    wire [7:0]  br_x   = {1'b0, x4, 2'd0} + cb_w;
    wire [7:0]  br_y   = {1'b0, y4, 2'd0} + cb_h;

    // ---- collocated position to buffer address --------------------
    // The collocated grid is 16x16, so positions are rounded with
    // (x >> 4) << 4 where H.266 uses 8.
    function [7:0] col_address;
        input               slot;
        input signed [15:0] rel_x;
        input signed [15:0] rel_y;
        input [7:0]         lim_x;
        input [6:0]         lim_y;
        reg   [7:0]         cx;
        reg   [6:0]         cy;
        begin
            cx = rel_x[15] ? 8'd0 : (rel_x > $signed({8'd0, lim_x})) ? lim_x : rel_x[7:0];
            cy = rel_y[15] ? 7'd0 : (rel_y > $signed({9'd0, lim_y})) ? lim_y : rel_y[6:0];
            col_address = {slot, cy[6:4], cx[7:4]};
        end
    endfunction

    // ================================================================
    // Candidate list
    // ================================================================
    // Two banks, so the next CU's list is built while the emitter
    // works through the current one.
    reg [2:0]   c_type  [0:15];
    reg [1:0]   c_dir   [0:15];
    reg [1:0]   c_ref0  [0:15];
    reg [1:0]   c_ref1  [0:15];
    reg         c_six   [0:15];
    reg [2:0]   c_flags [0:15];
    reg [215:0] c_cp    [0:15];
    reg         list_bank;
    reg [2:0]   count;
    reg         list_full;
    reg         scan_skip;
    reg         scan_issue_done;
    reg         scan_wait;
    reg         scan_result_done;

    // A derived candidate is requested by its source, assembled from
    // the source's registers on the next clock and written to the list
    // (distributed RAM) on the clock after.
    localparam SRC_SBTMVP  = 2'd0;
    localparam SRC_INHERIT = 2'd1;
    localparam SRC_CONST   = 2'd2;
    localparam SRC_ZERO    = 2'd3;

    reg         req_sbtmvp;
    reg         req_inherit;
    reg         req_const;
    reg         req_zero;
    wire        req_valid = req_sbtmvp | req_inherit | req_const | req_zero;
    wire [1:0]  req_src   = req_inherit ? SRC_INHERIT : req_const ? SRC_CONST :
                            req_zero ? SRC_ZERO : SRC_SBTMVP;
    reg [2:0]   req_idx;
    reg         app_valid;
    reg [2:0]   app_idx;
    reg [2:0]   app_type;
    reg [1:0]   app_dir;
    reg [1:0]   app_ref0;
    reg [1:0]   app_ref1;
    reg         app_six;
    reg [215:0] app_cp;

    // flags known at derivation: error, rows not stored, wrong reference
    wire [3:0] app_addr = {list_bank, app_idx};

    always @(posedge clk) begin
        if (app_valid) begin
            c_type[app_addr]  <= app_type;
            c_dir[app_addr]   <= app_dir;
            c_ref0[app_addr]  <= app_ref0;
            c_ref1[app_addr]  <= app_ref1;
            c_six[app_addr]   <= app_six;
            c_flags[app_addr] <= {cu_error,
                                  ~col_ok | (app_dir[0] & ~list_ok[0]) | (app_dir[1] & ~list_ok[1]),
                                  (app_dir[0] & (app_ref0 != cached0)) |
                                  (app_dir[1] & (app_ref1 != cached1))};
            c_cp[app_addr]    <= app_cp;
        end
    end

    // SbTMVP
    reg [1:0]   ctr_pf;
    reg [35:0]  ctr_mv0;
    reg [35:0]  ctr_mv1;
    reg [1:0]   scan_dir;
    reg [4:0]   scan_i;
    reg [4:0]   scan_j;
    reg [8:0]   scan_issued;
    reg [8:0]   scan_done;

    // temporal corner (CP4)
    reg [1:0]   c3_pf;
    reg [35:0]  c3_mv0;
    reg [35:0]  c3_mv1;

    // ================================================================
    // Collocated lookups
    // ================================================================
    localparam K_CTR  = 2'd1;
    localparam K_CP4  = 2'd2;
    localparam K_SCAN = 2'd3;

    // tag: [1:0] kind, [6:2] i, [11:7] j
    reg         lk_valid;
    reg [11:0]  lk_tag;
    reg         lk_sb_flag;
    reg         rd_valid;
    reg [11:0]  rd_tag;
    reg         rd_sb_flag;

    always @(posedge clk) begin
        rd_tag     <= lk_tag;
        rd_sb_flag <= lk_sb_flag;
    end

    // One scaling pipeline serves both lists. Each entry is held for
    // two clocks and scaled for list 0, then list 1, so lookups are
    // issued at most every other clock.
    reg         rp_first;
    reg         rp_second;
    reg [105:0] rp_entry;
    reg [11:0]  rp_tag;
    reg         rp_sb_flag;

    always @(posedge clk) begin
        if (rd_valid) begin
            rp_entry   <= col_data;
            rp_tag     <= rd_tag;
            rp_sb_flag <= rd_sb_flag;
        end
    end

    wire        sc_valid;
    wire        sc_list;
    wire [11:0] sc_tag;
    wire        sc_avail_raw;
    wire [35:0] sc_mv_raw;

    sbm_col_scale #(.TAG_W(12)) u_scale (
        .clk(clk), .rst(rst), .in_valid(rp_first | rp_second), .in_tag(rp_tag), .in_entry(rp_entry),
        .in_intra(~col_ok), .in_sb_flag(rp_sb_flag), .in_list(rp_second),
        .no_backward(no_backward), .col_from_l0(col_from_l0), .cur_diff0(cur_diff0), .cur_diff1(cur_diff1),
        .out_valid(sc_valid), .out_tag(sc_tag), .out_list(sc_list), .out_avail(sc_avail_raw), .out_mv(sc_mv_raw));

    // list 0 result, waiting for list 1
    reg         sc0_avail;
    reg [35:0]  sc0_mv;

    always @(posedge clk) begin
        if (sc_valid && !sc_list) begin
            sc0_avail <= sc_avail_raw;
            sc0_mv    <= sc_mv_raw;
        end
    end

    wire        sc0_valid     = sc_valid & sc_list;
    wire [11:0] sc0_tag       = sc_tag;
    wire        sc1_avail_raw = sc_avail_raw;
    wire [35:0] sc1_mv_raw    = sc_mv_raw;

    // list 1 is never derived in a P slice
    wire        sc1_avail = sc1_avail_raw & ~slice_p;
    wire [35:0] sc1_mv    = sc1_avail ? sc1_mv_raw : 36'd0;
    wire [1:0]  sc_avail  = {sc1_avail, sc0_avail};
    wire [1:0]  sc_kind   = sc0_tag[1:0];

    // ================================================================
    // Inherited affine
    // ================================================================
    reg         n_type_b;
    reg [1:0]   n_pf;
    reg [1:0]   n_ref0;
    reg [1:0]   n_ref1;
    reg         n_six;
    reg         n_boundary;
    reg [2:0]   n_sw;
    reg [2:0]   n_sh_own;
    reg signed [12:0] n_dx0;
    reg signed [12:0] n_dx1;
    reg signed [12:0] n_dy0;
    reg signed [12:0] n_dy2;
    reg [215:0] n_cp;
    reg         n_list;

    wire a0_aff = nba[`NB_A0][`NBA_AVAIL] & nba[`NB_A0][`NBA_AFFINE];
    wire a1_aff = nba[`NB_A1][`NBA_AVAIL] & nba[`NB_A1][`NBA_AFFINE];
    wire b0_aff = nba[`NB_B0][`NBA_AVAIL] & nba[`NB_B0][`NBA_AFFINE];
    wire b1_aff = nba[`NB_B1][`NBA_AVAIL] & nba[`NB_B1][`NBA_AFFINE];
    wire b2_aff = nba[`NB_B2][`NBA_AVAIL] & nba[`NB_B2][`NBA_AFFINE];

    // first affine neighbour of the group
    reg        pick_found;
    reg [2:0]  pick_nb;
    reg [2:0]  pick_blk;
    always @(*) begin
        pick_found = 1'b0;
        pick_nb    = `NB_A0;
        pick_blk   = 3'd0;
        if (state == ST_INH_A) begin
            if (a0_aff) begin
                pick_found = 1'b1; pick_nb = `NB_A0; pick_blk = 3'd0;
            end else if (a1_aff) begin
                pick_found = 1'b1; pick_nb = `NB_A1; pick_blk = 3'd1;
            end
        end else begin
            if (b0_aff) begin
                pick_found = 1'b1; pick_nb = `NB_B0; pick_blk = 3'd2;
            end else if (b1_aff) begin
                pick_found = 1'b1; pick_nb = `NB_B1; pick_blk = 3'd3;
            end else if (b2_aff) begin
                pick_found = 1'b1; pick_nb = `NB_B2; pick_blk = 3'd4;
            end
        end
    end

    reg  [63:0] pick_a;
    reg  [63:0] pick_b;
    reg  [2:0]  pick_blk_q;
    reg  [2:0]  pick_nb_q;
    wire [10:0] pick_x  = pick_b[`NBB_X];
    wire [10:0] pick_y  = pick_b[`NBB_Y];
    wire [2:0]  pick_lw = pick_b[`NBB_LOG2W];
    wire [2:0]  pick_lh = pick_b[`NBB_LOG2H];
    reg  [11:0] pick_bottom;
    wire        pick_boundary = (pick_bottom[6:0] == 7'd0) && (pick_bottom == {1'b0, ycb});

    // control points of the list being inherited
    wire [127:0] inh_beats = n_list ? n_aff[255:128] : n_aff[127:0];
    wire signed [17:0] inh_cp0x = inh_beats[17:0];
    wire signed [17:0] inh_cp0y = inh_beats[35:18];
    wire signed [17:0] inh_cp1x = inh_beats[53:36];
    wire signed [17:0] inh_cp1y = inh_beats[81:64];
    wire signed [17:0] inh_cp2x = inh_beats[99:82];
    wire signed [17:0] inh_cp2y = inh_beats[117:100];

    // At the CTU-row boundary the record carries bottom subblock
    // vectors, which always give a 4-parameter model.
    wire six_eff = n_six & ~n_boundary;
    reg signed [18:0] inh_ex;
    reg signed [18:0] inh_ey;
    reg signed [18:0] inh_fx;
    reg signed [18:0] inh_fy;
    wire [2:0] inh_sh = six_eff ? n_sh_own : n_sw;

    // Product t of 0..3 multiplies by dx0, dx1, dy0 or dy2. CP0 sums
    // products 0 and 2, CP1 1 and 2, CP2 0 and 3, so steps 1 to 6 issue
    // 0, 2, 1, 2, 0, 3 and one accumulator builds the points in turn.
    reg [1:0] mul_t;
    always @(*)
        case (mul_step[2:0])
        3'd1:    mul_t = 2'd0;
        3'd2:    mul_t = 2'd2;
        3'd3:    mul_t = 2'd1;
        3'd4:    mul_t = 2'd2;
        3'd5:    mul_t = 2'd0;
        default: mul_t = 2'd3;
        endcase

    reg signed [18:0] mul_ax;
    reg signed [18:0] mul_ay;
    reg signed [12:0] mul_b;
    always @(*) begin
        mul_ax = mul_t[1] ? inh_fx : inh_ex;
        mul_ay = mul_t[1] ? inh_fy : inh_ey;
        case (mul_t)
        2'd0:    mul_b = n_dx0;
        2'd1:    mul_b = n_dx1;
        2'd2:    mul_b = n_dy0;
        default: mul_b = n_dy2;
        endcase
    end

    // The 19-bit difference is split into its upper 18 bits, which fit
    // one multiplier, and its lowest bit, added back a stage later.
    reg               half_valid;
    reg [2:0]         half_shift;
    reg signed [31:0] half_x;
    reg signed [31:0] half_y;
    reg signed [12:0] odd_x;
    reg signed [12:0] odd_y;
    reg               prod_valid;
    reg [2:0]         prod_shift;
    reg signed [32:0] prod_x;
    reg signed [32:0] prod_y;
    reg               add_valid;
    reg signed [32:0] add_x;
    reg signed [32:0] add_y;
    reg signed [32:0] acc_x, acc_y;
    reg signed [32:0] acc_base_x, acc_base_y;
    reg [2:0]         acc_count;
    reg               rnd_go;
    reg [5:0]         rnd_we;
    reg [1:0]         rnd_point;
    reg signed [25:0] rnd_x, rnd_y;

    // The operands are registered twice in front of the multipliers.
    // The second copy feeds nothing but the multiplier, so it is placed
    // beside it, and the route from the operand logic gets its own clock.
    reg               opd_valid;
    reg [2:0]         opd_shift;
    reg signed [17:0] opd_hx;
    reg signed [17:0] opd_hy;
    reg signed [12:0] opd_b;
    reg signed [12:0] opd_ox;
    reg signed [12:0] opd_oy;
    reg               dsp_valid;
    reg [2:0]         dsp_shift;
    reg signed [17:0] dsp_hx;
    reg signed [17:0] dsp_hy;
    reg signed [12:0] dsp_b;
    reg signed [12:0] dsp_ox;
    reg signed [12:0] dsp_oy;

    always @(posedge clk) begin
        opd_shift  <= mul_t[1] ? inh_sh : n_sw;
        opd_hx     <= mul_ax[18:1];
        opd_hy     <= mul_ay[18:1];
        opd_b      <= mul_b;
        opd_ox     <= mul_ax[0] ? mul_b : 13'sd0;
        opd_oy     <= mul_ay[0] ? mul_b : 13'sd0;
        dsp_shift  <= opd_shift;
        dsp_hx     <= opd_hx;
        dsp_hy     <= opd_hy;
        dsp_b      <= opd_b;
        dsp_ox     <= opd_ox;
        dsp_oy     <= opd_oy;
        half_shift <= dsp_shift;
        half_x     <= dsp_hx * dsp_b;
        half_y     <= dsp_hy * dsp_b;
        odd_x      <= dsp_ox;
        odd_y      <= dsp_oy;
        prod_shift <= half_shift;
        prod_x     <= ($signed({half_x[31], half_x}) <<< 1) + $signed({{20{odd_x[12]}}, odd_x});
        prod_y     <= ($signed({half_y[31], half_y}) <<< 1) + $signed({{20{odd_y[12]}}, odd_y});
        add_x      <= prod_x <<< prod_shift;
        add_y      <= prod_y <<< prod_shift;
    end

    // ================================================================
    // Constructed affine
    // ================================================================
    reg         k_avail [0:2];
    reg [1:0]   k_pf    [0:2];
    reg [1:0]   k_ref0  [0:2];
    reg [1:0]   k_ref1  [0:2];
    reg [35:0]  k_mv0   [0:2];
    reg [35:0]  k_mv1   [0:2];
    reg [2:0]   const_k;
    reg         const_done;

    // corner sources: CP1 from B2 B3 A2, CP2 from B1 B0, CP3 from A1 A0
    wire a2_av = nba[`NB_A2][`NBA_AVAIL];
    wire b3_av = nba[`NB_B3][`NBA_AVAIL];
    wire b2_av = nba[`NB_B2][`NBA_AVAIL];
    wire b1_av = nba[`NB_B1][`NBA_AVAIL];
    wire b0_av = nba[`NB_B0][`NBA_AVAIL];
    wire a1_av = nba[`NB_A1][`NBA_AVAIL];
    wire a0_av = nba[`NB_A0][`NBA_AVAIL];
    wire [2:0] nb_c0 = b2_av ? `NB_B2 : b3_av ? `NB_B3 : `NB_A2;
    wire [2:0] nb_c1 = b1_av ? `NB_B1 : `NB_B0;
    wire [2:0] nb_c2 = a1_av ? `NB_A1 : `NB_A0;

    // corners 0 to 3, the temporal one last
    wire        q_avail [0:3];
    wire [1:0]  q_pf    [0:3];
    wire [1:0]  q_ref0  [0:3];
    wire [1:0]  q_ref1  [0:3];
    wire [35:0] q_mv0   [0:3];
    wire [35:0] q_mv1   [0:3];
    genvar gq;
    generate
        for (gq = 0; gq < 3; gq = gq + 1) begin : g_corner
            assign q_avail[gq] = k_avail[gq];
            assign q_pf[gq]    = k_pf[gq];
            assign q_ref0[gq]  = k_ref0[gq];
            assign q_ref1[gq]  = k_ref1[gq];
            assign q_mv0[gq]   = k_mv0[gq];
            assign q_mv1[gq]   = k_mv1[gq];
        end
    endgenerate
    assign q_avail[3] = |c3_pf;
    assign q_pf[3]    = c3_pf;
    assign q_ref0[3]  = 2'd0;
    assign q_ref1[3]  = 2'd0;
    assign q_mv0[3]   = c3_mv0;
    assign q_mv1[3]   = c3_mv1;

    // corner set of Const1 to Const6
    reg [1:0] set_p, set_q, set_r;
    reg       set_three;
    always @(*) begin
        set_three = 1'b1;
        case (const_k)
        3'd1:    begin set_p = 2'd0; set_q = 2'd1; set_r = 2'd2; end
        3'd2:    begin set_p = 2'd0; set_q = 2'd1; set_r = 2'd3; end
        3'd3:    begin set_p = 2'd0; set_q = 2'd2; set_r = 2'd3; end
        3'd4:    begin set_p = 2'd1; set_q = 2'd2; set_r = 2'd3; end
        3'd5:    begin set_p = 2'd0; set_q = 2'd1; set_r = 2'd1; set_three = 1'b0; end
        default: begin set_p = 2'd0; set_q = 2'd2; set_r = 2'd2; set_three = 1'b0; end
        endcase
    end

    // Per-list availability of every combination. The corners settle
    // before the constructed step starts, so the table is registered.
    function combine_ok;
        input       av_p, av_q, av_r;
        input       pf_p, pf_q, pf_r;
        input [1:0] ref_p, ref_q, ref_r;
        begin
            combine_ok = av_p & av_q & av_r & pf_p & pf_q & pf_r &
                         (ref_p == ref_q) & (ref_p == ref_r);
        end
    endfunction

    reg [6:1] ok_tab0;
    reg [6:1] ok_tab1;
    always @(posedge clk) begin
        ok_tab0[1] <= combine_ok(q_avail[0], q_avail[1], q_avail[2], q_pf[0][0], q_pf[1][0], q_pf[2][0],
                                 q_ref0[0], q_ref0[1], q_ref0[2]);
        ok_tab0[2] <= combine_ok(q_avail[0], q_avail[1], q_avail[3], q_pf[0][0], q_pf[1][0], q_pf[3][0],
                                 q_ref0[0], q_ref0[1], q_ref0[3]);
        ok_tab0[3] <= combine_ok(q_avail[0], q_avail[2], q_avail[3], q_pf[0][0], q_pf[2][0], q_pf[3][0],
                                 q_ref0[0], q_ref0[2], q_ref0[3]);
        ok_tab0[4] <= combine_ok(q_avail[1], q_avail[2], q_avail[3], q_pf[1][0], q_pf[2][0], q_pf[3][0],
                                 q_ref0[1], q_ref0[2], q_ref0[3]);
        ok_tab0[5] <= combine_ok(q_avail[0], q_avail[1], q_avail[1], q_pf[0][0], q_pf[1][0], q_pf[1][0],
                                 q_ref0[0], q_ref0[1], q_ref0[1]);
        ok_tab0[6] <= combine_ok(q_avail[0], q_avail[2], q_avail[2], q_pf[0][0], q_pf[2][0], q_pf[2][0],
                                 q_ref0[0], q_ref0[2], q_ref0[2]);
        ok_tab1[1] <= combine_ok(q_avail[0], q_avail[1], q_avail[2], q_pf[0][1], q_pf[1][1], q_pf[2][1],
                                 q_ref1[0], q_ref1[1], q_ref1[2]);
        ok_tab1[2] <= combine_ok(q_avail[0], q_avail[1], q_avail[3], q_pf[0][1], q_pf[1][1], q_pf[3][1],
                                 q_ref1[0], q_ref1[1], q_ref1[3]);
        ok_tab1[3] <= combine_ok(q_avail[0], q_avail[2], q_avail[3], q_pf[0][1], q_pf[2][1], q_pf[3][1],
                                 q_ref1[0], q_ref1[2], q_ref1[3]);
        ok_tab1[4] <= combine_ok(q_avail[1], q_avail[2], q_avail[3], q_pf[1][1], q_pf[2][1], q_pf[3][1],
                                 q_ref1[1], q_ref1[2], q_ref1[3]);
        ok_tab1[5] <= combine_ok(q_avail[0], q_avail[1], q_avail[1], q_pf[0][1], q_pf[1][1], q_pf[1][1],
                                 q_ref1[0], q_ref1[1], q_ref1[1]);
        ok_tab1[6] <= combine_ok(q_avail[0], q_avail[2], q_avail[2], q_pf[0][1], q_pf[2][1], q_pf[2][1],
                                 q_ref1[0], q_ref1[2], q_ref1[2]);
    end

    // registered choice for the current combination
    reg [1:0] sel_p, sel_q, sel_r;
    reg       sel_three;
    reg       sel_ok0, sel_ok1;
    // Yosys recurses without end extracting the sequencer's state
    // machine when these two are taken for state machines of their own,
    // so they are kept as plain registers.
    (* fsm_encoding = "none" *) reg [1:0] sel_add;
    (* fsm_encoding = "none" *) reg [1:0] sel_sub;
    reg       sel_k23, sel_k4, sel_k6;
    always @(posedge clk) begin
        sel_p     <= set_p;
        sel_q     <= set_q;
        sel_r     <= set_r;
        sel_add   <= (const_k == 3'd4) ? set_q : set_r;
        sel_sub   <= (const_k == 3'd4) ? set_r : set_q;
        sel_three <= set_three;
        sel_ok0   <= ok_tab0[const_k];
        sel_ok1   <= ok_tab1[const_k];
        sel_k23   <= (const_k == 3'd2) || (const_k == 3'd3);
        sel_k4    <= (const_k == 3'd4);
        sel_k6    <= (const_k == 3'd6);
    end

    // Each combination is built one list at a time: the corner vectors
    // are latched, summed, rounded and clipped, then placed in the
    // list's half of n_cp, which the inherited candidates have freed.
    reg         g_ok0, g_ok1;
    reg [1:0]   g_ref0, g_ref1;
    reg         g_six;
    reg         g_list;
    reg [35:0]  g_p;
    reg [35:0]  g_q;
    reg [35:0]  g_r;
    reg [35:0]  g_add;
    reg [35:0]  g_sub;
    reg signed [32:0] g_sx;
    reg signed [32:0] g_sy;
    reg signed [32:0] g_tx;
    reg signed [32:0] g_ty;
    reg signed [32:0] g_ux;
    reg signed [32:0] g_uy;
    reg signed [25:0] g_rx;
    reg signed [25:0] g_ry;
    reg [35:0]        g_c;

    wire [35:0] g_zero = 36'd0;
    wire        g_ok   = g_list ? g_ok1 : g_ok0;

    // control points of the list: Const1 {r, q, p}, Const2 {c, q, p},
    // Const3 {q, c, p}, Const4 {q, p, c}, Const5 {0, q, p}, Const6 {0, c, p}
    reg  [35:0]  inh_point;
    reg  [107:0] g_point;
    wire [107:0] g_half   = !g_ok ? 108'd0 :
                          {(const_k == 3'd1) ? g_r : (const_k == 3'd2) ? g_c :
                           (sel_k23 | sel_k4) ? g_q : g_zero,
                           (const_k == 3'd3) | sel_k6 ? g_c : sel_k4 ? g_p : g_q,
                           sel_k4 ? g_c : g_p};

    // The writes of n_cp are decoded a clock ahead into strobes, because
    // each one enables 108 flip-flops.
    reg       cp_clear;
    integer   cp_k;
    reg [5:0] cp_inh_we;
    reg [1:0] cp_cst_we;

    always @(posedge clk) begin
        inh_point <= clip_mv(rnd_x, rnd_y);
        g_point   <= g_half;
        for (cp_k = 0; cp_k < 6; cp_k = cp_k + 1)
            if (cp_inh_we[cp_k])
                n_cp[36*cp_k +: 36] <= inh_point;
        if (cp_cst_we[0])
            n_cp[107:0] <= g_point;
        if (cp_cst_we[1])
            n_cp[215:108] <= g_point;
        if (cp_clear)
            n_cp <= 216'd0;
    end

    // ---- candidate assembly ---------------------------------------
    // The list is complete once it is full and no request or append is
    // in flight. The test is registered, and it holds once true, because
    // a full list issues no more requests.
    reg zero_quiet;

    always @(posedge clk)
        zero_quiet <= list_full && !req_valid && !app_valid;


    always @(posedge clk or posedge rst) begin
        if (rst)
            app_valid <= 1'b0;
        else
            app_valid <= req_valid;
    end

    always @(posedge clk) begin
        app_idx <= req_idx;
        case (req_src)
        SRC_SBTMVP: begin
            app_type <= `CT_SBTMVP;
            app_dir  <= scan_dir;
            app_ref0 <= 2'd0;
            app_ref1 <= 2'd0;
            app_six  <= 1'b0;
            app_cp   <= 216'd0;
        end
        SRC_INHERIT: begin
            app_type <= n_type_b ? `CT_INHERIT_B : `CT_INHERIT_A;
            app_dir  <= n_pf;
            app_ref0 <= n_pf[0] ? n_ref0 : 2'd0;
            app_ref1 <= n_pf[1] ? n_ref1 : 2'd0;
            app_six  <= n_six;
            app_cp   <= n_cp;
        end
        SRC_CONST: begin
            app_type <= `CT_CONSTRUCTED;
            app_dir  <= {g_ok1, g_ok0};
            app_ref0 <= g_ref0;
            app_ref1 <= g_ref1;
            app_six  <= g_six;
            app_cp   <= n_cp;
        end
        default: begin
            app_type <= `CT_ZERO;
            app_dir  <= slice_p ? 2'b01 : 2'b11;
            app_ref0 <= 2'd0;
            app_ref1 <= 2'd0;
            app_six  <= 1'b0;
            app_cp   <= 216'd0;
        end
        endcase
    end

    // ================================================================
    // Emission
    // ================================================================
    // CU values, copied from the derivation side at the hand-off
    reg         e_bank;
    reg         e_slot;
    reg [5:0]   e_cu;
    reg [4:0]   e_x4;
    reg [4:0]   e_y4;
    reg [4:0]   e_nx_last;
    reg [4:0]   e_ny_last;
    reg [10:0]  e_ntask;
    reg [2:0]   e_count;
    reg [2:0]   e_shift_w;
    reg [2:0]   e_shift_h;
    reg [2:0]   e_half_h;

    reg [2:0]   e_idx;
    reg [2:0]   e_type;
    reg [1:0]   e_dir;
    reg         e_six;
    reg [215:0] e_cp;
    reg [4:0]   e_i;
    reg [4:0]   e_j;

    wire [3:0] e_addr    = {e_bank, e_idx};
    wire [2:0] e_flags   = c_flags[e_addr];
    wire       e_flagged = |e_flags;
    wire       e_final   = (e_idx == e_count - 3'd1);
    wire       handoff   = (state == ST_HANDOFF) && (emit_state == EM_IDLE);

    // ---- candidate record slice -----------------------------------
    wire               rec_valid = (emit_state == EM_REC);
    wire               rec_ready;
    wire [`CAND_W-1:0] rec_word;

    assign rec_word[`CD_CU]    = e_cu;
    assign rec_word[`CD_IDX]   = e_idx;
    assign rec_word[`CD_TYPE]  = c_type[e_addr];
    assign rec_word[`CD_DIR]   = c_dir[e_addr];
    assign rec_word[`CD_REF0]  = c_ref0[e_addr];
    assign rec_word[`CD_REF1]  = c_ref1[e_addr];
    assign rec_word[`CD_FLAGS] = {e_flags[2:1], 1'b0, e_flags[0]};
    assign rec_word[`CD_SLOT]  = e_slot;
    assign rec_word[`CD_LAST]  = e_final;
    assign rec_word[`CD_NTASK] = e_flagged ? 11'd0 : e_ntask;

    sbm_derive_slice #(.WIDTH(`CAND_W)) u_cand_slice (
        .clk(clk), .rst(rst),
        .in_valid(rec_valid), .in_ready(rec_ready), .in_data(rec_word),
        .out_valid(cand_valid), .out_ready(cand_ready), .out_data(cand));

    // ---- affine vector field, one list at a time ------------------
    reg               set_list;
    wire [107:0]      set_cp = set_list ? e_cp[215:108] : e_cp[107:0];
    reg signed [19:0] f_ex;
    reg signed [19:0] f_ey;
    reg signed [19:0] f_fx;
    reg signed [19:0] f_fy;
    reg signed [25:0] d_hx;
    reg signed [25:0] d_vx;
    reg signed [25:0] d_hy;
    reg signed [25:0] d_vy;
    reg [29:0] b_a;
    reg [29:0] b_b;
    reg [29:0] b_c;
    reg [29:0] b_d;
    reg [29:0] m_a;
    reg [29:0] m_b;
    reg [29:0] m_c;
    reg [29:0] m_d;
    reg [29:0] w_a;
    reg [29:0] w_b;
    reg [29:0] w_c;
    reg [29:0] w_d;
    reg [4:0]  bx_w;
    reg [4:0]  bx_h;
    reg [4:0]  bx_wv;
    reg [4:0]  bx_hv;
    reg        set_fb;
    reg        set_write;
    reg [1:0]  set_we;
    reg        set_go;
    reg signed [32:0] t_hx;
    reg signed [32:0] t_vx;
    reg signed [32:0] t_hy;
    reg signed [32:0] t_vy;
    reg signed [32:0] start_x;
    reg signed [32:0] start_y;
    reg signed [32:0] centre_x;
    reg signed [32:0] centre_y;
    reg signed [32:0] corner_x;
    reg signed [32:0] corner_y;
    reg signed [32:0] row_x [0:1];
    reg signed [32:0] row_y [0:1];
    reg signed [32:0] col_x [0:1];
    reg signed [32:0] col_y [0:1];
    reg signed [32:0] step_ix [0:1];
    reg signed [32:0] step_iy [0:1];
    reg signed [32:0] step_jx [0:1];
    reg signed [32:0] step_jy [0:1];

    // bxW of clause 8.5.5.9 less 9: for the corners 0, a, b and a + b,
    // Max - Min equals Abs(a) + Abs(b), and a single side is Abs(a).
    // Values from 22 on (a box of 31 or more) all trigger the fallback.
    function [4:0] spread;
        input [29:0] span;
        begin
            spread = ((|span[29:16]) || (span[15:11] > 5'd22)) ? 5'd22 : span[15:11];
        end
    endfunction

    function [29:0] abs30;
        input signed [29:0] v;
        begin
            abs30 = v[29] ? -v : v;
        end
    endfunction

    function signed [29:0] sx26to30;
        input signed [25:0] v;
        begin
            sx26to30 = {{4{v[25]}}, v};
        end
    endfunction

    function signed [32:0] sx26;
        input signed [25:0] v;
        begin
            sx26 = {{7{v[25]}}, v};
        end
    endfunction

    // ITU-T H.266, clause 8.5.5.9. Every box side is 9 or more, so
    // bxW * bxH <= 225 (bi) or <= 165 (uni) reduces to a bound on bxH for
    // each bxW and needs no multiplier. Both sides are held less 9, and
    // the fallback is taken when the height reaches limit(width), which
    // is 0 where no height passes.
    function [4:0] limit;
        input [4:0] w;
        input       bi;
        begin
            limit = 5'd0;
            if (bi)
                case (w)
                5'd0: limit = 5'd17;
                5'd1: limit = 5'd14;
                5'd2: limit = 5'd12;
                5'd3: limit = 5'd10;
                5'd4: limit = 5'd9;
                5'd5: limit = 5'd8;
                5'd6: limit = 5'd7;
                5'd7: limit = 5'd6;
                5'd8: limit = 5'd5;
                5'd9: limit = 5'd4;
                5'd10: limit = 5'd3;
                5'd11: limit = 5'd3;
                5'd12: limit = 5'd2;
                5'd13: limit = 5'd2;
                5'd14: limit = 5'd1;
                5'd15: limit = 5'd1;
                5'd16: limit = 5'd1;
                default: limit = 5'd0;
                endcase
            else
                case (w)
                5'd0: limit = 5'd10;
                5'd1: limit = 5'd8;
                5'd2: limit = 5'd7;
                5'd3: limit = 5'd5;
                5'd4: limit = 5'd4;
                5'd5: limit = 5'd3;
                5'd6: limit = 5'd3;
                5'd7: limit = 5'd2;
                5'd8: limit = 5'd1;
                5'd9: limit = 5'd1;
                default: limit = 5'd0;
                endcase
        end
    endfunction

    // Unsigned a >= b, written out bit by bit. Yosys would build the
    // operator as a carry chain behind the limit table, while as plain
    // logic the table and the compare fold into a few LUT levels.
    function at_least;
        input [4:0] a;
        input [4:0] b;
        reg         greater;
        reg         equal;
        integer     k;
        begin
            greater = 1'b0;
            equal   = 1'b1;
            for (k = 4; k >= 0; k = k - 1) begin
                greater = greater | (equal & a[k] & ~b[k]);
                equal   = equal & ~(a[k] ^ b[k]);
            end
            at_least = greater | equal;
        end
    endfunction

    // ---- affine field datapath ------------------------------------
    // Every stage is loaded on every clock, so no control signal
    // reaches these registers. The operands (set_cp, e_six, e_dir and
    // the shifts) hold still through steps 0 to 7 of a list, so stage k
    // is valid on the clock after step k.
    reg set_bi;

    always @(posedge clk) begin
        // control point differences
        f_ex <= diff20(set_cp[36 +: 18], set_cp[0 +: 18]);
        f_ey <= diff20(set_cp[54 +: 18], set_cp[18 +: 18]);
        // 4-parameter: dHorY = -dVerX and dVerY = dHorX
        if (e_six) begin
            f_fx <= diff20(set_cp[72 +: 18], set_cp[0 +: 18]);
            f_fy <= diff20(set_cp[90 +: 18], set_cp[18 +: 18]);
        end else begin
            f_fx <= diff20(set_cp[18 +: 18], set_cp[54 +: 18]);
            f_fy <= diff20(set_cp[36 +: 18], set_cp[0 +: 18]);
        end

        // dHorX, dVerX, dHorY, dVerY
        d_hx <= sx20(f_ex) <<< e_shift_w;
        d_vx <= sx20(f_ey) <<< e_shift_w;
        d_hy <= sx20(f_fx) <<< (e_six ? e_shift_h : e_shift_w);
        d_vy <= sx20(f_fy) <<< (e_six ? e_shift_h : e_shift_w);

        // box sides of clause 8.5.5.9
        b_a <= (sx26to30(d_hx) + 30'sd2048) <<< 2;
        b_b <= sx26to30(d_hy) <<< 2;
        b_c <= (sx26to30(d_vy) + 30'sd2048) <<< 2;
        b_d <= sx26to30(d_vx) <<< 2;

        m_a <= abs30(b_a);
        m_b <= abs30(b_b);
        m_c <= abs30(b_c);
        m_d <= abs30(b_d);

        // a bi-predicted box spans both gradients
        w_a <= set_bi ? m_a + m_b : m_a;
        w_d <= set_bi ? m_d + m_c : m_d;
        w_b <= set_bi ? 30'd0 : m_b;
        w_c <= set_bi ? 30'd0 : m_c;

        bx_w  <= spread(w_a);
        bx_h  <= spread(w_d);
        bx_wv <= spread(w_b);
        bx_hv <= spread(w_c);
        // (w / 2) << (7 - log2 w) is 64 whatever the width
        t_hx  <= $signed({{13{f_ex[19]}}, f_ex}) <<< 6;
        t_vx  <= $signed({{13{f_ey[19]}}, f_ey}) <<< 6;
        t_hy  <= sx26(d_hy) <<< e_half_h;
        t_vy  <= sx26(d_vy) <<< e_half_h;

        // fallback decision, both gradient terms of the start
        if (set_bi)
            set_fb <= at_least(bx_h, limit(bx_w, 1'b1));
        else
            set_fb <= at_least(bx_h, limit(bx_w, 1'b0)) || at_least(bx_hv, limit(bx_wv, 1'b0));
        start_x  <= sx18(set_cp[0 +: 18]) <<< 7;
        start_y  <= sx18(set_cp[18 +: 18]) <<< 7;
        centre_x <= t_hx + t_hy;
        centre_y <= t_vx + t_vy;
        corner_x <= (sx26(d_hx) <<< 1) + (sx26(d_hy) <<< 1);
        corner_y <= (sx26(d_vx) <<< 1) + (sx26(d_vy) <<< 1);

        // step 7 and 8 strobes, decoded a clock ahead
        set_write  <= (emit_state == EM_SETUP) && (set_step == 4'd6);
        set_we[0]  <= (emit_state == EM_SETUP) && (set_step == 4'd6) && !set_list;
        set_we[1]  <= (emit_state == EM_SETUP) && (set_step == 4'd6) &&  set_list;
        set_go     <= (emit_state == EM_SETUP) && (set_step == 4'd7) && !(set_write && !set_list && e_dir[1]);
    end

    // ---- task issue -----------------------------------------------
    localparam FIFO_DEPTH = 16;

    reg  [4:0]  occupancy;
    reg  [4:0]  fifo_count;
    wire        fifo_pop;
    // Row end, last task and the run state are registered flags,
    // because they steer every accumulator of both lists.
    reg         row_end;
    reg         col_end;
    reg         running;
    wire        run_last = row_end & col_end;
    wire        e_sbtmvp = (e_type == `CT_SBTMVP);
    wire        issue    = running && (occupancy < FIFO_DEPTH);

    // ---- SbTMVP vectors of every 8x8 block ------------------------
    // The list scan stores each 8x8 result, with the centre motion
    // already filled in, at {bank, row, column}, so the tasks read it
    // back and the collocated port stays with the derivation side.
    wire        sb_write = sc0_valid & (sc_kind == K_SCAN);
    wire [1:0]  sb_dir   = (|sc_avail) ? sc_avail : ctr_pf;
    wire [35:0] sb_mv0   = (|sc_avail) ? sc0_mv : ctr_mv0;
    wire [35:0] sb_mv1   = (|sc_avail) ? sc1_mv : ctr_mv1;
    wire [73:0] sb_read;

    sbm_ram_sdp #(.WIDTH(74), .ADDR_WIDTH(9)) u_sb_table (
        .wr_clk(clk), .wr_en(sb_write), .wr_addr({list_bank, sc0_tag[10:7], sc0_tag[5:2]}),
        .wr_data({sb_dir, sb_mv1, sb_mv0}),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr({e_bank, e_j[4:1], e_i[4:1]}), .rd_data(sb_read));

    // ---- task pipeline: capture, round, clip ----------------------
    // Each stage carries its own task fields, so the next record can
    // leave while the last tasks of a candidate are still in flight.
    localparam INFO_W = 24;
    reg               ap1_valid;
    reg [INFO_W-1:0]  ap1_info;
    reg signed [32:0] ap1_x [0:1];
    reg signed [32:0] ap1_y [0:1];
    reg               ap2_valid;
    reg [INFO_W-1:0]  ap2_info;
    reg [73:0]        ap2_sb;
    reg signed [25:0] ap2_x [0:1];
    reg signed [25:0] ap2_y [0:1];
    reg               ap3_valid;
    reg [INFO_W-1:0]  ap3_info;
    reg [1:0]         ap3_dir;
    reg [35:0]        ap3_mv [0:1];

    // info: [0] last, [5:1] x, [10:6] y, [12:11] dir, [15:13] index,
    // [21:16] CU, [22] slot, [23] SbTMVP
    wire ap2_sbtmvp = ap2_info[23];

    always @(posedge clk) begin
        ap1_info  <= {e_sbtmvp, e_slot, e_cu, e_idx, e_dir, e_y4 + e_j, e_x4 + e_i, run_last};
        ap1_x[0]  <= col_x[0];
        ap1_y[0]  <= col_y[0];
        ap1_x[1]  <= col_x[1];
        ap1_y[1]  <= col_y[1];
        ap2_info  <= ap1_info;
        ap2_sb    <= sb_read;
        ap2_x[0]  <= round7(ap1_x[0]);
        ap2_y[0]  <= round7(ap1_y[0]);
        ap2_x[1]  <= round7(ap1_x[1]);
        ap2_y[1]  <= round7(ap1_y[1]);
        ap3_info  <= ap2_info;
        ap3_dir   <= ap2_sbtmvp ? ap2_sb[73:72] : ap2_info[12:11];
        ap3_mv[0] <= ap2_sbtmvp ? ap2_sb[35:0] :
                     ap2_info[11] ? clip_mv(ap2_x[0], ap2_y[0]) : 36'd0;
        ap3_mv[1] <= ap2_sbtmvp ? ap2_sb[71:36] :
                     ap2_info[12] ? clip_mv(ap2_x[1], ap2_y[1]) : 36'd0;
    end

    wire push = ap3_valid;

    wire [`TASK_W-1:0] push_task;
    assign push_task[`TK_CU]   = ap3_info[21:16];
    assign push_task[`TK_IDX]  = ap3_info[15:13];
    assign push_task[`TK_SLOT] = ap3_info[22];
    assign push_task[`TK_SBX]  = ap3_info[5:1];
    assign push_task[`TK_SBY]  = ap3_info[10:6];
    assign push_task[`TK_DIR]  = ap3_dir;
    assign push_task[`TK_MV0]  = ap3_mv[0];
    assign push_task[`TK_MV1]  = ap3_mv[1];
    assign push_task[`TK_LAST] = ap3_info[0];

    // ---- task FIFO ------------------------------------------------
    reg [`TASK_W-1:0] fifo_mem [0:FIFO_DEPTH-1];
    reg [3:0] fifo_wr;
    reg [3:0] fifo_rd;

    wire fifo_valid = (fifo_count != 5'd0);
    wire fifo_ready;

    assign fifo_pop = fifo_valid & fifo_ready;

    sbm_derive_slice #(.WIDTH(`TASK_W)) u_task_slice (
        .clk(clk), .rst(rst),
        .in_valid(fifo_valid), .in_ready(fifo_ready), .in_data(fifo_mem[fifo_rd]),
        .out_valid(task_valid), .out_ready(task_ready), .out_data(task_data));

    always @(posedge clk) begin
        if (push)
            fifo_mem[fifo_wr] <= push_task;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fifo_wr    <= 4'd0;
            fifo_rd    <= 4'd0;
            fifo_count <= 5'd0;
            occupancy  <= 5'd0;
        end else begin
            if (push)
                fifo_wr <= fifo_wr + 4'd1;
            if (fifo_pop)
                fifo_rd <= fifo_rd + 4'd1;
            fifo_count <= fifo_count + {4'd0, push} - {4'd0, fifo_pop};
            occupancy  <= occupancy + {4'd0, issue} - {4'd0, fifo_pop};
        end
    end

    // ================================================================
    // SbTMVP scan address
    // ================================================================
    wire signed [15:0] sub_rx = base_x + $signed({8'd0, scan_i[3:0], 3'd0});
    wire signed [15:0] sub_ry = base_y + $signed({8'd0, scan_j[3:0], 3'd0});
    wire [7:0] sub_addr = col_address(cu_slot, sub_rx, sub_ry, hi_x, hi_y);

    // ---- pipeline valid flags -------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rd_valid    <= 1'b0;
            rp_first    <= 1'b0;
            rp_second   <= 1'b0;
            fetch_valid <= 1'b0;
            fetch_valid_d <= 1'b0;
            opd_valid   <= 1'b0;
            dsp_valid   <= 1'b0;
            half_valid  <= 1'b0;
            prod_valid  <= 1'b0;
            add_valid   <= 1'b0;
            ap1_valid   <= 1'b0;
            ap2_valid   <= 1'b0;
            ap3_valid   <= 1'b0;
        end else begin
            rd_valid    <= lk_valid;
            rp_first    <= rd_valid;
            rp_second   <= rp_first;
            fetch_valid <= addr_valid;
            fetch_valid_d <= fetch_valid;
            opd_valid   <= (state == ST_INH_MUL) && (mul_step >= 4'd1) && (mul_step <= 4'd6);
            dsp_valid   <= opd_valid;
            half_valid  <= dsp_valid;
            prod_valid  <= half_valid;
            add_valid   <= prod_valid;
            ap1_valid   <= issue;
            ap2_valid   <= ap1_valid;
            ap3_valid   <= ap2_valid;
        end
    end

    // ================================================================
    // Main sequencer
    // ================================================================
    integer m;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state      <= ST_IDLE;
            pk_step    <= 2'd0;
            lk_step    <= 4'd0;
            mul_step   <= 4'd0;
            cst_step   <= 4'd0;
            fetch_beat <= 6'd0;
            fetch_end  <= 6'd0;
            addr_valid <= 1'b0;
            addr_beat  <= 6'd0;
            jr_addr    <= 13'd0;
            lk_valid   <= 1'b0;
            req_sbtmvp  <= 1'b0;
            req_inherit <= 1'b0;
            req_const   <= 1'b0;
            req_zero    <= 1'b0;
            cp_clear    <= 1'b0;
            cp_inh_we   <= 6'd0;
            rnd_we      <= 6'd0;
            cp_cst_we   <= 2'b00;
            count      <= 3'd0;
            list_bank  <= 1'b0;
        end else begin
            addr_valid <= 1'b0;
            lk_valid    <= 1'b0;
            req_sbtmvp  <= 1'b0;
            req_inherit <= 1'b0;
            req_const   <= 1'b0;
            req_zero    <= 1'b0;
            cp_clear    <= 1'b0;
            cp_inh_we   <= rnd_we;
            rnd_we      <= 6'd0;
            cp_cst_we   <= 2'b00;
            if (state != ST_INH_A && state != ST_INH_B)
                pk_step <= 2'd0;
            if (state != ST_LOOKUP)
                lk_step <= 4'd0;
            if (state != ST_INH_MUL)
                mul_step <= 4'd0;
            if (state != ST_CONST)
                cst_step <= 4'd0;

            case (state)
            // ---- accept CU -------------------------------------------
            ST_IDLE:
                if (req_valid_in) begin
                    cu_slot     <= req_word[0];
                    cu_idx      <= req_word[6:1];
                    ctu_x       <= req_word[11:8];
                    ctu_y       <= req_word[15:12];
                    col_ok      <= req_ctx[0];
                    list_ok     <= req_ctx[2:1];
                    cu_error    <= req_ctx[3];
                    poc         <= pp_sel[`PP_POC];
                    slice_p     <= pp_sel[`PP_SLICE_P];
                    // collocated_from_l0 is inferred as 1 in a P slice
                    col_from_l0 <= pp_sel[`PP_COL_FROM_L0] | pp_sel[`PP_SLICE_P];
                    col_ref_idx <= pp_sel[`PP_COL_REF_IDX];
                    cached0     <= pp_sel[`PP_CACHED_L0];
                    cached1     <= pp_sel[`PP_CACHED_L1];
                    sbtmvp_en   <= pp_sel[`PP_SBTMVP_EN];
                    affine_en   <= pp_sel[`PP_AFFINE_EN];
                    six_en      <= pp_sel[`PP_SIXPARAM_EN];
                    max_cand    <= pp_sel[`PP_MAX_CAND];
                    pic_w       <= pp_sel[`PP_WIDTH];
                    pic_h       <= pp_sel[`PP_HEIGHT];
                    ref_poc0    <= pp_sel[191:128];
                    ref_poc1    <= pp_sel[255:192];
                    no_backward <= req_word[7] ? pp_nobwd[1] : pp_nobwd[0];
                    fetch_beat  <= 6'd0;
                    fetch_end   <= `CU_BEATS_FIXED;
                    count       <= 3'd0;
                    state       <= ST_FETCH;
                end

            // ---- read job record beats -------------------------------
            ST_FETCH, ST_INH_FETCH: begin
                // At the CTU-row boundary the model is anchored at the
                // CU top, so the vertical offsets are 0 and h. They are
                // set here from the registered test, because the compare
                // is too deep to steer the registers on its own clock.
                if (state == ST_INH_FETCH && n_boundary) begin
                    n_dy0 <= 13'sd0;
                    n_dy2 <= $signed({5'd0, cb_h});
                end
                if (fetch_beat < fetch_end) begin
                    jr_addr    <= {cu_slot, cu_idx, fetch_beat};
                    addr_valid <= 1'b1;
                    addr_beat  <= fetch_beat;
                end
                fetch_beat <= fetch_beat + 6'd1;
                if (fetch_beat == fetch_end + 6'd3)
                    state <= (state == ST_FETCH) ? ST_PREP0 : ST_INH_MUL;
            end

            // ---- per-CU constants ------------------------------------
            ST_PREP0: begin
                x4        <= hdr[`CU_X4];
                y4        <= hdr[`CU_Y4];
                log2w     <= hdr[`CU_LOG2W];
                log2h     <= hdr[`CU_LOG2H];
                cb_w      <= 8'd1 << hdr[`CU_LOG2W];
                cb_h      <= 8'd1 << hdr[`CU_LOG2H];
                shift_w   <= 3'd7 - hdr[`CU_LOG2W];
                shift_h   <= 3'd7 - hdr[`CU_LOG2H];
                half_h    <= hdr[`CU_LOG2H] - 3'd1;
                rot_shift <= 4'd7 + {1'b0, hdr[`CU_LOG2W]} - {1'b0, hdr[`CU_LOG2H]};
                max_cand  <= (max_cand > 3'd5) ? 3'd5 : max_cand;
                list_full <= (max_cand == 3'd0);
                a1_pf_q   <= a1_pf;
                a1_poc0   <= ref_poc0[16*a1_r0 +: 16];
                a1_poc1   <= ref_poc1[16*a1_r1 +: 16];
                col_poc_q <= col_poc;
                state     <= ST_PREP1;
            end

            ST_PREP1: begin
                a1_hit      <= {a1_l1_hit, a1_l0_hit};
                cur_diff0   <= $signed({poc[15], poc}) - $signed({ref_poc0[15], ref_poc0[15:0]});
                cur_diff1   <= $signed({poc[15], poc}) - $signed({ref_poc1[15], ref_poc1[15:0]});
                room_x      <= pic_w - 12'd1 - {ctu_x, 7'd0};
                room_y      <= pic_h - 12'd1 - {ctu_y, 7'd0};
                cp4_ok      <= (br_y < 8'd128) && ({1'b0, ycb} + {4'd0, cb_h} < {1'b0, pic_h}) &&
                               ({1'b0, xcb} + {4'd0, cb_w} < {1'b0, pic_w});
                cp4_addr    <= {cu_slot, br_y[6:4], br_x[7:4]};
                nx_last     <= cb_w[6:2] - 5'd1;
                ny_last     <= cb_h[6:2] - 5'd1;
                scan_i_last <= cb_w[7:3] - 5'd1;
                scan_total  <= 9'd1 << (log2_area - 4'd6);
                ntask       <= 11'd1 << (log2_area - 4'd4);

                k_avail[0] <= b2_av | b3_av | a2_av;
                k_pf[0]    <= nb_pf(nba[nb_c0]);
                k_ref0[0]  <= nba[nb_c0][`NBA_REF0];
                k_ref1[0]  <= nba[nb_c0][`NBA_REF1];
                k_mv0[0]   <= nba[nb_c0][`NBA_MV0];
                k_mv1[0]   <= nbb[nb_c0][`NBB_MV1];
                k_avail[1] <= b1_av | b0_av;
                k_pf[1]    <= nb_pf(nba[nb_c1]);
                k_ref0[1]  <= nba[nb_c1][`NBA_REF0];
                k_ref1[1]  <= nba[nb_c1][`NBA_REF1];
                k_mv0[1]   <= nba[nb_c1][`NBA_MV0];
                k_mv1[1]   <= nbb[nb_c1][`NBB_MV1];
                k_avail[2] <= a1_av | a0_av;
                k_pf[2]    <= nb_pf(nba[nb_c2]);
                k_ref0[2]  <= nba[nb_c2][`NBA_REF0];
                k_ref1[2]  <= nba[nb_c2][`NBA_REF1];
                k_mv0[2]   <= nba[nb_c2][`NBA_MV0];
                k_mv1[2]   <= nbb[nb_c2][`NBB_MV1];

                ctr_pf      <= 2'b00;
                c3_pf       <= 2'b00;
                scan_i      <= 5'd0;
                scan_j      <= 5'd0;
                scan_issued <= 9'd0;
                scan_done   <= 9'd0;
                scan_issue_done  <= 1'b0;
                scan_wait        <= 1'b0;
                scan_result_done <= 1'b0;
                scan_dir    <= 2'b00;
                state       <= ST_PREP2;
            end

            ST_PREP2: begin
                tmv_raw <= a1_hit[0] ? nba[`NB_A1][`NBA_MV0] :
                           a1_hit[1] ? nbb[`NB_A1][`NBB_MV1] : 36'd0;
                hi_x    <= (room_x > 12'd131) ? 8'd131 : room_x[7:0];
                hi_y    <= (room_y > 12'd127) ? 7'd127 : room_y[6:0];
                state   <= ST_LOOKUP;
            end

            // ---- centre and bottom-right collocated entries ----------
            ST_LOOKUP: begin
                case (lk_step)
                4'd0: begin
                    tmv_x <= round4(tmv_raw[17:0]);
                    tmv_y <= round4(tmv_raw[35:18]);
                    lk_step  <= 4'd1;
                end
                4'd1: begin
                    base_x <= $signed({8'd0, x4, 2'd0}) + $signed({8'd0, cb_w >> 1}) + tmv_x16;
                    base_y <= $signed({8'd0, y4, 2'd0}) + $signed({8'd0, cb_h >> 1}) + tmv_y16;
                    lk_step   <= 4'd2;
                end
                4'd2: begin
                    ctr_addr <= col_address(cu_slot, base_x, base_y, hi_x, hi_y);
                    base_x   <= $signed({8'd0, x4, 2'd0}) + 16'sd4 + tmv_x16;
                    base_y   <= $signed({8'd0, y4, 2'd0}) + 16'sd4 + tmv_y16;
                    lk_step     <= 4'd3;
                end
                4'd3: begin
                    lk_valid   <= 1'b1;
                    lk_sb_flag <= 1'b1;
                    lk_tag     <= {10'd0, K_CTR};
                    col_addr   <= ctr_addr;
                    lk_step       <= 4'd4;
                end
                4'd4:
                    lk_step <= 4'd5;
                4'd5: begin
                    lk_valid   <= 1'b1;
                    lk_sb_flag <= 1'b0;
                    lk_tag     <= {10'd0, K_CP4};
                    col_addr   <= cp4_addr;
                    lk_step    <= 4'd6;
                end
                default: ;
                endcase

                if (sc0_valid && sc_kind == K_CTR) begin
                    ctr_pf  <= sc_avail;
                    ctr_mv0 <= sc0_mv;
                    ctr_mv1 <= sc1_mv;
                end
                if (sc0_valid && sc_kind == K_CP4) begin
                    c3_pf     <= sc_avail & {2{cp4_ok}};
                    c3_mv0    <= sc0_mv;
                    c3_mv1    <= sc1_mv;
                    scan_skip <= !sbtmvp_en || ctr_pf == 2'b00 || list_full;
                    state     <= ST_SCAN;
                end
            end

            // ---- SbTMVP: lists used by the 8x8 subblocks -------------
            ST_SCAN: begin
                if (scan_skip) begin
                    state <= ST_INH_A;
                end else begin
                    scan_wait <= ~scan_wait;
                    if (!scan_issue_done && !scan_wait) begin
                        scan_issue_done <= (scan_issued + 9'd1 == scan_total);
                        lk_valid    <= 1'b1;
                        lk_sb_flag  <= 1'b1;
                        lk_tag      <= {scan_j, scan_i, K_SCAN};
                        col_addr    <= sub_addr;
                        scan_issued <= scan_issued + 9'd1;
                        if (scan_i == scan_i_last) begin
                            scan_i <= 5'd0;
                            scan_j <= scan_j + 5'd1;
                        end else begin
                            scan_i <= scan_i + 5'd1;
                        end
                    end
                    if (sc0_valid && sc_kind == K_SCAN) begin
                        scan_dir         <= scan_dir | ((|sc_avail) ? sc_avail : ctr_pf);
                        scan_done        <= scan_done + 9'd1;
                        scan_result_done <= (scan_done + 9'd1 == scan_total);
                    end
                    if (scan_result_done) begin
                        req_sbtmvp <= 1'b1;
                        req_idx   <= count;
                        count     <= count + 3'd1;
                        list_full <= (count + 3'd1 == max_cand);
                        state     <= ST_INH_A;
                    end
                end
            end

            // ---- inherited affine, first affine neighbour ------------
            ST_INH_A, ST_INH_B: begin
                const_k    <= six_en ? 3'd1 : 3'd5;
                const_done <= 1'b0;
                g_list     <= 1'b0;
                if (!affine_en || list_full) begin
                    state <= ST_ZERO;
                end else if (pk_step == 2'd0) begin
                    pick_nb_q  <= pick_nb;
                    pick_blk_q <= pick_blk;
                    n_type_b   <= (state == ST_INH_B);
                    if (pick_found)
                        pk_step <= 2'd1;
                    else
                        state <= (state == ST_INH_A) ? ST_INH_B : ST_CONST;
                end else if (pk_step == 2'd1) begin
                    pick_a  <= nba[pick_nb_q];
                    pick_b  <= nbb[pick_nb_q];
                    pk_step <= 2'd2;
                end else if (pk_step == 2'd2) begin
                    cp_clear    <= 1'b1;
                    pick_bottom <= {1'b0, pick_y} + (12'd1 << pick_lh);
                    n_dx0      <= $signed({2'b00, xcb}) - $signed({2'b00, pick_x});
                    n_dx1      <= $signed({2'b00, xcb}) + $signed({5'd0, cb_w}) - $signed({2'b00, pick_x});
                    n_dy0      <= $signed({2'b00, ycb}) - $signed({2'b00, pick_y});
                    n_dy2      <= $signed({2'b00, ycb}) + $signed({5'd0, cb_h}) - $signed({2'b00, pick_y});
                    pk_step    <= 2'd3;
                end else begin
                    n_boundary <= pick_boundary;
                    n_pf       <= nb_pf(pick_a);
                    n_ref0     <= pick_a[`NBA_REF0];
                    n_ref1     <= pick_a[`NBA_REF1];
                    n_six      <= pick_a[`NBA_SIXPARAM];
                    n_sw       <= 3'd7 - pick_lw;
                    n_sh_own   <= 3'd7 - pick_lh;
                    n_list     <= ~pick_a[`NBA_PF0];
                    fetch_beat <= `CU_AFF_BEAT(pick_blk_q);
                    fetch_end  <= `CU_AFF_BEAT(pick_blk_q) + 6'd4;
                    pk_step    <= 2'd0;
                    state      <= ST_INH_FETCH;
                end
            end

            // ---- control points of one list --------------------------
            // 0 differences, 1-6 operands, points written on 10, 12, 14
            ST_INH_MUL: begin
                mul_step <= mul_step + 4'd1;
                if (mul_step == 4'd0) begin
                    inh_ex <= diff19(inh_cp1x, inh_cp0x);
                    inh_ey <= diff19(inh_cp1y, inh_cp0y);
                    inh_fx <= six_eff ? diff19(inh_cp2x, inh_cp0x) : diff19(inh_cp0y, inh_cp1y);
                    inh_fy <= six_eff ? diff19(inh_cp2y, inh_cp0y) : diff19(inh_cp1x, inh_cp0x);
                    acc_base_x <= sx18(inh_cp0x) <<< 7;
                    acc_base_y <= sx18(inh_cp0y) <<< 7;
                    acc_count  <= 3'd0;
                end else if (add_valid) begin
                    acc_x     <= (acc_count[0] ? acc_x : acc_base_x) + add_x;
                    acc_y     <= (acc_count[0] ? acc_y : acc_base_y) + add_y;
                    acc_count <= acc_count + 3'd1;
                end

                // a point is rounded on the clock after its second sum,
                // clipped on the next and written on the one after
                rnd_go    <= add_valid & acc_count[0];
                rnd_point <= acc_count[2:1];
                if (rnd_go) begin
                    rnd_x  <= round7(acc_x);
                    rnd_y  <= round7(acc_y);
                    rnd_we <= 6'd1 << (n_list ? 3'd3 + {1'b0, rnd_point} : {1'b0, rnd_point});
                end

                if (mul_step == 4'd14) begin
                    n_list   <= 1'b1;
                    mul_step <= (!n_list && n_pf[1]) ? 4'd0 : 4'd15;
                end

                if (mul_step == 4'd15) begin
                    req_inherit <= 1'b1;
                    req_idx   <= count;
                    count     <= count + 3'd1;
                    list_full <= (count + 3'd1 == max_cand);
                    mul_step      <= 4'd0;
                    state     <= n_type_b ? ST_CONST : ST_INH_B;
                end
            end

            // ---- constructed affine ----------------------------------
            // The corner registers update even on the clock the state
            // leaves, so that list_full and const_done steer only the
            // request and the state.
            ST_CONST: begin
                if (list_full || const_done)
                    state <= ST_ZERO;
                begin
                    cst_step <= cst_step + 4'd1;
                    case (cst_step)
                    // the corner choice of the new combination settles
                    4'd0: ;

                    4'd1: begin
                        g_ok0  <= sel_ok0;
                        g_ok1  <= sel_ok1;
                        g_ref0 <= sel_ok0 ? q_ref0[sel_p] : 2'd0;
                        g_ref1 <= sel_ok1 ? q_ref1[sel_p] : 2'd0;
                        g_six  <= sel_three;
                        g_p    <= g_list ? q_mv1[sel_p] : q_mv0[sel_p];
                        g_q    <= g_list ? q_mv1[sel_q] : q_mv0[sel_q];
                        g_r    <= g_list ? q_mv1[sel_r] : q_mv0[sel_r];
                        g_add  <= g_list ? q_mv1[sel_add] : q_mv0[sel_add];
                        g_sub  <= g_list ? q_mv1[sel_sub] : q_mv0[sel_sub];
                    end

                    // derived corner before rounding and clipping
                    4'd2: begin
                        if (!(g_ok0 | g_ok1)) begin
                            const_k <= const_k + 3'd1;
                            const_done <= (const_k == 3'd6);
                            cst_step    <= 4'd0;
                        end
                        // Const6 subtracts, the others add, on 19 bits to
                        // keep the carry chains short. Each step has its
                        // own result register, so that no carry chain
                        // feeds a multiplexer of the steps.
                        g_sx <= sel_k6 ? sx19(diff19(g_q[35:18], g_p[35:18])) : sx19(sum19(g_p[17:0], g_add[17:0]));
                        g_sy <= sel_k6 ? sx19(diff19(g_p[17:0], g_q[17:0])) : sx19(sum19(g_p[35:18], g_add[35:18]));
                    end

                    // subtracted corner, or the Const6 rotation
                    4'd3: begin
                        g_tx <= sel_k6 ? g_sx <<< rot_shift : g_sx - sx18(g_sub[17:0]);
                        g_ty <= sel_k6 ? g_sy <<< rot_shift : g_sy - sx18(g_sub[35:18]);
                    end

                    4'd4: begin
                        g_ux <= (sx18(g_p[17:0]) <<< 7) + g_tx;
                        g_uy <= (sx18(g_p[35:18]) <<< 7) + g_ty;
                    end

                    // Const6 rounds with rightShift 7, the others are exact
                    4'd5: begin
                        g_rx <= sel_k6 ? round7(g_ux) : (sel_k23 | sel_k4) ? g_tx[25:0] : g_sx[25:0];
                        g_ry <= sel_k6 ? round7(g_uy) : (sel_k23 | sel_k4) ? g_ty[25:0] : g_sy[25:0];
                    end

                    4'd6:
                        g_c <= clip_mv(g_rx, g_ry);

                    // the point is registered, then written a clock later
                    4'd7: begin
                        cp_cst_we <= g_list ? 2'b10 : 2'b01;
                        if (!g_list) begin
                            g_list   <= 1'b1;
                            cst_step <= 4'd1;
                        end
                    end

                    default: begin
                        req_const <= !list_full && !const_done;
                        req_idx   <= count;
                        g_list    <= 1'b0;
                        count     <= count + 3'd1;
                        list_full <= (count + 3'd1 == max_cand);
                        const_k   <= const_k + 3'd1;
                        const_done <= (const_k == 3'd6);
                        cst_step      <= 4'd0;
                    end
                    endcase
                end
            end

            // ---- zero candidates -------------------------------------
            ST_ZERO:
                if (zero_quiet) begin
                    state <= (count == 3'd0) ? ST_IDLE : ST_HANDOFF;
                end else if (!list_full) begin
                    req_zero <= 1'b1;
                    req_idx   <= count;
                    count     <= count + 3'd1;
                    list_full <= (count + 3'd1 == max_cand);
                end

            // ---- wait for the emitter --------------------------------
            ST_HANDOFF:
                if (handoff) begin
                    list_bank <= ~list_bank;
                    state     <= ST_IDLE;
                end

            default:
                state <= ST_IDLE;
            endcase
        end
    end

    // ================================================================
    // Emitter
    // ================================================================
    integer q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            emit_state <= EM_IDLE;
            running    <= 1'b0;
            set_step   <= 4'd0;
        end else begin
            if (emit_state != EM_SETUP)
                set_step <= 4'd0;

            case (emit_state)
            // ---- take the next list ----------------------------------
            EM_IDLE:
                if (handoff) begin
                    e_bank     <= list_bank;
                    e_slot     <= cu_slot;
                    e_cu       <= cu_idx;
                    e_x4       <= x4;
                    e_y4       <= y4;
                    e_nx_last  <= nx_last;
                    e_ny_last  <= ny_last;
                    e_ntask    <= ntask;
                    e_count    <= count;
                    e_shift_w  <= shift_w;
                    e_shift_h  <= shift_h;
                    e_half_h   <= half_h;
                    e_idx      <= 3'd0;
                    emit_state <= EM_REC;
                end

            // ---- candidate record ------------------------------------
            EM_REC: begin
                e_type <= c_type[e_addr];
                e_dir  <= c_dir[e_addr];
                set_bi <= (c_dir[e_addr] == 2'b11);
                e_six  <= c_six[e_addr];
                e_cp   <= c_cp[e_addr];
                set_list <= ~c_dir[e_addr][0];
                e_i     <= 5'd0;
                e_j     <= 5'd0;
                row_end <= (e_nx_last == 5'd0);
                col_end <= (e_ny_last == 5'd0);
                if (rec_ready) begin
                    if (e_flagged) begin
                        e_idx      <= e_idx + 3'd1;
                        emit_state <= e_final ? EM_IDLE : EM_REC;
                    end else if (c_type[e_addr] == `CT_SBTMVP) begin
                        running    <= 1'b1;
                        emit_state <= EM_RUN;
                    end else begin
                        emit_state <= EM_SETUP;
                    end
                end
            end

            // ---- affine field setup, one list at a time --------------
            // The datapath runs freely below, and step 7 takes its
            // result for the list.
            EM_SETUP: begin
                set_step <= set_step + 4'd1;
                // list 1 follows list 0 of a bi-predicted candidate
                if (set_write && !set_list && e_dir[1]) begin
                    set_list <= 1'b1;
                    set_step <= 4'd0;
                end
                if (set_go) begin
                    running    <= 1'b1;
                    emit_state <= EM_RUN;
                end
            end

            // ---- one task per clock ----------------------------------
            EM_RUN:
                if (issue) begin
                    if (row_end) begin
                        e_i     <= 5'd0;
                        e_j     <= e_j + 5'd1;
                        row_end <= (e_nx_last == 5'd0);
                        col_end <= (e_j + 5'd1 == e_ny_last);
                    end else begin
                        e_i     <= e_i + 5'd1;
                        row_end <= (e_i + 5'd1 == e_nx_last);
                    end
                    if (run_last) begin
                        running    <= 1'b0;
                        e_idx      <= e_idx + 3'd1;
                        emit_state <= e_final ? EM_IDLE : EM_REC;
                    end
                end

            endcase
        end
    end

    // ---- vector accumulators --------------------------------------
    // Each register has an enable of at most four registered terms,
    // because issue reaches every one of them.
    integer list;

    always @(posedge clk)
        for (list = 0; list < 2; list = list + 1) begin
            if (set_we[list]) begin
                row_x[list] <= start_x + (set_fb ? centre_x : corner_x);
                row_y[list] <= start_y + (set_fb ? centre_y : corner_y);
            end else if (issue && row_end) begin
                row_x[list] <= row_x[list] + step_jx[list];
                row_y[list] <= row_y[list] + step_jy[list];
            end

            if (set_go) begin
                col_x[list] <= row_x[list];
                col_y[list] <= row_y[list];
            end else if (issue) begin
                col_x[list] <= row_end ? row_x[list] + step_jx[list] : col_x[list] + step_ix[list];
                col_y[list] <= row_end ? row_y[list] + step_jy[list] : col_y[list] + step_iy[list];
            end

            if (set_we[list]) begin
                step_ix[list] <= set_fb ? 33'sd0 : sx26(d_hx) <<< 2;
                step_iy[list] <= set_fb ? 33'sd0 : sx26(d_vx) <<< 2;
                step_jx[list] <= set_fb ? 33'sd0 : sx26(d_hy) <<< 2;
                step_jy[list] <= set_fb ? 33'sd0 : sx26(d_vy) <<< 2;
            end
        end

endmodule
