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
    output reg          flush_sched,
    output reg          count_restart,
    output reg          realign,
    input  wire         tx_restarted,
    input  wire         sdram_cal_failed,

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

    // Frame modes are one-hot, so each test is one register bit.
    localparam [6:0] M_IGNORE = 7'h00;
    localparam [6:0] M_CTU    = 7'h01;
    localparam [6:0] M_JOBS   = 7'h02;
    localparam [6:0] M_LUMA   = 7'h04;
    localparam [6:0] M_PIC    = 7'h08;
    localparam [6:0] M_REGW   = 7'h10;
    localparam [6:0] M_REGR   = 7'h20;
    localparam [6:0] M_REF    = 7'h40;

    localparam [3:0] STATUS_GOOD    = `ST_GOOD;
    localparam [3:0] STATUS_DROPPED = `ST_DROPPED;
    localparam [3:0] STATUS_UNKNOWN = `ST_UNKNOWN_PIC;
    localparam [3:0] STATUS_ORDER   = `ST_OUT_OF_ORDER;
    localparam [3:0] STATUS_BAD_CU  = `ST_BAD_CU;

    localparam [3:0] R_CLOCK   = 4'd1;
    localparam [3:0] R_CRC     = 4'd2;
    localparam [3:0] R_CORE    = 4'd3;
    localparam [3:0] R_TX      = 4'd4;
    localparam [3:0] R_RETRAIN = 4'd5;
    localparam [3:0] R_SDRAM   = 4'd6;

    // ---- input register and skid buffer ---------------------------
    // An entry from the receive FIFO lands in the input register and
    // moves on into the two-entry skid buffer, so the FIFO outputs only
    // load registers. rxq_ready is registered and stays high while at
    // most two of the three places are in use, which keeps one entry
    // per clock flowing. Entry kinds are held one-hot, indexed by their
    // RXK codes, beside a flag for the kinds that are staged at the head.
    //
    // The buffer data never moves. Each entry is written once at the
    // write side and read at the read side, so only the two side flags
    // wait for the take. The kinds and the staging flag of the head are
    // registers of their own, cleared while the head is empty, so the
    // decisions sit apart from the data and need no head_valid term.
    reg  [63:0] entry_data;
    reg  [7:0]  entry_tag;
    reg         entry_valid;
    reg  [63:0] skid_data [0:1];
    reg  [7:0]  second_tag;
    reg  [1:0]  skid_count;
    reg         write_side;
    reg         read_side;
    reg         read_side_n;
    reg         head_valid;
    reg         head_staging;
    reg  [6:0]  head_kinds;
    wire        staged_kind  = rxq_kind == `RXK_HEADER || rxq_kind == `RXK_COUNTS ||
                               rxq_kind == `RXK_BAD_FRAME;
    wire        consume;
    wire        take       = rxq_valid && rxq_ready;
    wire        push       = entry_valid && !skid_count[1];

    // Head data select, split over a true and an inverted copy of the
    // read side so that each copy drives half of the multiplexers.
    wire [63:0] head_data  = {read_side_n ? skid_data[0][63:32] : skid_data[1][63:32],
                              read_side   ? skid_data[1][31:0]  : skid_data[0][31:0]};

    reg         input_room;
    wire [1:0]  used       = {1'b0, entry_valid} + skid_count;
    wire        room_next  = used == 2'd3 ? consume :
                             used == 2'd2 ? consume || !take : 1'b1;

    assign rxq_ready = input_room;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            entry_data  <= 64'h0;
            entry_tag   <= 8'h0;
            entry_valid <= 1'b0;
            input_room  <= 1'b0;
        end else begin
            input_room <= room_next;
            if (take) begin
                entry_data  <= rxq_data;
                entry_tag   <= {staged_kind, 7'd1 << rxq_kind};
                entry_valid <= 1'b1;
            end else if (push)
                entry_valid <= 1'b0;
        end
    end

    // buffer data
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            skid_data[0] <= 64'h0;
            skid_data[1] <= 64'h0;
        end else if (push)
            skid_data[write_side] <= entry_data;
    end

    // sides, count and head kinds
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            skid_count   <= 2'd0;
            write_side   <= 1'b0;
            read_side    <= 1'b0;
            read_side_n  <= 1'b1;
            head_valid   <= 1'b0;
            second_tag   <= 8'h0;
            head_staging <= 1'b0;
            head_kinds   <= 7'h0;
        end else begin
            if (push)
                write_side <= !write_side;
            if (consume) begin
                read_side   <= !read_side;
                read_side_n <= read_side;
            end
            case ({push, consume})
            2'b10: begin
                skid_count <= skid_count + 1'b1;
                head_valid <= 1'b1;
                if (skid_count[0])
                    second_tag <= entry_tag;
                else
                    {head_staging, head_kinds} <= entry_tag;
            end
            2'b01: begin
                skid_count <= skid_count - 1'b1;
                head_valid <= skid_count[1];
                {head_staging, head_kinds} <= skid_count[1] ? second_tag : 8'h0;
            end
            2'b11:
                {head_staging, head_kinds} <= entry_tag;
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
    reg          cal_failed_seen;
    reg          heartbeat_seen;
    reg  [7:0]   bad_run_limit;
    reg  [15:0]  watchdog_limit;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_free_seen  <= 2'b00;
            pp_busy_seen    <= 2'b00;
            tx_restart_seen <= 1'b0;
            cal_failed_seen <= 1'b0;
            heartbeat_seen  <= 1'b0;
            bad_run_limit   <= 8'd0;
            watchdog_limit  <= 16'hFFFF;
        end else begin
            slot_free_seen  <= slot_free;
            pp_busy_seen    <= pp_busy;
            tx_restart_seen <= tx_restarted;
            cal_failed_seen <= sdram_cal_failed;
            heartbeat_seen  <= rx_heartbeat;
            bad_run_limit   <= cfg_bad_run_limit;
            watchdog_limit  <= cfg_watchdog;
        end
    end

    // ---- link and frame state -------------------------------------
    // A failed SDRAM calibration is reported once per failure with its
    // own FLUSH. While the link is up it waits a clock behind held, as
    // the other trips do.
    reg          cal_failed_last;
    reg          cal_flush_due;
    reg          cal_flush_armed;

    reg  [2:0]   flush_step;
    reg  [3:0]   pending_reason;
    reg  [7:0]   realign_count;
    reg          realign_done;
    reg  [6:0]   expected_seq;
    reg  [7:0]   ctu_next;
    reg  [7:0]   ref_next;
    reg  [7:0]   bad_seen;
    reg  [7:0]   bad_run;
    reg          head_checked;
    reg          head_drops;
    reg          head_clear;
    reg          last_bank;

    reg  [6:0]   mode;
    wire         mode_ctu  = mode[0];
    wire         mode_jobs = mode[1];
    wire         mode_luma = mode[2];
    wire         mode_pic  = mode[3];
    wire         mode_regw = mode[4];
    wire         mode_regr = mode[5];
    wire         mode_ref  = mode[6];
    reg  [8:0]   beats_left;
    reg  [8:0]   frame_beat;
    reg          frame_first;
    reg          frame_final;

    // ---- open CTU message -----------------------------------------
    reg          open;
    reg  [7:0]   open_index;
    reg          open_slot;
    reg  [2:0]   open_status;
    reg  [52:0]  open_header;
    reg          open_bank;
    reg  [6:0]   cu_expected;
    reg  [6:0]   cu_count;
    reg  [3:0]   luma_frames;
    reg          luma_final;
    reg  [5:0]   cu_index;
    reg  [5:0]   record_beat;
    reg  [5:0]   record_penult;
    reg          record_head;
    reg          record_affine;
    reg          record_end;
    reg          luma_check;
    reg          cu_short;
    reg          record_check;
    reg  [4:0]   affine_left;
    reg  [2:0]   affine_block;
    reg  [1:0]   affine_beat;
    reg  [1:0]   slot_pending;
    reg          luma_started;
    reg  [11:0]  luma_address;
    reg  [11:0]  room_x;
    reg  [11:0]  room_y;

    // ---- CTU header beat, judged in two clocks before it is taken --
    // The picture match is registered first, then the status, to keep
    // the bank compare and the raster check in separate clocks.
    reg          ctu_matched;
    reg          matched_known;
    reg          matched_bank;
    reg          ctu_judged;
    reg          judged_slot;
    reg          judged_bank;
    reg  [2:0]   judged_status;
    reg  [11:0]  judged_room_x;
    reg  [11:0]  judged_room_y;

    // ---- drops in progress ----------------------------------------
    reg          drop_open;
    reg  [7:0]   ctu_drop_next;
    reg  [7:0]   ctu_drop_end;
    reg  [7:0]   ref_drops;
    reg          ctu_drop_more;
    reg          ref_drop_more;
    wire         drop_busy = drop_open || ctu_drop_more || ref_drop_more;

    // ---- picture parameters being received ------------------------
    reg  [319:0] staging;
    reg          staging_bank;
    reg          pic_ready;
    reg  [1:0]   pic_load;
    reg  [1:0]   named;
    reg  [3:0]   named_x [0:1];
    reg  [3:0]   named_y [0:1];

    // ---- REG_DATA reply -------------------------------------------
    reg  [1:0]   reply_step;
    reg  [15:0]  reply_addr;
    reg  [31:0]  reply_data;
    reg          reply_loaded;
    reg  [1:0]   read_delay;
    reg          reply_busy;

    // ---- output slices --------------------------------------------
    wire         rb_room;
    wire         pob_room;

    // ---- watchdog -------------------------------------------------
    reg  [15:0]  watchdog;
    reg          heartbeat_last;

    // ---- header fields --------------------------------------------
    wire [7:0]   h_type   = head_data[7:0];
    wire [8:0]   h_length = head_data[16:8];
    wire [6:0]   h_seq    = head_data[23:17];
    wire [7:0]   h_ctu    = head_data[31:24];
    wire [7:0]   h_ref    = head_data[39:32];

    // ---- compares staged one clock ahead --------------------------
    // A header, an idle word count or a bad-frame count spends its first
    // clock at the head loading these registers, and every decision on
    // it reads them. The counts and the open CTU index that they compare
    // against only change when the head entry itself is taken.
    reg          head_staged;
    reg          seq_differs;
    reg  [6:0]   seq_following;
    reg  [7:0]   ctu_ahead;
    reg  [7:0]   ref_ahead;
    reg          open_match;
    reg  [7:0]   ctu_following;
    reg  [7:0]   ref_following;
    reg          counts_seq_differs;
    reg  [7:0]   counts_ref_ahead;
    reg          counts_ctu_gap;
    reg          counts_ref_gap;
    reg  [7:0]   bad_delta;
    reg          type_ctu_header;
    reg          type_jobs;
    reg          type_luma;
    reg          type_pic;
    reg          type_reg_write;
    reg          type_reg_read;
    reg          type_ref;
    reg          length_one;
    reg          length_five;
    reg          length_luma;
    reg          length_zero;

    wire [7:0]   counts_ctu_diff = head_data[15:8] - ctu_next;
    wire [7:0]   counts_ref_diff = head_data[23:16] - ref_next;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            seq_differs        <= 1'b0;
            seq_following      <= 7'd0;
            ctu_ahead          <= 8'd0;
            ref_ahead          <= 8'd0;
            open_match         <= 1'b0;
            ctu_following      <= 8'd0;
            ref_following      <= 8'd0;
            counts_seq_differs <= 1'b0;
            counts_ref_ahead   <= 8'd0;
            counts_ctu_gap     <= 1'b0;
            counts_ref_gap     <= 1'b0;
            bad_delta          <= 8'd0;
            type_ctu_header    <= 1'b0;
            type_jobs          <= 1'b0;
            type_luma          <= 1'b0;
            type_pic           <= 1'b0;
            type_reg_write     <= 1'b0;
            type_reg_read      <= 1'b0;
            type_ref           <= 1'b0;
            length_one         <= 1'b0;
            length_five        <= 1'b0;
            length_luma        <= 1'b0;
            length_zero        <= 1'b0;
        end else if (!head_staged) begin
            seq_differs        <= h_seq != expected_seq;
            seq_following      <= h_seq + 7'd1;
            ctu_ahead          <= h_ctu - ctu_next;
            ref_ahead          <= h_ref - ref_next;
            open_match         <= h_ctu == open_index;
            ctu_following      <= h_ctu + 8'd1;
            ref_following      <= h_ref + 8'd1;
            counts_seq_differs <= head_data[6:0] != expected_seq;
            counts_ref_ahead   <= counts_ref_diff;
            counts_ctu_gap     <= !counts_ctu_diff[7] && counts_ctu_diff != 8'd0;
            counts_ref_gap     <= !counts_ref_diff[7] && counts_ref_diff != 8'd0;
            bad_delta          <= head_data[7:0] - bad_seen;
            type_ctu_header    <= h_type == `MSG_CTU_HEADER;
            type_jobs          <= h_type == `MSG_CU_JOBS;
            type_luma          <= h_type == `MSG_CTU_LUMA;
            type_pic           <= h_type == `MSG_PICTURE_START;
            type_reg_write     <= h_type == `MSG_REG_WRITE;
            type_reg_read      <= h_type == `MSG_REG_READ;
            type_ref           <= h_type == `MSG_REF_BLOCK;
            length_one         <= h_length == 9'd1;
            length_five        <= h_length == 9'd5;
            length_luma        <= h_length == 9'd257;
            length_zero        <= h_length == 9'd0;
        end
    end

    wire         is_ctu_frame = type_jobs || type_luma;
    wire         ctu_of_open  = open && open_match;

    // Messages started by the host that never arrived, as far as this
    // header tells. The check clock keeps the signs of the count
    // differences, and the drop clock moves the counts to the header's
    // own.
    wire ctu_gap = !ctu_ahead[7] && (is_ctu_frame ? !ctu_of_open : ctu_ahead != 8'd0);
    wire ref_gap = !ref_ahead[7] && ref_ahead != 8'd0;
    wire header_needs_drop = ctu_gap || ref_gap ||
                             (type_ctu_header && open && !ctu_ahead[7]);

    // After the drop clock the counts equal the header's own or are
    // still ahead of it, so the take reads the signs kept here.
    reg          ctu_behind;
    reg          ref_behind;
    reg  [7:0]   ref_gap_count;

    // The drop clock resumes at the header's own CTU index when the
    // header is not a CTU frame. Otherwise the count is kept, or moved
    // past the CTU that the frame names.
    wire [7:0]   ctu_kept         = (ctu_behind || ctu_of_open) ? ctu_next : ctu_following;
    wire         ctu_resume_moves = !ctu_behind &&
                                    (!is_ctu_frame ? ctu_ahead != 8'd0 :
                                                     !ctu_of_open && ctu_ahead != 8'hFF);

    // ---- CTU header beat checks -----------------------------------
    // The judgement and the take of a header beat come at least a clock
    // after it reaches the head, so they read its fields from copies a
    // clock behind the head instead of through the buffer select.
    wire [7:0]   c_picnum = head_data[`CH_PICNUM];
    reg  [3:0]   c_x;
    reg  [3:0]   c_y;
    reg  [6:0]   c_ncu;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            c_x   <= 4'd0;
            c_y   <= 4'd0;
            c_ncu <= 7'd0;
        end else begin
            c_x   <= head_data[`CH_CTU_X];
            c_y   <= head_data[`CH_CTU_Y];
            c_ncu <= head_data[`CH_NCU];
        end
    end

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
    // A record header is checked in the two clocks after it is taken,
    // from its copy in cs_wr_data. Nothing that the check reads can
    // change in that time, because a record is at least 15 beats long.
    wire [5:0]   r_index  = head_data[`CU_ID];
    wire [4:0]   r_mask   = head_data[`CU_AFFMASK];
    wire [2:0]   r_blocks = {2'd0, r_mask[0]} + r_mask[1] + r_mask[2] + r_mask[3] + r_mask[4];

    wire [5:0]   check_index  = cs_wr_data[`CU_ID];
    wire [4:0]   check_x4     = cs_wr_data[`CU_X4];
    wire [4:0]   check_y4     = cs_wr_data[`CU_Y4];
    wire [2:0]   check_log2w  = cs_wr_data[`CU_LOG2W];
    wire [2:0]   check_log2h  = cs_wr_data[`CU_LOG2H];
    wire [7:0]   check_right  = {1'b0, check_x4, 2'b00} + (8'd1 << check_log2w);
    wire [7:0]   check_bottom = {1'b0, check_y4, 2'b00} + (8'd1 << check_log2h);
    wire         check_bad    = {1'b0, check_index} != cu_count || cu_count >= cu_expected ||
                                luma_started || check_log2w < 3'd3 || check_log2h < 3'd3 ||
                                check_right > 8'd128 || check_bottom > 8'd128;

    reg          record_fit;
    reg          record_flagged;
    reg  [7:0]   record_right;
    reg  [7:0]   record_bottom;
    reg          record_late;
    reg          record_late_flagged;
    reg          record_over;

    // Affine blocks are stored at the beat of their neighbour whether
    // or not the mask names it, so readers use fixed addresses.
    function [2:0] first_set;
        input [4:0] mask;
        first_set = mask[0] ? 3'd0 : mask[1] ? 3'd1 : mask[2] ? 3'd2 :
                    mask[3] ? 3'd3 : mask[4] ? 3'd4 : 3'd0;
    endfunction

    wire [5:0]   job_beat = !record_affine ? record_beat
                                                  : `CU_AFF_BEAT(affine_block) + {4'd0, affine_beat};

    // ---- NoBackwardPredFlag of a staged bank ----------------------
    // The POC compares and the flag are registered in turn every clock.
    // The staged beats are stable from the clock after the last one, and
    // the bank loads three clocks after that at the earliest.
    reg  [7:0]   poc_later;
    reg  [7:0]   poc_active;
    reg          nobwd_seen;
    integer k;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            poc_later  <= 8'h0;
            poc_active <= 8'h0;
            nobwd_seen <= 1'b1;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                poc_later[k]      <= $signed(staging[`PP_REF_POC_L0(k)]) > $signed(staging[`PP_POC]);
                poc_later[4 + k]  <= $signed(staging[`PP_REF_POC_L1(k)]) > $signed(staging[`PP_POC]);
                poc_active[k]     <= k < staging[`PP_NREF_L0];
                poc_active[4 + k] <= k < staging[`PP_NREF_L1];
            end
            nobwd_seen <= (poc_later & poc_active) == 8'h0;
        end
    end

    // ---- CTU events -----------------------------------------------
    // The header and complete events are sent the clock after their take,
    // from the open CTU registers, so no event register waits for the
    // take decision. The clock after a take never starts a drop.
    reg         event_due;
    reg         event_complete;
    wire [2:0]  final_status = (cu_short && open_status == STATUS_GOOD[2:0])
                               ? STATUS_BAD_CU[2:0] : open_status;
    wire [2:0]  event_status = !event_due     ? STATUS_DROPPED[2:0] :
                               event_complete ? final_status : open_status;
    wire [1:0]  event_kind   = event_due ? {1'b0, event_complete} : 2'd2;
    wire        event_slot   = (event_due || drop_open) && open_slot;
    wire [63:0] event_hdr    = (event_due || drop_open) ? {open_index, event_status, open_header[52:0]}
                                                        : {ctu_drop_next, STATUS_DROPPED[2:0], 53'h0};

    // ---- what the head entry needs --------------------------------
    // Both trips are registered, so they act a clock after the count.
    // The link state is also kept one-hot in link_flush, link_wait and
    // link_up, which the decisions read in place of link_state.
    reg  watchdog_over;
    reg  run_over;
    reg  link_up;
    reg  link_flush;
    reg  link_wait;
    wire watchdog_trip = link_up && watchdog_over;
    wire run_trip      = link_up && run_over;
    wire cal_trip      = link_up && cal_flush_due && cal_flush_armed;

    // The take reads nine registers in two LUT levels. held stops it
    // while the drop engine runs, while a register read is answered
    // and on a trip. It is set by the same assignments that start the
    // engines and cleared a clock after they end, so it may stall one
    // extra clock but never lets a take through while they run.
    // ctu_hold stands for a CTU header beat that is not yet judged
    // (mode_ctu, frame_first and no ctu_judged).
    reg  held;
    reg  ctu_hold;
    wire head_is_beat = head_kinds[`RXK_BEAT];
    wire head_wait    = held || (head_staging && !head_clear);
    wire beat_wait    = head_is_beat && (ctu_hold || (mode_ref && !rb_room));

    assign consume = head_valid && !(link_up && (head_wait || beat_wait));

    // Takes of each kind while the link is up. A kind bit is only set
    // while the head is valid, a beat is never staged and the modes are
    // one-hot, so each reads at most five registers.
    wire take_staged = head_staging               && head_clear && !held;
    wire take_header = head_kinds[`RXK_HEADER]    && head_clear && !held;
    wire take_end    = head_kinds[`RXK_END]       && !held;
    wire take_counts = head_kinds[`RXK_COUNTS]    && head_clear && !held;
    wire take_up     = head_kinds[`RXK_LINK_UP]   && !held;
    wire take_bad    = head_kinds[`RXK_BAD_FRAME] && head_clear && !held;
    wire take_beat   = head_is_beat && !held && !ctu_hold && !(mode_ref && !rb_room);
    wire take_ctu    = head_is_beat && mode_ctu  && !held && !ctu_hold;
    wire take_jobs   = head_is_beat && mode_jobs && !held;
    wire take_luma   = head_is_beat && mode_luma && !held;
    wire take_regw   = head_is_beat && mode_regw && !held;
    wire take_regr   = head_is_beat && mode_regr && !held;
    wire take_ref    = head_is_beat && mode_ref  && !held && rb_room;

    // ---- reference block stream -----------------------------------
    // The flags of a beat do not wait for its take, because rb_valid
    // alone says whether the slice holds a block word.
    wire        rb_put_drop  = link_up && ref_drop_more && !drop_open && !ctu_drop_more;
    wire        rb_put       = rb_put_drop || (link_up && take_ref);
    wire        rb_put_first = !rb_put_drop && frame_first;
    wire        rb_put_last  = !rb_put_drop && frame_final;

    // The slice is an output register with a skid register behind it.
    // rb_valid comes straight from the output register and rb_ready only
    // enables it. A flush empties both at once, as if it had come before
    // the beats were taken. The store manager cancels its open block on
    // the flush, and count_restart sets the credits afresh.
    reg         rb_out_valid;
    reg  [66:0] rb_out;
    reg         rb_skid_valid;
    reg  [66:0] rb_skid;
    wire [66:0] rb_next = {rb_put_first, rb_put_last, rb_put_drop, head_data};
    wire        rb_in   = rb_put && rb_room;
    wire        rb_move = !rb_out_valid || rb_ready;

    assign rb_room = !rb_skid_valid;
    assign rb_valid = rb_out_valid;
    assign {rb_first, rb_last, rb_drop, rb_data} = rb_out;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_out_valid  <= 1'b0;
            rb_skid_valid <= 1'b0;
        end else if (link_flush) begin
            rb_out_valid  <= 1'b0;
            rb_skid_valid <= 1'b0;
        end else if (rb_move) begin
            rb_out_valid  <= rb_skid_valid || rb_in;
            rb_skid_valid <= 1'b0;
        end else if (rb_in)
            rb_skid_valid <= 1'b1;
    end

    // Data words load whenever their place is free, so only the valid
    // flags wait for the put decision.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_out  <= 67'h0;
            rb_skid <= 67'h0;
        end else begin
            if (rb_move)
                rb_out <= rb_skid_valid ? rb_skid : rb_next;
            if (!rb_skid_valid)
                rb_skid <= rb_next;
        end
    end

    // ---- outbound messages ----------------------------------------
    reg         pob_put;
    reg  [1:0]  pob_put_kind;
    reg  [63:0] pob_put_data;

    always @* begin
        pob_put      = 1'b0;
        pob_put_kind = 2'd0;
        pob_put_data = 64'h0;
        if (link_flush) begin
            case (flush_step)
            3'd1: begin
                pob_put      = 1'b1;
                pob_put_data = {47'h0, 9'd1, `MSG_FLUSH};
            end
            3'd2: begin
                pob_put      = 1'b1;
                pob_put_kind = 2'd1;
                // dropped count filled in by the collector
                pob_put_data = {44'h0, flush_count, 8'h0, flush_reason};
            end
            3'd3: begin
                pob_put      = 1'b1;
                pob_put_kind = 2'd2;
            end
            default: ;
            endcase
        end else if (link_up) begin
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

    // Same slice as the reference blocks, without the flush clear,
    // because the FLUSH message itself leaves through it.
    reg         pob_out_valid;
    reg  [65:0] pob_out;
    reg         pob_skid_valid;
    reg  [65:0] pob_skid;
    wire [65:0] pob_next = {pob_put_kind, pob_put_data};
    wire        pob_in   = pob_put && pob_room;
    wire        pob_move = !pob_out_valid || pob_ready;

    assign pob_room  = !pob_skid_valid;
    assign pob_valid = pob_out_valid;
    assign {pob_kind, pob_data} = pob_out;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pob_out_valid  <= 1'b0;
            pob_skid_valid <= 1'b0;
        end else if (pob_move) begin
            pob_out_valid  <= pob_skid_valid || pob_in;
            pob_skid_valid <= 1'b0;
        end else if (pob_in)
            pob_skid_valid <= 1'b1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pob_out  <= 66'h0;
            pob_skid <= 66'h0;
        end else begin
            if (pob_move)
                pob_out <= pob_skid_valid ? pob_skid : pob_next;
            if (!pob_skid_valid)
                pob_skid <= pob_next;
        end
    end

    // ---- message counts -------------------------------------------
    // ctu_next, ctu_drop_end and ref_next follow the priority of the main
    // sequence, but the header fields enter at the last multiplexer, so
    // the head select stays two LUT levels from these registers. Through
    // the sequence's own order, h_ctu was the deepest core-clock path of
    // the routed die.
    wire       restart_wait   = link_wait && !tx_restart_seen && !cal_flush_due && head_kinds[`RXK_LINK_UP];
    wire       drop_setup     = link_up && head_valid && head_kinds[`RXK_HEADER] &&
                                head_checked && head_drops && !drop_busy;
    wire       up_clears      = link_up && take_up;
    wire       header_ref_arm = type_ref && !type_ctu_header && !type_jobs && !type_luma &&
                                !type_pic && !type_reg_write && !type_reg_read;

    wire       ctu_header_moves = link_up && take_header && type_ctu_header &&
                                  !ctu_behind && length_one;
    wire       ctu_counts_moves = link_up && take_counts && counts_ctu_gap;
    wire       ctu_from_header  = drop_setup && !ctu_behind && !is_ctu_frame;

    wire [7:0] ctu_next_base = up_clears        ? 8'd0          :
                               ctu_header_moves ? ctu_following :
                               drop_setup       ? ctu_kept      :
                               restart_wait     ? 8'd0          : ctu_next;
    wire [7:0] ctu_next_update =
        (ctu_from_header && !up_clears && !ctu_counts_moves && !ctu_header_moves) ? h_ctu :
        (ctu_counts_moves && !up_clears)                                          ? head_data[15:8] :
                                                                                    ctu_next_base;

    wire [7:0] ctu_drop_end_base = drop_setup   ? ctu_kept :
                                   restart_wait ? 8'd0     : ctu_drop_end;
    wire [7:0] ctu_drop_end_update =
        (ctu_from_header && !ctu_counts_moves) ? h_ctu           :
        ctu_counts_moves                       ? head_data[15:8] : ctu_drop_end_base;

    wire       ref_header_moves = link_up && take_header && header_ref_arm &&
                                  !ref_behind && !length_zero;
    wire       ref_counts_moves = link_up && take_counts && !counts_ref_ahead[7];
    wire       ref_from_header  = drop_setup && !ref_behind;

    wire [7:0] ref_next_base = up_clears                   ? 8'd0          :
                               ref_header_moves            ? ref_following :
                               restart_wait && !drop_setup ? 8'd0          : ref_next;
    wire [7:0] ref_next_update =
        (ref_from_header && !up_clears && !ref_counts_moves && !ref_header_moves) ? h_ref :
        (ref_counts_moves && !up_clears)                                          ? head_data[23:16] :
                                                                                    ref_next_base;

    // ---- flush copy for the scheduler -----------------------------
    // The flush pulse of the main sequence, made again in a register of
    // its own for the scheduler alone, so the placer can set it beside
    // the scheduler's event stage. A full-device placement missed the
    // core clock from the one flush register, beside the parser, into
    // that stage. It is set in the clock that the main sequence sets
    // flush, from the same terms (link_flush in flush step 0), and the
    // parser testbench checks that the two never differ.
    (* keep *) always @(posedge clk or posedge rst)
        if (rst)
            flush_sched <= 1'b0;
        else
            flush_sched <= link_flush && (flush_step == 3'd0);

    // ---- main sequence --------------------------------------------
    integer part;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            link_state     <= L_FLUSH;
            link_up        <= 1'b0;
            link_flush     <= 1'b1;
            link_wait      <= 1'b0;
            flush_step     <= 3'd0;
            pending_reason <= R_CORE;
            cal_failed_last <= 1'b0;
            cal_flush_due  <= 1'b0;
            cal_flush_armed <= 1'b0;
            realign_count  <= 8'd0;
            realign_done   <= REALIGN_CLOCKS[7:0] == 8'd0;
            flush_reason   <= 4'd0;
            flush_count    <= 8'd0;
            expected_seq   <= 7'd0;
            ctu_next       <= 8'd0;
            ref_next       <= 8'd0;
            bad_seen       <= 8'd0;
            bad_run        <= 8'd0;
            held           <= 1'b0;
            ctu_hold       <= 1'b0;
            head_staged    <= 1'b0;
            head_checked   <= 1'b0;
            head_drops     <= 1'b0;
            head_clear     <= 1'b0;
            ctu_behind     <= 1'b0;
            ref_behind     <= 1'b0;
            ref_gap_count  <= 8'd0;
            last_bank      <= 1'b0;
            mode           <= M_IGNORE;
            beats_left     <= 9'd0;
            frame_beat     <= 9'd0;
            frame_first    <= 1'b1;
            frame_final    <= 1'b0;
            open           <= 1'b0;
            open_index     <= 8'd0;
            open_slot      <= 1'b0;
            open_status    <= 3'd0;
            open_header    <= 53'h0;
            open_bank      <= 1'b0;
            cu_expected    <= 7'd0;
            cu_count       <= 7'd0;
            luma_frames    <= 4'd0;
            luma_final     <= 1'b0;
            cu_index       <= 6'd0;
            record_beat    <= 6'd0;
            record_penult  <= 6'd0;
            record_head    <= 1'b1;
            record_affine  <= 1'b0;
            record_end     <= 1'b0;
            luma_check     <= 1'b0;
            cu_short       <= 1'b0;
            record_late    <= 1'b0;
            record_late_flagged <= 1'b0;
            record_over    <= 1'b0;
            record_check   <= 1'b0;
            record_fit     <= 1'b0;
            record_flagged <= 1'b0;
            record_right   <= 8'd0;
            record_bottom  <= 8'd0;
            affine_left    <= 5'd0;
            affine_block   <= 3'd0;
            affine_beat    <= 2'd0;
            slot_pending   <= 2'b00;
            luma_started   <= 1'b0;
            luma_address   <= 12'd0;
            room_x         <= 12'd0;
            room_y         <= 12'd0;
            ctu_matched    <= 1'b0;
            matched_known  <= 1'b0;
            matched_bank   <= 1'b0;
            ctu_judged     <= 1'b0;
            judged_slot    <= 1'b0;
            judged_bank    <= 1'b0;
            judged_status  <= 3'd0;
            judged_room_x  <= 12'd0;
            judged_room_y  <= 12'd0;
            drop_open      <= 1'b0;
            ctu_drop_next  <= 8'd0;
            ctu_drop_end   <= 8'd0;
            ref_drops      <= 8'd0;
            ctu_drop_more  <= 1'b0;
            ref_drop_more  <= 1'b0;
            staging        <= 320'h0;
            staging_bank   <= 1'b0;
            pic_ready      <= 1'b0;
            pic_load       <= 2'b00;
            named          <= 2'b00;
            named_x[0]     <= 4'd0;
            named_y[0]     <= 4'd0;
            named_x[1]     <= 4'd0;
            named_y[1]     <= 4'd0;
            reply_step     <= 2'd0;
            reply_busy     <= 1'b0;
            reply_addr     <= 16'h0;
            reply_data     <= 32'h0;
            reply_loaded   <= 1'b0;
            read_delay     <= 2'b00;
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
            event_due      <= 1'b0;
            event_complete <= 1'b0;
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

            // ---- CTU event of the last take -----------------------
            event_due <= 1'b0;
            if (event_due) begin
                ctu_ev_valid <= 1'b1;
                ctu_ev_kind  <= event_kind;
                ctu_ev_slot  <= event_slot;
                ctu_ev_hdr   <= event_hdr;
            end

            ctu_next     <= ctu_next_update;
            ctu_drop_end <= ctu_drop_end_update;
            ref_next     <= ref_next_update;

            // ---- take hold ----------------------------------------
            held <= drop_open || ctu_drop_more || ref_drop_more || reply_busy ||
                    (link_up && (cal_flush_due || watchdog >= watchdog_limit ||
                     (bad_run >= bad_run_limit && bad_run_limit != 8'd0)));

            // ---- slots taken, until the scheduler shows them used --
            slot_pending <= slot_pending & slot_free_seen;

            // ---- clock-loss watchdog ------------------------------
            heartbeat_last <= heartbeat_seen;
            watchdog_over  <= link_up && watchdog >= watchdog_limit;
            run_over       <= link_up && bad_run >= bad_run_limit &&
                              bad_run_limit != 8'd0;
            if (!link_up || heartbeat_seen != heartbeat_last)
                watchdog <= 16'd0;
            else if (watchdog != 16'hFFFF)
                watchdog <= watchdog + 1'b1;

            // The register file answers two clocks after reg_rd.
            read_delay <= {read_delay[0], reg_rd};
            if (read_delay[1]) begin
                reply_data   <= reg_rd_data;
                reply_loaded <= 1'b1;
            end

            // ---- flush: drop, report, realign ---------------------
            if (link_flush) begin
                case (flush_step)
                3'd0: begin
                    flush         <= 1'b1;
                    realign       <= 1'b1;
                    realign_count <= 8'd0;
                    realign_done  <= REALIGN_CLOCKS[7:0] == 8'd0;
                    flush_reason  <= pending_reason;
                    flush_count   <= flush_count + 1'b1;
                    ev_flush      <= 1'b1;
                    open          <= 1'b0;
                    slot_pending  <= 2'b00;
                    drop_open     <= 1'b0;
                    ctu_drop_next <= ctu_drop_end;
                    ctu_drop_more <= 1'b0;
                    ref_drops     <= 8'd0;
                    ref_drop_more <= 1'b0;
                    reply_step    <= 2'd0;
                    reply_busy    <= 1'b0;
                    mode          <= M_IGNORE;
                    head_staged   <= 1'b0;
                    head_checked  <= 1'b0;
                    head_drops    <= 1'b0;
                    head_clear    <= 1'b0;
                    ctu_matched   <= 1'b0;
                    ctu_judged    <= 1'b0;
                    ctu_hold      <= 1'b0;
                    flush_step    <= 3'd1;
                end
                3'd1: if (pob_room) flush_step <= 3'd2;
                3'd2: if (pob_room) flush_step <= 3'd3;
                3'd3: if (pob_room) flush_step <= 3'd4;
                default: begin
                    if (realign_done && !pob_valid) begin
                        realign    <= 1'b0;
                        link_state <= L_WAIT;
                        link_flush <= 1'b0;
                        link_wait  <= 1'b1;
                    end
                end
                endcase
                // realign_done is the count compare, made a clock ahead
                if (!realign_done) begin
                    realign_count <= realign_count + 1'b1;
                    realign_done  <= realign_count == REALIGN_CLOCKS[7:0] - 8'd1;
                end
            end

            // ---- wait for training --------------------------------
            // Every head is taken while the link waits, so the kind of
            // the head alone decides.
            if (link_wait) begin
                if (tx_restart_seen) begin
                    pending_reason <= R_TX;
                    flush_step     <= 3'd0;
                    link_state     <= L_FLUSH;
                    link_flush     <= 1'b1;
                    link_wait      <= 1'b0;
                end else if (cal_flush_due) begin
                    pending_reason <= R_SDRAM;
                    cal_flush_due  <= 1'b0;
                    flush_step     <= 3'd0;
                    link_state     <= L_FLUSH;
                    link_flush     <= 1'b1;
                    link_wait      <= 1'b0;
                end else if (head_kinds[`RXK_LINK_UP]) begin
                    link_state    <= L_UP;
                    link_wait     <= 1'b0;
                    link_up       <= 1'b1;
                    count_restart <= 1'b1;
                    expected_seq  <= 7'd0;
                    ctu_drop_next <= 8'd0;
                    ctu_drop_more <= 1'b0;
                    bad_seen      <= 8'd0;
                    bad_run       <= 8'd0;
                    named         <= 2'b00;
                    mode          <= M_IGNORE;
                    ctu_hold      <= 1'b0;
                end
            end

            // ---- link up ------------------------------------------
            if (link_up) begin
                if (tx_restart_seen || watchdog_trip || run_trip || cal_trip ||
                    (head_valid && head_kinds[`RXK_LINK_DOWN])) begin
                    if (!tx_restart_seen && !watchdog_trip && !run_trip && cal_trip)
                        cal_flush_due <= 1'b0;
                    pending_reason <= tx_restart_seen ? R_TX :
                                      watchdog_trip ? R_CLOCK :
                                      run_trip      ? R_CRC :
                                      cal_trip      ? R_SDRAM :
                                      (head_data[1:0] == 2'd1) ? R_CLOCK :
                                      (head_data[1:0] == 2'd3) ? R_RETRAIN : R_CRC;
                    flush_step     <= 3'd0;
                    link_state     <= L_FLUSH;
                    link_flush     <= 1'b1;
                    link_up        <= 1'b0;
                end

                // ---- drop engine ----------------------------------
                if (drop_open) begin
                    drop_open      <= 1'b0;
                    open           <= 1'b0;
                    ctu_ev_valid   <= 1'b1;
                    ctu_ev_kind    <= event_kind;
                    ctu_ev_slot    <= event_slot;
                    ctu_ev_hdr     <= event_hdr;
                    ev_ctu_dropped <= 1'b1;
                end else if (ctu_drop_more) begin
                    ctu_drop_next  <= ctu_drop_next + 1'b1;
                    ctu_drop_more  <= ctu_drop_next + 1'b1 != ctu_drop_end;
                    ctu_ev_valid   <= 1'b1;
                    ctu_ev_kind    <= event_kind;
                    ctu_ev_slot    <= event_slot;
                    ctu_ev_hdr     <= event_hdr;
                    ev_ctu_dropped <= 1'b1;
                end else if (ref_drop_more && rb_room) begin
                    ref_drops        <= ref_drops - 1'b1;
                    ref_drop_more    <= ref_drops != 8'd1;
                    ev_block_dropped <= 1'b1;
                end

                // ---- sequence check and lost messages -------------
                // A header is checked in its first clock, which registers
                // whether it names lost messages, and the drops are set up
                // in the next one.
                // A count is taken in the clock after it is staged, a header
                // once its check and drops are done.
                if (head_valid && head_staging) begin
                    head_staged <= 1'b1;
                    if (!head_kinds[`RXK_HEADER])
                        head_clear <= 1'b1;
                end
                if (head_valid && head_kinds[`RXK_HEADER] && head_staged && !head_checked &&
                    !drop_busy) begin
                    head_checked  <= 1'b1;
                    head_drops    <= header_needs_drop;
                    head_clear    <= !header_needs_drop;
                    ctu_behind    <= ctu_ahead[7];
                    ref_behind    <= ref_ahead[7];
                    ref_gap_count <= ref_ahead;
                    if (seq_differs) begin
                        ev_seq_gap <= 1'b1;
                        if (open) begin
                            drop_open <= 1'b1;
                            held      <= 1'b1;
                        end
                    end
                    expected_seq <= seq_following;
                end else if (head_valid && head_kinds[`RXK_HEADER] && head_checked &&
                             head_drops && !drop_busy) begin
                    head_drops    <= 1'b0;
                    head_clear    <= 1'b1;
                    held          <= 1'b1;
                    if (type_ctu_header && open)
                        drop_open <= 1'b1;
                    ctu_drop_next <= ctu_next;
                    ctu_drop_more <= ctu_resume_moves;
                    ref_drops     <= ref_behind ? 8'd0 : ref_gap_count;
                    ref_drop_more <= !ref_behind && ref_gap_count != 8'd0;
                end

                if (head_is_beat && ctu_hold && !ctu_matched) begin
                    ctu_matched   <= 1'b1;
                    matched_known <= match0 || match1;
                    matched_bank  <= !match0 && match1;
                end
                // A beat is judged only while a slot is open, and the slot
                // is chosen with the status. A slot that closes again undoes
                // the judgement.
                if (ctu_judged && !slot_available) begin
                    ctu_judged <= 1'b0;
                    ctu_hold   <= 1'b1;
                end
                if (head_is_beat && ctu_hold && ctu_matched && slot_available) begin
                    ctu_judged    <= 1'b1;
                    ctu_hold      <= 1'b0;
                    judged_slot   <= new_slot;
                    judged_bank   <= c_bank;
                    judged_status <= c_status;
                    judged_room_x <= (c_width  > c_left) ? c_width  - c_left : 12'd0;
                    judged_room_y <= (c_height > c_top)  ? c_height - c_top  : 12'd0;
                end

                // The room compares get a clock of their own, so the
                // status enable reads only registered flags.
                record_check        <= 1'b0;
                record_fit          <= record_check;
                record_flagged      <= check_bad;
                record_right        <= check_right;
                record_bottom       <= check_bottom;
                record_late         <= record_fit;
                record_late_flagged <= record_flagged;
                record_over         <= {4'd0, record_right} > room_x ||
                                       {4'd0, record_bottom} > room_y;
                if (record_late && (record_late_flagged || record_over))
                    open_status <= STATUS_BAD_CU[2:0];

                // The first luma beat is checked a clock after its take,
                // from the offset that it loaded into luma_address.
                luma_check <= 1'b0;
                if (luma_check && (luma_address[10:4] != {luma_frames[2:0], 4'd0} ||
                                   luma_frames[3]))
                    open_status <= STATUS_BAD_CU[2:0];

                cu_short <= cu_count != cu_expected;

                // A picture start loads its bank two clocks after its END,
                // so the wide load enable comes from one register and the
                // flag is settled.
                pic_ready <= 1'b0;
                pic_load  <= {pic_ready && staging_bank, pic_ready && !staging_bank};
                if (pic_load[1]) begin
                    pp_bank1    <= staging;
                    pp_valid[1] <= 1'b1;
                    pp_nobwd[1] <= nobwd_seen;
                    named[1]    <= 1'b0;
                end
                if (pic_load[0]) begin
                    pp_bank0    <= staging;
                    pp_valid[0] <= 1'b1;
                    pp_nobwd[0] <= nobwd_seen;
                    named[0]    <= 1'b0;
                end

                // Wide data registers load without waiting for the take,
                // because a stalled beat only loads the same value again.
                cs_wr_data <= head_data;
                for (part = 0; part < 5; part = part + 1)
                    if (head_valid && head_is_beat && mode_pic && {29'd0, frame_beat[2:0]} == part)
                        staging[64*part +: 64] <= head_data;

                // The bank flags that decisions read have their own
                // registers, apart from the wide words that hold them.
                if (head_valid && head_is_beat && mode_pic && frame_beat[2:0] == 3'd0)
                    staging_bank <= head_data[`PP_BANK];
                if (head_valid && head_is_beat && (mode_jobs || mode_luma)) begin
                    cs_wr_slot <= open_slot;
                    cs_wr_job  <= mode_jobs;
                    cs_wr_addr <= !mode_jobs          ? luma_address :
                                  record_head         ? {r_index, 6'd0} : {cu_index, job_beat};
                end
                if (head_valid && head_is_beat && (mode_regw || mode_regr)) begin
                    reg_addr    <= head_data[15:0];
                    reg_wr_data <= head_data[47:16];
                    reply_addr  <= head_data[15:0];
                end
                if (head_valid && head_is_beat && mode_ctu) begin
                    open_index  <= ctu_next - 1'b1;
                    open_header <= {judged_bank, head_data[51:0]};
                    open_bank   <= judged_bank;
                    cu_expected <= c_ncu;
                    room_x      <= judged_room_x;
                    room_y      <= judged_room_y;
                end

                // Only a staged head sets the staging flags, and only a
                // CTU header beat is matched and judged, so each set is
                // cleared by its own take. Other takes leave mode,
                // frame_first and ctu_judged as they are, and ctu_hold
                // with them.
                if (take_staged) begin
                    head_staged  <= 1'b0;
                    head_checked <= 1'b0;
                    head_clear   <= 1'b0;
                end

                // ---- frame header ---------------------------------
                if (take_header) begin
                    beats_left   <= h_length;
                    frame_beat   <= 9'd0;
                    frame_first  <= 1'b1;
                    frame_final  <= length_one;
                    mode         <= M_IGNORE;
                    ctu_hold     <= type_ctu_header && !ctu_behind && length_one;
                    case (1'b1)
                    type_ctu_header:
                        if (!ctu_behind && length_one)
                            mode <= M_CTU;
                    type_jobs:
                        if (ctu_of_open) begin
                            mode          <= M_JOBS;
                            record_beat   <= 6'd0;
                            record_head   <= 1'b1;
                            record_affine <= 1'b0;
                            record_end    <= 1'b0;
                        end
                    type_luma:
                        if (ctu_of_open) begin
                            if (length_luma)
                                mode <= M_LUMA;
                            else
                                open_status <= STATUS_BAD_CU[2:0];
                        end
                    type_pic:
                        if (length_five) mode <= M_PIC;
                    type_reg_write:
                        if (length_one) mode <= M_REGW;
                    type_reg_read:
                        if (length_one) mode <= M_REGR;
                    type_ref:
                        if (!ref_behind && !length_zero)
                            mode <= M_REF;
                    default: ;
                    endcase
                end

                // ---- payload beat ---------------------------------
                if (take_beat) begin
                    frame_beat  <= frame_beat + 1'b1;
                    frame_first <= 1'b0;
                    ctu_hold    <= 1'b0;
                    beats_left  <= beats_left - 1'b1;
                    frame_final <= beats_left == 9'd2;
                end
                if (take_ctu) begin
                    ctu_matched   <= 1'b0;
                    ctu_judged    <= 1'b0;
                    open          <= 1'b1;
                    open_slot     <= judged_slot;
                    open_status   <= judged_status;
                    cu_count      <= 7'd0;
                    luma_frames   <= 4'd0;
                    luma_final    <= 1'b0;
                    luma_started  <= 1'b0;
                    slot_pending[judged_slot] <= 1'b1;
                    event_due      <= 1'b1;
                    event_complete <= 1'b0;
                    if (judged_status == STATUS_UNKNOWN[2:0])
                        ev_unknown_pic <= 1'b1;
                    else begin
                        named[judged_bank]   <= 1'b1;
                        named_x[judged_bank] <= c_x;
                        named_y[judged_bank] <= c_y;
                        last_bank            <= judged_bank;
                    end
                end
                if (take_jobs) begin
                    cs_wr_en <= 1'b1;
                    if (record_head) begin
                        cu_index      <= r_index;
                        record_penult <= 6'd13 + {1'b0, r_blocks, 2'b00};
                        record_check  <= 1'b1;
                        affine_left   <= r_mask;
                        affine_block  <= first_set(r_mask);
                        affine_beat   <= 2'd0;
                    end
                    if (record_affine) begin
                        affine_beat <= affine_beat + 1'b1;
                        if (affine_beat == 2'd3) begin
                            affine_left  <= affine_left & ~(5'd1 << affine_block);
                            affine_block <= first_set(affine_left & ~(5'd1 << affine_block));
                        end
                    end
                    if (record_end) begin
                        record_beat   <= 6'd0;
                        record_head   <= 1'b1;
                        record_affine <= 1'b0;
                        record_end    <= 1'b0;
                        cu_count      <= cu_count + 1'b1;
                    end else begin
                        record_beat   <= record_beat + 1'b1;
                        record_head   <= 1'b0;
                        record_affine <= record_beat >= 6'd14;
                        record_end    <= !record_head && record_beat == record_penult;
                    end
                end
                if (take_luma) begin
                    luma_started <= 1'b1;
                    if (frame_first) begin
                        luma_address <= {1'b0, head_data[6:0], 4'd0};
                        luma_check   <= 1'b1;
                    end else begin
                        cs_wr_en     <= 1'b1;
                        luma_address <= luma_address + 1'b1;
                    end
                end
                if (take_regw)
                    reg_wr <= 1'b1;
                if (take_regr) begin
                    reg_rd       <= 1'b1;
                    reply_step   <= 2'd1;
                    reply_busy   <= 1'b1;
                    held         <= 1'b1;
                    reply_loaded <= 1'b0;
                end

                // ---- end of a good frame --------------------------
                if (take_end) begin
                    bad_run  <= 8'd0;
                    mode     <= M_IGNORE;
                    ctu_hold <= 1'b0;
                    if (mode_jobs && !record_head)
                        open_status <= STATUS_BAD_CU[2:0];
                    if (mode_pic) begin
                        if (pp_busy_seen[staging_bank] || (open && open_bank == staging_bank))
                            ev_pic_rejected <= 1'b1;
                        else
                            pic_ready <= 1'b1;
                    end
                    if (mode_luma) begin
                        luma_frames <= luma_frames + 1'b1;
                        luma_final  <= luma_frames == 4'd6;
                        if (luma_final) begin
                            open         <= 1'b0;
                            event_due      <= 1'b1;
                            event_complete <= 1'b1;
                        end
                    end
                end

                // ---- idle word counts -----------------------------
                if (take_counts) begin
                    if (counts_seq_differs) begin
                        ev_seq_gap   <= 1'b1;
                        expected_seq <= head_data[6:0];
                        if (open) drop_open <= 1'b1;
                    end
                    if ((counts_seq_differs && open) || counts_ctu_gap || counts_ref_gap)
                        held <= 1'b1;
                    if (counts_ctu_gap) begin
                        ctu_drop_next <= ctu_next;
                        ctu_drop_more <= 1'b1;
                    end
                    if (!counts_ref_ahead[7]) begin
                        ref_drops     <= counts_ref_ahead;
                        ref_drop_more <= counts_ref_ahead != 8'd0;
                    end
                end

                // ---- training without a flush (rx reset alone) ----
                if (take_up) begin
                    count_restart <= 1'b1;
                    expected_seq  <= 7'd0;
                    bad_seen      <= 8'd0;
                    bad_run       <= 8'd0;
                    named         <= 2'b00;
                    mode          <= M_IGNORE;
                    ctu_hold      <= 1'b0;
                    if (open) begin
                        drop_open <= 1'b1;
                        held      <= 1'b1;
                    end
                end

                // ---- bad frames -----------------------------------
                if (take_bad) begin
                    ev_bad_frames <= bad_delta;
                    bad_seen      <= head_data[7:0];
                    bad_run       <= bad_run + bad_delta;
                    mode          <= M_IGNORE;
                    ctu_hold      <= 1'b0;
                end

                // ---- REG_DATA reply ------------------------------
                if (pob_put && pob_room) begin
                    reply_step <= reply_step + 1'b1;
                    if (reply_step == 2'd3)
                        reply_busy <= 1'b0;
                end
            end

            // ---- SDRAM calibration failure ------------------------
            // placed last, so a failure seen as another flush starts is
            // still reported
            cal_failed_last <= cal_failed_seen;
            cal_flush_armed <= cal_flush_due;
            if (cal_failed_seen && !cal_failed_last)
                cal_flush_due <= 1'b1;
        end
    end

endmodule
