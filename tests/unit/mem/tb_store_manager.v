// ===================================================================
// tb_store_manager.v : store manager with both channels and devices
// ===================================================================
`timescale 1ns / 1ps

module tb_store_manager;

    localparam real SDRAM_PERIOD = 8.0;
    localparam real CORE_PERIOD  = 9.524;
    localparam integer CAPTURE_PHASE = 135;

    localparam integer WIDTH  = 128;
    localparam integer HEIGHT = 40;
    localparam integer BEATS  = WIDTH / 8;

    // ---------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------
    reg clk_sdram   = 1'b0;
    reg clk_capture = 1'b0;
    reg clk_core    = 1'b0;
    reg rst_sdram   = 1'b1;
    reg rst_core    = 1'b1;

    always #(SDRAM_PERIOD / 2.0) clk_sdram = ~clk_sdram;
    always @(clk_sdram)
        clk_capture <= #(SDRAM_PERIOD * CAPTURE_PHASE / 360.0) clk_sdram;
    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // ---------------------------------------------------------------
    // Store manager
    // ---------------------------------------------------------------
    reg         rb_valid = 1'b0;
    wire        rb_ready;
    reg         rb_first = 1'b0;
    reg         rb_last  = 1'b0;
    reg         rb_drop  = 1'b0;
    reg  [63:0] rb_data  = 64'd0;
    reg         flush    = 1'b0;
    reg         count_restart = 1'b0;
    reg  [319:0] pp_bank0 = 320'd0;

    reg         fill_req_valid = 1'b0;
    wire        fill_req_rdy;
    reg  [47:0] fill_req = 48'd0;
    wire        fill_rsp_valid;
    wire [142:0] fill_rsp;
    reg         col_req_valid = 1'b0;
    wire        col_req_rdy;
    reg  [31:0] col_req = 32'd0;
    wire        col_rsp_valid;
    wire [68:0] col_rsp;

    wire [47:0] slot_wm_luma;
    wire [31:0] slot_wm_motion;
    wire [63:0] slot_poc;
    wire [31:0] slot_gen;
    wire [3:0]  slot_rewrite;
    wire [7:0]  ref_grant;
    wire        wbuf_over_quarter;

    wire        a_rd_req_valid, a_rd_req_ready, a_rd_rsp_valid, a_rd_rsp_pop;
    wire [22:0] a_rd_req;
    wire [63:0] a_rd_rsp_data;
    wire        a_wb_wr_en, a_blk_valid, a_blk_ready, a_blk_done, a_ready;
    wire [9:0]  a_wb_wr_addr;
    wire [63:0] a_wb_wr_data;
    wire [23:0] a_blk;
    wire [2:0]  a_blk_done_buffer;
    wire        b_rd_req_valid, b_rd_req_ready, b_rd_rsp_valid, b_rd_rsp_pop;
    wire [22:0] b_rd_req;
    wire [63:0] b_rd_rsp_data;
    wire        b_wb_wr_en, b_blk_valid, b_blk_ready, b_blk_done, b_ready;
    wire [9:0]  b_wb_wr_addr;
    wire [63:0] b_wb_wr_data;
    wire [23:0] b_blk;
    wire [2:0]  b_blk_done_buffer;

    // failed store, as the core forms it from both channels
    wire [31:0] a_cal_status, b_cal_status;
    wire        cal_failed = (a_cal_status[0] && a_cal_status[1]) || (b_cal_status[0] && b_cal_status[1]);

    store_manager dut (
        .clk (clk_core), .rst (rst_core),
        .rb_valid (rb_valid), .rb_ready (rb_ready), .rb_first (rb_first), .rb_last (rb_last),
        .rb_drop (rb_drop), .rb_data (rb_data), .flush (flush), .count_restart (count_restart),
        .pp_bank0 (pp_bank0), .pp_bank1 (320'd0), .pp_valid (2'b01),
        .fill_req_valid (fill_req_valid), .fill_req_rdy (fill_req_rdy), .fill_req (fill_req),
        .fill_rsp_valid (fill_rsp_valid), .fill_rsp (fill_rsp),
        .col_req_valid (col_req_valid), .col_req_rdy (col_req_rdy), .col_req (col_req),
        .col_rsp_valid (col_rsp_valid), .col_rsp (col_rsp),
        .slot_wm_luma (slot_wm_luma), .slot_wm_motion (slot_wm_motion), .slot_poc (slot_poc),
        .slot_gen (slot_gen), .slot_rewrite (slot_rewrite), .ref_grant (ref_grant),
        .cha_rd_req_valid (a_rd_req_valid), .cha_rd_req_ready (a_rd_req_ready), .cha_rd_req (a_rd_req),
        .cha_rd_rsp_valid (a_rd_rsp_valid), .cha_rd_rsp_data (a_rd_rsp_data), .cha_rd_rsp_pop (a_rd_rsp_pop),
        .cha_wb_wr_en (a_wb_wr_en), .cha_wb_wr_addr (a_wb_wr_addr), .cha_wb_wr_data (a_wb_wr_data),
        .cha_blk_valid (a_blk_valid), .cha_blk_ready (a_blk_ready), .cha_blk (a_blk),
        .cha_blk_done (a_blk_done), .cha_blk_done_buffer (a_blk_done_buffer), .cha_ready (a_ready),
        .chb_rd_req_valid (b_rd_req_valid), .chb_rd_req_ready (b_rd_req_ready), .chb_rd_req (b_rd_req),
        .chb_rd_rsp_valid (b_rd_rsp_valid), .chb_rd_rsp_data (b_rd_rsp_data), .chb_rd_rsp_pop (b_rd_rsp_pop),
        .chb_wb_wr_en (b_wb_wr_en), .chb_wb_wr_addr (b_wb_wr_addr), .chb_wb_wr_data (b_wb_wr_data),
        .chb_blk_valid (b_blk_valid), .chb_blk_ready (b_blk_ready), .chb_blk (b_blk),
        .chb_blk_done (b_blk_done), .chb_blk_done_buffer (b_blk_done_buffer), .chb_ready (b_ready),
        .wbuf_over_quarter (wbuf_over_quarter), .cal_failed (cal_failed), .ev_cal_dropped ()
    );

    // ---------------------------------------------------------------
    // Channels and devices
    // ---------------------------------------------------------------
    wire        a_clk, a_cke, a_cs_n, a_ras_n, a_cas_n, a_we_n;
    wire [1:0]  a_ba;
    wire [12:0] a_a;
    wire [3:0]  a_dqm;
    wire [31:0] a_dq;
    wire        b_clk, b_cke, b_cs_n, b_ras_n, b_cas_n, b_we_n;
    wire [1:0]  b_ba;
    wire [12:0] b_a;
    wire [3:0]  b_dqm;
    wire [31:0] b_dq;

    sdram_channel #(.INIT_WAIT (260), .CAPTURE_PHASE (CAPTURE_PHASE)) channel_a (
        .clk_sdram (clk_sdram), .rst_sdram (rst_sdram), .clk_capture (clk_capture),
        .clk_core (clk_core), .rst_core (rst_core),
        .sd_clk (a_clk), .sd_cke (a_cke), .sd_cs_n (a_cs_n), .sd_ras_n (a_ras_n),
        .sd_cas_n (a_cas_n), .sd_we_n (a_we_n), .sd_ba (a_ba), .sd_a (a_a),
        .sd_dqm (a_dqm), .sd_dq (a_dq),
        .rd_req_valid (a_rd_req_valid), .rd_req_ready (a_rd_req_ready), .rd_req (a_rd_req),
        .rd_rsp_valid (a_rd_rsp_valid), .rd_rsp_data (a_rd_rsp_data), .rd_rsp_pop (a_rd_rsp_pop),
        .wb_wr_en (a_wb_wr_en), .wb_wr_addr (a_wb_wr_addr), .wb_wr_data (a_wb_wr_data),
        .blk_valid (a_blk_valid), .blk_ready (a_blk_ready), .blk (a_blk),
        .blk_done (a_blk_done), .blk_done_buffer (a_blk_done_buffer),
        .wbuf_over_quarter (wbuf_over_quarter), .ready (a_ready),
        .cal_index (5'd0), .cal_status (a_cal_status), .cal_bit ()
    );

    sdram_channel #(.INIT_WAIT (260), .CAPTURE_PHASE (CAPTURE_PHASE)) channel_b (
        .clk_sdram (clk_sdram), .rst_sdram (rst_sdram), .clk_capture (clk_capture),
        .clk_core (clk_core), .rst_core (rst_core),
        .sd_clk (b_clk), .sd_cke (b_cke), .sd_cs_n (b_cs_n), .sd_ras_n (b_ras_n),
        .sd_cas_n (b_cas_n), .sd_we_n (b_we_n), .sd_ba (b_ba), .sd_a (b_a),
        .sd_dqm (b_dqm), .sd_dq (b_dq),
        .rd_req_valid (b_rd_req_valid), .rd_req_ready (b_rd_req_ready), .rd_req (b_rd_req),
        .rd_rsp_valid (b_rd_rsp_valid), .rd_rsp_data (b_rd_rsp_data), .rd_rsp_pop (b_rd_rsp_pop),
        .wb_wr_en (b_wb_wr_en), .wb_wr_addr (b_wb_wr_addr), .wb_wr_data (b_wb_wr_data),
        .blk_valid (b_blk_valid), .blk_ready (b_blk_ready), .blk (b_blk),
        .blk_done (b_blk_done), .blk_done_buffer (b_blk_done_buffer),
        .wbuf_over_quarter (wbuf_over_quarter), .ready (b_ready),
        .cal_index (5'd0), .cal_status (b_cal_status), .cal_bit ()
    );

    sdram_model #(.T_POWERUP_NS (2000.0), .NAME ("channel A")) device_a (
        .clk (a_clk), .cke (a_cke), .cs_n (a_cs_n), .ras_n (a_ras_n), .cas_n (a_cas_n),
        .we_n (a_we_n), .ba (a_ba), .a (a_a), .dqm (a_dqm), .dq (a_dq)
    );

    sdram_model #(.T_POWERUP_NS (2000.0), .NAME ("channel B")) device_b (
        .clk (b_clk), .cke (b_cke), .cs_n (b_cs_n), .ras_n (b_ras_n), .cas_n (b_cas_n),
        .we_n (b_we_n), .ba (b_ba), .a (b_a), .dqm (b_dqm), .dq (b_dq)
    );

    // ---------------------------------------------------------------
    // Reference picture shadow
    // ---------------------------------------------------------------
    // Index {slot, kind, row[5:0], beat[3:0]}, rows below 64 only.
    reg [63:0] shadow [0:8191];
    integer    failures = 0;
    integer    fills_before;
    real       rate_start;
    real       bus_use;
    integer    i;

    function [12:0] shadow_index;
        input [1:0] slot;
        input       kind;
        input [5:0] row;
        input [3:0] beat;
        shadow_index = {slot, kind, row, beat};
    endfunction

    function [63:0] beat_pattern;
        input integer seed;
        input integer beat;
        beat_pattern = {seed[15:0] ^ 16'h5a5a, beat[15:0], seed[15:0] * 16'd3 + beat[15:0], 16'hc0de ^ beat[15:0]};
    endfunction

    // ---------------------------------------------------------------
    // Host side: reference blocks within credits
    // ---------------------------------------------------------------
    integer blocks_started = 0;
    integer blocks_retired_expected = 0;
    integer head_stalls = 0;

    task send_block;
        input [1:0]   slot;
        input         kind;
        input [10:0]  row;
        input         first;
        input [15:0]  block_poc;
        input integer beats;
        input integer seed;
        integer beat;
        integer wait_clocks;
        begin
            wait_clocks = 0;
            while (((ref_grant - blocks_started) & 8'hff) == 0 ||
                   ((ref_grant - blocks_started) & 8'hff) > 8) begin
                @(posedge clk_core);
                wait_clocks = wait_clocks + 1;
                if (wait_clocks > 200000) begin
                    $display("FAIL no credit for block %0d (grant %0d)", blocks_started, ref_grant);
                    failures = failures + 1;
                    wait_clocks = 0;
                end
            end
            blocks_started = blocks_started + 1;
            rb_valid <= 1'b1;
            rb_first <= 1'b1;
            rb_last  <= (beats == 0);
            rb_drop  <= 1'b0;
            rb_data  <= {33'd0, block_poc, first, row, kind, slot};
            @(posedge clk_core);
            wait_clocks = 0;
            while (!rb_ready) begin
                @(posedge clk_core);
                wait_clocks = wait_clocks + 1;
            end
            if (wait_clocks > 4)
                head_stalls = head_stalls + 1;
            for (beat = 0; beat < beats; beat = beat + 1) begin
                rb_first <= 1'b0;
                rb_last  <= (beat == beats - 1);
                rb_data  <= beat_pattern(seed, beat);
                @(posedge clk_core);
                while (!rb_ready)
                    @(posedge clk_core);
            end
            rb_valid <= 1'b0;
            rb_first <= 1'b0;
            rb_last  <= 1'b0;
        end
    endtask

    // A block whose row is below 64 and whose width is right is copied
    // into the shadow, as the device will hold it.
    task store_block;
        input [1:0]   slot;
        input         kind;
        input [10:0]  row;
        input         first;
        input [15:0]  block_poc;
        input integer seed;
        integer beat;
        begin
            send_block(slot, kind, row, first, block_poc, BEATS, seed);
            for (beat = 0; beat < BEATS; beat = beat + 1)
                shadow[shadow_index(slot, kind, row[5:0], beat)] = beat_pattern(seed, beat);
        end
    endtask

    task drop_block;
        begin
            blocks_started = blocks_started + 1;
            rb_valid <= 1'b1;
            rb_drop  <= 1'b1;
            rb_first <= 1'b0;
            rb_last  <= 1'b0;
            @(posedge clk_core);
            while (!rb_ready)
                @(posedge clk_core);
            rb_valid <= 1'b0;
            rb_drop  <= 1'b0;
        end
    endtask

    // ---------------------------------------------------------------
    // Fill and collocated requests with expected responses
    // ---------------------------------------------------------------
    reg [47:0] fill_queue   [0:1023];
    reg [12:0] fill_expect  [0:1023];
    reg        fill_current [0:1023];
    reg        fill_check   [0:1023];
    reg        fill_any     [0:1023];
    integer    fill_head = 0, fill_tail = 0, fill_done = 0, fill_beat = 0;
    integer    fills_stale = 0;

    always @(posedge clk_core) begin
        if (fill_req_valid && fill_req_rdy && fill_head != fill_tail)
            fill_head = fill_head + 1;
        fill_req_valid <= (fill_head != fill_tail);
        fill_req       <= fill_queue[fill_head % 1024];
    end

    // row may be outside the picture; expected_row is the clamped one
    task queue_fill;
        input [1:0]  slot;
        input [7:0]  generation;
        input [10:0] x0;
        input integer row;
        input integer expected_row;
        input        list;
        input        current;
        input        check_data;
        begin
            fill_queue[fill_tail % 1024]   = {3'd0, fill_tail[7:0], row[11:0], x0, generation,
                                              slot, fill_tail[2:0], list};
            fill_expect[fill_tail % 1024]  = shadow_index(slot, 1'b0, expected_row[5:0], x0[6:3]);
            fill_current[fill_tail % 1024] = current;
            fill_check[fill_tail % 1024]   = check_data;
            fill_any[fill_tail % 1024]     = 1'b0;
            fill_tail = fill_tail + 1;
        end
    endtask

    reg [47:0]  request;
    reg [63:0]  expected_beat;
    reg [127:0] expected_pair;
    always @(posedge clk_core) begin
        if (fill_rsp_valid) begin
            if (fill_done == fill_tail) begin
                $display("FAIL fill response without a request");
                failures = failures + 1;
            end else begin
                request       = fill_queue[fill_done % 1024];
                expected_pair = {shadow[fill_expect[fill_done % 1024] + fill_beat + 4],
                                 shadow[fill_expect[fill_done % 1024] + fill_beat]};
                if (fill_rsp[129:128] != fill_beat[1:0] || fill_rsp[130] != request[0] ||
                    fill_rsp[133:131] != request[3:1] || fill_rsp[141:134] != request[44:37] ||
                    (fill_rsp[142] != fill_current[fill_done % 1024] && !fill_any[fill_done % 1024]) ||
                    (fill_check[fill_done % 1024] && fill_rsp[127:0] !== expected_pair)) begin
                    if (failures < 12)
                        $display("FAIL fill %0d beats %0d and %0d: rsp %h, expected data %h current %0d",
                                 fill_done, fill_beat, fill_beat + 4, fill_rsp, expected_pair,
                                 fill_current[fill_done % 1024]);
                    failures = failures + 1;
                end
                if (!fill_rsp[142])
                    fills_stale = fills_stale + (fill_beat == 3);
                if (fill_beat == 3) begin
                    fill_beat = 0;
                    fill_done = fill_done + 1;
                end else begin
                    fill_beat = fill_beat + 1;
                end
            end
        end
    end

    reg [31:0] col_queue  [0:255];
    reg        col_check  [0:255];
    integer    col_head = 0, col_tail = 0, col_done = 0, col_beats = 0;
    reg [31:0] col_current;
    reg [17:0] col_seen;

    always @(posedge clk_core) begin
        if (col_req_valid && col_req_rdy && col_head != col_tail)
            col_head = col_head + 1;
        col_req_valid <= (col_head != col_tail);
        col_req       <= col_queue[col_head % 256];
    end

    task queue_col;
        input [1:0] slot;
        input [6:0] grid_row;
        input [6:0] first_entry;
        input [3:0] count;
        begin
            col_queue[col_tail % 256] = {12'd0, count, first_entry, grid_row, slot};
            col_check[col_tail % 256] = 1'b1;
            col_tail = col_tail + 1;
        end
    endtask

    integer entry_abs;
    always @(posedge clk_core) begin
        if (col_rsp_valid) begin
            col_current = col_queue[col_done % 256];
            entry_abs   = col_current[15:9] + col_rsp[68:65];
            expected_beat = shadow[shadow_index(col_current[1:0], 1'b1, col_current[8:2],
                                                2 * entry_abs + col_rsp[64])];
            if (col_rsp[68:65] >= col_current[19:16] ||
                (col_check[col_done % 256] && col_rsp[63:0] !== expected_beat) ||
                col_seen[2 * col_rsp[68:65] + col_rsp[64]]) begin
                if (failures < 12)
                    $display("FAIL col run %0d entry %0d second %0d: %h, expected %h",
                             col_done, col_rsp[68:65], col_rsp[64], col_rsp[63:0], expected_beat);
                failures = failures + 1;
            end
            col_seen[2 * col_rsp[68:65] + col_rsp[64]] = 1'b1;
            col_beats = col_beats + 1;
            if (col_beats == 2 * col_current[19:16]) begin
                col_beats = 0;
                col_seen  = 18'd0;
                col_done  = col_done + 1;
            end
        end
    end

    task wait_requests;
        integer clocks;
        begin
            clocks = 0;
            while ((fill_done != fill_tail || col_done != col_tail) && clocks < 100000) begin
                @(posedge clk_core);
                clocks = clocks + 1;
            end
            if (clocks >= 100000) begin
                $display("FAIL requests outstanding: fills %0d of %0d, runs %0d of %0d",
                         fill_done, fill_tail, col_done, col_tail);
                failures = failures + 1;
            end
        end
    endtask

    // A request or block record may meet a low port ready only in the
    // clocks before the store manager sees ready fall (interface section
    // 13.4); it is lost with the channel. Any later one is a transfer the
    // store manager counts but the port never took.
    integer port_misses = 0;
    integer late_misses = 0;
    integer a_low_age = 0;
    integer b_low_age = 0;
    always @(posedge clk_core) begin
        a_low_age = a_rd_req_ready ? 0 : a_low_age + 1;
        b_low_age = b_rd_req_ready ? 0 : b_low_age + 1;
        if ((a_rd_req_valid && !a_rd_req_ready) || (a_blk_valid && !a_blk_ready)) begin
            port_misses = port_misses + 1;
            if (a_low_age > 3) late_misses = late_misses + 1;
        end
        if ((b_rd_req_valid && !b_rd_req_ready) || (b_blk_valid && !b_blk_ready)) begin
            port_misses = port_misses + 1;
            if (b_low_age > 3) late_misses = late_misses + 1;
        end
    end

    task wait_committed;
        begin
            repeat (20) @(posedge clk_core);
            while (dut.buf_busy != 8'd0)
                @(posedge clk_core);
            repeat (3) @(posedge clk_core);
        end
    endtask

    // ---------------------------------------------------------------
    // Slot state probes
    // ---------------------------------------------------------------
    integer rewrites [0:3];
    initial for (i = 0; i < 4; i = i + 1) rewrites[i] = 0;
    always @(posedge clk_core)
        for (i = 0; i < 4; i = i + 1)
            if (slot_rewrite[i])
                rewrites[i] = rewrites[i] + 1;

    function [11:0] wm_luma;
        input integer slot;
        wm_luma = slot_wm_luma[12 * slot +: 12];
    endfunction

    function [7:0] wm_motion;
        input integer slot;
        wm_motion = slot_wm_motion[8 * slot +: 8];
    endfunction

    function [7:0] gen_of;
        input integer slot;
        gen_of = slot_gen[8 * slot +: 8];
    endfunction

    task expect_value;
        input [8*40-1:0] what;
        input integer    got;
        input integer    want;
        begin
            if (got != want) begin
                $display("FAIL %0s: %0d, expected %0d", what, got, want);
                failures = failures + 1;
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------
    integer row, slot, beat, x, count, first_entry, grant_before, gen_before;

    integer taken_at_flush = 0;
    integer runs_cut = 0;

    always @(posedge clk_core)
        if (dut.col_busy && dut.sdram_up_q && !dut.sdram_up)
            runs_cut = runs_cut + 1;

    task restart_credits;
        begin
            @(posedge clk_core);
            count_restart <= 1'b1;
            @(posedge clk_core);
            count_restart <= 1'b0;
            repeat (2) @(posedge clk_core);
            blocks_started = 0;
        end
    endtask
    always @(posedge clk_core)
        if (dut.take_head && dut.flush_q)
            taken_at_flush = taken_at_flush + 1;

    // bursts that either channel port takes while the store has failed
    integer failed_bursts = 0;
    always @(posedge clk_core)
        if (cal_failed && ((a_rd_req_valid && a_rd_req_ready) || (b_rd_req_valid && b_rd_req_ready)))
            failed_bursts = failed_bursts + 1;

    task reset_sdram;
        begin
            @(posedge clk_sdram);
            rst_sdram <= 1'b1;
            repeat (6) @(posedge clk_sdram);
            rst_sdram <= 1'b0;
        end
    endtask
    integer rewrites_before;

    initial begin
        for (i = 0; i < 8192; i = i + 1)
            shadow[i] = 64'd0;
        pp_bank0[87:76] = HEIGHT;
        pp_bank0[75:64] = WIDTH;

        repeat (5) @(posedge clk_core);
        rst_core = 1'b0;
        repeat (3) @(posedge clk_sdram);
        rst_sdram = 1'b0;

        // ---- collocated run before the channels are ready ---------
        // The run must wait for the channels and be answered from them.
        // Its rows were never written, so its data is not checked.
        queue_col(1, 0, 0, 8);
        col_check[0] = 1'b0;
        while (!(a_ready && b_ready))
            @(posedge clk_core);
        expect_value("run answered before the channels", col_done, 0);
        wait_requests;
        expect_value("grant after reset", ref_grant, 8);

        // ---- picture into slot 1, luma and motion ----------------
        store_block(1, 1'b0, 0, 1'b1, 16'd40, 100);
        expect_value("rewrite pulses slot 1", rewrites[1], 1);
        for (row = 1; row < HEIGHT; row = row + 1)
            store_block(1, 1'b0, row, 1'b0, 16'd40, 100 + row);
        for (row = 0; row < 3; row = row + 1)
            store_block(1, 1'b1, row, 1'b0, 16'd40, 500 + row);
        repeat (4) @(posedge clk_core);
        expect_value("luma watermark slot 1", wm_luma(1), HEIGHT);
        expect_value("motion watermark slot 1", wm_motion(1), 3);
        expect_value("POC slot 1", slot_poc[31:16], 40);
        expect_value("generation slot 1", gen_of(1), 1);
        wait_committed;
        expect_value("grant after 43 blocks", ref_grant, (8 + 43) & 255);
        expect_value("committed luma slot 1", dut.commit_luma[1], HEIGHT);

        // ---- fills over every row and strip, with clamping -------
        for (row = -32; row < HEIGHT + 40; row = row + 1)
            for (x = 0; x < WIDTH; x = x + 64)
                queue_fill(1, 8'd1, x, row, (row < 0) ? 0 : (row >= HEIGHT) ? HEIGHT - 1 : row,
                           row & 1, 1'b1, 1'b1);
        wait_requests;
        $display("fills checked %0d", fill_done);

        // ---- fill rate --------------------------------------------
        // Fills of both lists back to back must keep the buses at least
        // 95 % busy, at 8 clocks a burst.
        fills_before = fill_done;
        rate_start   = $realtime;
        for (row = 0; row < 6 * HEIGHT; row = row + 1)
            queue_fill(1, 8'd1, 64 * (row % 2), row % HEIGHT, row % HEIGHT, (row / 2) & 1, 1'b1, 1'b1);
        wait_requests;
        bus_use = 8.0 * SDRAM_PERIOD * (fill_done - fills_before) / ($realtime - rate_start);
        $display("fill rate: %0d fills at %0.1f %% of the bus", fill_done - fills_before, 100.0 * bus_use);
        if (bus_use < 0.95) begin
            $display("FAIL fill rate below 95 %% of the bus");
            failures = failures + 1;
        end

        // ---- collocated runs --------------------------------------
        for (row = 0; row < 3; row = row + 1)
            for (first_entry = 0; first_entry < 8; first_entry = first_entry + 1)
                for (count = 1; count <= 8 - first_entry; count = count + 1)
                    queue_col(1, row, first_entry, count);
        wait_requests;
        $display("collocated runs checked %0d", col_done);

        // ---- fill waits for commit (cx_fill_before_commit) -------
        // Rows of slot 2 are sent and fills for them are queued before
        // the blocks reach the device, so the fills must wait.
        store_block(2, 1'b0, 0, 1'b1, 16'd41, 900);
        for (row = 1; row < 8; row = row + 1) begin
            store_block(2, 1'b0, row, 1'b0, 16'd41, 900 + row);
            queue_fill(2, 8'd1, 64, row, row, 1'b0, 1'b1, 1'b1);
        end
        wait_requests;
        wait_committed;

        // ---- watermark rules --------------------------------------
        // out of order: row 9 before row 8 stops the luma watermark
        store_block(2, 1'b0, 9, 1'b0, 16'd41, 909);
        store_block(2, 1'b0, 8, 1'b0, 16'd41, 908);
        expect_value("watermark stops at a gap", wm_luma(2), 8);
        // a block that never arrived, then the next rows
        store_block(3, 1'b0, 0, 1'b1, 16'd42, 1000);
        store_block(3, 1'b0, 1, 1'b0, 16'd42, 1001);
        drop_block;
        store_block(3, 1'b0, 3, 1'b0, 16'd42, 1003);
        store_block(3, 1'b1, 0, 1'b0, 16'd42, 1100);
        repeat (4) @(posedge clk_core);
        expect_value("watermark stops at a lost block", wm_luma(3), 2);
        expect_value("motion watermark apart from luma", wm_motion(3), 1);
        // a row below the watermark lowers it and counts as a rewrite
        rewrites_before = rewrites[1];
        gen_before = gen_of(1);
        store_block(1, 1'b0, 0, 1'b1, 16'd48, 1050);
        for (row = 1; row < 6; row = row + 1)
            store_block(1, 1'b0, row, 1'b0, 16'd48, 1050 + row);
        store_block(1, 1'b0, 3, 1'b0, 16'd48, 1060);
        store_block(1, 1'b0, 4, 1'b0, 16'd48, 1061);
        repeat (4) @(posedge clk_core);
        expect_value("watermark falls to a row below it", wm_luma(1), 3);
        expect_value("rewrite pulses for a row below", rewrites[1] - rewrites_before, 2);
        wait_committed;
        expect_value("commit mark after the fall", dut.commit_luma[1], 3);
        for (row = 0; row < 3; row = row + 1)
            queue_fill(1, gen_of(1), 0, row, row, 1'b0, 1'b1, 1'b1);
        wait_requests;
        // a block of another picture after a lost first block rewrites
        // the slot and stops it until the next first block
        // (cx_lost_first_block, cx_stale_fill_waits)
        gen_before = gen_of(2);
        rewrites_before = rewrites[2];
        store_block(2, 1'b0, 10, 1'b0, 16'd99, 1010);
        store_block(2, 1'b0, 0, 1'b0, 16'd99, 1011);
        repeat (4) @(posedge clk_core);
        expect_value("generation after a lost first block", gen_of(2), (gen_before + 1) & 255);
        expect_value("watermark after a lost first block", wm_luma(2), 0);
        expect_value("rewrite pulse after a lost first block", rewrites[2] - rewrites_before, 1);
        // wrong width and a row outside the picture store both stop
        store_block(0, 1'b0, 0, 1'b1, 16'd43, 1200);
        send_block(0, 1'b0, 1, 1'b0, 16'd43, BEATS - 8, 1201);
        store_block(0, 1'b0, 2, 1'b0, 16'd43, 1202);
        repeat (4) @(posedge clk_core);
        expect_value("watermark stops at a wrong width", wm_luma(0), 1);
        send_block(0, 1'b1, 68, 1'b1, 16'd44, BEATS, 1300);
        repeat (4) @(posedge clk_core);
        expect_value("grid row 68 is refused", wm_motion(0), 0);
        // a rewrite restarts both watermarks and advances the generation
        gen_before = gen_of(3);
        store_block(3, 1'b1, 0, 1'b1, 16'd45, 1400);
        repeat (4) @(posedge clk_core);
        expect_value("generation after a rewrite", gen_of(3), (gen_before + 1) & 255);
        expect_value("luma watermark after a rewrite", wm_luma(3), 0);
        expect_value("motion watermark after a rewrite", wm_motion(3), 1);
        expect_value("POC after a rewrite", slot_poc[63:48], 45);
        wait_committed;
        expect_value("grant after refused and lost blocks",
                     ref_grant, (8 + blocks_started) & 255);

        // ---- fill racing a rewrite (cx_rewrite_during_fill) -------
        // A fill for a row of the old picture waits for its commit. The
        // rewrite advances the generation, so it is answered stale.
        store_block(2, 1'b0, 0, 1'b1, 16'd46, 1500);
        wait_committed;
        gen_before = gen_of(2);
        queue_fill(2, gen_before[7:0], 0, 5, 5, 1'b1, 1'b0, 1'b0);
        repeat (400) @(posedge clk_core);
        expect_value("fill waiting for an uncommitted row", fill_done, fill_tail - 1);
        store_block(2, 1'b0, 0, 1'b1, 16'd47, 1600);
        wait_requests;
        // a fill queued with the old generation after the rewrite
        queue_fill(2, gen_before[7:0], 0, 0, 0, 1'b0, 1'b0, 1'b0);
        wait_requests;
        expect_value("stale fills", fills_stale, 2);

        // ---- flush ------------------------------------------------
        rewrites_before = rewrites[0] + rewrites[1] + rewrites[2] + rewrites[3];
        gen_before = gen_of(1);
        @(posedge clk_core);
        flush <= 1'b1;
        @(posedge clk_core);
        flush <= 1'b0;
        repeat (3) @(posedge clk_core);
        expect_value("generation after a flush", gen_of(1), (gen_before + 1) & 255);
        expect_value("watermark after a flush", wm_luma(1), 0);
        expect_value("rewrite pulses at a flush",
                     rewrites[0] + rewrites[1] + rewrites[2] + rewrites[3] - rewrites_before, 4);
        queue_fill(1, gen_before[7:0], 0, 3, 3, 1'b0, 1'b0, 1'b0);
        wait_requests;

        // ---- flush behind a waiting sub-header -------------------
        // A block without data is followed at once by the sub-header of
        // a first block, which therefore waits in the input slice. The
        // flush comes a clock later, while it still waits. The block was
        // sent first, so the flush cuts it, its beats are dropped, its
        // credit comes back and the slot stays stopped.
        wait_committed;
        blocks_started = blocks_started + 2;
        rb_valid <= 1'b1;
        rb_first <= 1'b1;
        rb_last  <= 1'b1;
        rb_data  <= {33'd0, 16'd70, 1'b0, 11'd5, 1'b0, 2'd0};
        @(posedge clk_core);
        while (!rb_ready)
            @(posedge clk_core);
        rb_last  <= 1'b0;
        rb_data  <= {33'd0, 16'd70, 1'b1, 11'd0, 1'b0, 2'd2};
        @(posedge clk_core);
        while (!rb_ready)
            @(posedge clk_core);
        flush <= 1'b1;
        for (beat = 0; beat < BEATS; beat = beat + 1) begin
            rb_first <= 1'b0;
            rb_last  <= (beat == BEATS - 1);
            rb_data  <= beat_pattern(7000, beat);
            @(posedge clk_core);
            flush <= 1'b0;
            while (!rb_ready)
                @(posedge clk_core);
        end
        rb_valid <= 1'b0;
        rb_last  <= 1'b0;
        store_block(2, 1'b0, 1, 1'b0, 16'd70, 7001);
        repeat (4) @(posedge clk_core);
        expect_value("watermark, flush behind a sub-header", wm_luma(2), 0);
        wait_committed;
        expect_value("grant, flush behind a sub-header", ref_grant, (8 + blocks_started) & 255);

        // ---- credit restart ---------------------------------------
        @(posedge clk_core);
        count_restart <= 1'b1;
        @(posedge clk_core);
        count_restart <= 1'b0;
        repeat (2) @(posedge clk_core);
        expect_value("grant after a restart", ref_grant, 8);
        blocks_started = 0;

        // ---- back-to-back blocks at the credit limit -------------
        store_block(0, 1'b0, 0, 1'b1, 16'd50, 2000);
        for (row = 1; row < 32; row = row + 1)
            store_block(0, 1'b0, row, 1'b0, 16'd50, 2000 + row);
        wait_committed;
        expect_value("watermark after streaming", wm_luma(0), 32);
        expect_value("grant after streaming", ref_grant, (8 + 32) & 255);
        for (row = 0; row < 32; row = row + 1)
            queue_fill(0, gen_of(0), 64, row, row, 1'b1, 1'b1, 1'b1);
        wait_requests;

        // ---- SDRAM reset in mid-traffic --------------------------
        // Blocks and fills are in flight when the sdram domain resets.
        // Every slot is lost, every fill is answered, and every buffer
        // and its credit come back.
        blocks_started = 0;
        @(posedge clk_core);
        count_restart <= 1'b1;
        @(posedge clk_core);
        count_restart <= 1'b0;
        gen_before = gen_of(0);
        fork
            begin
                for (row = 0; row < 8; row = row + 1)
                    send_block(1, 1'b0, row, row == 0, 16'd60, BEATS, 3000 + row);
            end
            begin
                for (row = 0; row < 24; row = row + 1) begin
                    queue_fill(0, gen_before[7:0], 0, row, row, 1'b0, 1'b1, 1'b0);
                    fill_any[(fill_tail - 1) % 1024] = 1'b1;
                end
                repeat (150) @(posedge clk_core);
                @(posedge clk_sdram);
                rst_sdram <= 1'b1;
                repeat (6) @(posedge clk_sdram);
                rst_sdram <= 1'b0;
            end
        join
        wait_requests;
        // blocks that arrive while the channels initialise wait for them
        expect_value("channels ready during the wait", a_ready || b_ready, 0);
        store_block(2, 1'b0, 0, 1'b1, 16'd63, 3300);
        for (row = 1; row < 4; row = row + 1)
            store_block(2, 1'b0, row, 1'b0, 16'd63, 3300 + row);
        expect_value("channels ready after the blocks", a_ready || b_ready, 0);
        while (!(a_ready && b_ready))
            @(posedge clk_core);
        wait_committed;
        for (row = 0; row < 4; row = row + 1)
            queue_fill(2, gen_of(2), 0, row, row, 1'b0, 1'b1, 1'b1);
        wait_requests;
        expect_value("generation after an sdram reset", gen_of(0), (gen_before + 1) & 255);
        expect_value("watermark after an sdram reset", wm_luma(0), 0);
        expect_value("grant after an sdram reset", ref_grant, (8 + blocks_started) & 255);
        // first cycle after the reset: a new picture goes in and back out
        store_block(0, 1'b0, 0, 1'b1, 16'd61, 3100);
        store_block(0, 1'b0, 1, 1'b0, 16'd61, 3101);
        queue_fill(0, gen_of(0), 64, 1, 1, 1'b1, 1'b1, 1'b1);
        wait_requests;

        // ---- SDRAM reset as requests are sent --------------------
        // Fills of a lost generation are issued at once, one every few
        // clocks. The sdram domain is reset at six phases of that
        // stream, so reads are sent in each of the clocks around the fall
        // of ready. None may meet a port whose ready has been low for
        // longer than the store manager takes to see it.
        for (count = 0; count < 6; count = count + 1) begin
            for (row = 0; row < 40; row = row + 1) begin
                queue_fill(1, 8'd200, 0, row, row, 1'b0, 1'b0, 1'b0);
                fill_any[(fill_tail - 1) % 1024] = 1'b1;
            end
            @(posedge clk_core);
            while (!a_rd_req_valid)
                @(posedge clk_core);
            repeat (10 + count) @(posedge clk_core);
            rst_sdram <= 1'b1;
            repeat (6) @(posedge clk_sdram);
            rst_sdram <= 1'b0;
            wait_requests;
            while (!(a_ready && b_ready))
                @(posedge clk_core);
        end
        $display("requests sent as ready fell: %0d", port_misses);
        expect_value("requests sent to a port long not ready", late_misses, 0);
        store_block(0, 1'b0, 0, 1'b1, 16'd61, 3100);
        store_block(0, 1'b0, 1, 1'b0, 16'd61, 3101);
        wait_committed;

        // ---- core reset in mid-traffic ----------------------------
        // The sdram side keeps running and refreshing. The core side
        // restarts with empty slots and a full grant.
        // Fills are queued just before, so reads are in flight in the
        // channels when the reset hits and must never come back.
        for (row = 0; row < 12; row = row + 1)
            queue_fill(0, gen_of(0), 64, row & 1, row & 1, 1'b1, 1'b1, 1'b1);
        fork
            begin : sender
                for (row = 2; row < 6; row = row + 1)
                    send_block(0, 1'b0, row, 1'b0, 16'd61, BEATS, 3100 + row);
            end
            begin
                // The reset lands while a read is pending in channel A,
                // so its READ goes out as the reset reaches the sdram
                // side and its data returns after the core side is
                // running again.
                repeat (8) @(posedge clk_core);
                @(posedge clk_sdram);
                while (!(channel_a.pend_valid && !channel_a.pend_write && !channel_a.pend_fresh))
                    @(posedge clk_sdram);
                rst_core = 1'b1;
                @(posedge clk_core);
                disable sender;
            end
        join
        rb_valid <= 1'b0;
        rb_first <= 1'b0;
        rb_last  <= 1'b0;
        fill_head = 0; fill_tail = 0; fill_done = 0; fill_beat = 0;
        col_head = 0; col_tail = 0; col_done = 0; col_beats = 0;
        repeat (2) @(posedge clk_core);
        if (fill_req_rdy || col_req_rdy || rb_ready) begin
            $display("FAIL a store manager port is ready in reset");
            failures = failures + 1;
        end
        repeat (2) @(posedge clk_core);
        rst_core <= 1'b0;
        blocks_started = 0;
        // an access in the first cycle after the release, under a
        // generation that is not current, so it is answered stale
        queue_fill(0, 8'd5, 0, 0, 0, 1'b0, 1'b0, 1'b0);
        @(posedge clk_core);
        expect_value("grant after a core reset", ref_grant, 8);
        expect_value("watermark after a core reset", wm_luma(0), 0);
        wait_requests;
        store_block(3, 1'b0, 0, 1'b1, 16'd62, 3200);
        store_block(3, 1'b0, 1, 1'b0, 16'd62, 3201);
        queue_fill(3, gen_of(3), 0, 1, 1, 1'b0, 1'b1, 1'b1);
        wait_requests;

        // ---- a waiting fill lets the writes through ---------------
        // The fill for row 6 of slot 3 is queued before rows 2 to 6 are
        // sent, while collocated runs keep reads entering both channels.
        // The fill waits outside the channels, so the blocks that commit
        // its row are written and the fill returns their data.
        // The runs read grid rows written since the sdram reset, which
        // may have lost every older row.
        for (row = 0; row < 3; row = row + 1)
            store_block(3, 1'b1, row, 1'b0, 16'd62, 3400 + row);
        wait_committed;
        queue_fill(3, gen_of(3), 64, 6, 6, 1'b1, 1'b1, 1'b1);
        for (count = 0; count < 40; count = count + 1)
            queue_col(3, count % 3, 0, 8);
        repeat (100) @(posedge clk_core);
        expect_value("fill answered before its row was sent", fill_done, fill_tail - 1);
        for (row = 2; row < 7; row = row + 1)
            store_block(3, 1'b0, row, 1'b0, 16'd62, 3200 + row);
        wait_requests;
        expect_value("runs answered around the waiting fill", col_done, col_tail);

        // ---- SDRAM reset while runs are issued --------------------
        // A run that the reset cuts is answered with zeros and sends no
        // further burst, so the runs after the channels return stay in
        // step with their answers.
        runs_cut = 0;
        for (count = 0; count < 4; count = count + 1) begin
            for (row = 0; row < 20; row = row + 1) begin
                queue_col(3, row % 3, 0, 8);
                col_check[(col_tail - 1) % 256] = 1'b0;
            end
            @(posedge clk_core);
            while (!dut.col_busy)
                @(posedge clk_core);
            repeat (2 * count) @(posedge clk_core);
            rst_sdram <= 1'b1;
            repeat (6) @(posedge clk_sdram);
            rst_sdram <= 1'b0;
            wait_requests;
            while (!(a_ready && b_ready))
                @(posedge clk_core);
        end
        $display("runs cut by an sdram reset: %0d", runs_cut);
        if (runs_cut == 0) begin
            $display("FAIL no run was being issued as the channels fell");
            failures = failures + 1;
        end
        store_block(3, 1'b0, 0, 1'b1, 16'd63, 3500);
        for (row = 0; row < 3; row = row + 1)
            store_block(3, 1'b1, row, 1'b0, 16'd63, 3600 + row);
        wait_committed;
        for (count = 0; count < 6; count = count + 1)
            queue_col(3, count % 3, 0, 8);
        wait_requests;

        // ---- flush of a sub-header held for a buffer --------------
        // Eight blocks wait in the buffers while the sdram side is held
        // in reset, and a restart grants eight more. The first of those
        // waits in the slice for a buffer. The flush acts while it waits
        // in the first pass, and in the clock a commit lets it be taken
        // in the second. The parser sends no beat of the block after
        // the flush, so the store manager must drop the block, free its
        // buffer and keep the slot stopped.
        for (count = 0; count < 2; count = count + 1) begin
            wait_committed;
            @(posedge clk_sdram);
            rst_sdram <= 1'b1;
            while (a_ready || b_ready)
                @(posedge clk_core);
            repeat (8) @(posedge clk_core);
            restart_credits;
            for (row = 0; row < 8; row = row + 1)
                send_block(1, 1'b0, row, row == 0, 16'd80, BEATS, 4000 + row);
            restart_credits;
            taken_at_flush = 0;
            fork
                begin : held_sender
                    send_block(2, 1'b0, 0, 1'b1, 16'd81, BEATS, 4100);
                end
                begin
                    repeat (50) @(posedge clk_sdram);
                    if (count == 1) begin
                        rst_sdram <= 1'b0;
                        @(negedge clk_core);
                        while (!dut.commit_found)
                            @(negedge clk_core);
                    end
                    @(posedge clk_core);
                    disable held_sender;
                    flush    <= 1'b1;
                    rb_valid <= 1'b0;
                    rb_first <= 1'b0;
                    rb_last  <= 1'b0;
                    @(posedge clk_core);
                    flush     <= 1'b0;
                    rst_sdram <= 1'b0;
                end
            join
            repeat (4) @(posedge clk_core);
            expect_value("sub-header taken as the flush acts", taken_at_flush, count);
            expect_value("block open after the flush", dut.open_valid, 0);
            wait_committed;
            restart_credits;
            for (row = 0; row < 10; row = row + 1)
                store_block(2, 1'b0, row, row == 0, 16'd82, 4200 + row);
            wait_committed;
            expect_value("watermark after a flush of a held block", wm_luma(2), 10);
            expect_value("grant after a flush of a held block", ref_grant, (8 + blocks_started) & 255);
            for (row = 0; row < 10; row = row + 1)
                queue_fill(2, gen_of(2), 0, row, row, 1'b0, 1'b1, 1'b1);
            wait_requests;
        end

        // ---- channel A fails its calibration ----------------------
        // Every DQ bit of device A is blurred to an eye under the
        // minimum window, so after an sdram reset channel A fails and
        // channel B passes and turns ready. Fills of a lost generation
        // and runs over both channels' chunks must be answered at once
        // and in order with no burst taken by either port, and blocks
        // are dropped with their credits returned.
        wait_committed;
        for (i = 0; i < 32; i = i + 1)
            device_a.set_bit_timing(i, 0.0, 2.6);
        reset_sdram;
        count = 0;
        while (!(b_ready && cal_failed) && count < 100000) begin
            @(posedge clk_core);
            count = count + 1;
        end
        expect_value("channel B ready and the store failed", b_ready && cal_failed, 1);
        expect_value("channel A ready after a failed calibration", a_ready, 0);
        repeat (4) @(posedge clk_core);
        restart_credits;
        for (row = 0; row < 24; row = row + 1)
            queue_fill(2, 8'd201, 0, row, row, 1'b0, 1'b0, 1'b0);
        for (count = 0; count < 12; count = count + 1) begin
            queue_col(3, count % 3, count % 5, 8 - count % 4);
            col_check[(col_tail - 1) % 256] = 1'b0;
        end
        wait_requests;
        for (row = 0; row < 12; row = row + 1)
            send_block(2, 1'b0, row, row == 0, 16'd90, BEATS, 5000 + row);
        repeat (10) @(posedge clk_core);
        expect_value("grant with the store failed", ref_grant, (8 + blocks_started) & 255);
        expect_value("watermark with the store failed", wm_luma(2), 0);
        expect_value("bursts taken with the store failed", failed_bursts, 0);

        // calibration passes again, first access after it
        for (i = 0; i < 32; i = i + 1)
            device_a.set_bit_timing(i, 0.0, 0.0);
        reset_sdram;
        while (!(a_ready && b_ready))
            @(posedge clk_core);
        expect_value("store failed after a passing calibration", cal_failed, 0);
        restart_credits;
        store_block(2, 1'b0, 0, 1'b1, 16'd91, 5100);
        store_block(2, 1'b0, 1, 1'b0, 16'd91, 5101);
        wait_committed;
        queue_fill(2, gen_of(2), 0, 1, 1, 1'b0, 1'b1, 1'b1);
        wait_requests;

        // ---- verdict ----------------------------------------------
        $display("device errors %0d %0d, sub-header stalls %0d",
                 device_a.error_count, device_b.error_count, head_stalls);
        if (device_a.error_count != 0 || device_b.error_count != 0)
            failures = failures + 1;
        if (failures == 0)
            $display("PASS tb_store_manager");
        else
            $display("FAIL tb_store_manager: %0d failures", failures);
        $finish;
    end

    initial begin
        #(3000000.0);
        $display("FAIL tb_store_manager: time-out");
        $finish;
    end

endmodule
