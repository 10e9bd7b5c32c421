// ===================================================================
// tb_parser.v : parser drop rules, flush and register access
// ===================================================================
`timescale 1ns/1ps
`include "sbm_defs.vh"

module tb_parser;

    parameter SEED = 3;
    integer seed = SEED;
    integer errors = 0;

    reg clk = 0;
    always #4.762 clk = ~clk;
    reg rst = 1;

    // ---- receive FIFO model ---------------------------------------
    reg [66:0] in_q [0:65535];
    integer    in_head = 0;
    integer    in_tail = 0;
    reg        gap_ok = 1;
    wire       rxq_valid = in_head != in_tail && gap_ok;
    wire       rxq_ready;
    wire [2:0] rxq_kind = in_q[in_head[15:0]][66:64];
    wire [63:0] rxq_data = in_q[in_head[15:0]][63:0];

    always @(posedge clk) begin
        if (rxq_valid && rxq_ready) in_head = in_head + 1;
        gap_ok <= {$random(seed)} % 5 != 0;
    end

    task entry;
        input [2:0]  kind;
        input [63:0] data;
        begin
            in_q[in_tail[15:0]] = {kind, data};
            in_tail = in_tail + 1;
        end
    endtask

    reg [6:0] seq = 0;
    task header;
        input [7:0] msg_type;
        input [8:0] length;
        input [7:0] ctu;
        input [7:0] refs;
        begin
            entry(`RXK_HEADER, {24'h0, refs, ctu, seq, length, msg_type});
            seq = seq + 1;
        end
    endtask

    // ---- device ---------------------------------------------------
    wire [319:0] pp_bank0, pp_bank1;
    wire [1:0]   pp_valid, pp_nobwd;
    reg  [1:0]   pp_busy = 0;
    wire         cs_wr_en, cs_wr_slot, cs_wr_job;
    wire [11:0]  cs_wr_addr;
    wire [63:0]  cs_wr_data;
    wire         ctu_ev_valid, ctu_ev_slot;
    wire [1:0]   ctu_ev_kind;
    wire [63:0]  ctu_ev_hdr;
    reg  [1:0]   occupied = 0;
    reg  [1:0]   held = 0;
    wire [1:0]   slot_free = ~occupied & ~held;
    wire         rb_valid, rb_first, rb_last, rb_drop;
    reg          rb_ready = 1;
    reg          rb_hold = 0;
    reg          rb_open = 0;
    wire [63:0]  rb_data;
    wire         flush, flush_sched, count_restart, realign;
    reg          tx_restarted = 0;
    wire         pob_valid;
    reg          pob_ready = 1;
    wire [1:0]   pob_kind;
    wire [63:0]  pob_data;
    wire         reg_wr, reg_rd;
    wire [15:0]  reg_addr;
    wire [31:0]  reg_wr_data, reg_rd_data;
    wire [7:0]   cfg_bad_run_limit;
    wire [15:0]  cfg_watchdog;
    wire [7:0]   ev_bad_frames, flush_count;
    wire         ev_seq_gap, ev_ctu_dropped, ev_block_dropped, ev_unknown_pic, ev_pic_rejected, ev_flush;
    wire [3:0]   flush_reason;
    wire [1:0]   link_state;
    reg          heartbeat = 0;
    reg          heartbeat_on = 1;
    always #50 if (heartbeat_on) heartbeat = ~heartbeat;

    sbm_parser parser (
        .clk (clk), .rst (rst),
        .rxq_valid (rxq_valid), .rxq_ready (rxq_ready), .rxq_kind (rxq_kind), .rxq_data (rxq_data),
        .rx_heartbeat (heartbeat),
        .pp_bank0 (pp_bank0), .pp_bank1 (pp_bank1), .pp_valid (pp_valid), .pp_nobwd (pp_nobwd),
        .pp_busy (pp_busy),
        .cs_wr_en (cs_wr_en), .cs_wr_slot (cs_wr_slot), .cs_wr_job (cs_wr_job),
        .cs_wr_addr (cs_wr_addr), .cs_wr_data (cs_wr_data),
        .ctu_ev_valid (ctu_ev_valid), .ctu_ev_kind (ctu_ev_kind), .ctu_ev_slot (ctu_ev_slot),
        .ctu_ev_hdr (ctu_ev_hdr), .slot_free (slot_free),
        .rb_valid (rb_valid), .rb_ready (rb_ready), .rb_first (rb_first), .rb_last (rb_last),
        .rb_drop (rb_drop), .rb_data (rb_data),
        .flush (flush), .flush_sched (flush_sched), .count_restart (count_restart), .realign (realign),
        .tx_restarted (tx_restarted), .sdram_cal_failed (1'b0),
        .pob_valid (pob_valid), .pob_ready (pob_ready), .pob_kind (pob_kind), .pob_data (pob_data),
        .reg_wr (reg_wr), .reg_rd (reg_rd), .reg_addr (reg_addr), .reg_wr_data (reg_wr_data),
        .reg_rd_data (reg_rd_data), .cfg_bad_run_limit (cfg_bad_run_limit), .cfg_watchdog (cfg_watchdog),
        .ev_bad_frames (ev_bad_frames), .ev_seq_gap (ev_seq_gap), .ev_ctu_dropped (ev_ctu_dropped),
        .ev_block_dropped (ev_block_dropped), .ev_unknown_pic (ev_unknown_pic),
        .ev_pic_rejected (ev_pic_rejected), .ev_flush (ev_flush), .flush_reason (flush_reason),
        .flush_count (flush_count), .link_state (link_state)
    );

    sbm_regfile #(.LANES (7), .GRADE (8)) registers (
        .clk (clk), .rst (rst),
        .reg_wr (reg_wr), .reg_rd (reg_rd), .reg_addr (reg_addr), .reg_wr_data (reg_wr_data),
        .reg_rd_data (reg_rd_data), .cfg_bad_run_limit (cfg_bad_run_limit), .cfg_watchdog (cfg_watchdog),
        .ev_bad_frames (ev_bad_frames), .ev_seq_gap (ev_seq_gap), .ev_ctu_dropped (ev_ctu_dropped),
        .ev_block_dropped (ev_block_dropped), .ev_unknown_pic (ev_unknown_pic),
        .ev_pic_rejected (ev_pic_rejected), .ev_flush (ev_flush), .flush_reason (flush_reason),
        .flush_count (flush_count), .link_state (link_state),
        .rx_status (32'd0), .rx_train_fails (32'd0), .rx_drift (32'd0),
        .rx_taps_low (32'd0), .rx_taps_high (32'd0), .rx_eyes (32'd0),
        .ev_cal_dropped (1'b0), .cal_index (), .cal_status_a (32'd0), .cal_status_b (32'd0),
        .cal_bit_a (32'd0), .cal_bit_b (32'd0)
    );

    // ---- scheduler model and logs ---------------------------------
    reg [66:0] events [0:255];
    integer    event_count = 0;
    reg [63:0] job_mem  [0:1][0:4095];
    reg [63:0] luma_mem [0:1][0:2047];
    integer    cs_writes = 0;
    reg [66:0] blocks [0:1023];
    integer    block_count = 0;
    reg [65:0] messages [0:255];
    integer    message_count = 0;
    integer    flushes = 0, restarts = 0, realign_clocks = 0;

    always @(posedge clk) begin
        if (ctu_ev_valid) begin
            events[event_count] = {ctu_ev_kind, ctu_ev_slot, ctu_ev_hdr};
            event_count = event_count + 1;
            if (ctu_ev_kind == 2'd0)
                occupied[ctu_ev_slot] <= 1'b1;
            if (ctu_ev_kind == 2'd1 || (ctu_ev_kind == 2'd2 && ctu_ev_hdr[`CH_NCU] != 7'd0))
                occupied[ctu_ev_slot] <= 1'b0;
        end
        if (flush) begin
            flushes = flushes + 1;
            occupied <= 2'b00;
        end
        if (cs_wr_en) begin
            cs_writes = cs_writes + 1;
            if (cs_wr_job) job_mem[cs_wr_slot][cs_wr_addr] = cs_wr_data;
            else           luma_mem[cs_wr_slot][cs_wr_addr[10:0]] = cs_wr_data;
        end
        if (rb_valid && rb_ready) begin
            blocks[block_count] = {rb_first, rb_last, rb_drop, rb_data};
            block_count = block_count + 1;
        end
        if (pob_valid && pob_ready) begin
            messages[message_count] = {pob_kind, pob_data};
            message_count = message_count + 1;
        end
        if (count_restart) restarts = restarts + 1;
        if (realign) realign_clocks = realign_clocks + 1;
        rb_ready  <= rb_open || (!rb_hold && {$random(seed)} % 3 != 0);
        pob_ready <= {$random(seed)} % 3 != 0;
    end

    // ---- invariants the parser's timing relies on ------------------
    // A CTU event sent a clock after its take never meets a drop, and a
    // slot is taken only while slot_free shows it. The scheduler's flush
    // copy equals the flush pulse in every clock.
    always @(posedge clk) begin
        if (flush_sched !== flush) begin
            errors = errors + 1;
            $display("%0t FAIL scheduler flush copy differs from flush", $time);
        end
        if (!rst && parser.event_due && (parser.drop_open || parser.ctu_drop_more)) begin
            errors = errors + 1;
            $display("%0t FAIL CTU event meets a drop", $time);
        end
        if (!rst && parser.consume && parser.head_is_beat && parser.mode_ctu &&
            !slot_free[parser.judged_slot]) begin
            errors = errors + 1;
            $display("%0t FAIL slot %0d taken while not free", $time, parser.judged_slot);
        end
    end

    // The take reads held and ctu_hold in place of the terms that they
    // stand for, each take of one kind drops the terms that its kind
    // rules out, and the record flags stand in for record_beat compares.
    always @(posedge clk) begin
        if (!rst && parser.link_up && !parser.held &&
            (parser.drop_open || parser.ctu_drop_more || parser.ref_drop_more || parser.reply_busy)) begin
            errors = errors + 1;
            $display("%0t FAIL drop or reply runs without held", $time);
        end
        if (!rst && parser.link_up &&
            parser.ctu_hold != (parser.mode_ctu && parser.frame_first && !parser.ctu_judged)) begin
            errors = errors + 1;
            $display("%0t FAIL ctu_hold differs from its terms", $time);
        end
        if (!rst && parser.link_up &&
            (parser.take_staged != (parser.consume && parser.head_staging) ||
             parser.take_header != (parser.consume && parser.head_kinds[`RXK_HEADER]) ||
             parser.take_end    != (parser.consume && parser.head_kinds[`RXK_END]) ||
             parser.take_counts != (parser.consume && parser.head_kinds[`RXK_COUNTS]) ||
             parser.take_up     != (parser.consume && parser.head_kinds[`RXK_LINK_UP]) ||
             parser.take_bad    != (parser.consume && parser.head_kinds[`RXK_BAD_FRAME]) ||
             parser.take_beat   != (parser.consume && parser.head_is_beat) ||
             parser.take_ctu    != (parser.consume && parser.head_is_beat && parser.mode_ctu) ||
             parser.take_jobs   != (parser.consume && parser.head_is_beat && parser.mode_jobs) ||
             parser.take_luma   != (parser.consume && parser.head_is_beat && parser.mode_luma) ||
             parser.take_regw   != (parser.consume && parser.head_is_beat && parser.mode_regw) ||
             parser.take_regr   != (parser.consume && parser.head_is_beat && parser.mode_regr) ||
             parser.take_ref    != (parser.consume && parser.head_is_beat && parser.mode_ref))) begin
            errors = errors + 1;
            $display("%0t FAIL a take of one kind differs from the take", $time);
        end
        if (!rst && parser.link_up && (parser.head_is_beat && parser.ctu_matched) &&
            (parser.c_x   != parser.head_data[`CH_CTU_X] ||
             parser.c_y   != parser.head_data[`CH_CTU_Y] ||
             parser.c_ncu != parser.head_data[`CH_NCU])) begin
            errors = errors + 1;
            $display("%0t FAIL CTU header fields differ from the head", $time);
        end
        if (!rst && (parser.link_flush != (parser.link_state == 2'd0) ||
                     parser.link_wait  != (parser.link_state == 2'd1) ||
                     parser.link_up    != (parser.link_state == 2'd2))) begin
            errors = errors + 1;
            $display("%0t FAIL one-hot link state differs from link_state", $time);
        end
        if (!rst && (parser.head_kinds != 7'd0 || parser.head_staging) && !parser.head_valid) begin
            errors = errors + 1;
            $display("%0t FAIL head kinds set while the head is empty", $time);
        end
        if (!rst && parser.mode_jobs &&
            (parser.record_head   != (parser.record_beat == 6'd0) ||
             parser.record_affine != (parser.record_beat >= 6'd15) ||
             parser.record_end    != (parser.record_beat != 6'd0 &&
                                      parser.record_beat == parser.record_penult + 6'd1))) begin
            errors = errors + 1;
            $display("%0t FAIL record flags differ from record_beat", $time);
        end
    end

    task check;
        input        condition;
        input [8*48-1:0] what;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("%0t FAIL %0s", $time, what);
            end
        end
    endtask

    task drain;
        integer n;
        begin
            n = 0;
            while (in_head != in_tail && n < 20000) begin
                @(posedge clk);
                n = n + 1;
            end
            repeat (40) @(posedge clk);
        end
    endtask

    task wait_training;
        integer n;
        begin
            n = 0;
            while (link_state != 2'd1 && n < 2000) begin
                @(posedge clk);
                n = n + 1;
            end
        end
    endtask

    // ---- stimulus helpers -----------------------------------------
    task picture_start;
        input       bank;
        input [7:0] picnum;
        input [15:0] poc;
        input [15:0] ref0;
        input [15:0] ref1;
        input [7:0] ctu;
        input [7:0] refs;
        begin
            header(`MSG_PICTURE_START, 9'd5, ctu, refs);
            entry(`RXK_BEAT, {19'h0, 3'd5, 3'b001, 2'd0, 2'd0, 2'd0, 1'b1, 3'd1, 3'd1, 1'b0, poc, picnum, bank});
            entry(`RXK_BEAT, {40'h0, 12'd256, 12'd384});
            entry(`RXK_BEAT, {48'h0, ref0});
            entry(`RXK_BEAT, {48'h0, ref1});
            entry(`RXK_BEAT, 64'h0);
            entry(`RXK_END, 64'h0);
        end
    endtask

    task ctu_message;
        input [7:0] index;
        input [7:0] picnum;
        input [3:0] x;
        input [3:0] y;
        input [4:0] affine_mask;
        input       bad_record;
        input       skip_luma;
        input [7:0] refs;
        integer f, b, r;
        begin
            header(`MSG_CTU_HEADER, 9'd1, index, refs);
            entry(`RXK_BEAT, {41'h0, 7'd2, y, x, picnum});
            entry(`RXK_END, 64'h0);
            header(`MSG_CU_JOBS, 9'd15 + 9'd15 + 9'd4 * (affine_mask[0] + affine_mask[1] +
                   affine_mask[2] + affine_mask[3] + affine_mask[4]), index, refs);
            for (r = 0; r < 2; r = r + 1) begin
                entry(`RXK_BEAT, {37'h0, (r == 1) ? affine_mask : 5'd0, 3'd4, bad_record ? 3'd2 : 3'd4,
                                  5'd0, r[0] ? 5'd4 : 5'd0, r[5:0]});
                for (b = 1; b < 15; b = b + 1)
                    entry(`RXK_BEAT, {index, r[7:0], 40'h0, b[7:0]});
                if (r == 1)
                    for (b = 0; b < 4 * (affine_mask[0] + affine_mask[1] + affine_mask[2] +
                                         affine_mask[3] + affine_mask[4]); b = b + 1)
                        entry(`RXK_BEAT, {16'hAFF0, b[7:0], 40'h0});
            end
            entry(`RXK_END, 64'h0);
            for (f = 0; f < 8 - skip_luma; f = f + 1) begin
                header(`MSG_CTU_LUMA, 9'd257, index, refs);
                entry(`RXK_BEAT, {57'h0, f[2:0], 4'd0});
                for (b = 0; b < 256; b = b + 1)
                    entry(`RXK_BEAT, {index, f[7:0], b[15:0], 32'h1234_5678});
                entry(`RXK_END, 64'h0);
            end
        end
    endtask

    task reg_write;
        input [15:0] address;
        input [31:0] value;
        input [7:0]  ctu;
        input [7:0]  refs;
        begin
            header(`MSG_REG_WRITE, 9'd1, ctu, refs);
            entry(`RXK_BEAT, {16'h0, value, address});
            entry(`RXK_END, 64'h0);
        end
    endtask

    task reg_read;
        input [15:0] address;
        input [7:0]  ctu;
        input [7:0]  refs;
        begin
            header(`MSG_REG_READ, 9'd1, ctu, refs);
            entry(`RXK_BEAT, {48'h0, address});
            entry(`RXK_END, 64'h0);
        end
    endtask

    // Finds the REG_DATA reply for an address and returns its value.
    function [31:0] reply_for;
        input [15:0] address;
        integer m;
        begin
            reply_for = 32'hDEAD_BEEF;
            for (m = 0; m + 2 < message_count; m = m + 1)
                if (messages[m][65:64] == 2'd0 && messages[m][7:0] == `MSG_REG_DATA &&
                    messages[m+1][15:0] == address)
                    reply_for = messages[m+1][47:16];
        end
    endfunction

    function [3:0] last_flush_reason;
        input dummy;
        integer m;
        begin
            last_flush_reason = 4'hF;
            for (m = 0; m + 1 < message_count; m = m + 1)
                if (messages[m][65:64] == 2'd0 && messages[m][7:0] == `MSG_FLUSH)
                    last_flush_reason = messages[m+1][3:0];
        end
    endfunction

    function [63:0] last_flush_beat;
        input dummy;
        integer m;
        begin
            last_flush_beat = {64{1'b1}};
            for (m = 0; m + 1 < message_count; m = m + 1)
                if (messages[m][65:64] == 2'd0 && messages[m][7:0] == `MSG_FLUSH)
                    last_flush_beat = messages[m+1][63:0];
        end
    endfunction

    // The parser leaves the dropped field at 0 for the collector to fill
    // in, so every FLUSH beat holds only the reason and the running count.
    task check_flush_beats;
        integer m, n;
        reg [63:0] beat;
        begin
            n = 0;
            for (m = 0; m + 2 < message_count; m = m + 1)
                if (messages[m][65:64] == 2'd0 && messages[m][7:0] == `MSG_FLUSH) begin
                    n = n + 1;
                    beat = messages[m+1][63:0];
                    check(messages[m+1][65:64] === 2'd1 && messages[m+2][65:64] === 2'd2,
                          "FLUSH is one beat and an end");
                    check(beat[11:4] === 8'd0, "FLUSH dropped field left at 0");
                    check(beat[19:12] === n[7:0] && beat[63:20] === 44'd0, "FLUSH count follows the FLUSHes");
                end
            check(n == flushes, "one FLUSH message per flush");
        end
    endtask

    task tx_reset_flush;
        begin
            @(posedge clk) tx_restarted <= 1;
            @(posedge clk) tx_restarted <= 0;
            wait_training;
            repeat (40) @(posedge clk);
        end
    endtask

    task train;
        begin
            seq = 0;
            entry(`RXK_LINK_UP, 64'h0);
            drain;
        end
    endtask

    // ---- sequence -------------------------------------------------
    integer e, first_event, first_block;
    reg [63:0] hdr;
    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_parser.vcd");
            $dumpvars(0, tb_parser);
        end
        repeat (5) @(posedge clk);
        rst <= 0;

        // core reset is reported as a flush, then training is awaited
        repeat (200) @(posedge clk);
        check(flushes == 1 && last_flush_reason(0) == 4'd3, "core reset flush with reason 3");
        check(link_state == 2'd1, "waiting for training after flush");
        check(realign_clocks >= 32, "realign held after flush");
        entry(`RXK_LINK_UP, 64'h0);
        drain;
        check(restarts == 1 && link_state == 2'd2, "link up restarts counts");

        // picture start, NoBackwardPredFlag from the POCs
        picture_start(1'b0, 8'd5, 16'd8, 16'd4, 16'd12, 8'd0, 8'd0);
        picture_start(1'b1, 8'd6, 16'd16, 16'd8, 16'd12, 8'd0, 8'd0);
        drain;
        check(pp_valid == 2'b11, "both banks loaded");
        check(pp_bank0[`PP_PICNUM] == 8'd5 && pp_bank1[`PP_POC] == 16'd16, "bank contents");
        check(pp_nobwd == 2'b10, "NoBackwardPredFlag per bank");

        // good CTU with an affine record
        first_event = event_count;
        ctu_message(8'd0, 8'd5, 4'd0, 4'd0, 5'b00101, 1'b0, 1'b0, 8'd0);
        drain;
        check(event_count == first_event + 2, "CTU header and complete events");
        hdr = events[first_event][63:0];
        check(events[first_event][66:65] == 2'd0 && hdr[`CH_STATUS] == 3'd0 && hdr[`CH_INDEX] == 8'd0,
              "CTU 0 header event good");
        check(events[first_event + 1][66:65] == 2'd1 && events[first_event + 1][`CH_STATUS] == 3'd0,
              "CTU 0 complete good");
        check(job_mem[0][64 + 15] == {16'hAFF0, 8'd0, 40'h0} &&
              job_mem[0][64 + `CU_AFF_BEAT(2)] == {16'hAFF0, 8'd4, 40'h0},
              "affine blocks at fixed beats");
        check(job_mem[0][64 + 14] == {8'd0, 8'd1, 40'h0, 8'd14}, "neighbour beat placement");
        check(luma_mem[0][16 * 127 + 15] == {8'd0, 8'd7, 16'd255, 32'h1234_5678}, "last luma beat");

        // unknown picture and out-of-order CTUs
        first_event = event_count;
        ctu_message(8'd1, 8'd9, 4'd1, 4'd0, 5'd0, 1'b0, 1'b0, 8'd0);
        drain;
        check(events[first_event][`CH_STATUS] == 3'd2, "unknown picture status 2");
        first_event = event_count;
        ctu_message(8'd2, 8'd5, 4'd0, 4'd0, 5'd0, 1'b0, 1'b0, 8'd0);
        drain;
        check(events[first_event][`CH_STATUS] == 3'd3, "out-of-order status 3");
        first_event = event_count;
        ctu_message(8'd3, 8'd5, 4'd0, 4'd1, 5'd0, 1'b1, 1'b0, 8'd0);
        drain;
        check(events[first_event + 1][`CH_STATUS] == 3'd5, "bad CU record status 5");

        // a sequence gap drops the CTU message in progress
        first_event = event_count;
        ctu_message(8'd4, 8'd5, 4'd1, 4'd1, 5'd0, 1'b0, 1'b1, 8'd0);
        seq = seq + 1;
        reg_write(16'h0010, 32'd3, 8'd5, 8'd0);
        drain;
        check(events[first_event + 1][66:65] == 2'd2 && events[first_event + 1][`CH_INDEX] == 8'd4 &&
              events[first_event + 1][64] == events[first_event][64], "gap drops open CTU with its slot");
        check(registers.seq_gaps == 32'd1 && cfg_bad_run_limit == 8'd3, "gap counted, limit written");

        // training without a flush drops the open CTU and restarts counts,
        // and a slot held back by the scheduler is not taken
        held = 2'b01;
        first_event = event_count;
        ctu_message(8'd5, 8'd5, 4'd2, 4'd1, 5'd0, 1'b0, 1'b1, 8'd0);
        entry(`RXK_LINK_UP, 64'h0);
        drain;
        held = 2'b00;
        seq = 0;
        check(events[first_event][64] == 1'b1, "held slot 0 skipped");
        check(events[first_event + 1][66:65] == 2'd2 && events[first_event + 1][`CH_STATUS] == 3'd1,
              "training drops the open CTU with status 1");
        check(restarts == 2, "training restarts counts");

        // idle counts name two CTU messages and one block that never came
        first_event = event_count;
        first_block = block_count;
        entry(`RXK_COUNTS, {40'h0, 8'd1, 8'd2, 1'b0, seq});
        drain;
        check(event_count == first_event + 2 && events[first_event][`CH_INDEX] == 8'd0 &&
              events[first_event + 1][`CH_INDEX] == 8'd1 && events[first_event][`CH_NCU] == 7'd0,
              "never-arrived CTUs dropped without slot");
        check(block_count == first_block + 1 && blocks[first_block][64], "never-arrived block dropped");

        // a reference block goes to the store manager whole
        first_block = block_count;
        header(`MSG_REF_BLOCK, 9'd3, 8'd2, 8'd1);
        entry(`RXK_BEAT, 64'h1111);
        entry(`RXK_BEAT, 64'h2222);
        entry(`RXK_BEAT, 64'h3333);
        entry(`RXK_END, 64'h0);
        drain;
        check(block_count == first_block + 3 && blocks[first_block][66] &&
              blocks[first_block + 2][65] && blocks[first_block + 2][63:0] == 64'h3333,
              "reference block stream");

        // a picture start for a busy bank is ignored and counted
        pp_busy = 2'b01;
        picture_start(1'b0, 8'd7, 16'd24, 16'd16, 16'd32, 8'd2, 8'd2);
        drain;
        pp_busy = 2'b00;
        check(pp_bank0[`PP_PICNUM] == 8'd5 && registers.pic_rejected == 32'd1, "busy bank start rejected");

        // register reads come back as REG_DATA
        reg_read(16'h0000, 8'd2, 8'd2);
        reg_read(16'h0008, 8'd2, 8'd2);
        reg_read(16'h0024, 8'd2, 8'd2);
        drain;
        check(reply_for(16'h0000) == 32'h5342_4D43, "ID register");
        check(reply_for(16'h0008) == 32'h0000_0087, "build register");
        check(reply_for(16'h0024) == 32'd1, "sequence gap counter");

        // a run of three bad frames flushes with reason 2
        entry(`RXK_BAD_FRAME, 64'd1);
        entry(`RXK_BAD_FRAME, 64'd2);
        entry(`RXK_BAD_FRAME, 64'd3);
        drain;
        wait_training;
        check(flushes == 2 && last_flush_reason(0) == 4'd2 && link_state == 2'd1, "CRC burst flush");
        check(registers.bad_frames == 32'd3, "bad frames counted");
        seq = 0;
        entry(`RXK_LINK_UP, 64'h0);
        drain;
        check(restarts == 3, "restart after CRC burst");

        // lost word clock: the watchdog flushes with reason 1
        heartbeat_on = 0;
        repeat (1200) @(posedge clk);
        wait_training;
        check(flushes == 3 && last_flush_reason(0) == 4'd1, "clock loss flush");
        heartbeat_on = 1;
        entry(`RXK_LINK_UP, 64'h0);
        drain;

        // tx reset is reported as a flush with reason 4, and block beats
        // still held for the store manager are dropped with it
        rb_hold = 1;
        first_block = block_count;
        header(`MSG_REF_BLOCK, 9'd3, 8'd0, 8'd0);
        entry(`RXK_BEAT, 64'h4444);
        entry(`RXK_BEAT, 64'h5555);
        entry(`RXK_BEAT, 64'h6666);
        entry(`RXK_END, 64'h0);
        repeat (40) @(posedge clk);
        check(rb_valid, "block beats held while the store manager waits");
        @(posedge clk) tx_restarted <= 1;
        @(posedge clk) tx_restarted <= 0;
        @(posedge flush) rb_open = 1;
        wait_training;
        rb_hold = 0;
        rb_open = 0;
        repeat (40) @(posedge clk);
        check(flushes == 4 && last_flush_reason(0) == 4'd4 && flush_count == 8'd4, "tx reset flush");
        check(block_count == first_block, "held block beats dropped at a flush");

        // A FLUSH with a costed and an open CTU in the slots still sends
        // 0 dropped. The scheduler holds slot 0 until the RESULT.
        train;
        ctu_message(8'd0, 8'd5, 4'd0, 4'd0, 5'd0, 1'b0, 1'b0, 8'd0);
        drain;
        held = 2'b01;
        header(`MSG_CTU_HEADER, 9'd1, 8'd1, 8'd0);
        entry(`RXK_BEAT, {41'h0, 7'd2, 4'd0, 4'd1, 8'd5});
        entry(`RXK_END, 64'h0);
        drain;
        check(parser.open && parser.open_slot && occupied == 2'b10, "second CTU open in slot 1");
        tx_reset_flush;
        held = 2'b00;
        check(last_flush_beat(0) === {44'd0, 8'd5, 8'd0, 4'd4}, "FLUSH beat with a costed and an open CTU");

        // one CTU being costed, none open
        train;
        ctu_message(8'd0, 8'd5, 4'd0, 4'd0, 5'd0, 1'b0, 1'b0, 8'd0);
        drain;
        check(!parser.open && events[event_count - 1][66:65] == 2'd1, "CTU complete, none open");
        tx_reset_flush;
        check(last_flush_beat(0) === {44'd0, 8'd6, 8'd0, 4'd4}, "FLUSH beat with a CTU being costed");
        check(flush_count == 8'd6, "six flushes counted");

        check_flush_beats;

        $display("tb_parser: %0d events, %0d store writes, %0d block beats, %0d messages, %0d flushes",
                 event_count, cs_writes, block_count, message_count, flushes);
        if (errors == 0) $display("PASS tb_parser");
        else             $display("FAIL tb_parser errors=%0d", errors);
        $finish;
    end

endmodule
