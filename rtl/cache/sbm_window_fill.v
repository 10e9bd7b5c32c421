// ===================================================================
// sbm_window_fill.v : strip tags, prefetch and fill collection
// ===================================================================
module sbm_window_fill #(
    parameter LIST      = 0,
    parameter LOOKAHEAD = 1
) (
    input  wire          clk,
    input  wire          rst,

    input  wire [319:0]  pp_bank0,
    input  wire [319:0]  pp_bank1,
    input  wire [1:0]    pp_valid,

    input  wire          pf_valid,
    input  wire [9:0]    pf_target,
    input  wire [1:0]    slot_free,
    output reg           win_ready,
    output reg           win_fail,

    input  wire [47:0]   slot_wm_luma,
    input  wire [63:0]   slot_poc,
    input  wire [31:0]   slot_gen,
    input  wire [3:0]    slot_rewrite,

    output reg           fill_req_valid,
    input  wire          fill_req_rdy,
    output reg  [47:0]   fill_req,
    input  wire          fill_rsp_valid,
    input  wire [142:0]  fill_rsp,

    output reg  [11:0]   par_wlim0,
    output reg  [2:0]    par_base0,
    output reg           par_odd0,
    output reg  [11:0]   par_wlim1,
    output reg  [2:0]    par_base1,
    output reg           par_odd1,

    output reg           blk_valid,
    input  wire          blk_take,
    output reg  [10:0]   blk_addr,
    output reg  [35:0]   blk_en,
    output reg  [287:0]  blk_data
);

    localparam POC_BASE  = LIST ? 192 : 128;
    localparam SLOT_BASE = LIST ? 264 : 256;

    function [15:0] pick16;
        input [63:0] v;
        input [1:0]  k;
        case (k)
            2'd0:    pick16 = v[15:0];
            2'd1:    pick16 = v[31:16];
            2'd2:    pick16 = v[47:32];
            default: pick16 = v[63:48];
        endcase
    endfunction

    function [11:0] pick12;
        input [47:0] v;
        input [1:0]  k;
        case (k)
            2'd0:    pick12 = v[11:0];
            2'd1:    pick12 = v[23:12];
            2'd2:    pick12 = v[35:24];
            default: pick12 = v[47:36];
        endcase
    endfunction

    function [7:0] pick8;
        input [31:0] v;
        input [1:0]  k;
        case (k)
            2'd0:    pick8 = v[7:0];
            2'd1:    pick8 = v[15:8];
            2'd2:    pick8 = v[23:16];
            default: pick8 = v[31:24];
        endcase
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

    // {row, 7'd0} - 32 of a 4-bit row, as a table, so no subtraction
    // sits behind a row select. The request row before clamping to the
    // picture (req_unclamped) takes it from the fill row register in the
    // fill's first clock, not from the start row's select: synthesis
    // merges that register's + 1 into a carry chain, and the start
    // select in front of the chain missed the core clock in a
    // full-device placement.
    function [11:0] row_top;
        input [3:0] row;
        integer     t;
        begin
            row_top = 12'd0;
            for (t = 0; t < 16; t = t + 1)
                if (row == t) row_top = 128 * t - 32;
        end
    endfunction

    function [2:0] add_mod6;
        input [2:0] a;
        input [2:0] b;
        reg   [3:0] t;
        begin
            t = a + b;
            add_mod6 = (t >= 4'd6) ? t - 4'd6 : t[2:0];
        end
    endfunction

    function [2:0] sub_mod6;
        input [2:0] a;
        input [2:0] b;
        begin
            sub_mod6 = (a >= b) ? a - b : a + 3'd6 - b;
        end
    endfunction

    function [2:0] mod6_product;
        input [2:0] a;
        input [2:0] b;
        integer     t, u;
        begin
            mod6_product = 3'd0;
            for (t = 0; t < 6; t = t + 1)
                for (u = 0; u < 6; u = u + 1)
                    if (a == t && b == u) mod6_product = (t * u) % 6;
        end
    endfunction

    // ---- strip row to bank row and half ----------------------------
    // split at bit 6 like the address divisions
    function [3:0] row_place;
        input [7:0] v;
        reg         low;
        reg   [2:0] low_mod;
        reg   [3:0] sum;
        integer     t;
        begin
            low = 4'd0;
            low_mod = 3'd0;
            for (t = 0; t < 64; t = t + 1)
                if (v[5:0] == t) begin
                    low     = (t / 6) % 2;
                    low_mod = t % 6;
                end
            // 64h mod 6 is 0, 4, 2 and 64h div 6 is 0, 10, 21
            case (v[7:6])
                2'd1:    sum = {1'b0, low_mod} + 4'd4;
                2'd2:    sum = {1'b0, low_mod} + 4'd2;
                default: sum = {1'b0, low_mod};
            endcase
            row_place[3]   = low ^ (v[7:6] == 2'd2) ^ (sum >= 4'd6);
            row_place[2:0] = (sum >= 4'd6) ? sum[2:0] - 3'd6 : sum[2:0];
        end
    endfunction


    // =================================================================
    // Targets per CTU slot
    // =================================================================
    reg  [1:0]   tgt_valid;
    reg  [1:0]   tgt_bank;
    reg  [3:0]   tgt_col [0:1];
    reg  [3:0]   tgt_row [0:1];
    reg          named;
    reg  [1:0]   slot_free_q;
    reg          tgt_new;

    // The target is registered on entry and compared with the window of
    // each CTU slot a clock ahead, so the target test starts from flops.
    // pf_moved holds the outputs low in the clock the test is late. The
    // entry registers take this unit's reset, so synthesis does not share
    // them with the other list's cache across the die.
    reg          pf_valid_q;
    reg  [9:0]   pf_target_q;
    reg  [1:0]   pf_same;
    reg          pf_moved;
    integer      n;

    wire         pf_slot = pf_target_q[9];
    wire [1:0]   freed = slot_free & ~slot_free_q;
    wire [1:0]   tgt_load;

    assign tgt_load[0] = pf_valid_q & ~pf_same[0] & ~pf_slot;
    assign tgt_load[1] = pf_valid_q & ~pf_same[1] & pf_slot;

    always @(posedge clk) begin
        pf_valid_q  <= pf_valid & ~rst;
        pf_target_q <= rst ? 10'd0 : pf_target;
        pf_moved    <= (pf_valid != pf_valid_q) | (pf_target != pf_target_q);
        for (n = 0; n < 2; n = n + 1)
            pf_same[n] <= ~rst & (tgt_load[n] ? pf_target[8:0] == pf_target_q[8:0] :
                                  ~freed[n] & tgt_valid[n] &
                                  (pf_target[8:0] == {tgt_row[n], tgt_col[n], tgt_bank[n]}));
    end

    always @(posedge clk) begin
        slot_free_q <= slot_free & {2{~rst}};
        tgt_new     <= 1'b0;
        if (rst) begin
            tgt_valid <= 2'b00;
            named     <= 1'b0;
        end else begin
            // window released when slot freed
            if (freed[0]) tgt_valid[0] <= 1'b0;
            if (freed[1]) tgt_valid[1] <= 1'b0;
            if (pf_valid_q) begin
                named <= pf_slot;
                if (~pf_same[pf_slot] | (named != pf_slot)) tgt_new <= 1'b1;
            end
            for (n = 0; n < 2; n = n + 1)
                if (tgt_load[n]) begin
                    tgt_valid[n] <= 1'b1;
                    tgt_bank[n]  <= pf_target_q[0];
                    tgt_col[n]   <= pf_target_q[4:1];
                    tgt_row[n]   <= pf_target_q[8:5];
                end
        end
    end

    // ---- bank parameters -------------------------------------------
    reg  [1:0]   bank_slot   [0:1];
    reg  [15:0]  bank_refpoc [0:1];
    reg  [1:0]   bank_usable;
    reg  [4:0]   bank_w64    [0:1];
    reg  [11:0]  bank_wlim   [0:1];
    reg  [11:0]  bank_height [0:1];
    reg  [7:0]   bank_picnum [0:1];
    reg  [4:0]   bank_rows   [0:1];
    reg  [2:0]   bank_span   [0:1];
    reg  [2:0]   bank_rows6  [0:1];
    reg  [2:0]   bank_cols6  [0:1];
    integer      s;
    reg  [319:0] pp;
    reg  [1:0]   idx;
    reg  [2:0]   nref;

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            pp   = s ? pp_bank1 : pp_bank0;
            idx  = LIST ? pp[38:37] : pp[36:35];
            nref = LIST ? pp[31:29] : pp[28:26];
            bank_refpoc[s] <= pick16(pp[POC_BASE +: 64], idx);
            bank_slot[s]   <= pp[SLOT_BASE +: 8] >> {idx, 1'b0};
            bank_usable[s] <= pp_valid[s] & ({1'b0, idx} < nref);
            // strips rounded up, last origin in the picture
            bank_w64[s]    <= pp[74:70] + {4'd0, |pp[69:64]};
            bank_wlim[s]   <= pp[75:64] - 12'd5;
            bank_height[s] <= pp[87:76];
            bank_picnum[s] <= pp[8:1];
            bank_rows[s]   <= pp[87:83] + {4'd0, |pp[82:76]};
            bank_rows6[s]  <= mod6_small(bank_rows[s]);
            bank_cols6[s]  <= mod6_small(bank_w64[s]);
            bank_span[s]   <= mod6_product(bank_rows6[s], bank_cols6[s]);
        end
    end

    // ---- ring offset of each picture -------------------------------
    // A picture's first strip takes the ring position after the last
    // strip of the picture before it, so the last window of one picture
    // and the first of the next never need the same strip buffer. A load
    // is pp_valid rising or a new picture number in the bank. The span
    // settles two clocks after the other bank fields, so the offset
    // waits for it.
    reg  [1:0]   pp_valid_q;
    reg  [7:0]   picnum_q [0:1];
    reg  [2:0]   bank_offset [0:1];
    reg  [1:0]   bank_fresh;
    reg  [1:0]   loaded_q, loaded_q2;
    wire [1:0]   loaded;

    assign loaded[0] = pp_valid_q[0] & (bank_picnum[0] != picnum_q[0]);
    assign loaded[1] = pp_valid_q[1] & (bank_picnum[1] != picnum_q[1]);

    always @(posedge clk) begin
        pp_valid_q  <= pp_valid;
        picnum_q[0] <= pp_valid_q[0] ? bank_picnum[0] : ~bank_picnum[0];
        picnum_q[1] <= pp_valid_q[1] ? bank_picnum[1] : ~bank_picnum[1];
        loaded_q    <= loaded & {2{~rst}};
        loaded_q2   <= loaded_q & {2{~rst}};
        if (rst) begin
            bank_offset[0] <= 3'd0;
            bank_offset[1] <= 3'd0;
            bank_fresh     <= 2'b00;
        end else begin
            for (s = 0; s < 2; s = s + 1) begin
                if (loaded_q2[s])
                    bank_offset[s] <= pp_valid_q[1-s] ? add_mod6(bank_offset[1-s], bank_span[1-s]) : 3'd0;
                if (loaded[s])
                    bank_fresh[s]  <= 1'b1;
                if (pf_valid_q && pf_target_q[0] == s[0])
                    bank_fresh[s]  <= 1'b0;
            end
        end
    end

    // ---- slot parameters -------------------------------------------
    reg  [1:0]   ref_slot [0:1];
    reg  [15:0]  ref_poc  [0:1];
    reg  [1:0]   usable;
    reg  [4:0]   w64      [0:1];
    reg  [11:0]  wlim     [0:1];
    reg  [11:0]  height   [0:1];
    reg  [2:0]   offset   [0:1];

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            ref_poc[s]  <= bank_refpoc[tgt_bank[s]];
            ref_slot[s] <= bank_slot[tgt_bank[s]];
            usable[s]   <= bank_usable[tgt_bank[s]];
            w64[s]      <= bank_w64[tgt_bank[s]];
            wlim[s]     <= bank_wlim[tgt_bank[s]];
            height[s]   <= bank_height[tgt_bank[s]];
            offset[s]   <= bank_offset[tgt_bank[s]];
        end
    end

    // ---- ring base of each CTU row ---------------------------------
    // The ring strip of logical column c is (c / 64) mod 6, and a CTU
    // row adds row * width / 64 strips to its picture's offset.
    reg  [2:0]   row_mod [0:1];
    reg  [2:0]   w_mod   [0:1];
    reg  [4:0]   base_sum [0:1];

    always @(posedge clk) begin
        for (s = 0; s < 2; s = s + 1) begin
            row_mod[s]  <= mod6_small({1'b0, tgt_row[s]});
            w_mod[s]    <= mod6_small(w64[s]);
            base_sum[s] <= {2'b00, mod6_product(row_mod[s], w_mod[s])} + {2'b00, offset[s]};
        end
        par_wlim0 <= wlim[0];
        par_wlim1 <= wlim[1];
        par_odd0  <= tgt_row[0][0];
        par_odd1  <= tgt_row[1][0];
        par_base0 <= mod6_small(base_sum[0]);
        par_base1 <= mod6_small(base_sum[1]);
    end

    // =================================================================
    // Strip table
    // =================================================================
    reg  [5:0]   strip_valid;
    reg  [1:0]   strip_slot [0:5];
    reg  [7:0]   strip_gen  [0:5];
    reg  [3:0]   strip_row  [0:5];
    reg  [4:0]   strip_col  [0:5];

    // ---- current target --------------------------------------------
    // Everything about the named target and the other CTU slot is
    // registered first, because it only changes with the target.
    reg  [1:0]   named_slot;
    reg  [15:0]  named_refpoc;
    reg  [3:0]   named_col, named_row;
    reg  [4:0]   named_w64;
    reg  [11:0]  named_height;
    reg          named_usable;
    reg  [7:0]   named_gen;
    reg  [11:0]  named_wm;
    reg  [15:0]  named_poc;
    reg  [11:0]  named_bottom;
    reg          named_low;
    reg  [11:0]  named_need;
    reg          named_bank;
    reg          other_valid;
    reg  [3:0]   other_row;
    reg  [1:0]   other_slot;

    always @(posedge clk) begin
        named_slot   <= ref_slot[named];
        named_refpoc <= ref_poc[named];
        named_col    <= tgt_col[named];
        named_row    <= tgt_row[named];
        named_bank   <= tgt_bank[named];
        named_w64    <= w64[named];
        named_height <= height[named];
        named_usable <= usable[named];
        named_gen    <= pick8(slot_gen, named_slot);
        named_wm     <= pick12(slot_wm_luma, named_slot);
        named_poc    <= pick16(slot_poc, named_slot);
        named_bottom <= {1'b0, named_row, 7'd0} + 12'd160;
        named_low    <= named_bottom < named_height;
        named_need   <= named_low ? named_bottom : named_height;
        other_valid  <= tgt_valid[~named];
        other_row    <= tgt_row[~named];
        other_slot   <= ref_slot[~named];
    end

    reg  [2:0]   need_pos  [0:3];
    reg  [3:0]   need_in;
    reg  [2:0]   need_base;
    reg  [5:0]   pinned;
    reg  [5:0]   hit;
    reg  [5:0]   ahead_hit;

    // ---- look-ahead target ------------------------------------------
    // The last window of a CTU row leaves a strip buffer spare. It takes
    // the first strip of the next CTU row, or of a freshly loaded picture.
    reg          next_down;
    reg          last_window;
    reg          ahead_valid;
    reg          ahead_bank;
    reg  [3:0]   ahead_row;
    reg  [2:0]   ahead_pos;
    reg  [1:0]   ahead_slot;
    reg  [15:0]  ahead_refpoc;
    reg          ahead_usable;
    reg  [11:0]  ahead_height;
    reg  [7:0]   ahead_gen;
    reg  [11:0]  ahead_wm;
    reg  [15:0]  ahead_poc;
    reg  [11:0]  ahead_bottom;
    reg          ahead_low;
    reg  [11:0]  ahead_need;
    reg          ahead_same;
    reg          ahead_cover;
    reg          ahead_able;
    reg          ahead_res;
    reg          ahead_clash;
    reg          ahead_ok;

    always @(posedge clk) begin
        next_down    <= {1'b0, named_row, 7'd0} + 12'd128 < named_height;
        last_window  <= {named_col, 1'b0} + 5'd2 >= named_w64;
        ahead_valid  <= (LOOKAHEAD != 0) & last_window &
                        (next_down | (pp_valid[~named_bank] & bank_fresh[~named_bank]));
        ahead_bank   <= next_down ? named_bank : ~named_bank;
        ahead_row    <= next_down ? named_row + 4'd1 : 4'd0;
        ahead_pos    <= next_down ? add_mod6(need_base, w_mod[named]) : bank_offset[~named_bank];
        ahead_slot   <= bank_slot[ahead_bank];
        ahead_refpoc <= bank_refpoc[ahead_bank];
        ahead_usable <= bank_usable[ahead_bank];
        ahead_height <= bank_height[ahead_bank];
        ahead_gen    <= pick8(slot_gen, ahead_slot);
        ahead_wm     <= pick12(slot_wm_luma, ahead_slot);
        ahead_poc    <= pick16(slot_poc, ahead_slot);
        ahead_bottom <= {1'b0, ahead_row, 7'd0} + 12'd160;
        ahead_low    <= ahead_bottom < ahead_height;
        ahead_need   <= ahead_low ? ahead_bottom : ahead_height;
        // The strip is fetched only when every row is stored already, so
        // a look-ahead never holds the fill while it waits for rows.
        ahead_same   <= ahead_poc == ahead_refpoc;
        ahead_cover  <= ahead_wm >= ahead_need;
        ahead_able   <= ahead_valid & ahead_usable & ahead_same & ahead_cover;
        ahead_res    <= ahead_hit[ahead_pos];
        ahead_clash  <= pinned[ahead_pos] |
                        (need_in[0] & (need_pos[0] == ahead_pos)) | (need_in[1] & (need_pos[1] == ahead_pos)) |
                        (need_in[2] & (need_pos[2] == ahead_pos)) | (need_in[3] & (need_pos[3] == ahead_pos));
        ahead_ok     <= ahead_able & ~ahead_res & ~ahead_clash;
    end

    reg  [6:0]   need_sx   [0:3];
    reg  [4:0]   need_col  [0:3];
    reg  [2:0]   need_mod  [0:3];
    reg  [3:0]   need_res;
    reg  [3:0]   need_held;
    reg  [6:0]   pin_lo;
    reg  [2:0]   pin_ref;
    reg  [6:0]   named_lo;
    reg  [6:0]   hit_col  [0:5];
    reg  [6:0]   pin_col  [0:5];
    reg  [5:0]   pin_near;
    reg          named_able;
    reg          named_cover;
    integer      k, e;
    reg  signed [6:0] sx;
    reg  [2:0]   rel;

    // ---- strip columns, positions, tags, compare -------------------
    // Position e can hold strip k = (e - need_pos[1] + 1) mod 6 of the
    // named window. Strip 1 is the reference because strip 0 lies left of
    // the picture in CTU column 0. The strip columns, and the column each
    // position must hold, are registered before they are decoded.
    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            sx = $signed({2'b00, named_col, 1'b0}) - 7'sd1 + k;
            need_sx[k]  <= sx;
            need_col[k] <= need_sx[k][4:0];
            need_mod[k] <= mod6_small(need_sx[k][4:0]);
            need_in[k]  <= ~need_sx[k][6] & (need_sx[k][5:0] < {1'b0, named_w64});
        end
        need_base <= named ? par_base1 : par_base0;
        named_lo  <= {2'b00, named_col, 1'b0} - 7'd1;
        for (e = 0; e < 6; e = e + 1) begin
            rel = add_mod6(sub_mod6(e[2:0], need_pos[1]), 3'd1);
            hit_col[e]   <= named_lo + {4'd0, rel};
            hit[e]       <= strip_valid[e] & (strip_slot[e] == named_slot) & (strip_gen[e] == named_gen) &
                            (strip_row[e] == named_row) & ({2'b00, strip_col[e]} == hit_col[e]);
            ahead_hit[e] <= strip_valid[e] & ({strip_slot[e], strip_gen[e], strip_row[e], strip_col[e]} ==
                                              {ahead_slot, ahead_gen, ahead_row, 5'd0});
        end
        for (k = 0; k < 4; k = k + 1) begin
            need_pos[k]  <= add_mod6(need_mod[k], need_base);
            need_res[k]  <= ~need_in[k] | hit[need_pos[k]];
            need_held[k] <= pinned[need_pos[k]];
        end
        // A strip of the other CTU slot's window stays until that slot
        // is freed, whatever its generation. Only that window's own ring
        // positions count, because a strip of the picture before can carry
        // the same slot, row and column at another position.
        pin_lo  <= {2'b00, tgt_col[~named], 1'b0} - 7'd1;
        pin_ref <= add_mod6(mod6_small({tgt_col[~named], 1'b0}), named ? par_base0 : par_base1);
        for (e = 0; e < 6; e = e + 1) begin
            rel = add_mod6(sub_mod6(e[2:0], pin_ref), 3'd1);
            pin_col[e]  <= pin_lo + {4'd0, rel};
            pin_near[e] <= rel < 3'd4;
            pinned[e]   <= other_valid & strip_valid[e] & (strip_row[e] == other_row) & pin_near[e] &
                           (strip_slot[e] == other_slot) & ({2'b00, strip_col[e]} == pin_col[e]);
        end
        named_able  <= named_usable & (named_poc == named_refpoc);
        named_cover <= named_wm >= named_need;
    end

    // =================================================================
    // Fill sequencer
    // =================================================================
    localparam SCAN = 1'b0, FILL = 1'b1;
    reg          state;
    reg  [3:0]   settle;
    reg          settled;
    reg          missing;
    reg  [2:0]   pick_pos;
    reg  [4:0]   pick_col;
    reg          pick_held;

    // ---- strip choice ----------------------------------------------
    // The first strip of the window that is not resident, registered
    // with the pin of its position.
    always @(posedge clk) begin
        missing   <= 1'b1;
        pick_pos  <= need_pos[0];
        pick_col  <= need_col[0];
        pick_held <= need_held[0];
        if (need_res[0]) begin
            pick_pos  <= need_pos[1];
            pick_col  <= need_col[1];
            pick_held <= need_held[1];
            if (need_res[1]) begin
                pick_pos  <= need_pos[2];
                pick_col  <= need_col[2];
                pick_held <= need_held[2];
                if (need_res[2]) begin
                    pick_pos  <= need_pos[3];
                    pick_col  <= need_col[3];
                    pick_held <= need_held[3];
                    if (need_res[3]) begin
                        missing   <= 1'b0;
                        pick_pos  <= need_pos[0];
                        pick_col  <= need_col[0];
                        pick_held <= need_held[0];
                    end
                end
            end
        end
    end

    reg  [2:0]   rescan;
    reg          rescan_done;
    reg          fill_ahead;
    wire         active = pf_valid_q & ~pf_moved & tgt_valid[named] & settled & ~tgt_new;

    // The choice of strip is registered and acted on one clock later,
    // while the target is still settled. A look-ahead starts only once
    // the named window is resident.
    reg          start_q /* verilator public_flat_rd */;
    reg          start_ahead;
    reg  [2:0]   start_pos;
    reg  [4:0]   start_col;

    always @(posedge clk) begin
        start_q     <= ~rst & (state == SCAN) & active & rescan_done & named_able & ~start_q &
                       (missing ? ~pick_held : ahead_ok);
        start_ahead <= ~missing;
        start_pos   <= missing ? pick_pos : ahead_pos;
        start_col   <= missing ? pick_col : 5'd0;
    end

    // The start checks the target again, and pf_valid must still be high,
    // so no fill begins in the clock the prefetch valid falls.
    wire         start_go /* verilator public_flat_rd */ = (state == SCAN) & start_q & pf_valid & ~pf_moved &
                                                          tgt_valid[named] & settled & ~tgt_new;

    wire [1:0]   start_slot   = start_ahead ? ahead_slot   : named_slot;
    wire [7:0]   start_gen    = start_ahead ? ahead_gen    : named_gen;
    wire [15:0]  start_refpoc = start_ahead ? ahead_refpoc : named_refpoc;
    wire [3:0]   start_row    = start_ahead ? ahead_row    : named_row;
    wire [11:0]  start_height = start_ahead ? ahead_height : named_height;
    wire [11:0]  start_top    = row_top(start_row);

    always @(posedge clk) begin
        if (rst) begin
            win_ready <= 1'b0;
            win_fail  <= 1'b0;
        end else begin
            win_ready <= pf_valid & active & ((state == SCAN) | fill_ahead) & ~missing & named_able;
            win_fail  <= pf_valid & active & missing & ~(named_able & named_cover);
        end
    end

    // ---- fill state ------------------------------------------------
    reg  [2:0]   fill_pos;
    reg  [1:0]   fill_slot;
    reg  [7:0]   fill_gen;
    reg  [15:0]  fill_poc;
    reg  [3:0]   fill_row;
    reg  [4:0]   fill_col;
    reg  [11:0]  fill_last;
    reg  [11:0]  req_unclamped;
    reg  [11:0]  req_picture_row;
    reg  [7:0]   req_row;
    reg  [2:0]   req_bank_row;
    reg  [4:0]   req_block_row;
    reg          bad;
    reg          stop;
    reg          stopping;

    reg  [1:0]   half_busy;
    reg  [1:0]   half_closed;
    reg  [4:0]   half_owner [0:1];
    reg  [5:0]   half_expect   [0:1];
    reg  [5:0]   half_count   [0:1];
    reg  [5:0]   half_rows  [0:1];
    reg          drain_next;

    reg          drain_active;
    reg          drain_half;
    reg  [3:0]   drain_block;
    reg  [3:0]   drain_last;
    reg  signed [6:0] drain_start;
    reg  [4:0]   drain_row;
    reg  [5:0]   drain_rows;
    reg  [5:0]   drain_col;

    wire         req_half  = req_block_row[0];
    reg  [5:0]   req_hot [0:1];
    wire         half_ok  = ~half_busy[req_half] |
                            ((half_owner[req_half] == req_block_row) & ~half_closed[req_half]);

    // The fill slot's watermark, POC and generation are picked into
    // registers, so the request test starts from flops. While the
    // sequencer scans they follow the strip choice, so they are current
    // in the first fill clock, and the POC and generation compares a clock
    // later, in which no test is taken.
    reg  [11:0]  fill_wm;
    reg  [15:0]  fill_poc_now;
    reg          fill_poc_same;
    reg  [7:0]   fill_gen_now;
    reg          fill_gen_same;
    reg  [3:0]   rewrite_q;
    reg          fill_fresh;

    wire [1:0]   test_slot = (state == SCAN) ? start_slot : fill_slot;

    always @(posedge clk) begin
        fill_wm       <= pick12(slot_wm_luma, test_slot);
        fill_poc_now  <= pick16(slot_poc, test_slot);
        fill_poc_same <= fill_poc_now == fill_poc;
        fill_gen_now  <= pick8(slot_gen, test_slot);
        fill_gen_same <= fill_gen_now == fill_gen;
        rewrite_q     <= slot_rewrite & {4{~rst}};
    end

    // ---- request test ----------------------------------------------
    // Every input of the test is registered after the row it tests, so
    // a request can go out only on every third clock. The fill is the
    // only writer of the request register, so a register that is empty
    // or handing over when the test is taken is empty a clock later.
    reg          wm_ok;
    reg          req_left;
    reg          req_room;
    reg          req_ok;
    reg          req_gap;
    reg          gen_lost_q;
    reg          wait_lost_q;
    reg          fill_moved;
    wire         poc_ok   = fill_poc_same;
    wire         req_go   = req_ok;
    wire         req_more = req_left & ~stop;

    always @(posedge clk) begin
        wm_ok    <= fill_wm > req_picture_row;
        req_left <= req_row < 8'd192;
        req_room <= half_ok;
        req_hot[0] <= req_half ? 6'd0 : 6'd1 << req_bank_row;
        req_hot[1] <= req_half ? 6'd1 << req_bank_row : 6'd0;
        req_gap  <= req_go;
        req_ok   <= (state == FILL) & ~fill_fresh & req_more & req_room & wm_ok & poc_ok &
                    ~req_go & ~req_gap & ~gen_lost_q & ~wait_lost_q & (~fill_req_valid | fill_req_rdy) & ~rst;
    end

    wire         gen_lost = (~fill_fresh & ~fill_gen_same) | rewrite_q[fill_slot];

    // A lost generation stops the requests three clocks late, which keeps
    // the slot pick out of their clock enables. A request made in those
    // clocks carries the old generation and its beats return stale.
    // A fill of a window that is no longer named is ended while it waits
    // for rows, because a stopped watermark would hold the sequencer until
    // the slot is rewritten and no other window could be fetched.
    always @(posedge clk) begin
        gen_lost_q  <= (state == FILL) & gen_lost;
        wait_lost_q <= (state == FILL) & ~fill_fresh & ~fill_ahead & fill_moved & req_more &
                       ~(wm_ok & poc_ok) & ~rst;
        stopping    <= (state == FILL) & (gen_lost_q | wait_lost_q) & ~rst;
    end

    // ---- arrivals --------------------------------------------------
    reg          rsp_valid;
    reg  [127:0] rsp_data;
    reg  [1:0]   rsp_beat;
    reg  [3:0]   rsp_place;
    reg          rsp_current;

    always @(posedge clk) begin
        rsp_valid   <= fill_rsp_valid & (fill_rsp[130] == LIST[0]) &
                     (fill_rsp[133:131] == fill_pos) & (state == FILL) & ~rst;
        rsp_data    <= fill_rsp[127:0];
        rsp_beat    <= fill_rsp[129:128];
        rsp_place   <= row_place(fill_rsp[141:134]);
        rsp_current <= fill_rsp[142];
    end

    reg          buf_valid;
    reg          buf_current;
    reg          buf_half;
    reg  [2:0]   buf_addr;
    reg  [127:0] buf_data;
    reg  [5:0]   buf_we;
    integer      row;

    always @(posedge clk) begin
        buf_valid   <= rsp_valid & ~rst;
        buf_current <= rsp_current;
        buf_half    <= rsp_place[3];
        buf_addr    <= {rsp_place[3], rsp_beat};
        buf_data    <= rsp_data;
        for (row = 0; row < 6; row = row + 1) begin
            buf_we[row] <= rsp_valid & rsp_current & (rsp_place[2:0] == row);
        end
    end

    // ---- collection buffer -----------------------------------------
    // Two halves of six strip rows, one memory per byte lane. A block
    // starting at strip column c reads lane j from beat c / 8, or from the
    // next beat when j is below c mod 8, so only a rotation is left.
    function [4:0] block_place;
        input signed [6:0] start;
        reg   signed [6:0] first;
        begin
            first = start >>> 3;
            block_place = {first[2:0], start[2:1]};
        end
    endfunction

    reg  [4:0]   drain_place;
    wire [1:0]   drain_shift = drain_place[1:0];
    wire [63:0]  span [0:5];

    genvar gy, gj;
    generate
        for (gj = 0; gj < 8; gj = gj + 1) begin : g_lane
            wire [2:0] beat = drain_place[4:2] + {2'b00, gj < {drain_place[1:0], 1'b0}};
            wire [2:0] rd_addr = {drain_half, beat[1:0]};

            for (gy = 0; gy < 6; gy = gy + 1) begin : g_row
                reg  [7:0] mem_low  [0:7];
                reg  [7:0] mem_high [0:7];

                always @(posedge clk)
                    if (buf_we[gy]) begin
                        mem_low[buf_addr]  <= buf_data[8*gj +: 8];
                        mem_high[buf_addr] <= buf_data[64 + 8*gj +: 8];
                    end

                assign span[gy][8*gj +: 8] = beat[2] ? mem_high[rd_addr] : mem_low[rd_addr];
            end
        end
    endgenerate

    // ---- strip geometry --------------------------------------------
    function [5:0] strip_block0;
        input [2:0] p;
        case (p)
            3'd0: strip_block0 = 6'd0;
            3'd1: strip_block0 = 6'd10;
            3'd2: strip_block0 = 6'd21;
            3'd3: strip_block0 = 6'd32;
            3'd4: strip_block0 = 6'd42;
            default: strip_block0 = 6'd53;
        endcase
    endfunction

    function [2:0] strip_offset;
        input [2:0] p;
        case (p)
            3'd1, 3'd4: strip_offset = 3'd4;
            3'd2, 3'd5: strip_offset = 3'd2;
            default:    strip_offset = 3'd0;
        endcase
    endfunction

    // ---- sequencer -------------------------------------------------
    // A half drains once every requested beat is in. The test is
    // registered, so a full half is seen one clock late.
    reg  [1:0]   half_full;
    always @(posedge clk) begin
        half_full[0] <= half_busy[0] & half_closed[0] & (half_count[0] == half_expect[0]) & ~rst;
        half_full[1] <= half_busy[1] & half_closed[1] & (half_count[1] == half_expect[1]) & ~rst;
    end

    wire         drain_go   = ~drain_active & half_full[drain_next] & half_busy[drain_next];

    // ---- buffer read, then block select ----------------------------
    reg          pick_valid;
    reg  [63:0]  pick_span [0:5];
    reg  [10:0]  pick_addr;
    reg  [35:0]  pick_en;
    reg  [1:0]   pick_shift;
    // A block is loaded only while the output is empty, so the take
    // from the cache ports reaches no wide clock enable.
    wire         blk_load   = pick_valid & ~blk_valid;
    wire         blk_step   = drain_active & (~pick_valid | blk_load);
    // drain_at_last holds drain_block == drain_last, kept beside the two
    // counters, so the end of a drain is one gate from registers and the
    // next-state loop of drain_active stays short (seen at -0.44 ns
    // across the die through the four-bit compare). A simulation check
    // at the end of the module compares it with the counters.
    reg          drain_at_last;
    wire         drain_end  = blk_step & drain_at_last;

    // The block stage's 430 data registers take their enables from kept
    // copies of drain_active, pick_valid and blk_valid, loaded with the
    // same next state. Otherwise the placer puts drain_active beside
    // those loads and its own next-state loop spans the die (seen at
    // -3.8 ns across 85 rows).
    reg          drain_active_copy, pick_valid_copy, blk_valid_copy;
    wire         blk_load_copy = pick_valid_copy & ~blk_valid_copy;
    wire         blk_step_copy = drain_active_copy & (~pick_valid_copy | blk_load_copy);

    (* keep *) always @(posedge clk) begin
        drain_active_copy <= ~rst & (drain_go | (drain_active & ~drain_end));
        pick_valid_copy   <= ~rst & ((blk_step & ~bad) | (pick_valid & ~blk_load));
        blk_valid_copy    <= ~rst & (blk_load | (blk_valid & ~blk_take));
    end
    integer      bx, by, hh, q;
    reg  signed [7:0] column;

    // A drained half is freed one clock after its last block, from a
    // register, so the block handshake stays out of the half clears.
    reg          half_free;
    reg          half_free_which;
    reg          finish;

    always @(posedge clk) begin
        half_free       <= drain_end & ~rst;
        half_free_which <= drain_half;
        finish          <= (state == FILL) & ~finish & ~fill_fresh & ~req_more & ~fill_req_valid & ~pick_valid &
                           (half_busy == 2'b00) & ~drain_active & ~blk_valid & ~rst;
    end

    // ---- settle and rescan -----------------------------------------
    // Both counters carry a registered flag for zero, so the start test
    // reads no count. A target settles 11 clocks after tgt_new, which
    // with the entry register keeps the outputs low for 13 clocks after
    // a target change, and the strip choice is ready two clocks before.
    always @(posedge clk) begin
        if (rst) begin
            settle      <= 4'd11;
            settled     <= 1'b0;
            rescan      <= 3'd0;
            rescan_done <= 1'b0;
        end else begin
            if (tgt_new)
                settle <= 4'd11;
            else if (settle != 4'd0)
                settle <= settle - 4'd1;
            settled <= ~tgt_new & (settle <= 4'd1);
            // The strip table reaches the strip choice three clocks after
            // it is written.
            if (finish)
                rescan <= 3'd4;
            else if (rescan != 3'd0)
                rescan <= rescan - 3'd1;
            rescan_done <= ~finish & (rescan <= 3'd1);
        end
    end

    // ---- block shift -----------------------------------------------
    wire [287:0] blk_shifted;

    generate
        for (gy = 0; gy < 6; gy = gy + 1) begin : g_shift_row
            for (gj = 0; gj < 6; gj = gj + 1) begin : g_shift_col
                sbm_mux4 pick (
                    .d   ({pick_span[gy][8*((gj+6)%8) +: 8], pick_span[gy][8*((gj+4)%8) +: 8],
                           pick_span[gy][8*((gj+2)%8) +: 8], pick_span[gy][8*gj +: 8]}),
                    .sel (pick_shift),
                    .q   (blk_shifted[8*(6*gy+gj) +: 8])
                );
            end
        end
    endgenerate

    // ---- data path of the block stages -----------------------------
    always @(posedge clk) begin
        if (blk_load_copy) begin
            blk_addr  <= pick_addr;
            blk_en    <= pick_en;
            blk_data  <= blk_shifted;
        end
        if (blk_step_copy) begin
            pick_addr  <= {drain_row, drain_col};
            pick_shift <= drain_shift;
            for (by = 0; by < 6; by = by + 1) begin
                pick_span[by] <= span[by];
                for (bx = 0; bx < 6; bx = bx + 1) begin
                    column = drain_start + bx;
                    pick_en[6*by+bx] <= drain_rows[by] & ~column[7] & (column < 8'sd64);
                end
            end
        end
    end

    // ---- fill target, loaded while the sequencer scans -------------
    always @(posedge clk) begin
        if (state == SCAN) begin
            fill_ahead      <= start_ahead;
            fill_pos        <= start_pos;
            fill_slot       <= start_slot;
            fill_gen        <= start_gen;
            fill_poc        <= start_refpoc;
            fill_row        <= start_row;
            fill_col        <= start_col;
            fill_last       <= start_height - 12'd1;
            req_picture_row <= (start_row == 4'd0) ? 12'd0 : start_top;
            req_row         <= 8'd0;
            req_bank_row    <= 3'd0;
            req_block_row   <= 5'd0;
            drain_next      <= 1'b0;
        end
        // The first request is taken no earlier than the third fill
        // clock (req_ok needs a FILL clock after the fresh one), so the
        // unclamped row is loaded in time, and never in a request clock.
        if (fill_fresh)
            req_unclamped <= row_top(fill_row);
        if (req_go) begin
            fill_req       <= {3'b000, req_row, req_picture_row, fill_col, 6'd0, fill_gen, fill_slot, fill_pos, LIST[0]};
            // Every window row is fetched, and rows above and below
            // the picture are requested as its edge rows.
            req_unclamped  <= req_unclamped + 12'd1;
            if (!req_unclamped[11] && req_picture_row != fill_last)
                req_picture_row <= req_picture_row + 12'd1;
            req_row <= req_row + 8'd1;
            if (req_bank_row == 3'd5) begin
                req_bank_row <= 3'd0;
                req_block_row  <= req_block_row + 5'd1;
            end else
                req_bank_row <= req_bank_row + 3'd1;
        end
        if (drain_end)
            drain_next <= ~drain_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            state          <= SCAN;
            strip_valid       <= 6'd0;
            fill_req_valid <= 1'b0;
            half_busy         <= 2'b00;
            half_closed       <= 2'b00;
            drain_active      <= 1'b0;
            drain_at_last     <= 1'b0;
            blk_valid      <= 1'b0;
            pick_valid       <= 1'b0;
            bad            <= 1'b0;
            stop           <= 1'b0;
            fill_moved     <= 1'b0;
            fill_fresh     <= 1'b0;
            for (hh = 0; hh < 2; hh = hh + 1) begin
                half_count[hh]  <= 6'd0;
                half_expect[hh]  <= 6'd0;
                half_rows[hh] <= 6'd0;
            end
        end else begin
            // ---- start a strip -------------------------------------
            fill_fresh  <= start_go;
            if (start_go)
                state <= FILL;
            if (state == SCAN) begin
                bad        <= 1'b0;
                stop       <= 1'b0;
                fill_moved <= 1'b0;
            end

            // The tag is written in the first clock of the fill, when
            // the fill registers hold the start.
            if (fill_fresh) begin
                strip_valid[fill_pos] <= 1'b0;
                strip_slot[fill_pos]  <= fill_slot;
                strip_gen[fill_pos]   <= fill_gen;
                strip_row[fill_pos]   <= fill_row;
                strip_col[fill_pos]   <= fill_col;
            end

            // ---- generation lost or rows not coming ----------------
            if (state == FILL && tgt_new)
                fill_moved <= 1'b1;
            if (state == FILL && (gen_lost_q || wait_lost_q)) begin
                bad      <= 1'b1;
                stop     <= 1'b1;
            end
            // Halves close a clock after the stop, so they include a
            // request made in the clock the loss was seen.
            if (stopping)
                half_closed <= half_busy;

            // ---- row requests --------------------------------------
            if (fill_req_valid && fill_req_rdy)
                fill_req_valid <= 1'b0;
            if (req_go) begin
                fill_req_valid <= 1'b1;
                if (!half_busy[req_half]) begin
                    half_busy[req_half]  <= 1'b1;
                    half_owner[req_half] <= req_block_row;
                end
                half_expect[req_half]          <= half_expect[req_half] + 6'd4;
                half_rows[0]                   <= half_rows[0] | req_hot[0];
                half_rows[1]                   <= half_rows[1] | req_hot[1];
                if (req_bank_row == 3'd5)
                    half_closed[req_half] <= 1'b1;
            end

            // ---- arrivals ------------------------------------------
            if (buf_valid) begin
                half_count[buf_half] <= half_count[buf_half] + 6'd1;
                if (!buf_current) bad <= 1'b1;
            end

            // ---- drain a half as 6x6 blocks ------------------------
            if (drain_go) begin
                drain_active <= 1'b1;
                drain_half      <= drain_next;
                drain_block      <= 4'd0;
                drain_last   <= (strip_offset(fill_pos) == 3'd4) ? 4'd11 : 4'd10;
                drain_at_last <= 1'b0;
                drain_start  <= -$signed({4'd0, strip_offset(fill_pos)});
                drain_place  <= block_place(-$signed({4'd0, strip_offset(fill_pos)}));
                drain_row      <= half_owner[drain_next];
                drain_rows   <= half_rows[drain_next];
                drain_col      <= strip_block0(fill_pos);
            end

            if (blk_take) blk_valid <= 1'b0;
            if (blk_load) begin
                pick_valid  <= 1'b0;
                blk_valid <= 1'b1;
            end
            if (blk_step) begin
                if (!bad)
                    pick_valid <= 1'b1;
                drain_block     <= drain_block + 4'd1;
                drain_at_last   <= (drain_block + 4'd1) == drain_last;
                drain_col     <= drain_col + 6'd1;
                drain_start <= drain_start + 7'sd6;
                drain_place <= block_place(drain_start + 7'sd6);
            end
            if (drain_end)
                drain_active <= 1'b0;
            if (half_free) begin
                half_busy[half_free_which]   <= 1'b0;
                half_closed[half_free_which] <= 1'b0;
                half_count[half_free_which]  <= 6'd0;
                half_expect[half_free_which] <= 6'd0;
                half_rows[half_free_which]   <= 6'd0;
            end

            // ---- strip complete ------------------------------------
            if (finish) begin
                state                 <= SCAN;
                strip_valid[fill_pos] <= ~bad & ~gen_lost_q;
            end

            // rewrite drops the slot's strips
            for (q = 0; q < 6; q = q + 1)
                if (rewrite_q[strip_slot[q]]) strip_valid[q] <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    // ---- simulation checks ----------------------------------------
    always @(posedge clk)
        if (!rst && drain_active && drain_at_last != (drain_block == drain_last))
            $display("WINDOW FILL ERROR: drain end flag out of step at %0t", $realtime);

    // A ring offset takes the other bank's offset and span, so the two
    // banks must never load in the same clock. One clock apart is enough.
    always @(posedge clk)
        if (!rst && loaded == 2'b11)
            $display("WINDOW FILL ERROR: both parameter banks loaded in one clock at %0t", $realtime);

    // The unclamped request row loads in the fill's first clock, which
    // must never be a request clock.
    always @(posedge clk)
        if (!rst && fill_fresh && req_go)
            $display("WINDOW FILL ERROR: a request in the fill's first clock at %0t", $realtime);
`endif

endmodule
