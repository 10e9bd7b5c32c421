// ===================================================================
// sbm_window_addr.v : patch clamp and bank addressing, one port
// ===================================================================
module sbm_window_addr (
    input  wire          clk,
    input  wire          rst,

    input  wire          req_valid,
    input  wire [2:0]    req_lane,
    input  wire          req_slot,
    input  wire [12:0]   req_x,
    input  wire [12:0]   req_y,

    input  wire [11:0]   par_wlim0,
    input  wire [2:0]    par_base0,
    input  wire          par_odd0,
    input  wire [11:0]   par_wlim1,
    input  wire [2:0]    par_base1,
    input  wire          par_odd1,

    output wire          addr_busy,
    input  wire          wr_take,
    input  wire [10:0]   wr_addr,
    input  wire [35:0]   wr_en,

    output reg  [395:0]  bank_addr,
    output reg  [35:0]   bank_we,
    output reg           rd_valid,
    output reg  [2:0]    rd_lane,
    output reg  [14:0]   rd_selc,
    output reg  [2:0]    rd_selr
);

    // ---- lookup tables ---------------------------------------------
    // A division by six is split at bit 6: a table of the low six bits,
    // a table of the high part and a short add. One table of all bits
    // costs about 800 LUT4 for the column.
    function [6:0] div6_low;
        input [5:0] v;
        integer     t;
        begin
            div6_low = 7'd0;
            for (t = 0; t < 64; t = t + 1)
                if (v == t) div6_low = 8 * (t / 6) + t % 6;
        end
    endfunction

    function [8:0] div6_high;
        input [2:0] v;
        integer     t;
        begin
            div6_high = 9'd0;
            for (t = 0; t < 8; t = t + 1)
                if (v == t) div6_high = 8 * ((64 * t) / 6) + (64 * t) % 6;
        end
    endfunction

    function [2:0] mod6_small;
        input [4:0] v;
        integer     t;
        begin
            mod6_small = 3'd0;
            for (t = 0; t < 32; t = t + 1)
                if (v == t) mod6_small = t % 6;
        end
    endfunction

    function [2:0] add_mod6;
        input [2:0] a;
        input [2:0] b;
        reg   [3:0] s;
        begin
            s = a + b;
            add_mod6 = (s >= 4'd6) ? s - 4'd6 : s[2:0];
        end
    endfunction

    // Offset of output column i inside the clamped patch: below the
    // picture the low sample repeats, above it the high one. Both are
    // tables of constants, so no adder is built for them.
    function [2:0] below_offset;
        input       near;
        input [3:0] low;
        input [2:0] i;
        integer     t, u;
        begin
            below_offset = 3'd0;
            for (t = 0; t < 16; t = t + 1)
                if (low == t) begin
                    u = (t >= 8 ? t - 16 : t) + i;
                    below_offset = (near && u >= 0) ? u % 8 : 3'd0;
                end
        end
    endfunction

    function [2:0] above_offset;
        input       far;
        input [1:0] low;
        input [2:0] i;
        integer     t;
        begin
            above_offset = 3'd4;
            for (t = 0; t < 4; t = t + 1)
                if (low == t && !far && t + i <= 4) above_offset = t + i;
        end
    endfunction

    // ---- s1: slot parameters ---------------------------------------
    reg                s1_valid;
    reg  [2:0]         s1_lane;
    reg  signed [13:0] s1_x;
    reg  [7:0]         s1_y;
    reg  [11:0]        s1_wlim;
    reg  [2:0]         s1_base;
    reg                s1_odd;

    always @(posedge clk) begin
        s1_valid <= req_valid & ~rst;
        s1_lane  <= req_lane;
        s1_x     <= {req_x[12], req_x};
        s1_y     <= req_y[7:0];
        s1_wlim  <= req_slot ? par_wlim1 : par_wlim0;
        s1_base  <= req_slot ? par_base1 : par_base0;
        s1_odd   <= req_slot ? par_odd1 : par_odd0;
    end

    // ---- s2: compare with the picture edges ------------------------
    // Rows above and below the picture are stored as copies of the edge
    // rows, so only columns are clamped here.
    wire signed [13:0] x_over = s1_x - $signed({2'b00, s1_wlim});

    reg                s2_valid;
    reg  [2:0]         s2_lane;
    reg  [10:0]        s2_x;
    reg  [7:0]         s2_y;
    reg  [10:0]        s2_wlim;
    reg                s2_xlo, s2_xhi;
    reg  [1:0]         s2_xov;
    reg                s2_xfar;
    reg                s2_xnear;
    reg  [2:0]         s2_base;
    reg                s2_odd;

    always @(posedge clk) begin
        s2_valid <= s1_valid & ~rst;
        s2_lane  <= s1_lane;
        s2_x     <= s1_x[10:0];
        s2_y     <= s1_y;
        s2_wlim  <= s1_wlim[10:0];
        s2_xlo   <= s1_x[13];
        s2_xhi   <= ~x_over[13] & (x_over != 14'sd0);
        s2_xov   <= x_over[1:0];
        s2_xfar  <= |x_over[12:2];
        s2_xnear <= &s1_x[13:3];
        s2_base  <= s1_base;
        s2_odd   <= s1_odd;
    end

    // ---- s3: clamp origin, offsets inside the patch ----------------
    // The patch is read at the clamped origin, and d gives each output
    // column its offset there, so edge samples repeat.
    reg          s3_valid;
    reg  [2:0]   s3_lane;
    reg  [10:0]  s3_xo;
    reg  [7:0]   s3_wrow;
    reg  [14:0]  s3_d;
    reg  [2:0]   s3_base;
    integer      i;

    always @(posedge clk) begin
        s3_valid <= s2_valid & ~rst;
        s3_lane  <= s2_lane;
        s3_xo    <= s2_xlo ? 11'd0 : s2_xhi ? s2_wlim : s2_x[10:0];
        s3_wrow  <= s2_y + 8'd32 - {s2_odd, 7'd0};
        for (i = 0; i < 5; i = i + 1)
            s3_d[3*i +: 3] <= s2_xlo ? below_offset(s2_xnear, s2_x[3:0], i[2:0]) :
                              s2_xhi ? above_offset(s2_xfar, s2_xov, i[2:0]) : i[2:0];
        s3_base  <= s2_base;
    end

    // ---- s4: ring strip, low-part tables ---------------------------
    reg          s4_valid_a;
    reg  [2:0]   s4_lane_a;
    reg  [2:0]   s4_strip;
    reg  [6:0]   s4_col6;
    reg  [1:0]   s4_row_high;
    reg  [6:0]   s4_row6;
    reg  [14:0]  s4_d_a;

    always @(posedge clk) begin
        s4_valid_a  <= s3_valid & ~rst;
        s4_lane_a   <= s3_lane;
        s4_strip    <= add_mod6(mod6_small(s3_xo[10:6]), s3_base);
        s4_col6     <= div6_low(s3_xo[5:0]);
        s4_row_high <= s3_wrow[7:6];
        s4_row6     <= div6_low(s3_wrow[5:0]);
        s4_d_a      <= s3_d;
    end

    // ---- s5: divide by six -----------------------------------------
    wire [8:0]   strip6    = div6_high(s4_strip);
    wire [8:0]   row_high6 = div6_high({1'b0, s4_row_high});
    wire [3:0]   col_sum   = strip6[2:0] + s4_col6[2:0];
    wire [3:0]   row_sum   = row_high6[2:0] + s4_row6[2:0];
    wire         col_wrap  = col_sum >= 4'd6;
    wire         row_wrap  = row_sum >= 4'd6;

    reg          s5_valid;
    reg  [2:0]   s5_lane;
    reg  [8:0]   s5_colq;
    reg  [7:0]   s5_rowq;
    reg  [14:0]  s5_d;

    always @(posedge clk) begin
        s5_valid <= s4_valid_a & ~rst;
        s5_lane  <= s4_lane_a;
        s5_colq  <= {strip6[8:3] + {2'b00, s4_col6[6:3]} + {5'd0, col_wrap},
                     col_wrap ? col_sum[2:0] - 3'd6 : col_sum[2:0]};
        s5_rowq  <= {row_high6[7:3] + {1'b0, s4_row6[6:3]} + {4'd0, row_wrap},
                     row_wrap ? row_sum[2:0] - 3'd6 : row_sum[2:0]};
        s5_d     <= s4_d_a;
    end

    // ---- s6: address candidates and one-hot selects ----------------
    // A bank below the patch offset holds the next group of six, so
    // every bank address is q or q + 1 in each direction.
    wire [5:0]   qx = s5_colq[8:3];
    wire [2:0]   mx = s5_colq[2:0];
    wire [4:0]   qy = s5_rowq[7:3];
    wire [2:0]   my = s5_rowq[2:0];

    reg          s6_valid;
    reg          s6_take;
    reg  [10:0]  s6_waddr;
    reg  [35:0]  s6_wen;
    reg  [2:0]   s6_lane;
    reg  [5:0]   s6_qx, s6_qx1;
    reg  [4:0]   s6_qy, s6_qy1;
    reg  [5:0]   s6_ltx, s6_lty;
    reg  [14:0]  s6_selc;
    reg  [2:0]   s6_selr;
    integer      k, n;

    always @(posedge clk) begin
        s6_valid <= s5_valid & ~rst;
        s6_take  <= wr_take & ~rst;
        s6_waddr <= wr_addr;
        s6_wen   <= wr_en;
        s6_lane  <= s5_lane;
        s6_qx    <= qx;
        s6_qx1   <= qx + 6'd1;
        s6_qy    <= qy;
        s6_qy1   <= qy + 5'd1;
        for (k = 0; k < 6; k = k + 1) begin
            s6_ltx[k] <= k < mx;
            s6_lty[k] <= k < my;
        end
        for (n = 0; n < 5; n = n + 1)
            s6_selc[3*n +: 3] <= add_mod6(mx, s5_d[3*n +: 3]);
        // row rotation as a step of three and a step of 0 to 2
        s6_selr <= (my >= 3'd3) ? {1'b1, my[1:0] - 2'd3} : {1'b0, my[1:0]};
    end

    assign addr_busy = s5_valid;

    // ---- s7: bank addresses, block writes in bubbles ---------------
    // A bank's address is the row part of its bank row and the column
    // part of its bank column, so only six of each are built.
    reg  [4:0]   s7_row [0:5];
    reg  [5:0]   s7_col [0:5];
    reg  [35:0]  s7_we;
    integer      g;

    always @(posedge clk) begin
        rd_valid <= s6_valid & ~rst;
        rd_lane  <= s6_lane;
        rd_selc  <= s6_selc;
        rd_selr  <= s6_selr;
        for (g = 0; g < 6; g = g + 1) begin
            s7_row[g] <= s6_take ? s6_waddr[10:6] : s6_lty[g] ? s6_qy1 : s6_qy;
            s7_col[g] <= s6_take ? s6_waddr[5:0]  : s6_ltx[g] ? s6_qx1 : s6_qx;
        end
    end

    // The enables use the flip-flops' synchronous reset, so the 36 bits
    // of each stage need no gate.
    always @(posedge clk)
        if (rst || !s6_take)
            s7_we <= 36'd0;
        else
            s7_we <= s6_wen;

    always @(posedge clk)
        if (rst)
            bank_we <= 36'd0;
        else
            bank_we <= s7_we;

    // ---- s8: copy at the banks -------------------------------------
    // A plain register stage, so the long route to the far EBR columns
    // has a clock of its own.
    reg  [4:0]   s8_row [0:5];
    reg  [5:0]   s8_col [0:5];
    integer      h, bx, by;

    always @(posedge clk) begin
        for (h = 0; h < 6; h = h + 1) begin
            s8_row[h] <= s7_row[h];
            s8_col[h] <= s7_col[h];
        end
    end

    always @* begin
        for (by = 0; by < 6; by = by + 1)
            for (bx = 0; bx < 6; bx = bx + 1)
                bank_addr[11*(6*by+bx) +: 11] = {s8_row[by], s8_col[bx]};
    end

endmodule
