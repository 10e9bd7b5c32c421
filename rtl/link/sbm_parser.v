// ===================================================================
// sbm_parser.v : inbound message decode, drop rules and flush
// ===================================================================
`include "sbm_defs.vh"

module sbm_parser #(
    parameter REALIGN_CLOCKS = 64
) (
    input  wire         clk,
    input  wire         rst,

    // ---- receive FIFO ---------------------------------------------
    input  wire         rxq_valid,
    output wire         rxq_ready,
    input  wire [2:0]   rxq_kind,
    input  wire [63:0]  rxq_data,
    input  wire         rx_heartbeat,

    // ---- parameter banks ------------------------------------------
    output reg  [319:0] pp_bank0,
    output reg  [319:0] pp_bank1,
    output reg  [1:0]   pp_valid,
    output reg  [1:0]   pp_nobwd,
    input  wire [1:0]   pp_busy,

    // ---- CTU store and events -------------------------------------
    output reg          cs_wr_en,
    output reg          cs_wr_slot,
    output reg          cs_wr_job,
    output reg  [11:0]  cs_wr_addr,
    output reg  [63:0]  cs_wr_data,
    output reg          ctu_ev_valid,
    output reg  [1:0]   ctu_ev_kind,
    output reg          ctu_ev_slot,
    output reg  [63:0]  ctu_ev_hdr,
    input  wire [1:0]   slot_free,

    // ---- reference blocks -----------------------------------------
    output wire         rb_valid,
    input  wire         rb_ready,
    output wire         rb_first,
    output wire         rb_last,
    output wire         rb_drop,
    output wire [63:0]  rb_data,

    // ---- flush and link control -----------------------------------
    output reg          flush,
    output reg          count_restart,
    output reg          realign,
    input  wire         tx_restarted,

    // ---- outbound messages ----------------------------------------
    output wire         pob_valid,
    input  wire         pob_ready,
    output wire [1:0]   pob_kind,
    output wire [63:0]  pob_data,

    // ---- register file --------------------------------------------
    output reg          reg_wr,
    output reg          reg_rd,
    output reg  [15:0]  reg_addr,
    output reg  [31:0]  reg_wr_data,
    input  wire [31:0]  reg_rd_data,
    input  wire [7:0]   cfg_bad_run_limit,
    input  wire [15:0]  cfg_watchdog,

    // ---- error events ---------------------------------------------
    output reg  [7:0]   ev_bad_frames,
    output reg          ev_seq_gap,
    output reg          ev_ctu_dropped,
    output reg          ev_block_dropped,
    output reg          ev_unknown_pic,
    output reg          ev_pic_rejected,
    output reg          ev_flush,
    output reg  [3:0]   flush_reason,
    output reg  [7:0]   flush_count,
    output reg  [1:0]   link_state
);

    localparam [1:0] L_FLUSH = 2'd0;
    localparam [1:0] L_WAIT  = 2'd1;
    localparam [1:0] L_UP    = 2'd2;

    localparam [3:0] M_IGNORE = 4'd0;
    localparam [3:0] M_CTU    = 4'd1;
    localparam [3:0] M_JOBS   = 4'd2;
    localparam [3:0] M_LUMA   = 4'd3;
    localparam [3:0] M_PIC    = 4'd4;
    localparam [3:0] M_REGW   = 4'd5;
    localparam [3:0] M_REGR   = 4'd6;
    localparam [3:0] M_REF    = 4'd7;

    localparam [3:0] STATUS_GOOD    = `ST_GOOD;
    localparam [3:0] STATUS_DROPPED = `ST_DROPPED;
    localparam [3:0] STATUS_UNKNOWN = `ST_UNKNOWN_PIC;
    localparam [3:0] STATUS_ORDER   = `ST_OUT_OF_ORDER;
    localparam [3:0] STATUS_BAD_CU  = `ST_BAD_CU;

    localparam [3:0] R_CLOCK = 4'd1;
    localparam [3:0] R_CRC   = 4'd2;
    localparam [3:0] R_CORE  = 4'd3;
    localparam [3:0] R_TX    = 4'd4;

    // ---- input skid buffer ----------------------------------------
    reg  [66:0] skid [0:1];
    reg  [1:0]  skid_count;
    wire        head_valid = skid_count != 2'd0;
    wire [2:0]  head_kind  = skid[0][66:64];
    wire [63:0] head_data  = skid[0][63:0];
    wire        consume;
    wire        push       = rxq_valid && rxq_ready;

    reg         skid_room;
    wire [1:0]  skid_next  = skid_count + {1'b0, push} - {1'b0, consume};

    assign rxq_ready = skid_room;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            skid_count <= 2'd0;
            skid_room  <= 1'b0;
            skid[0]    <= 67'h0;
            skid[1]    <= 67'h0;
        end else begin
            skid_room <= skid_next != 2'd2;
            case ({push, consume})
            2'b10: begin
                skid[skid_count[0]] <= {rxq_kind, rxq_data};
                skid_count          <= skid_count + 1'b1;
            end
            2'b01: begin
                skid[0]    <= skid[1];
                skid_count <= skid_count - 1'b1;
            end
            2'b11: begin
                if (skid_count == 2'd1)
                    skid[0] <= {rxq_kind, rxq_data};
                else begin
                    skid[0] <= skid[1];
                    skid[1] <= {rxq_kind, rxq_data};
                end
            end
            default: ;
            endcase
        end
    end

    // ---- inputs from other units ----------------------------------
    // Levels from the scheduler, the transmitter and the register file
    // are registered before any decision uses them. A slot shown free
    // one clock late is only taken one clock late, and a slot taken here
    // stays pending until the registered copy shows it used.
    reg  [1:0]   slot_free_seen;
    reg  [1:0]   pp_busy_seen;
    reg          tx_restart_seen;
    reg          heartbeat_seen;
    reg  [7:0]   bad_run_limit;
    reg  [15:0]  watchdog_limit;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_free_seen  <= 2'b00;
            pp_busy_seen    <= 2'b00;
            tx_restart_seen <= 1'b0;
            heartbeat_seen  <= 1'b0;
            bad_run_limit   <= 8'd0;
            watchdog_limit  <= 16'hFFFF;
        end else begin
            slot_free_seen  <= slot_free;
            pp_busy_seen    <= pp_busy;
            tx_restart_seen <= tx_restarted;
            heartbeat_seen  <= rx_heartbeat;
            bad_run_limit   <= cfg_bad_run_limit;
            watchdog_limit  <= cfg_watchdog;
        end
    end

    // ---- link and frame state -------------------------------------
    reg  [2:0]   flush_step;
    reg  [3:0]   pending_reason;
    reg  [7:0]   realign_count;
    reg  [7:0]   flush_dropped;
    reg  [6:0]   expected_seq;
    reg  [7:0]   ctu_next;
    reg  [7:0]   ref_next;
    reg  [7:0]   bad_seen;
    reg  [7:0]   bad_run;
    reg          head_checked;
    reg          head_drops;
    reg          last_bank;

    reg  [3:0]   mode;
    reg  [8:0]   frame_length;
    reg  [8:0]   frame_beat;

    // ---- open CTU message -----------------------------------------
    reg          open;
    reg  [7:0]   open_index;
    reg          open_slot;
    reg  [2:0]   open_status;
    reg  [52:0]  open_header;
    reg  [6:0]   cu_expected;
    reg  [6:0]   cu_count;
    reg  [3:0]   luma_frames;
    reg  [5:0]   cu_index;
    reg  [5:0]   record_beat;
    reg  [5:0]   record_length;
    reg  [4:0]   affine_left;
    reg  [2:0]   affine_block;
    reg  [1:0]   affine_beat;
    reg  [1:0]   slot_pending;
    reg          luma_started;
    reg  [6:0]   luma_row;
    reg  [11:0]  room_x;
    reg  [11:0]  room_y;

    // ---- CTU header beat, judged in two clocks before it is taken --
    // The picture match is registered first, then the status, to keep
    // the bank compare and the raster check in separate clocks.
    reg          ctu_matched;
    reg          matched_known;
    reg          matched_bank;
    reg          ctu_judged;
    reg          judged_bank;
    reg  [2:0]   judged_status;
    reg  [11:0]  judged_room_x;
    reg  [11:0]  judged_room_y;

    // ---- drops in progress ----------------------------------------
    reg          drop_open;
    reg  [7:0]   ctu_drop_next;
    reg  [7:0]   ctu_drop_end;
    reg  [7:0]   ref_drops;
    wire         drop_busy = drop_open || ctu_drop_next != ctu_drop_end || ref_drops != 8'd0;

    // ---- picture parameters being received ------------------------
    reg  [319:0] staging;
    reg          pic_load;
    reg  [1:0]   named;
    reg  [3:0]   named_x [0:1];
    reg  [3:0]   named_y [0:1];

    // ---- REG_DATA reply -------------------------------------------
    reg  [1:0]   reply_step;
    reg  [15:0]  reply_addr;
    reg  [31:0]  reply_data;
    reg          reply_loaded;
    reg  [1:0]   read_delay;
    wire         reply_busy = reply_step != 2'd0;

    // ---- output slices --------------------------------------------
    wire         rb_room;
    wire         pob_room;
    reg          rb_discard;

    // ---- watchdog -------------------------------------------------
    reg  [15:0]  watchdog;
    reg          heartbeat_last;

    // ---- header fields --------------------------------------------
    wire [7:0]   h_type   = head_data[7:0];
    wire [8:0]   h_length = head_data[16:8];
    wire [6:0]   h_seq    = head_data[23:17];
    wire [7:0]   h_ctu    = head_data[31:24];
    wire [7:0]   h_ref    = head_data[39:32];
    wire [7:0]   ctu_ahead = h_ctu - ctu_next;
    wire [7:0]   ref_ahead = h_ref - ref_next;
    wire [7:0]   counts_ctu_ahead = head_data[15:8] - ctu_next;
    wire [7:0]   counts_ref_ahead = head_data[23:16] - ref_next;
    wire         is_ctu_frame = h_type == `MSG_CU_JOBS || h_type == `MSG_CTU_LUMA;
    wire         ctu_of_open  = open && h_ctu == open_index;

    // Messages started by the host that never arrived, as far as this
    // header tells. The check clock keeps the signs of the count
    // differences, and the drop clock moves the counts to the header's
    // own, so no adder follows the subtraction in one clock.
    wire ctu_gap = !ctu_ahead[7] && (is_ctu_frame ? !ctu_of_open : h_ctu != ctu_next);
    wire ref_gap = !ref_ahead[7] && h_ref != ref_next;
    wire header_needs_drop = ctu_gap || ref_gap ||
                             (h_type == `MSG_CTU_HEADER && open && !ctu_ahead[7]);

    reg          ctu_behind;
    reg          ref_behind;
    reg  [7:0]   ref_gap_count;
    wire [7:0]   ctu_resume = ctu_behind                  ? ctu_next :
                              !is_ctu_frame               ? h_ctu :
                              ctu_of_open                 ? ctu_next :
                                                            h_ctu + 8'd1;

    // ---- CTU header beat checks -----------------------------------
    wire [7:0]   c_picnum = head_data[`CH_PICNUM];
    wire [3:0]   c_x      = head_data[`CH_CTU_X];
    wire [3:0]   c_y      = head_data[`CH_CTU_Y];
    wire [6:0]   c_ncu    = head_data[`CH_NCU];
    wire         match0   = pp_valid[0] && pp_bank0[`PP_PICNUM] == c_picnum;
    wire         match1   = pp_valid[1] && pp_bank1[`PP_PICNUM] == c_picnum;
    wire         c_bank   = matched_bank;
    // Picture room right of and below the CTU, kept for the CU checks
    wire [11:0]  c_width  = c_bank ? pp_bank1[`PP_WIDTH]  : pp_bank0[`PP_WIDTH];
    wire [11:0]  c_height = c_bank ? pp_bank1[`PP_HEIGHT] : pp_bank0[`PP_HEIGHT];
    wire [11:0]  c_left   = {1'b0, c_x, 7'd0};
    wire [11:0]  c_top    = {1'b0, c_y, 7'd0};

    wire [3:0]   lx       = named_x[c_bank];
    wire [3:0]   ly       = named_y[c_bank];
    wire         later    = c_y > ly || (c_y == ly && c_x > lx);
    wire         in_order = !named[c_bank] || (later && last_bank == c_bank);

    // The scheduler may hold a free slot back, so the lowest slot that it
    // shows free is taken. A slot taken here stays pending until the
    // scheduler has seen its header and lowered slot_free.
    wire [1:0]   slot_open      = slot_free_seen & ~slot_pending;
    wire         slot_available = slot_open != 2'b00;
    wire         new_slot       = !slot_open[0];
    wire [2:0]   c_status = !matched_known                      ? STATUS_UNKNOWN[2:0] :
                            !in_order                           ? STATUS_ORDER[2:0]   :
                            (c_ncu == 7'd0 || c_ncu > 7'd64)    ? STATUS_BAD_CU[2:0]  :
                                                                  STATUS_GOOD[2:0];

    // ---- CU record header checks ----------------------------------
    wire [5:0]   r_index  = head_data[`CU_ID];
    wire [4:0]   r_x4     = head_data[`CU_X4];
    wire [4:0]   r_y4     = head_data[`CU_Y4];
    wire [2:0]   r_log2w  = head_data[`CU_LOG2W];
    wire [2:0]   r_log2h  = head_data[`CU_LOG2H];
    wire [4:0]   r_mask   = head_data[`CU_AFFMASK];
    wire [2:0]   r_blocks = {2'd0, r_mask[0]} + r_mask[1] + r_mask[2] + r_mask[3] + r_mask[4];
    wire [7:0]   r_right  = {1'b0, r_x4, 2'b00} + (8'd1 << r_log2w);
    wire [7:0]   r_bottom = {1'b0, r_y4, 2'b00} + (8'd1 << r_log2h);
    wire         r_bad    = {1'b0, r_index} != cu_count || cu_count >= cu_expected || luma_started ||
                            r_log2w < 3'd3 || r_log2h < 3'd3 ||
                            r_right > 8'd128 || r_bottom > 8'd128 ||
                            {4'd0, r_right} > room_x || {4'd0, r_bottom} > room_y;

    // Affine blocks are stored at the beat of their neighbour whether
    // or not the mask names it, so readers use fixed addresses.
    function [2:0] first_set;
        input [4:0] mask;
        first_set = mask[0] ? 3'd0 : mask[1] ? 3'd1 : mask[2] ? 3'd2 :
                    mask[3] ? 3'd3 : mask[4] ? 3'd4 : 3'd0;
    endfunction

    wire [5:0]   job_beat = (record_beat < 6'd15) ? record_beat
                                                  : `CU_AFF_BEAT(affine_block) + {4'd0, affine_beat};

    // ---- NoBackwardPredFlag of a staged bank ----------------------
    reg nobwd;
    integer k;
    always @* begin
        nobwd = 1'b1;
        for (k = 0; k < 4; k = k + 1) begin
            if (k < staging[`PP_NREF_L0] &&
                $signed({staging[`PP_REF_POC_L0(k)], 1'b0}) > $signed({staging[`PP_POC], 1'b0}))
                nobwd = 1'b0;
            if (k < staging[`PP_NREF_L1] &&
                $signed({staging[`PP_REF_POC_L1(k)], 1'b0}) > $signed({staging[`PP_POC], 1'b0}))
                nobwd = 1'b0;
        end
    end

    // ---- what the head entry needs --------------------------------
    wire head_is_beat = head_kind == `RXK_BEAT;
    wire stall_up =
        drop_busy || reply_busy ||
        (head_kind == `RXK_HEADER && !head_checked) ||
        (head_kind == `RXK_HEADER && head_drops) ||
        (head_is_beat && mode == M_CTU && frame_beat == 9'd0 && (!slot_available || !ctu_judged)) ||
        (head_is_beat && mode == M_REF && !rb_room);

    // Both trips are registered, so they act a clock after the count.
    reg watchdog_over;
    reg run_over;
    wire watchdog_trip = link_state == L_UP && watchdog_over;
    wire run_trip      = link_state == L_UP && run_over;

    assign consume = head_valid &&
                     (link_state != L_UP || (!stall_up && !watchdog_trip && !run_trip));

    // ---- reference block stream -----------------------------------
    reg  rb_put;
    reg  rb_put_first;
    reg  rb_put_last;
    reg  rb_put_drop;
    wire rb_held;

    always @* begin
        rb_put       = 1'b0;
        rb_put_first = 1'b0;
        rb_put_last  = 1'b0;
        rb_put_drop  = 1'b0;
        if (link_state == L_UP && ref_drops != 8'd0 && !drop_open &&
            ctu_drop_next == ctu_drop_end) begin
            rb_put      = 1'b1;
            rb_put_drop = 1'b1;
        end else if (link_state == L_UP && head_valid && head_is_beat && mode == M_REF &&
                     !drop_busy && !reply_busy && !watchdog_trip && !run_trip) begin
            rb_put       = 1'b1;
            rb_put_first = frame_beat == 9'd0;
            rb_put_last  = frame_beat == frame_length - 1'b1;
        end
    end

    // Beats still held here when a flush pulses are discarded, as if the
    // flush had come before they were taken. The store manager has
    // already cancelled its open block by then, and count_restart sets
    // the credits afresh.
    sbm_skid #(.WIDTH(67)) rb_slice (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (rb_put),
        .in_ready  (rb_room),
        .in_data   ({rb_put_first, rb_put_last, rb_put_drop, head_data}),
        .out_valid (rb_held),
        .out_ready (rb_ready || rb_discard),
        .out_data  ({rb_first, rb_last, rb_drop, rb_data})
    );

    assign rb_valid = rb_held && !rb_discard;

    // ---- outbound messages ----------------------------------------
    reg         pob_put;
    reg  [1:0]  pob_put_kind;
    reg  [63:0] pob_put_data;

    always @* begin
        pob_put      = 1'b0;
        pob_put_kind = 2'd0;
        pob_put_data = 64'h0;
        if (link_state == L_FLUSH) begin
            case (flush_step)
            3'd1: begin
                pob_put      = 1'b1;
                pob_put_data = {47'h0, 9'd1, `MSG_FLUSH};
            end
            3'd2: begin
                pob_put      = 1'b1;
                pob_put_kind = 2'd1;
                pob_put_data = {44'h0, flush_count, flush_dropped, flush_reason};
            end
            3'd3: begin
                pob_put      = 1'b1;
                pob_put_kind = 2'd2;
            end
            default: ;
            endcase
        end else if (link_state == L_UP) begin
            case (reply_step)
            2'd1: begin
                pob_put      = 1'b1;
                pob_put_data = {47'h0, 9'd1, `MSG_REG_DATA};
            end
            2'd2: begin
                pob_put      = reply_loaded;
                pob_put_kind = 2'd1;
                pob_put_data = {16'h0, reply_data, reply_addr};
            end
            2'd3: begin
                pob_put      = 1'b1;
                pob_put_kind = 2'd2;
            end
            default: ;
            endcase
        end
    end

    sbm_skid #(.WIDTH(66)) pob_slice (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (pob_put),
        .in_ready  (pob_room),
        .in_data   ({pob_put_kind, pob_put_data}),
        .out_valid (pob_valid),
        .out_ready (pob_ready),
        .out_data  ({pob_kind, pob_data})
    );

    // ---- main sequence --------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            link_state     <= L_FLUSH;
            flush_step     <= 3'd0;
            pending_reason <= R_CORE;
            realign_count  <= 8'd0;
            flush_dropped  <= 8'd0;
            flush_reason   <= 4'd0;
            flush_count    <= 8'd0;
            expected_seq   <= 7'd0;
            ctu_next       <= 8'd0;
            ref_next       <= 8'd0;
            bad_seen       <= 8'd0;
            bad_run        <= 8'd0;
            head_checked   <= 1'b0;
            head_drops     <= 1'b0;
            ctu_behind     <= 1'b0;
            ref_behind     <= 1'b0;
            ref_gap_count  <= 8'd0;
            last_bank      <= 1'b0;
            mode           <= M_IGNORE;
            frame_length   <= 9'd0;
            frame_beat     <= 9'd0;
            open           <= 1'b0;
            open_index     <= 8'd0;
            open_slot      <= 1'b0;
            open_status    <= 3'd0;
            open_header    <= 53'h0;
            cu_expected    <= 7'd0;
            cu_count       <= 7'd0;
            luma_frames    <= 4'd0;
            cu_index       <= 6'd0;
            record_beat    <= 6'd0;
            record_length  <= 6'd0;
            affine_left    <= 5'd0;
            affine_block   <= 3'd0;
            affine_beat    <= 2'd0;
            slot_pending   <= 2'b00;
            luma_started   <= 1'b0;
            luma_row       <= 7'd0;
            room_x         <= 12'd0;
            room_y         <= 12'd0;
            ctu_matched    <= 1'b0;
            matched_known  <= 1'b0;
            matched_bank   <= 1'b0;
            ctu_judged     <= 1'b0;
            judged_bank    <= 1'b0;
            judged_status  <= 3'd0;
            judged_room_x  <= 12'd0;
            judged_room_y  <= 12'd0;
            drop_open      <= 1'b0;
            ctu_drop_next  <= 8'd0;
            ctu_drop_end   <= 8'd0;
            ref_drops      <= 8'd0;
            staging        <= 320'h0;
            pic_load       <= 1'b0;
            named          <= 2'b00;
            named_x[0]     <= 4'd0;
            named_y[0]     <= 4'd0;
            named_x[1]     <= 4'd0;
            named_y[1]     <= 4'd0;
            reply_step     <= 2'd0;
            reply_addr     <= 16'h0;
            reply_data     <= 32'h0;
            reply_loaded   <= 1'b0;
            read_delay     <= 2'b00;
            rb_discard     <= 1'b1;
            watchdog       <= 16'd0;
            heartbeat_last <= 1'b0;
            watchdog_over  <= 1'b0;
            run_over       <= 1'b0;
            pp_bank0       <= 320'h0;
            pp_bank1       <= 320'h0;
            pp_valid       <= 2'b00;
            pp_nobwd       <= 2'b00;
            cs_wr_en       <= 1'b0;
            cs_wr_slot     <= 1'b0;
            cs_wr_job      <= 1'b0;
            cs_wr_addr     <= 12'h0;
            cs_wr_data     <= 64'h0;
            ctu_ev_valid   <= 1'b0;
            ctu_ev_kind    <= 2'd0;
            ctu_ev_slot    <= 1'b0;
            ctu_ev_hdr     <= 64'h0;
            flush          <= 1'b0;
            count_restart  <= 1'b0;
            realign        <= 1'b0;
            reg_wr         <= 1'b0;
            reg_rd         <= 1'b0;
            reg_addr       <= 16'h0;
            reg_wr_data    <= 32'h0;
            ev_bad_frames  <= 8'd0;
            ev_seq_gap     <= 1'b0;
            ev_ctu_dropped <= 1'b0;
            ev_block_dropped <= 1'b0;
            ev_unknown_pic <= 1'b0;
            ev_pic_rejected <= 1'b0;
            ev_flush       <= 1'b0;
        end else begin
            cs_wr_en         <= 1'b0;
            ctu_ev_valid     <= 1'b0;
            flush            <= 1'b0;
            count_restart    <= 1'b0;
            reg_wr           <= 1'b0;
            reg_rd           <= 1'b0;
            ev_bad_frames    <= 8'd0;
            ev_seq_gap       <= 1'b0;
            ev_ctu_dropped   <= 1'b0;
            ev_block_dropped <= 1'b0;
            ev_unknown_pic   <= 1'b0;
            ev_pic_rejected  <= 1'b0;
            ev_flush         <= 1'b0;

            // ---- slots taken, until the scheduler shows them used --
            slot_pending <= slot_pending & slot_free_seen;

            // ---- clock-loss watchdog ------------------------------
            heartbeat_last <= heartbeat_seen;
            watchdog_over  <= link_state == L_UP && watchdog >= watchdog_limit;
            run_over       <= link_state == L_UP && bad_run >= bad_run_limit &&
                              bad_run_limit != 8'd0;
            if (link_state != L_UP || heartbeat_seen != heartbeat_last)
                watchdog <= 16'd0;
            else if (watchdog != 16'hFFFF)
                watchdog <= watchdog + 1'b1;

            rb_discard <= link_state == L_FLUSH;

            // The register file answers two clocks after reg_rd.
            read_delay <= {read_delay[0], reg_rd};
            if (read_delay[1]) begin
                reply_data   <= reg_rd_data;
                reply_loaded <= 1'b1;
            end

            case (link_state)

            // ---- flush: drop, report, realign ---------------------
            L_FLUSH: begin
                case (flush_step)
                3'd0: begin
                    flush         <= 1'b1;
                    realign       <= 1'b1;
                    realign_count <= 8'd0;
                    flush_reason  <= pending_reason;
                    flush_count   <= flush_count + 1'b1;
                    flush_dropped <= {7'd0, open};
                    ev_flush      <= 1'b1;
                    open          <= 1'b0;
                    slot_pending  <= 2'b00;
                    drop_open     <= 1'b0;
                    ctu_drop_next <= ctu_drop_end;
                    ref_drops     <= 8'd0;
                    reply_step    <= 2'd0;
                    mode          <= M_IGNORE;
                    head_checked  <= 1'b0;
                    head_drops    <= 1'b0;
                    ctu_matched   <= 1'b0;
                    ctu_judged    <= 1'b0;
                    flush_step    <= 3'd1;
                end
                3'd1: if (pob_room) flush_step <= 3'd2;
                3'd2: if (pob_room) flush_step <= 3'd3;
                3'd3: if (pob_room) flush_step <= 3'd4;
                default: begin
                    if (realign_count == REALIGN_CLOCKS[7:0] && !pob_valid) begin
                        realign    <= 1'b0;
                        link_state <= L_WAIT;
                    end
                end
                endcase
                if (realign_count != REALIGN_CLOCKS[7:0])
                    realign_count <= realign_count + 1'b1;
            end

            // ---- wait for training --------------------------------
            L_WAIT: begin
                if (tx_restart_seen) begin
                    pending_reason <= R_TX;
                    flush_step     <= 3'd0;
                    link_state     <= L_FLUSH;
                end else if (consume && head_kind == `RXK_LINK_UP) begin
                    link_state    <= L_UP;
                    count_restart <= 1'b1;
                    expected_seq  <= 7'd0;
                    ctu_next      <= 8'd0;
                    ref_next      <= 8'd0;
                    ctu_drop_next <= 8'd0;
                    ctu_drop_end  <= 8'd0;
                    bad_seen      <= 8'd0;
                    bad_run       <= 8'd0;
                    named         <= 2'b00;
                    mode          <= M_IGNORE;
                end
            end

            // ---- link up ------------------------------------------
            default: begin
                if (tx_restart_seen || watchdog_trip || run_trip ||
                    (head_valid && head_kind == `RXK_LINK_DOWN)) begin
                    pending_reason <= tx_restart_seen ? R_TX :
                                      watchdog_trip ? R_CLOCK :
                                      run_trip      ? R_CRC :
                                      (head_data[1:0] == 2'd1) ? R_CLOCK : R_CRC;
                    flush_step     <= 3'd0;
                    link_state     <= L_FLUSH;
                end

                // ---- drop engine ----------------------------------
                if (drop_open) begin
                    drop_open      <= 1'b0;
                    open           <= 1'b0;
                    ctu_ev_valid   <= 1'b1;
                    ctu_ev_kind    <= 2'd2;
                    ctu_ev_slot    <= open_slot;
                    ctu_ev_hdr     <= {open_index, STATUS_DROPPED[2:0], open_header[52:0]};
                    ev_ctu_dropped <= 1'b1;
                end else if (ctu_drop_next != ctu_drop_end) begin
                    ctu_drop_next  <= ctu_drop_next + 1'b1;
                    ctu_ev_valid   <= 1'b1;
                    ctu_ev_kind    <= 2'd2;
                    ctu_ev_slot    <= 1'b0;
                    ctu_ev_hdr     <= {ctu_drop_next, STATUS_DROPPED[2:0], 53'h0};
                    ev_ctu_dropped <= 1'b1;
                end else if (ref_drops != 8'd0 && rb_room) begin
                    ref_drops        <= ref_drops - 1'b1;
                    ev_block_dropped <= 1'b1;
                end

                // ---- sequence check and lost messages -------------
                // A header is checked in its first clock, which registers
                // whether it names lost messages, and the drops are set up
                // in the next one.
                if (head_valid && head_kind == `RXK_HEADER && !head_checked && !drop_busy) begin
                    head_checked  <= 1'b1;
                    head_drops    <= header_needs_drop;
                    ctu_behind    <= ctu_ahead[7];
                    ref_behind    <= ref_ahead[7];
                    ref_gap_count <= ref_ahead;
                    if (h_seq != expected_seq) begin
                        ev_seq_gap <= 1'b1;
                        if (open) drop_open <= 1'b1;
                    end
                    expected_seq <= h_seq + 1'b1;
                end else if (head_valid && head_kind == `RXK_HEADER && head_checked &&
                             head_drops && !drop_busy) begin
                    head_drops    <= 1'b0;
                    if (h_type == `MSG_CTU_HEADER && open)
                        drop_open <= 1'b1;
                    ctu_drop_next <= ctu_next;
                    ctu_drop_end  <= ctu_resume;
                    ctu_next      <= ctu_resume;
                    ref_drops     <= ref_behind ? 8'd0 : ref_gap_count;
                    ref_next      <= ref_behind ? ref_next : h_ref;
                end

                if (head_valid && head_is_beat && mode == M_CTU && frame_beat == 9'd0 && !ctu_matched) begin
                    ctu_matched   <= 1'b1;
                    matched_known <= match0 || match1;
                    matched_bank  <= !match0 && match1;
                end
                if (head_valid && head_is_beat && mode == M_CTU && frame_beat == 9'd0 && ctu_matched &&
                    !ctu_judged) begin
                    ctu_judged    <= 1'b1;
                    judged_bank   <= c_bank;
                    judged_status <= c_status;
                    judged_room_x <= (c_width  > c_left) ? c_width  - c_left : 12'd0;
                    judged_room_y <= (c_height > c_top)  ? c_height - c_top  : 12'd0;
                end

                // A picture start loads its bank a clock after its END, so
                // the wide load enable comes from one register.
                pic_load <= 1'b0;
                if (pic_load) begin
                    if (staging[`PP_BANK]) begin
                        pp_bank1    <= staging;
                        pp_valid[1] <= 1'b1;
                        pp_nobwd[1] <= nobwd;
                        named[1]    <= 1'b0;
                    end else begin
                        pp_bank0    <= staging;
                        pp_valid[0] <= 1'b1;
                        pp_nobwd[0] <= nobwd;
                        named[0]    <= 1'b0;
                    end
                end

                // Wide data registers load without waiting for the take,
                // because a stalled beat only loads the same value again.
                cs_wr_data <= head_data;
                if (head_valid && head_is_beat && mode == M_PIC)
                    staging[64*frame_beat[2:0] +: 64] <= head_data;

                if (consume) begin
                    head_checked <= 1'b0;
                    ctu_matched  <= 1'b0;
                    ctu_judged   <= 1'b0;
                    case (head_kind)

                    // ---- frame header ----------------------------
                    `RXK_HEADER: begin
                        frame_length <= h_length;
                        frame_beat   <= 9'd0;
                        mode         <= M_IGNORE;
                        case (h_type)
                        `MSG_CTU_HEADER:
                            if (!ctu_ahead[7] && h_length == 9'd1) begin
                                mode     <= M_CTU;
                                ctu_next <= h_ctu + 1'b1;
                            end
                        `MSG_CU_JOBS:
                            if (ctu_of_open) begin
                                mode        <= M_JOBS;
                                record_beat <= 6'd0;
                            end
                        `MSG_CTU_LUMA:
                            if (ctu_of_open) begin
                                if (h_length == 9'd257)
                                    mode <= M_LUMA;
                                else
                                    open_status <= STATUS_BAD_CU[2:0];
                            end
                        `MSG_PICTURE_START:
                            if (h_length == 9'd5) mode <= M_PIC;
                        `MSG_REG_WRITE:
                            if (h_length == 9'd1) mode <= M_REGW;
                        `MSG_REG_READ:
                            if (h_length == 9'd1) mode <= M_REGR;
                        `MSG_REF_BLOCK:
                            if (!ref_ahead[7] && h_length != 9'd0) begin
                                mode     <= M_REF;
                                ref_next <= h_ref + 1'b1;
                            end
                        default: ;
                        endcase
                    end

                    // ---- payload beat ----------------------------
                    `RXK_BEAT: begin
                        frame_beat <= frame_beat + 1'b1;
                        case (mode)
                        M_CTU: begin
                            open          <= 1'b1;
                            open_index    <= ctu_next - 1'b1;
                            open_slot     <= new_slot;
                            open_status   <= judged_status;
                            open_header   <= {judged_bank, head_data[51:0]};
                            cu_expected   <= c_ncu;
                            room_x        <= judged_room_x;
                            room_y        <= judged_room_y;
                            cu_count      <= 7'd0;
                            luma_frames   <= 4'd0;
                            luma_started  <= 1'b0;
                            slot_pending[new_slot] <= 1'b1;
                            ctu_ev_valid  <= 1'b1;
                            ctu_ev_kind   <= 2'd0;
                            ctu_ev_slot   <= new_slot;
                            ctu_ev_hdr    <= {ctu_next - 1'b1, judged_status, judged_bank, head_data[51:0]};
                            if (judged_status == STATUS_UNKNOWN[2:0])
                                ev_unknown_pic <= 1'b1;
                            else begin
                                named[judged_bank]   <= 1'b1;
                                named_x[judged_bank] <= c_x;
                                named_y[judged_bank] <= c_y;
                                last_bank            <= judged_bank;
                            end
                        end
                        M_JOBS: begin
                            cs_wr_en   <= 1'b1;
                            cs_wr_slot <= open_slot;
                            cs_wr_job  <= 1'b1;
                            if (record_beat == 6'd0) begin
                                cu_index      <= r_index;
                                record_length <= 6'd15 + {1'b0, r_blocks, 2'b00};
                                affine_left   <= r_mask;
                                affine_block  <= first_set(r_mask);
                                affine_beat   <= 2'd0;
                                cs_wr_addr    <= {r_index, 6'd0};
                                if (r_bad) open_status <= STATUS_BAD_CU[2:0];
                            end else
                                cs_wr_addr <= {cu_index, job_beat};
                            if (record_beat >= 6'd15) begin
                                affine_beat <= affine_beat + 1'b1;
                                if (affine_beat == 2'd3) begin
                                    affine_left  <= affine_left & ~(5'd1 << affine_block);
                                    affine_block <= first_set(affine_left & ~(5'd1 << affine_block));
                                end
                            end
                            if (record_beat != 6'd0 && record_beat + 1'b1 == record_length) begin
                                record_beat <= 6'd0;
                                cu_count    <= cu_count + 1'b1;
                            end else
                                record_beat <= record_beat + 1'b1;
                        end
                        M_LUMA: begin
                            luma_started <= 1'b1;
                            if (frame_beat == 9'd0) begin
                                luma_row <= head_data[6:0];
                                if (head_data[6:0] != {luma_frames[2:0], 4'd0} || luma_frames[3])
                                    open_status <= STATUS_BAD_CU[2:0];
                            end else begin
                                cs_wr_en   <= 1'b1;
                                cs_wr_slot <= open_slot;
                                cs_wr_job  <= 1'b0;
                                cs_wr_addr <= {luma_row, 4'd0} + {3'd0, frame_beat - 1'b1};
                                end
                        end
                        M_REGW: begin
                            reg_wr      <= 1'b1;
                            reg_addr    <= head_data[15:0];
                            reg_wr_data <= head_data[47:16];
                        end
                        M_REGR: begin
                            reg_rd       <= 1'b1;
                            reg_addr     <= head_data[15:0];
                            reply_addr   <= head_data[15:0];
                            reply_step   <= 2'd1;
                            reply_loaded <= 1'b0;
                        end
                        default: ;
                        endcase
                    end

                    // ---- end of a good frame ---------------------
                    `RXK_END: begin
                        bad_run <= 8'd0;
                        mode    <= M_IGNORE;
                        if (mode == M_JOBS && record_beat != 6'd0)
                            open_status <= STATUS_BAD_CU[2:0];
                        if (mode == M_PIC) begin
                            if (pp_busy_seen[staging[`PP_BANK]] ||
                                (open && open_header[`CH_BANK] == staging[`PP_BANK]))
                                ev_pic_rejected <= 1'b1;
                            else
                                pic_load <= 1'b1;
                        end
                        if (mode == M_LUMA) begin
                            luma_frames <= luma_frames + 1'b1;
                            if (luma_frames == 4'd7) begin
                                open         <= 1'b0;
                                ctu_ev_valid <= 1'b1;
                                ctu_ev_kind  <= 2'd1;
                                ctu_ev_slot  <= open_slot;
                                ctu_ev_hdr   <= {open_index,
                                                 (cu_count != cu_expected && open_status == STATUS_GOOD[2:0])
                                                     ? STATUS_BAD_CU[2:0] : open_status,
                                                 open_header[52:0]};
                            end
                        end
                    end

                    // ---- idle word counts ------------------------
                    `RXK_COUNTS: begin
                        if (head_data[6:0] != expected_seq) begin
                            ev_seq_gap   <= 1'b1;
                            expected_seq <= head_data[6:0];
                            if (open) drop_open <= 1'b1;
                        end
                        if (!counts_ctu_ahead[7] && counts_ctu_ahead != 8'd0) begin
                            ctu_drop_next <= ctu_next;
                            ctu_drop_end  <= head_data[15:8];
                            ctu_next      <= head_data[15:8];
                        end
                        if (!counts_ref_ahead[7]) begin
                            ref_drops <= counts_ref_ahead;
                            ref_next  <= head_data[23:16];
                        end
                    end

                    // ---- training without a flush (rx reset alone) -
                    `RXK_LINK_UP: begin
                        count_restart <= 1'b1;
                        expected_seq  <= 7'd0;
                        ctu_next      <= 8'd0;
                        ref_next      <= 8'd0;
                        bad_seen      <= 8'd0;
                        bad_run       <= 8'd0;
                        named         <= 2'b00;
                        mode          <= M_IGNORE;
                        if (open) drop_open <= 1'b1;
                    end

                    // ---- bad frames ------------------------------
                    `RXK_BAD_FRAME: begin
                        ev_bad_frames <= head_data[7:0] - bad_seen;
                        bad_seen      <= head_data[7:0];
                        bad_run       <= bad_run + (head_data[7:0] - bad_seen);
                        mode          <= M_IGNORE;
                    end

                    default: ;
                    endcase
                end

                // ---- REG_DATA reply ------------------------------
                if (pob_put && pob_room)
                    reply_step <= reply_step + 1'b1;
            end
            endcase
        end
    end

endmodule
