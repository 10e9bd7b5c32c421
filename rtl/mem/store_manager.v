// ===================================================================
// store_manager.v : reference slots, write buffer and SDRAM requests
// ===================================================================
`include "sbm_defs.vh"

module store_manager (
    input  wire         clk,
    input  wire         rst,

    // reference blocks and flush (parser)
    input  wire         rb_valid,
    output reg          rb_ready,
    input  wire         rb_first,
    input  wire         rb_last,
    input  wire         rb_drop,
    input  wire [63:0]  rb_data,
    input  wire         flush,
    input  wire         count_restart,

    // parameter banks, for the picture height
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [319:0] pp_bank0,
    input  wire [319:0] pp_bank1,
    input  wire [1:0]   pp_valid,
    /* verilator lint_on UNUSEDSIGNAL */

    // window fills and collocated reads
    input  wire         fill_req_valid,
    output reg          fill_req_rdy,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]  fill_req,
    output reg          fill_rsp_valid,
    output reg  [142:0] fill_rsp,
    input  wire         col_req_valid,
    output reg          col_req_rdy,
    input  wire [31:0]  col_req,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          col_rsp_valid,
    output reg  [68:0]  col_rsp,

    // slot state
    output wire [47:0]  slot_wm_luma,
    output wire [31:0]  slot_wm_motion,
    output wire [63:0]  slot_poc,
    output wire [31:0]  slot_gen,
    output reg  [3:0]   slot_rewrite,
    output reg  [7:0]   ref_grant,

    // channel A (chunks 0, 2, 4 ...)
    output reg          cha_rd_req_valid,
    input  wire         cha_rd_req_ready,
    output reg  [22:0]  cha_rd_req,
    input  wire         cha_rd_rsp_valid,
    input  wire [63:0]  cha_rd_rsp_data,
    output reg          cha_rd_rsp_pop,
    output reg          cha_wb_wr_en,
    output reg  [9:0]   cha_wb_wr_addr,
    output reg  [63:0]  cha_wb_wr_data,
    output reg          cha_blk_valid,
    input  wire         cha_blk_ready,
    output reg  [23:0]  cha_blk,
    input  wire         cha_blk_done,
    input  wire [2:0]   cha_blk_done_buffer,
    input  wire         cha_ready,

    // channel B (chunks 1, 3, 5 ...)
    output reg          chb_rd_req_valid,
    input  wire         chb_rd_req_ready,
    output reg  [22:0]  chb_rd_req,
    input  wire         chb_rd_rsp_valid,
    input  wire [63:0]  chb_rd_rsp_data,
    output reg          chb_rd_rsp_pop,
    output reg          chb_wb_wr_en,
    output reg  [9:0]   chb_wb_wr_addr,
    output reg  [63:0]  chb_wb_wr_data,
    output reg          chb_blk_valid,
    input  wire         chb_blk_ready,
    output reg  [23:0]  chb_blk,
    input  wire         chb_blk_done,
    input  wire [2:0]   chb_blk_done_buffer,
    input  wire         chb_ready,

    output reg          wbuf_over_quarter,

    // a failed calibration of either channel
    input  wire         cal_failed,
    output reg          ev_cal_dropped
);

    // ---------------------------------------------------------------
    // Store geometry
    // ---------------------------------------------------------------
    localparam [7:0]  MAX_BEATS     = 8'd240;
    localparam [11:0] LUMA_ROWS     = 12'd1088;
    localparam [11:0] GRID_ROWS     = 12'd68;

    // A slot's lines are its 1088 luma rows then its 68 grid rows. Line
    // l sits in bank l mod 4, device row l div 4, one page per channel.
    // The base is a table, because a product by 1156 is mapped to a
    // multiplier.
    function [14:0] line_of;
        input [1:0]  slot;
        input        motion;
        input [11:0] row;
        reg   [12:0] base;
        reg   [12:0] line;
        begin
            case ({slot, motion})
            3'd0:    base = 13'd0;
            3'd1:    base = 13'd1088;
            3'd2:    base = 13'd1156;
            3'd3:    base = 13'd2244;
            3'd4:    base = 13'd2312;
            3'd5:    base = 13'd3400;
            3'd6:    base = 13'd3468;
            default: base = 13'd4556;
            endcase
            line    = base + {1'b0, row};
            line_of = {line[1:0], 2'b00, line[12:2]};
        end
    endfunction

    // ---------------------------------------------------------------
    // Port registers
    // ---------------------------------------------------------------
    // Inputs from the channels and the other core units are registered
    // before any logic uses them. The channels sit by their pins, so
    // only wire crosses the die between the two register stages.
    // The readies come straight from each channel's synchronizer and
    // take a second register here. The first stage is shared by the three
    // ports and lands beside the channel, so only the second one feeds
    // the issue and merge logic.
    reg        a_up, b_up;
    reg        a_req_ready_port, b_req_ready_port;
    reg        a_blk_ready_port, b_blk_ready_port;
    reg        a_req_ready, b_req_ready;
    reg        a_blk_ready, b_blk_ready;
    reg        sdram_up;
    reg        a_done, b_done;
    reg [2:0]  a_done_buffer, b_done_buffer;
    reg        a_beat_valid, b_beat_valid;
    reg [63:0] a_beat_data, b_beat_data;
    reg        flush_q;
    reg        restart_q;
    reg        store_failed;
    reg [11:0] height;
    reg [11:0] height_last;
    reg        height_set;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            a_up             <= 1'b0;
            b_up             <= 1'b0;
            a_req_ready_port <= 1'b0;
            b_req_ready_port <= 1'b0;
            a_blk_ready_port <= 1'b0;
            b_blk_ready_port <= 1'b0;
            sdram_up         <= 1'b0;
            a_req_ready      <= 1'b0;
            b_req_ready      <= 1'b0;
            a_blk_ready      <= 1'b0;
            b_blk_ready      <= 1'b0;
            a_done           <= 1'b0;
            b_done           <= 1'b0;
            a_beat_valid     <= 1'b0;
            b_beat_valid     <= 1'b0;
            flush_q          <= 1'b0;
            restart_q        <= 1'b0;
            store_failed     <= 1'b0;
            height           <= 12'd0;
            height_last      <= 12'd0;
            height_set       <= 1'b0;
        end else begin
            a_up             <= cha_ready;
            b_up             <= chb_ready;
            a_req_ready_port <= cha_rd_req_ready;
            b_req_ready_port <= chb_rd_req_ready;
            a_blk_ready_port <= cha_blk_ready;
            b_blk_ready_port <= chb_blk_ready;
            sdram_up         <= a_up && b_up;
            a_req_ready      <= a_req_ready_port;
            b_req_ready      <= b_req_ready_port;
            a_blk_ready      <= a_blk_ready_port;
            b_blk_ready      <= b_blk_ready_port;
            a_done           <= cha_blk_done;
            b_done           <= chb_blk_done;
            a_beat_valid     <= cha_rd_rsp_valid;
            b_beat_valid     <= chb_rd_rsp_valid;
            flush_q          <= flush;
            restart_q        <= count_restart;
            store_failed     <= cal_failed;
            height           <= pp_valid[0] ? pp_bank0[`PP_HEIGHT] : pp_bank1[`PP_HEIGHT];
            height_last      <= height - 12'd1;
            height_set       <= height != 12'd0;
        end
    end

    always @(posedge clk) begin
        a_done_buffer <= cha_blk_done_buffer;
        b_done_buffer <= chb_blk_done_buffer;
        a_beat_data   <= cha_rd_rsp_data;
        b_beat_data   <= chb_rd_rsp_data;
    end

    reg  sdram_up_q;
    wire sdram_lost = sdram_up_q && !sdram_up;

    // ---------------------------------------------------------------
    // Slot state
    // ---------------------------------------------------------------
    reg [7:0]  gen          [0:3];
    reg [15:0] poc          [0:3];
    reg [11:0] wm_luma      [0:3];
    reg [7:0]  wm_motion    [0:3];
    reg [11:0] commit_luma  [0:3];
    reg [7:0]  commit_motion [0:3];
    reg        stop_luma    [0:3];
    reg        stop_motion  [0:3];
    reg [7:0]  width_beats  [0:3];

    // The luma watermarks and generations leave through their own
    // copies, kept apart from the ones that the decisions here read, so
    // the placer can take each copy toward the caches and scheduler.
    (* keep *) reg [11:0] wm_luma_port [0:3];
    (* keep *) reg [7:0]  gen_port     [0:3];

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot_out
            assign slot_wm_luma[12*s +: 12]  = wm_luma_port[s];
            assign slot_wm_motion[8*s +: 8]  = wm_motion[s];
            assign slot_poc[16*s +: 16]      = poc[s];
            assign slot_gen[8*s +: 8]        = gen_port[s];
        end
    endgenerate

    // ---------------------------------------------------------------
    // Block buffers
    // ---------------------------------------------------------------
    reg [7:0] buf_busy;
    reg [7:0] buf_sent;
    reg [7:0] buf_handed;
    reg [7:0] buf_wait_a;
    reg [7:0] buf_wait_b;
    reg [7:0] buf_counted;
    reg [7:0] buf_stale;
    reg [1:0] buf_slot [0:7];
    reg       buf_kind [0:7];
    reg [7:0] buf_gen  [0:7];

    reg       commit_valid;
    reg [1:0] commit_slot;
    reg       commit_kind;
    reg       commit_gen_ok;

    // Whether each buffer's generation is still its slot's, a clock
    // ahead of the commit stage. A generation that moves in between
    // also clears the slot's marks, so no stale match can advance one.
    reg [7:0] buf_gen_ok;
    integer   g;

    always @(posedge clk)
        for (g = 0; g < 8; g = g + 1)
            buf_gen_ok[g] <= buf_gen[g] == gen[buf_slot[g]];

    reg       free_found;
    reg [2:0] free_index;
    reg       commit_found;
    reg [2:0] commit_index;
    reg       pick_found;
    reg [2:0] pick_index;
    integer   k;

    // The written buffer to commit is picked a clock ahead, leaving out
    // the one being committed now, so the buffer flags see a register.
    wire [7:0] buf_committing = {7'd0, commit_found} << commit_index;
    wire [7:0] buf_written    = buf_busy & buf_sent & ~buf_wait_a & ~buf_wait_b & ~buf_committing;

    always @(*) begin
        free_found = 1'b0;
        free_index = 3'd0;
        pick_found = 1'b0;
        pick_index = 3'd0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (!buf_busy[k]) begin
                free_found = 1'b1;
                free_index = k[2:0];
            end
            if (buf_written[k]) begin
                pick_found = 1'b1;
                pick_index = k[2:0];
            end
        end
    end

    // ---------------------------------------------------------------
    // Block intake
    // ---------------------------------------------------------------
    reg        open_valid;
    reg [2:0]  open_buffer;
    reg [1:0]  open_slot;
    reg        open_kind;
    reg [10:0] open_row;
    reg        open_first;
    reg [7:0]  open_beats;
    reg [8:0]  open_count;
    reg        open_room;

    // Blocks wait here for both channels, in arrival order. The queue
    // holds every buffer, so it never refuses a block, and the credits
    // stop the host while the channels are not ready.
    reg [29:0] desc_queue [0:7];
    reg [3:0]  desc_head;
    reg [3:0]  desc_tail;
    reg        head_sent_a;
    reg        head_sent_b;

    // The queue head is held in a register, loaded when it is empty or
    // leaves, so the record ports never read the queue RAM.
    reg         desc_valid;
    reg  [29:0] desc_out;
    reg         desc_has_b;

    wire        desc_empty    = !desc_valid;
    wire [2:0]  desc_buffer   = desc_out[29:27];
    wire [14:0] desc_line     = desc_out[26:12];
    wire [5:0]  desc_chunks_a = desc_out[11:6];
    wire [5:0]  desc_chunks_b = desc_out[5:0];

    // A record leaves as a one-clock pulse from the port register while
    // the channel shows ready. One sent in the two clocks after ready
    // falls meets a low port ready and is lost with the channel, which
    // the SDRAM loss below accounts for.
    wire take_a   = !desc_empty && !head_sent_a && a_blk_ready;
    wire take_b   = !desc_empty && !head_sent_b && desc_has_b && b_blk_ready;
    wire desc_pop = !desc_empty && (head_sent_a || take_a) &&
                    (head_sent_b || take_b || !desc_has_b);

    // a block half taken by one channel is lost with it
    wire desc_drop = sdram_lost && !desc_empty && (head_sent_a || head_sent_b || take_a || take_b);
    wire desc_load = (desc_empty || desc_pop || desc_drop) && (desc_head != desc_tail);

    // No port takes a transfer while the store manager is in reset, so
    // every ready waits for the first clock after it.
    reg running;

    always @(posedge clk or posedge rst) begin
        if (rst)
            running <= 1'b0;
        else
            running <= 1'b1;
    end

    // ---- reference block slice -----------------------------------
    // Two entries with a registered ready cut the parser's stream. A
    // data beat waits here exactly one clock when the intake takes it at
    // once, which is also the delay of flush_q, so a flush keeps its
    // place among the beats. A sub-header waits at least two clocks. A
    // flush in the clock it is taken closes that block at once, because
    // the parser sends none of its later beats. An entry that a flush
    // finds waiting behind the head is marked cut. A cut sub-header is
    // taken without a buffer and returns its credit, so its block is
    // lost to the flush as one already open would be.
    reg [66:0] rb_entry [0:1];
    reg [1:0]  rb_count;

    // The head's flags have their own registers for the intake
    // decisions, apart from the data entry.
    (* keep *) reg rbf;
    (* keep *) reg rbl;
    (* keep *) reg rbd;
    reg            rb_cut;
    reg            rb_next_cut;
    reg            rb_sub;

    wire        rb_push  = rb_valid && rb_ready;
    reg         rbv;
    wire [63:0] rbdata   = rb_entry[0][63:0];
    wire [66:0] rb_in    = {rb_first, rb_last, rb_drop, rb_data};

    // a sub-header needs a free buffer
    // The free buffer is chosen a clock ahead. Only a sub-header makes a
    // buffer busy, so a sub-header right after another one waits a
    // clock for the choice to see it.
    // Whether a sub-header starts a picture in its slot (a first block or
    // another POC) is also found a clock ahead, on the entry that becomes
    // the head, so a sub-header loaded from the port waits a clock too.
    // The POC compare sees the POCs of the clock before. Only a sub-header
    // changes a POC, and the one after it waits anyway.
    reg        head_allowed;
    reg [2:0]  head_buffer;
    reg [3:0]  head_renews;

    // rb_count stays zero until the first clock after reset, so an
    // entry is only present while running
    // While the store has failed, every sub-header is taken as a cut
    // one, so its block is dropped and its credit returned.
    wire       head_cut  = rb_cut || store_failed;
    wire       rb_take   = rbv && (rbd || !rbf || head_allowed || head_cut);
    wire       take_drop = rb_take && (rbd || (rbf && head_cut));
    wire       take_head = rb_sub && head_allowed && !store_failed;
    wire       take_data = rb_take && !rbd && !rbf && open_valid;
    wire       take_end  = rb_take && !rbd && rbl && (rbf ? !head_cut : open_valid);
    wire       flush_cuts_head = flush_q && take_head && !rbl;

    // head entry loaded from the port or from the second entry
    wire       head_from_port = rb_push && (rb_take ? rb_count == 2'd1 : rb_count == 2'd0);
    wire       head_from_next = rb_take && !head_from_port;
    reg  [3:0] head_renews_now;
    reg  [3:0] next_renews_now;
    integer    e;

    // An uncut sub-header at the head, and the slots that it renews,
    // are registers, so a renewal is one gate from the buffer choice.
    reg  [3:0] head_renew_ready;
    wire [3:0] renews_next = head_from_next ? next_renews_now : head_renews_now;
    wire       rb_sub_next = head_from_port ? rb_first && !rb_drop :
                             rb_take ? rb_count == 2'd2 && rb_entry[1][66] && !rb_entry[1][64] &&
                                       !rb_next_cut && !flush_q :
                             rbv && rbf && !rbd && !rb_cut && !flush_q;
    wire [3:0] renew       = {4{head_allowed && !store_failed}} & head_renew_ready;

    always @(*)
        for (e = 0; e < 4; e = e + 1) begin
            head_renews_now[e] = rb_entry[0][`RB_SLOT] == e[1:0] &&
                                 (rb_entry[0][`RB_FIRST] || rb_entry[0][`RB_POC] != poc[e]);
            next_renews_now[e] = rb_entry[1][`RB_SLOT] == e[1:0] &&
                                 (rb_entry[1][`RB_FIRST] || rb_entry[1][`RB_POC] != poc[e]);
        end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_count    <= 2'd0;
            rbv         <= 1'b0;
            rb_ready    <= 1'b0;
            rb_cut      <= 1'b0;
            rb_next_cut <= 1'b0;
            rb_sub      <= 1'b0;
            head_renew_ready <= 4'd0;
        end else begin
            rb_sub           <= rb_sub_next;
            head_renew_ready <= {4{rb_sub_next}} & renews_next;

            case ({rb_push, rb_take})
            2'b10: begin
                rb_cut      <= rb_count[0] && (rb_cut || flush_q);
                rb_next_cut <= 1'b0;
            end
            2'b01:
                rb_cut <= rb_next_cut || flush_q;
            2'b11: begin
                rb_cut      <= rb_count != 2'd1 && (rb_next_cut || flush_q);
                rb_next_cut <= 1'b0;
            end
            default: begin
                rb_cut      <= rb_cut || flush_q;
                rb_next_cut <= rb_next_cut || flush_q;
            end
            endcase
            rb_count <= rb_count + {1'b0, rb_push} - {1'b0, rb_take};
            rbv      <= rb_count + {1'b0, rb_push} - {1'b0, rb_take} != 2'd0;
            rb_ready <= !((rb_count == 2'd2 && !rb_take) ||
                          (rb_count == 2'd1 && rb_push && !rb_take));
        end
    end

    always @(posedge clk)
        head_renews <= renews_next;

    // blocks dropped for a failed store, counted with the link's drops
    always @(posedge clk or posedge rst) begin
        if (rst)
            ev_cal_dropped <= 1'b0;
        else
            ev_cal_dropped <= rb_take && rbf && !rbd && store_failed && !rb_cut;
    end

    always @(posedge clk) begin
        case ({rb_push, rb_take})
        2'b10: rb_entry[rb_count[0]] <= rb_in;
        2'b01: rb_entry[0] <= rb_entry[1];
        2'b11: if (rb_count == 2'd1)
                   rb_entry[0] <= rb_in;
               else begin
                   rb_entry[0] <= rb_entry[1];
                   rb_entry[1] <= rb_in;
               end
        default: ;
        endcase

        if ((rb_push && !rb_take && rb_count == 2'd0) || (rb_push && rb_take && rb_count == 2'd1))
            {rbf, rbl, rbd} <= {rb_first, rb_last, rb_drop};
        else if (rb_take)
            {rbf, rbl, rbd} <= rb_entry[1][66:64];
    end

    // A block is checked on its last beat and judged in the next clock.
    // Nothing between the two can move its slot's watermark except a
    // flush or an SDRAM loss, which cancel the judgement. A sub-header
    // in the judging clock is handled after it.
    wire [1:0]  in_slot   = rbf ? rbdata[`RB_SLOT]  : open_slot;
    wire        in_kind   = rbf ? rbdata[`RB_KIND]  : open_kind;
    wire [10:0] in_row    = rbf ? rbdata[`RB_ROW]   : open_row;
    wire        in_first  = rbf ? rbdata[`RB_FIRST] : open_first;
    wire [8:0]  in_beats  = rbf ? 9'd0 : open_count;

    // A block without data never fits, so the checks read the open
    // block's registers and skip the sub-header mux. The watermark and
    // width compares run for every slot and kind, and one-hot selects
    // of the open block pick the result.
    reg  [7:0]  open_select;
    reg  [3:0]  open_slot_select;
    reg         open_row_ok;
    reg  [7:0]  mark_equal;
    reg  [7:0]  mark_above;
    reg  [7:0]  mark_stop;
    reg  [3:0]  width_equal;
    integer     m;

    always @(*)
        for (m = 0; m < 4; m = m + 1) begin
            mark_equal[m]     = {1'b0, open_row} == wm_luma[m];
            mark_equal[4 + m] = {1'b0, open_row} == {4'd0, wm_motion[m]};
            mark_above[m]     = {1'b0, open_row} < wm_luma[m];
            mark_above[4 + m] = {1'b0, open_row} < {4'd0, wm_motion[m]};
            mark_stop[m]      = stop_luma[m];
            mark_stop[4 + m]  = stop_motion[m];
            width_equal[m]    = open_count[7:0] == width_beats[m];
        end

    wire [11:0] head_limit = rbdata[`RB_KIND] ? GRID_ROWS : LUMA_ROWS;
    wire        in_fits    = !rbf && open_room &&
                             (open_first || |(open_slot_select & width_equal)) && open_row_ok;

    reg        end_valid;
    reg [1:0]  end_slot;
    reg        end_kind;
    reg [10:0] end_row;
    reg        end_first;
    reg [2:0]  end_buffer;
    reg [8:0]  end_beats;
    reg        end_fits;
    reg  [7:0] end_next;
    reg  [7:0] end_lower;
    reg        end_cancel;

    wire [7:0]  end_order    = {8{end_fits && !end_cancel}} & end_next;
    wire        end_in_order = end_order != 8'd0;
    wire [7:0]  end_below    = {8{end_fits && !end_cancel}} & end_lower;

    // A row below the watermark also lowers the commit mark when that
    // mark is above the row. The compares are made on the last beat,
    // for the commit mark as it is and as one more, and the judgement
    // picks the one that a commit in between leaves true. No other
    // event moves a commit mark between the two clocks.
    reg  [7:0]  commit_step;
    reg  [7:0]  commit_stepped;
    reg  [7:0]  end_commit_above;
    reg  [7:0]  end_commit_reached;
    wire [7:0]  commit_lower = (commit_stepped & end_commit_reached) |
                               (~commit_stepped & end_commit_above);

    wire [6:0]  end_chunks  = end_beats[8:2] + {6'd0, end_beats[1:0] != 2'd0};
    wire [5:0]  chunks_a    = end_chunks[6:1] + {5'd0, end_chunks[0]};
    wire [5:0]  chunks_b    = end_chunks[6:1];
    wire [14:0] end_line    = line_of(end_slot, end_kind, {1'b0, end_row});

    // data beat k goes to chunk k div 4, channel (k div 4) mod 2
    wire [7:0]  data_index  = open_beats;
    wire        data_store  = take_data && open_room;
    wire [9:0]  data_addr   = {open_buffer, data_index[7:3], data_index[1:0]};

    // ---------------------------------------------------------------
    // Read requests
    // ---------------------------------------------------------------
    // A fill is taken raw, clamped in the next clock, and its line and
    // commit check follow a clock later, so the carry chains never see
    // a port.
    reg        fq_valid;
    reg        fq_clamped;
    reg        fq_list;
    reg [2:0]  fq_strip;
    reg [1:0]  fq_slot;
    reg [7:0]  fq_gen;
    reg [7:0]  fq_srow;
    reg [11:0] fq_row;
    reg [4:0]  fq_pair;
    reg [14:0] fq_line;

    wire        fill_take   = fill_req_valid && fill_req_rdy;
    wire [11:0] row_clamped = fq_row[11] ? 12'd0 :
                              (fq_row >= height && height_set) ? height_last : fq_row;

    // collocated request register
    reg        cq_valid;
    reg [1:0]  cq_slot;
    reg [6:0]  cq_row;
    reg [6:0]  cq_first;
    reg [3:0]  cq_count;
    reg [14:0] cq_line;
    reg [5:0]  col_end_chunk;

    wire col_take = col_req_valid && col_req_rdy;

    // tracker of issued requests, in channel order
    localparam integer TRACK_DEPTH = 32;

    reg [45:0] track [0:TRACK_DEPTH-1];
    reg [5:0]  track_head;
    reg [5:0]  track_tail;
    reg [5:0]  track_filled;
    reg [5:0]  track_used;
    reg        track_space;
    reg        track_ready;

    // An entry is written a clock after its issue, from registers, so
    // the issue decision drives only the write enable's register.
    reg        track_push;
    reg [4:0]  track_address;
    reg [45:0] track_data;

    // Bursts outstanding per channel, from issue to the last beat
    // merged. The count takes the issue from the port register and the
    // retirement a clock late, and the flag is a clock late again, so
    // it allows two bursts below the limit of 16 that the channel's
    // queues are sized for.
    reg [4:0]  a_bursts, b_bursts;
    reg        a_room, b_room;
    reg        a_retire, b_retire;

    // issue of collocated chunks
    reg        col_busy;
    reg [5:0]  col_chunk;
    reg [5:0]  col_last_chunk;
    reg        col_chunk_last;
    reg        prefer_col;

    // The commit checks are registered, so a request is issued no
    // earlier than the second clock after its row is clamped.
    reg  fill_committed;
    reg  col_committed;
    reg  [3:0] fill_slot_done;
    integer    c;

    // The compares run a clock ahead, per slot and for each row that
    // the clamp can give, so only a pick and the slot mux remain.
    localparam [1:0] PICK_ROW  = 2'd0;
    localparam [1:0] PICK_ZERO = 2'd1;
    localparam [1:0] PICK_LAST = 2'd2;

    reg  [3:0] fill_gen_stale;
    reg  [3:0] fill_below_row;
    reg  [3:0] fill_below_zero;
    reg  [3:0] fill_below_last;
    reg  [1:0] fill_pick;
    reg  [3:0] col_slot_held;
    reg        cq_fresh;

    always @(posedge clk) begin
        for (c = 0; c < 4; c = c + 1) begin
            fill_gen_stale[c]  <= fq_gen != gen[c];
            fill_below_row[c]  <= fq_row < commit_luma[c];
            fill_below_zero[c] <= commit_luma[c] != 12'd0;
            fill_below_last[c] <= height_last < commit_luma[c];
            col_slot_held[c]   <= ({1'b0, cq_row} < wm_motion[c]) &&
                                  ({1'b0, cq_row} >= commit_motion[c]);
        end
        fill_pick <= fq_row[11] ? PICK_ZERO :
                     (fq_row >= height && height_set) ? PICK_LAST : PICK_ROW;
    end

    always @(*)
        for (c = 0; c < 4; c = c + 1)
            fill_slot_done[c] = fill_gen_stale[c] ||
                                (fill_pick == PICK_ZERO ? fill_below_zero[c] :
                                 fill_pick == PICK_LAST ? fill_below_last[c] : fill_below_row[c]);

    wire fill_committed_now = fill_slot_done[fq_slot];
    wire col_committed_now  = !col_slot_held[cq_slot];

    // A failed store answers every request at once, with no valid data,
    // so that no fill or run waits for it.
    wire a_open  = (a_req_ready && a_room) || store_failed;
    wire b_open  = (b_req_ready && b_room) || store_failed;
    wire fill_can  = fq_valid && fill_committed && a_open && b_open && track_space;
    wire col_can   = cq_valid && col_committed && track_space;
    wire issue_fill = !col_busy && fill_can && !(col_can && prefer_col);
    wire start_col  = !col_busy && col_can && !issue_fill;
    wire chunk_ready = col_chunk[0] ? b_open : a_open;
    wire issue_chunk = col_busy && chunk_ready;
    wire col_done    = issue_chunk && col_chunk_last;

    // A run being issued when the channels fall is cut. The merge answers
    // its beats with zeros, so a burst issued after the channels return
    // would have no request left to answer.
    wire col_cut     = col_busy && !sdram_up;
    wire col_end     = col_done || col_cut;
    wire issue_a     = issue_fill || (issue_chunk && !col_chunk[0]);
    wire issue_b     = issue_fill || (issue_chunk && col_chunk[0]);

    wire [22:0] fill_burst  = {fq_line[14:13], fq_line[12:0], fq_pair, 3'd0};
    wire [22:0] chunk_burst = {cq_line[14:13], cq_line[12:0], col_chunk[5:1], 3'd0};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] col_end_entry = {1'b0, cq_first} + {4'd0, cq_count} - 8'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    // last chunk of a run, a clock ahead
    wire [5:0] col_chunk_next = col_chunk + 6'd1;
    wire       col_first_last = cq_first[6:1] == col_end_chunk;
    wire       col_next_last  = col_chunk_next == col_last_chunk;

    // ---------------------------------------------------------------
    // Response merge
    // ---------------------------------------------------------------
    // Each channel pushes beats into its own buffer here and gets one
    // credit back per beat merged (rd_rsp_pop). Eight credits cover the
    // round trip, which is longer than the channel's beat interval.
    reg [63:0] a_beats [0:7];
    reg [63:0] b_beats [0:7];
    reg [3:0]  a_wr, a_rd, b_wr, b_rd;
    reg        a_has, b_has;

    // Whether a beat waits in the next clock, for either outcome of
    // this clock's merge, so the merge only selects the flag.
    wire [3:0] a_wr_next  = a_wr + {3'd0, a_beat_valid};
    wire [3:0] b_wr_next  = b_wr + {3'd0, b_beat_valid};
    wire [3:0] a_rd_next  = a_rd + 4'd1;
    wire [3:0] b_rd_next  = b_rd + 4'd1;
    wire       a_has_kept = a_wr_next != a_rd;
    wire       b_has_kept = b_wr_next != b_rd;
    wire       a_has_left = a_wr_next != a_rd_next;
    wire       b_has_left = b_wr_next != b_rd_next;

    // The tracker head is held in a register, loaded whenever it is
    // empty or retiring, so the merge never reads the tracker RAM.
    // Tracker entry: [0] collocated, then fill {list, strip, row in
    // strip, slot, generation} or collocated {first entry, count, first
    // chunk, last chunk}.
    reg         head_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [45:0] head_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        t_col      = head_entry[0];
    wire        t_list     = head_entry[1];
    wire [2:0]  t_strip    = head_entry[4:2];
    wire [7:0]  t_srow     = head_entry[12:5];
    wire [1:0]  t_slot     = head_entry[14:13];
    wire [7:0]  t_gen      = head_entry[22:15];
    wire [6:0]  t_first    = head_entry[29:23];
    wire [3:0]  t_count    = head_entry[33:30];
    wire [5:0]  t_chunk1   = head_entry[45:40];

    // The beat's channel, whether it ends the request, and whether its
    // chunk is the run's last are registers, set a clock ahead from
    // the beat count, so a merge decision reads registers only.
    reg  [1:0]  merge_beat;
    reg  [5:0]  merge_chunk;
    reg         merge_from_b;
    reg         merge_final;
    reg         merge_chunk_last;
    reg         head_retire;

    // A fill takes beat k of channel A and beat k + 4 of channel B in one
    // clock, because one beat a core clock is less than both channels
    // deliver. A collocated run takes one beat a clock.
    wire        pair_ready = !sdram_up || (a_has && b_has);
    wire        one_ready  = !sdram_up || (merge_from_b ? b_has : a_has);
    wire        beat_ready = t_col ? one_ready : pair_ready;
    wire        merge_take = head_valid && beat_ready;
    wire [63:0] a_data     = sdram_up ? a_beats[a_rd[2:0]] : 64'd0;
    wire [63:0] b_data     = sdram_up ? b_beats[b_rd[2:0]] : 64'd0;
    wire [63:0] beat_data  = merge_from_b ? b_data : a_data;
    wire        pop_a      = merge_take && sdram_up && (!t_col || !merge_from_b);
    wire        pop_b      = merge_take && sdram_up && (!t_col || merge_from_b);

    wire [6:0]  entry      = {merge_chunk, merge_beat[1]};
    wire [6:0]  entry_rel  = entry - t_first;
    wire        entry_in   = (entry >= t_first) && (entry_rel < {3'd0, t_count});
    wire        head_done  = merge_take && merge_final;
    wire        head_load  = (!head_valid || head_done) && track_ready;
    wire        burst_end  = merge_beat == 2'd3;

    // next entry of the tracker and the beat after this one
    wire [45:0] track_next      = track[track_head[4:0]];
    wire [5:0]  merge_chunk_up  = merge_chunk + 6'd1;
    wire        track_more      = track_filled != track_head + 6'd1;

    // Generation of a sub-header's block. Each slot's next generation
    // is a register that steps with the generation, so no adder sits
    // before the buffer's generation.
    reg  [7:0] head_gen;
    reg  [7:0] gen_next [0:3];

    always @(*)
        head_gen = (head_renews != 4'd0) ? gen_next[rbdata[`RB_SLOT]] : gen[rbdata[`RB_SLOT]];

    // Commits that advance a mark this clock, per kind and slot. A
    // commit mark never passes its watermark, so the cap is an equality
    // test and no carry chain sits in front of the mark's enable.
    integer    n;

    always @(*)
        for (n = 0; n < 4; n = n + 1) begin
            commit_step[n]     = commit_valid && !commit_kind && commit_slot == n[1:0] &&
                                 commit_gen_ok && commit_luma[n] != wm_luma[n];
            commit_step[4 + n] = commit_valid && commit_kind && commit_slot == n[1:0] &&
                                 commit_gen_ok && commit_motion[n] != wm_motion[n];
        end

    // ---------------------------------------------------------------
    // Sequential logic
    // ---------------------------------------------------------------
    // port copies, with the same events and order as the slot state
    integer    o;

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (o = 0; o < 4; o = o + 1) begin
                wm_luma_port[o] <= 12'd0;
                gen_port[o]     <= 8'd0;
            end
        end else begin
            for (o = 0; o < 4; o = o + 1) begin
                if (renew[o] || flush_q || sdram_lost)
                    gen_port[o] <= gen_port[o] + 8'd1;
                if (renew[o] || flush_q || sdram_lost)
                    wm_luma_port[o] <= 12'd0;
                else if (end_valid && end_below[o])
                    wm_luma_port[o] <= {1'b0, end_row};
                else if (end_valid && end_order[o])
                    wm_luma_port[o] <= {1'b0, end_row} + 12'd1;
            end
        end

    reg  [12:0] retire_events;
    reg  [12:0] retire_events_q;
    reg  [3:0]  retire_count;
    reg  [3:0]  retire_total;
    reg  [3:0]  busy_count;
    integer     b;

    // Credits returned this clock: a commit, a block that never
    // arrived, a block refused at its end, a block cut by a flush, and
    // blocks lost with an SDRAM reset. The events are registered before
    // they are counted, which keeps the count off the buffer logic.
    always @(*) begin
        busy_count    = 4'd0;
        retire_events = {commit_found && !buf_stale[commit_index],
                         take_drop,
                         end_valid && !end_fits,
                         ((flush_q || sdram_lost) && open_valid && !take_end) || flush_cuts_head,
                         sdram_lost && !desc_empty && (take_a || take_b) &&
                             !buf_handed[desc_buffer] && !buf_stale[desc_buffer],
                         8'd0};
        for (b = 0; b < 8; b = b + 1) begin
            busy_count = busy_count + {3'd0, buf_busy[b]};
            retire_events[b] = sdram_lost && buf_handed[b] && !buf_stale[b] &&
                               !(commit_found && commit_index == b[2:0]);
        end
        retire_count = 4'd0;
        for (b = 0; b < 13; b = b + 1)
            retire_count = retire_count + {3'd0, retire_events_q[b]};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sdram_up_q        <= 1'b0;
            for (b = 0; b < 4; b = b + 1) begin
                gen[b]           <= 8'd0;
                gen_next[b]      <= 8'd1;
                poc[b]           <= 16'd0;
                wm_luma[b]       <= 12'd0;
                wm_motion[b]     <= 8'd0;
                commit_luma[b]   <= 12'd0;
                commit_motion[b] <= 8'd0;
                stop_luma[b]     <= 1'b1;
                stop_motion[b]   <= 1'b1;
                width_beats[b]   <= 8'd0;
            end
            for (b = 0; b < 8; b = b + 1) begin
                buf_slot[b] <= 2'd0;
                buf_kind[b] <= 1'b0;
                buf_gen[b]  <= 8'd0;
            end
            buf_busy          <= 8'd0;
            commit_valid      <= 1'b0;
            commit_found      <= 1'b0;
            commit_index      <= 3'd0;
            commit_slot       <= 2'd0;
            commit_kind       <= 1'b0;
            commit_gen_ok     <= 1'b0;
            buf_sent          <= 8'd0;
            buf_handed        <= 8'd0;
            buf_wait_a        <= 8'd0;
            buf_wait_b        <= 8'd0;
            buf_counted       <= 8'd0;
            buf_stale         <= 8'd0;
            slot_rewrite      <= 4'd0;
            ref_grant         <= 8'd8;
            retire_total      <= 4'd0;
            retire_events_q   <= 13'd0;
            wbuf_over_quarter <= 1'b0;
            head_allowed      <= 1'b0;
            head_buffer       <= 3'd0;
            open_valid        <= 1'b0;
            open_buffer       <= 3'd0;
            open_slot         <= 2'd0;
            open_kind         <= 1'b0;
            open_row          <= 11'd0;
            open_first        <= 1'b0;
            open_select       <= 8'd0;
            open_slot_select  <= 4'd0;
            open_row_ok       <= 1'b0;
            open_beats        <= 8'd0;
            open_count        <= 9'd1;
            open_room         <= 1'b1;
            end_valid         <= 1'b0;
            end_slot          <= 2'd0;
            end_kind          <= 1'b0;
            end_row           <= 11'd0;
            end_first         <= 1'b0;
            end_buffer        <= 3'd0;
            end_beats         <= 9'd0;
            end_fits          <= 1'b0;
            end_next          <= 8'd0;
            end_lower         <= 8'd0;
            commit_stepped    <= 8'd0;
            end_commit_above  <= 8'd0;
            end_commit_reached <= 8'd0;
            end_cancel        <= 1'b0;
            desc_head         <= 4'd0;
            desc_valid        <= 1'b0;
            desc_tail         <= 4'd0;
            head_sent_a       <= 1'b0;
            head_sent_b       <= 1'b0;
            cha_blk_valid     <= 1'b0;
            chb_blk_valid     <= 1'b0;
            cha_wb_wr_en      <= 1'b0;
            cha_wb_wr_addr    <= 10'd0;
            cha_wb_wr_data    <= 64'd0;
            chb_wb_wr_en      <= 1'b0;
            chb_wb_wr_addr    <= 10'd0;
            chb_wb_wr_data    <= 64'd0;
        end else begin
            sdram_up_q        <= sdram_up;
            slot_rewrite      <= 4'd0;
            wbuf_over_quarter <= (busy_count > 4'd2);

            // ---- descriptors sent and blocks written --------------
            cha_blk_valid <= take_a;
            chb_blk_valid <= take_b;
            if (take_a || take_b)
                buf_handed[desc_buffer] <= 1'b1;
            if (desc_load) begin
                desc_valid <= 1'b1;
                desc_head  <= desc_head + 4'd1;
            end else if (desc_pop || desc_drop) begin
                desc_valid <= 1'b0;
            end
            if (desc_pop) begin
                head_sent_a <= 1'b0;
                head_sent_b <= 1'b0;
            end else begin
                if (take_a)
                    head_sent_a <= 1'b1;
                if (take_b)
                    head_sent_b <= 1'b1;
            end
            if (a_done)
                buf_wait_a[a_done_buffer] <= 1'b0;
            if (b_done)
                buf_wait_b[b_done_buffer] <= 1'b0;

            // ---- commit -------------------------------------------
            // The buffer is freed at once and its row counted a clock
            // later. A rewrite in between wins, because its generation
            // no longer matches and its own clear comes later below.
            commit_found <= pick_found && !sdram_lost;
            commit_index <= pick_index;
            commit_valid <= commit_found && buf_counted[commit_index];
            commit_slot  <= buf_slot[commit_index];
            commit_kind  <= buf_kind[commit_index];
            commit_gen_ok <= buf_gen_ok[commit_index];
            if (commit_found) begin
                buf_busy[commit_index]   <= 1'b0;
                buf_sent[commit_index]   <= 1'b0;
                buf_handed[commit_index] <= 1'b0;
            end

            // capped at the watermark, which a row below it lowers
            // compared per slot, so no slot mux sits before the chains
            commit_stepped <= commit_step;
            for (b = 0; b < 4; b = b + 1) begin
                if (commit_step[4 + b])
                    commit_motion[b] <= commit_motion[b] + 8'd1;
                if (commit_step[b])
                    commit_luma[b] <= commit_luma[b] + 12'd1;
            end

            // ---- buffer writes ------------------------------------
            cha_wb_wr_en <= data_store && !data_index[2];
            chb_wb_wr_en <= data_store && data_index[2];
            cha_wb_wr_addr <= data_addr;
            chb_wb_wr_addr <= data_addr;
            cha_wb_wr_data <= rbdata;
            chb_wb_wr_data <= rbdata;

            // ---- block judgement ----------------------------------
            if (end_valid) begin
                if (end_first)
                    width_beats[end_slot] <= end_beats[7:0];
                if (end_in_order) begin
                    buf_counted[end_buffer] <= 1'b1;
                end else if (end_kind) begin
                    stop_motion[end_slot] <= 1'b1;
                end else begin
                    stop_luma[end_slot] <= 1'b1;
                end

                // per slot, so each watermark sees its own one-hot bit
                for (b = 0; b < 4; b = b + 1) begin
                    if (end_order[4 + b])
                        wm_motion[b] <= end_row[7:0] + 8'd1;
                    if (end_order[b])
                        wm_luma[b] <= {1'b0, end_row} + 12'd1;
                end

                // A row below the watermark overwrites a stored row, so
                // the watermark falls to it and users see a rewrite.
                for (b = 0; b < 4; b = b + 1) begin
                    if (end_below[4 + b]) begin
                        slot_rewrite[b] <= 1'b1;
                        wm_motion[b]    <= end_row[7:0];
                        if (commit_lower[4 + b])
                            commit_motion[b] <= end_row[7:0];
                    end
                    if (end_below[b]) begin
                        slot_rewrite[b] <= 1'b1;
                        wm_luma[b]      <= {1'b0, end_row};
                        if (commit_lower[b])
                            commit_luma[b] <= {1'b0, end_row};
                    end
                end

                if (end_fits) begin
                    buf_sent[end_buffer]   <= 1'b1;
                    buf_wait_a[end_buffer] <= 1'b1;
                    buf_wait_b[end_buffer] <= (chunks_b != 6'd0);
                    desc_tail <= desc_tail + 4'd1;
                end else begin
                    buf_busy[end_buffer] <= 1'b0;
                end
            end

            // ---- block intake -------------------------------------
            head_allowed <= free_found && !take_head && !head_from_port;
            head_buffer  <= free_index;

            // after the judgement, so a first block here wins
            if (take_head) begin
                open_valid  <= !rbl;
                open_buffer <= head_buffer;
                open_slot   <= rbdata[`RB_SLOT];
                open_kind   <= rbdata[`RB_KIND];
                open_row    <= rbdata[`RB_ROW];
                open_first  <= rbdata[`RB_FIRST];
                open_select      <= 8'd1 << {rbdata[`RB_KIND], rbdata[`RB_SLOT]};
                open_slot_select <= 4'd1 << rbdata[`RB_SLOT];
                open_row_ok      <= {1'b0, rbdata[`RB_ROW]} < head_limit;
                open_beats  <= 8'd0;
                open_count  <= 9'd1;
                open_room   <= 1'b1;
                buf_busy[head_buffer]    <= 1'b1;
                buf_sent[head_buffer]    <= 1'b0;
                buf_stale[head_buffer]   <= 1'b0;
                buf_counted[head_buffer] <= 1'b0;
                buf_slot[head_buffer]    <= rbdata[`RB_SLOT];
                buf_kind[head_buffer]    <= rbdata[`RB_KIND];
                buf_gen[head_buffer]     <= head_gen;
            end

            // A block of another picture means its first block was lost.
            // The slot is rewritten and stays stopped until the next first
            // block. It takes the block's POC, so the picture's later
            // blocks do not step the generation again and wrap it.
            for (b = 0; b < 4; b = b + 1)
                if (renew[b]) begin
                    gen[b]           <= gen_next[b];
                    poc[b]           <= rbdata[`RB_POC];
                    wm_luma[b]       <= 12'd0;
                    wm_motion[b]     <= 8'd0;
                    commit_luma[b]   <= 12'd0;
                    commit_motion[b] <= 8'd0;
                    stop_luma[b]     <= !rbdata[`RB_FIRST];
                    stop_motion[b]   <= !rbdata[`RB_FIRST];
                    slot_rewrite[b]  <= 1'b1;
                end

            // The parser drops the rest of a block at a flush, so a
            // sub-header taken as the flush acts frees its buffer at once.
            if (flush_cuts_head) begin
                open_valid            <= 1'b0;
                buf_busy[head_buffer] <= 1'b0;
            end

            if (take_data) begin
                open_beats <= open_count[7:0];
                open_count <= open_count + 9'd1;
                open_room  <= open_count < {1'b0, MAX_BEATS};
            end

            end_valid  <= take_end;
            end_cancel <= flush_q || sdram_lost;
            if (take_end) begin
                open_valid <= 1'b0;
                end_slot   <= in_slot;
                end_kind   <= in_kind;
                end_row    <= in_row;
                end_first  <= in_first;
                end_buffer <= rbf ? head_buffer : open_buffer;
                end_beats  <= in_beats;
                end_fits   <= in_fits;
                end_next   <= open_select & mark_equal & ~mark_stop;
                end_lower  <= open_select & mark_above;
                for (b = 0; b < 4; b = b + 1) begin
                    end_commit_above[b]       <= commit_luma[b] > {1'b0, open_row};
                    end_commit_above[4 + b]   <= commit_motion[b] > open_row[7:0];
                    end_commit_reached[b]     <= commit_luma[b] >= {1'b0, open_row};
                    end_commit_reached[4 + b] <= commit_motion[b] >= open_row[7:0];
                end
            end

            // ---- flush and SDRAM loss -----------------------------
            // Both lose every slot. An SDRAM reset also loses the blocks
            // handed to the channels, so their buffers are returned.
            if (flush_q || sdram_lost) begin
                for (b = 0; b < 4; b = b + 1) begin
                    gen[b]           <= gen[b] + 8'd1;
                    wm_luma[b]       <= 12'd0;
                    wm_motion[b]     <= 8'd0;
                    commit_luma[b]   <= 12'd0;
                    commit_motion[b] <= 8'd0;
                    stop_luma[b]     <= 1'b1;
                    stop_motion[b]   <= 1'b1;
                end
                slot_rewrite <= 4'hf;
                if (open_valid && !take_end) begin
                    open_valid            <= 1'b0;
                    buf_busy[open_buffer] <= 1'b0;
                end
            end
            for (b = 0; b < 4; b = b + 1)
                if (renew[b] || flush_q || sdram_lost)
                    gen_next[b] <= gen_next[b] + 8'd1;

            if (sdram_lost) begin
                for (b = 0; b < 8; b = b + 1)
                    if (buf_handed[b] && !(commit_found && commit_index == b[2:0])) begin
                        buf_busy[b]   <= 1'b0;
                        buf_sent[b]   <= 1'b0;
                        buf_handed[b] <= 1'b0;
                    end
                if (desc_drop) begin
                    buf_busy[desc_buffer]    <= 1'b0;
                    buf_sent[desc_buffer]    <= 1'b0;
                    buf_handed[desc_buffer]  <= 1'b0;
                end
                head_sent_a <= 1'b0;
                head_sent_b <= 1'b0;
            end

            // ---- grant --------------------------------------------
            // A restart counts from the buffer total again. Buffers still
            // busy at the restart were already granted, so their commit
            // returns no second credit.
            // Credits are added a clock after they are counted.
            // A restart drops every event up to its own clock, as the
            // grant starts again from 8.
            retire_events_q <= restart_q ? 13'd0 : retire_events;
            retire_total    <= restart_q ? 4'd0 : retire_count;
            if (restart_q) begin
                ref_grant <= 8'd8;
                buf_stale <= buf_busy;
            end else begin
                ref_grant <= ref_grant + {4'd0, retire_total};
            end
        end
    end

    // ---- queues without reset (distributed RAM) --------------------
    always @(posedge clk) begin
        if (end_valid && end_fits)
            desc_queue[desc_tail[2:0]] <= {end_buffer, end_line, chunks_a, chunks_b};
        if (track_push)
            track[track_address] <= track_data;
        if (a_beat_valid)
            a_beats[a_wr[2:0]] <= a_beat_data;
        if (b_beat_valid)
            b_beats[b_wr[2:0]] <= b_beat_data;
    end

    // ---- port data registers --------------------------------------
    // col_busy selects the burst, because a fill issues only while no
    // run is being issued.
    always @(posedge clk) begin
        if (desc_load) begin
            desc_out   <= desc_queue[desc_head[2:0]];
            desc_has_b <= desc_queue[desc_head[2:0]][5:0] != 6'd0;
        end
        cha_blk    <= {desc_buffer, desc_line, desc_chunks_a};
        chb_blk    <= {desc_buffer, desc_line, desc_chunks_b};
        cha_rd_req <= col_busy ? chunk_burst : fill_burst;
        chb_rd_req <= col_busy ? chunk_burst : fill_burst;
        if (head_load)
            head_entry <= track_next;

        // A fill entry keeps the run fields of the request register and a
        // run entry the fill fields, because each kind reads only its own.
        track_address <= track_tail[4:0];
        track_data    <= {col_end_chunk, cq_first[6:1], cq_count, cq_first,
                          fq_gen, fq_slot, fq_srow, fq_strip, fq_list, !issue_fill};
        fq_line       <= line_of(fq_slot, 1'b0, fq_row);
        cq_line       <= line_of(cq_slot, 1'b1, {5'd0, cq_row});
        col_end_chunk <= col_end_entry[6:1];
    end

    // ---- read requests and merge ----------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fill_req_rdy     <= 1'b0;
            col_req_rdy      <= 1'b0;
            fq_valid         <= 1'b0;
            fq_clamped       <= 1'b0;
            fq_list          <= 1'b0;
            fq_strip         <= 3'd0;
            fq_slot          <= 2'd0;
            fq_gen           <= 8'd0;
            fq_srow          <= 8'd0;
            fq_row           <= 12'd0;
            fq_pair          <= 5'd0;
            fill_committed   <= 1'b0;
            col_committed    <= 1'b0;
            cq_fresh         <= 1'b0;
            cq_valid         <= 1'b0;
            cq_slot          <= 2'd0;
            cq_row           <= 7'd0;
            cq_first         <= 7'd0;
            cq_count         <= 4'd0;
            col_busy         <= 1'b0;
            col_chunk        <= 6'd0;
            col_last_chunk   <= 6'd0;
            col_chunk_last   <= 1'b0;
            prefer_col       <= 1'b0;
            track_head       <= 6'd0;
            track_tail       <= 6'd0;
            track_filled     <= 6'd0;
            track_used       <= 6'd0;
            track_space      <= 1'b1;
            track_ready      <= 1'b0;
            track_push       <= 1'b0;
            a_bursts         <= 5'd0;
            b_bursts         <= 5'd0;
            a_retire         <= 1'b0;
            b_retire         <= 1'b0;
            a_has            <= 1'b0;
            b_has            <= 1'b0;
            a_room           <= 1'b1;
            b_room           <= 1'b1;
            cha_rd_req_valid <= 1'b0;
            chb_rd_req_valid <= 1'b0;
            cha_rd_rsp_pop   <= 1'b0;
            chb_rd_rsp_pop   <= 1'b0;
            a_wr             <= 4'd0;
            a_rd             <= 4'd0;
            b_wr             <= 4'd0;
            b_rd             <= 4'd0;
            head_valid       <= 1'b0;
            merge_beat       <= 2'd0;
            merge_chunk      <= 6'd0;
            merge_from_b     <= 1'b0;
            merge_final      <= 1'b0;
            merge_chunk_last <= 1'b0;
            head_retire      <= 1'b0;
            fill_rsp_valid   <= 1'b0;
            fill_rsp         <= 143'd0;
            col_rsp_valid    <= 1'b0;
            col_rsp          <= 69'd0;
        end else begin
            // ---- request registers --------------------------------
            // Each ready is registered and drops for the clock after a
            // take, so one request at a time sits in each register.
            fill_req_rdy <= running && !fill_take && (!fq_valid || issue_fill);
            col_req_rdy  <= running && !col_take && (!cq_valid || col_end);

            if (fill_take) begin
                fq_valid   <= 1'b1;
                fq_clamped <= 1'b0;
                fq_list    <= fill_req[`FQ_LIST];
                fq_strip   <= fill_req[`FQ_STRIP];
                fq_slot    <= fill_req[`FQ_SLOT];
                fq_gen     <= fill_req[`FQ_GEN];
                fq_srow    <= fill_req[`FQ_SROW];
                fq_row     <= fill_req[`FQ_ROW];
                fq_pair    <= fill_req[24:20];
            end else if (issue_fill) begin
                fq_valid   <= 1'b0;
                fq_clamped <= 1'b0;
            end else if (fq_valid && !fq_clamped) begin
                fq_clamped <= 1'b1;
                fq_row     <= row_clamped;
            end

            if (col_take) begin
                cq_valid <= 1'b1;
                cq_slot  <= col_req[`CQ_SLOT];
                cq_row   <= col_req[`CQ_GROW];
                cq_first <= col_req[`CQ_GCOL];
                cq_count <= col_req[`CQ_COUNT];
            end else if (col_end) begin
                cq_valid <= 1'b0;
            end

            // left high for the clock after an issue, when fq_valid is low
            fill_committed <= fq_clamped && fill_committed_now;
            cq_fresh       <= col_take;

            // A run waits for the channels as a fill waits for the port
            // readies, because the merge answers zeros while they are down.
            // A failed store answers it at once instead.
            col_committed  <= cq_valid && !col_take && !cq_fresh && !start_col && !col_busy &&
                              col_committed_now && (sdram_up || store_failed);

            // ---- issue -------------------------------------------
            // A failed store answers from the tracker alone and sends no
            // burst. A channel that passed its calibration is ready and
            // would take one, but its beats are merged only while both
            // channels are up, so its response queue would overflow.
            cha_rd_req_valid <= issue_a && !store_failed;
            chb_rd_req_valid <= issue_b && !store_failed;

            if (issue_fill) begin
                track_tail <= track_tail + 6'd1;
                prefer_col <= 1'b1;
            end else if (start_col) begin
                track_tail     <= track_tail + 6'd1;
                col_busy       <= 1'b1;
                col_chunk      <= cq_first[6:1];
                col_last_chunk <= col_end_chunk;
                col_chunk_last <= col_first_last;
                prefer_col     <= 1'b0;
            end
            if (issue_chunk) begin
                col_chunk      <= col_chunk_next;
                col_chunk_last <= col_next_last;
                if (col_chunk_last)
                    col_busy <= 1'b0;
            end
            if (col_cut)
                col_busy <= 1'b0;

            // The used count lags the tracker by up to three entries,
            // which the limit of 29 leaves room for.
            track_push   <= issue_fill || start_col;
            track_filled <= track_filled + {5'd0, track_push};
            track_ready  <= track_push || (head_load ? track_more : track_ready);
            track_used   <= track_used + {5'd0, track_push} - {5'd0, head_retire};
            track_space  <= track_used < 6'd29;

            a_retire <= pop_a && burst_end;
            b_retire <= pop_b && burst_end;
            if (!sdram_up) begin
                a_bursts <= 5'd0;
                b_bursts <= 5'd0;
            end else begin
                a_bursts <= a_bursts + {4'd0, cha_rd_req_valid} - {4'd0, a_retire};
                b_bursts <= b_bursts + {4'd0, chb_rd_req_valid} - {4'd0, b_retire};
            end
            a_room <= a_bursts < 5'd14;
            b_room <= b_bursts < 5'd14;

            // ---- beat buffers ------------------------------------
            cha_rd_rsp_pop <= pop_a;
            chb_rd_rsp_pop <= pop_b;
            if (!sdram_up) begin
                a_wr  <= 4'd0;
                a_rd  <= 4'd0;
                b_wr  <= 4'd0;
                b_rd  <= 4'd0;
                a_has <= 1'b0;
                b_has <= 1'b0;
            end else begin
                a_wr  <= a_wr_next;
                b_wr  <= b_wr_next;
                if (pop_a)
                    a_rd <= a_rd_next;
                if (pop_b)
                    b_rd <= b_rd_next;
                a_has <= pop_a ? a_has_left : a_has_kept;
                b_has <= pop_b ? b_has_left : b_has_kept;
            end

            // ---- merge -------------------------------------------
            head_retire <= head_done;
            if (head_load) begin
                head_valid <= 1'b1;
                track_head <= track_head + 6'd1;
            end else if (head_done) begin
                head_valid <= 1'b0;
            end

            fill_rsp_valid <= 1'b0;
            col_rsp_valid  <= 1'b0;
            if (merge_take) begin
                if (t_col) begin
                    col_rsp_valid <= entry_in;
                    col_rsp       <= {entry_rel[3:0], merge_beat[0], beat_data};
                end else begin
                    fill_rsp_valid <= 1'b1;
                    fill_rsp       <= {sdram_up && (t_gen == gen[t_slot]), t_srow, t_strip,
                                       t_list, merge_beat, b_data, a_data};
                end

                merge_beat <= merge_beat + 2'd1;
                if (t_col) begin
                    merge_final <= merge_beat == 2'd2 && merge_chunk_last;
                    if (merge_beat == 2'd3) begin
                        merge_beat       <= 2'd0;
                        merge_chunk      <= merge_chunk_up;
                        merge_from_b     <= merge_chunk_up[0];
                        merge_chunk_last <= merge_chunk_up == t_chunk1;
                    end
                end else begin
                    merge_final <= merge_beat == 2'd2;
                end
                if (merge_final)
                    merge_beat <= 2'd0;
            end

            // a new head starts at its first chunk and beat
            if (head_load) begin
                merge_beat       <= 2'd0;
                merge_chunk      <= track_next[39:34];
                merge_from_b     <= track_next[0] && track_next[34];
                merge_final      <= 1'b0;
                merge_chunk_last <= track_next[39:34] == track_next[45:40];
            end
        end
    end

`ifndef SYNTHESIS
    // ---- simulation checks ---------------------------------------
    integer q;
    reg     store_failed_q;

    always @(posedge clk) begin
        store_failed_q <= store_failed;
        if ((cha_rd_req_valid || chb_rd_req_valid) && store_failed && store_failed_q)
            $display("STORE MANAGER ERROR: read burst sent while the store has failed at %0t", $realtime);
        if (sdram_up && ((a_beat_valid && a_bursts == 5'd0) || (b_beat_valid && b_bursts == 5'd0)))
            $display("STORE MANAGER ERROR: beat with no burst outstanding at %0t", $realtime);
        if ((a_beat_valid && a_wr - a_rd == 4'd8) || (b_beat_valid && b_wr - b_rd == 4'd8))
            $display("STORE MANAGER ERROR: beat buffer overflow at %0t", $realtime);
        if (a_bursts > 5'd16 || b_bursts > 5'd16)
            $display("STORE MANAGER ERROR: more than 16 bursts outstanding at %0t", $realtime);
        if (sdram_up && !head_valid && (a_has || b_has))
            $display("STORE MANAGER ERROR: read beat waiting with no request to answer at %0t", $realtime);
        if (take_head != (rb_take && !rbd && rbf && !head_cut))
            $display("STORE MANAGER ERROR: sub-header flag out of step at %0t", $realtime);
        for (q = 0; q < 4; q = q + 1) begin
            if (commit_luma[q] > wm_luma[q] || commit_motion[q] > wm_motion[q])
                $display("STORE MANAGER ERROR: commit mark above its watermark at %0t", $realtime);
            if (gen_port[q] != gen[q] || wm_luma_port[q] != wm_luma[q])
                $display("STORE MANAGER ERROR: slot port copy out of step at %0t", $realtime);
            if (gen_next[q] != gen[q] + 8'd1)
                $display("STORE MANAGER ERROR: next generation out of step at %0t", $realtime);
        end
        for (q = 0; q < 8; q = q + 1)
            if (buf_busy[q] && !buf_sent[q] && !(open_valid && open_buffer == q[2:0]) &&
                !(end_valid && end_buffer == q[2:0]))
                $display("STORE MANAGER ERROR: block buffer %0d held by no block at %0t", q, $realtime);
        if (renew != ({4{take_head}} & head_renews))
            $display("STORE MANAGER ERROR: slot renewal out of step at %0t", $realtime);
        if (take_head && head_renews != head_renews_now)
            $display("STORE MANAGER ERROR: sub-header judged on a stale POC compare at %0t", $realtime);
    end
`endif

endmodule
