// ===================================================================
// sbm_col_scale.v : collocated vector selection and POC scaling
// ===================================================================
module sbm_col_scale #(
    parameter TAG_W = 8
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               in_valid,
    input  wire [TAG_W-1:0]   in_tag,
    input  wire [105:0]       in_entry,
    input  wire               in_intra,
    input  wire               in_sb_flag,
    input  wire               in_list,

    input  wire               no_backward,
    input  wire               col_from_l0,
    input  wire signed [16:0] cur_diff0,
    input  wire signed [16:0] cur_diff1,

    output reg                out_valid,
    output reg  [TAG_W-1:0]   out_tag,
    output reg                out_list,
    output reg                out_avail,
    output reg  [35:0]        out_mv
);

    // ---- entry fields ---------------------------------------------
    // The buffer output is registered once more before any logic,
    // because the block RAM clock-to-output time leaves little of the
    // cycle.
    reg               s0_valid;
    reg [TAG_W-1:0]   s0_tag;
    reg [105:0]       s0_entry;
    reg               s0_intra;
    reg               s0_sb_flag;
    reg               s0_list;

    always @(posedge clk) begin
        s0_tag     <= in_tag;
        s0_entry   <= in_entry;
        s0_intra   <= in_intra;
        s0_sb_flag <= in_sb_flag;
        s0_list    <= in_list;
    end

    wire        pf0     = s0_entry[0] & ~s0_intra;
    wire        pf1     = s0_entry[1] & ~s0_intra;

    wire pf_own   = s0_list ? pf1 : pf0;
    wire pf_other = s0_list ? pf0 : pf1;

    // ---- list selection -------------------------------------------
    // sbFlag 1 keeps list X and takes the other list only under
    // NoBackwardPredFlag. sbFlag 0 prefers list N when both are set.
    reg use_l1;
    reg avail;
    always @(*) begin
        use_l1 = 1'b0;
        avail  = 1'b0;
        if (s0_sb_flag) begin
            if (pf_own) begin
                avail  = 1'b1;
                use_l1 = s0_list;
            end else if (no_backward && pf_other) begin
                avail  = 1'b1;
                use_l1 = ~s0_list;
            end
        end else if (pf0 | pf1) begin
            avail = 1'b1;
            if (!pf0)
                use_l1 = 1'b1;
            else if (!pf1)
                use_l1 = 1'b0;
            else if (no_backward)
                use_l1 = s0_list;
            else
                use_l1 = col_from_l0;
        end
    end

    // list choice, registered before the fields are selected
    reg               sl_valid;
    reg [TAG_W-1:0]   sl_tag;
    reg               sl_avail;
    reg               sl_use_l1;
    reg [105:0]       sl_entry;
    reg               sl_list;

    always @(posedge clk) begin
        sl_tag    <= s0_tag;
        sl_list   <= s0_list;
        sl_avail  <= avail;
        sl_use_l1 <= use_l1;
        sl_entry  <= s0_entry;
    end

    wire [35:0] mv0    = sl_entry[37:2];
    wire [15:0] pdiff0 = sl_entry[53:38];
    wire [35:0] mv1    = sl_entry[89:54];
    wire [15:0] pdiff1 = sl_entry[105:90];

    reg               s1_valid;
    reg [TAG_W-1:0]   s1_tag;
    reg               s1_avail;
    reg signed [17:0] s1_mvx;
    reg signed [17:0] s1_mvy;
    reg        [17:0] s1_magx;
    reg        [17:0] s1_magy;
    reg signed [15:0] s1_diff;
    reg        [7:0]  s1_td;
    reg               s1_list;

    wire signed [15:0] sel_diff = sl_use_l1 ? pdiff1 : pdiff0;
    wire signed [17:0] sel_mvx  = sl_use_l1 ? mv1[17:0]  : mv0[17:0];
    wire signed [17:0] sel_mvy  = sl_use_l1 ? mv1[35:18] : mv0[35:18];

    always @(posedge clk) begin
        s1_tag   <= sl_tag;
        s1_list  <= sl_list;
        s1_avail <= sl_avail;
        s1_mvx   <= sel_mvx;
        s1_mvy   <= sel_mvy;
        s1_magx  <= sel_mvx[17] ? ~sel_mvx : sel_mvx;
        s1_magy  <= sel_mvy[17] ? ~sel_mvy : sel_mvy;
        s1_diff  <= sel_diff;
        s1_td    <= (~sel_diff[15] & (|sel_diff[14:7]))  ? 8'h7F :
                    ( sel_diff[15] & ~(&sel_diff[14:7])) ? 8'h80 : sel_diff[7:0];
    end

    // ---- motion buffer compression --------------------------------
    // ITU-T H.266, clause 8.5.2.15, split over three stages: the
    // magnitude, the exponent, then the rounding and mask. The result can
    // reach 2^17, so it carries one extra bit until the final clip.
    function [3:0] exponent;
        input [17:0] mag;
        integer      k;
        integer      e;
        begin
            e = 0;
            for (k = 5; k < 17; k = k + 1)
                if (mag[k])
                    e = k - 4;
            exponent = e[3:0];
        end
    endfunction

    function signed [18:0] compress;
        input signed [17:0] v;
        input [3:0]         f;
        reg   signed [18:0] mask;
        reg   signed [18:0] round;
        begin
            mask     = (-19'sd1 <<< f) >>> 1;
            round    = (19'sd1 <<< f) >>> 2;
            compress = ($signed({v[17], v}) + round) & mask;
        end
    endfunction

    wire signed [16:0] col_diff = {s1_diff[15], s1_diff};
    wire signed [16:0] cur_diff = s1_list ? cur_diff1 : cur_diff0;

    reg               s2_valid;
    reg [TAG_W-1:0]   s2_tag;
    reg               s2_avail;
    reg               s2_same;
    reg signed [17:0] s2_mvx;
    reg signed [17:0] s2_mvy;
    reg        [3:0]  s2_fx;
    reg        [3:0]  s2_fy;
    reg               s2_list;

    always @(posedge clk) begin
        s2_tag   <= s1_tag;
        s2_list  <= s1_list;
        s2_avail <= s1_avail;
        s2_same  <= (col_diff == cur_diff) || (col_diff == 17'sd0);
        s2_mvx   <= s1_mvx;
        s2_mvy   <= s1_mvy;
        s2_fx    <= exponent(s1_magx);
        s2_fy    <= exponent(s1_magy);
    end

    // ---- reciprocal of td -----------------------------------------
    // tx = (16384 + (Abs(td) >> 1)) / td, truncated towards zero. The
    // entry for td = 0 is never used because a zero colPocDiff, which
    // only a broken stream gives, passes the vector unscaled.
    // The ROM sits in block RAM, and its output is registered again
    // before the multiplier to absorb the block RAM clock-to-output
    // time.
    reg signed [15:0] tx_rom [0:255];
    reg signed [15:0] s2_tx;

    always @(posedge clk)
        s2_tx <= tx_rom[s1_td];
    integer n;
    integer d;
    integer t;
    initial begin
        for (n = 0; n < 256; n = n + 1) begin
            d = (n < 128) ? n : n - 256;
            if (d == 0)
                t = 0;
            else if (d > 0)
                t = (16384 + (d >> 1)) / d;
            else
                t = -((16384 + ((-d) >> 1)) / (-d));
            tx_rom[n] = t[15:0];
        end
    end

    // ---- distScaleFactor ------------------------------------------
    // Both POC distances are fixed for a CU, so their clipped copies are
    // registered.
    function signed [7:0] clip_tb;
        input signed [16:0] v;
        begin
            clip_tb = (~v[16] & (|v[15:7]))  ? 8'sd127 :
                      ( v[16] & ~(&v[15:7])) ? -8'sd128 : v[7:0];
        end
    endfunction

    // The list's distance is picked a stage early, so that both
    // multiplier operands come straight from registers.
    reg signed [7:0] tb0;
    reg signed [7:0] tb1;

    always @(posedge clk) begin
        tb0 <= clip_tb(cur_diff0);
        tb1 <= clip_tb(cur_diff1);
    end

    reg               s3_valid;
    reg [TAG_W-1:0]   s3_tag;
    reg               s3_avail;
    reg               s3_same;
    reg signed [18:0] s3_mvx;
    reg signed [18:0] s3_mvy;
    reg signed [15:0] s3_tx;
    reg               s3_list;
    reg signed [7:0]  s3_tb;

    always @(posedge clk) begin
        s3_tag   <= s2_tag;
        s3_list  <= s2_list;
        s3_avail <= s2_avail;
        s3_same  <= s2_same;
        s3_mvx   <= compress(s2_mvx, s2_fx);
        s3_mvy   <= compress(s2_mvy, s2_fy);
        s3_tx    <= s2_tx;
        s3_tb    <= s2_list ? tb1 : tb0;
    end

    reg               s4_valid;
    reg [TAG_W-1:0]   s4_tag;
    reg               s4_avail;
    reg               s4_same;
    reg signed [18:0] s4_mvx;
    reg signed [18:0] s4_mvy;
    reg signed [23:0] s4_prod;
    reg               s4_list;

    always @(posedge clk) begin
        s4_tag   <= s3_tag;
        s4_list  <= s3_list;
        s4_avail <= s3_avail;
        s4_same  <= s3_same;
        s4_mvx   <= s3_mvx;
        s4_mvy   <= s3_mvy;
        s4_prod  <= s3_tb * s3_tx;
    end

    wire signed [23:0] dsf_raw = (s4_prod + 24'sd32) >>> 6;
    wire signed [12:0] dsf = (~dsf_raw[23] & (|dsf_raw[22:12]))  ? 13'sd4095 :
                             ( dsf_raw[23] & ~(&dsf_raw[22:12])) ? -13'sd4096 : dsf_raw[12:0];

    reg               s5_valid;
    reg [TAG_W-1:0]   s5_tag;
    reg               s5_avail;
    reg               s5_same;
    reg signed [18:0] s5_mvx;
    reg signed [18:0] s5_mvy;
    reg               s5_bigx;
    reg               s5_bigy;
    reg signed [12:0] s5_dsf;
    reg               s5_list;

    // Only +2^17 needs the 19th bit, so it gets its own product and
    // the others fit one 18x18 multiplier.
    always @(posedge clk) begin
        s5_tag   <= s4_tag;
        s5_list  <= s4_list;
        s5_avail <= s4_avail;
        s5_same  <= s4_same;
        s5_mvx   <= s4_mvx;
        s5_mvy   <= s4_mvy;
        s5_bigx  <= (s4_mvx == 19'sd131072);
        s5_bigy  <= (s4_mvy == 19'sd131072);
        s5_dsf   <= dsf;
    end

    // The operands are registered again, so that the registers in
    // front of the multipliers feed nothing else and are placed beside
    // them.
    reg               sm_valid;
    reg [TAG_W-1:0]   sm_tag;
    reg               sm_avail;
    reg               sm_same;
    reg signed [18:0] sm_mvx;
    reg signed [18:0] sm_mvy;
    reg               sm_bigx;
    reg               sm_bigy;
    reg signed [12:0] sm_dsf;
    reg               sm_list;

    always @(posedge clk) begin
        sm_tag   <= s5_tag;
        sm_list  <= s5_list;
        sm_avail <= s5_avail;
        sm_same  <= s5_same;
        sm_mvx   <= s5_mvx;
        sm_mvy   <= s5_mvy;
        sm_bigx  <= s5_bigx;
        sm_bigy  <= s5_bigy;
        sm_dsf   <= s5_dsf;
    end

    wire signed [17:0] sm_mvx18 = sm_mvx[17:0];
    wire signed [17:0] sm_mvy18 = sm_mvy[17:0];

    // ---- scaled vector --------------------------------------------
    reg               s6_valid;
    reg [TAG_W-1:0]   s6_tag;
    reg               s6_avail;
    reg               s6_same;
    reg signed [18:0] s6_mvx;
    reg signed [18:0] s6_mvy;
    reg signed [31:0] s6_px;
    reg signed [31:0] s6_py;
    reg               s6_bigx;
    reg               s6_bigy;
    reg signed [12:0] s6_dsf;
    reg               s6_list;

    always @(posedge clk) begin
        s6_tag   <= sm_tag;
        s6_list  <= sm_list;
        s6_avail <= sm_avail;
        s6_same  <= sm_same;
        s6_mvx   <= sm_mvx;
        s6_mvy   <= sm_mvy;
        s6_bigx  <= sm_bigx;
        s6_bigy  <= sm_bigy;
        s6_dsf   <= sm_dsf;
        s6_px    <= sm_dsf * sm_mvx18;
        s6_py    <= sm_dsf * sm_mvy18;
    end

    // The products go straight into registers, and the +2^17 case is
    // chosen a stage later, because the multipliers' inputs and outputs
    // are not registered inside the blocks.
    wire signed [31:0] s6_dsf_big = {{2{s6_dsf[12]}}, s6_dsf, 17'd0};
    wire signed [31:0] s6_sx = s6_bigx ? s6_dsf_big : s6_px;
    wire signed [31:0] s6_sy = s6_bigy ? s6_dsf_big : s6_py;

    // Sign(p) * ((Abs(p) + 127) >> 8) equals (p + 127 + (p < 0)) >> 8.
    function signed [23:0] scale_shift;
        input signed [31:0] p;
        reg   signed [31:0] q;
        begin
            q = (p + 32'sd127 + $signed({31'd0, p[31]})) >>> 8;
            scale_shift = q[23:0];
        end
    endfunction

    function signed [17:0] clip_scaled;
        input signed [23:0] v;
        begin
            clip_scaled = (~v[23] & (|v[22:17]))  ? 18'sd131071 :
                          ( v[23] & ~(&v[22:17])) ? -18'sd131072 : v[17:0];
        end
    endfunction

    reg               s7_valid;
    reg [TAG_W-1:0]   s7_tag;
    reg               s7_avail;
    reg signed [23:0] s7_x;
    reg signed [23:0] s7_y;
    reg               s7_list;

    always @(posedge clk) begin
        s7_tag   <= s6_tag;
        s7_list  <= s6_list;
        s7_avail <= s6_avail;
        s7_x     <= s6_same ? {{5{s6_mvx[18]}}, s6_mvx} : scale_shift(s6_sx);
        s7_y     <= s6_same ? {{5{s6_mvy[18]}}, s6_mvy} : scale_shift(s6_sy);
    end

    always @(posedge clk) begin
        out_tag   <= s7_tag;
        out_list  <= s7_list;
        out_avail <= s7_avail;
        out_mv    <= s7_avail ? {clip_scaled(s7_y), clip_scaled(s7_x)} : 36'd0;
    end

    // ---- valid flags ----------------------------------------------
    // Only the valid flags are reset, so nothing in flight survives a
    // reset.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s0_valid  <= 1'b0;
            sl_valid  <= 1'b0;
            s1_valid  <= 1'b0;
            s2_valid  <= 1'b0;
            s3_valid  <= 1'b0;
            s4_valid  <= 1'b0;
            s5_valid  <= 1'b0;
            sm_valid  <= 1'b0;
            s6_valid  <= 1'b0;
            s7_valid  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            s0_valid  <= in_valid;
            sl_valid  <= s0_valid;
            s1_valid  <= sl_valid;
            s2_valid  <= s1_valid;
            s3_valid  <= s2_valid;
            s4_valid  <= s3_valid;
            s5_valid  <= s4_valid;
            sm_valid  <= s5_valid;
            s6_valid  <= sm_valid;
            s7_valid  <= s6_valid;
            out_valid <= s7_valid;
        end
    end

endmodule
