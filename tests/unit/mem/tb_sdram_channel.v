// ===================================================================
// tb_sdram_channel.v : channel against the SDRAM device model
// ===================================================================
`timescale 1ns / 1ps

`ifndef BOARD_OUT_NS
`define BOARD_OUT_NS 0.0
`endif
`ifndef BOARD_IN_NS
`define BOARD_IN_NS 0.0
`endif

module tb_sdram_channel;

    parameter integer CAPTURE_PHASE   = 135;
    parameter integer LOAD_US         = 40;

    localparam real SDRAM_PERIOD = 8.0;
    localparam real CORE_PERIOD  = 9.524;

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
    // Channel and device
    // ---------------------------------------------------------------
    wire        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
    wire [1:0]  sd_ba;
    wire [12:0] sd_a;
    wire [3:0]  sd_dqm;
    wire [31:0] sd_dq;
    wire        device_clk = sd_clk;
    wire        dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n;
    wire [1:0]  dev_ba;
    wire [12:0] dev_a;
    wire [3:0]  dev_dqm;

    // command pins see the same board delay as the forwarded clock
    assign #(`BOARD_OUT_NS) {dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n, dev_ba, dev_a, dev_dqm} =
                            {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm};

    reg         rd_req_valid = 1'b0;
    wire        rd_req_ready;
    reg  [22:0] rd_req = 23'd0;
    wire        rd_rsp_valid;
    wire [63:0] rd_rsp_data;
    reg         wb_wr_en = 1'b0;
    reg  [9:0]  wb_wr_addr = 10'd0;
    reg  [63:0] wb_wr_data = 64'd0;
    reg         blk_valid = 1'b0;
    wire        blk_ready;
    reg  [23:0] blk = 24'd0;
    wire        blk_done;
    wire [2:0]  blk_done_buffer;
    wire        ready;

    sdram_channel #(
        .INIT_WAIT     (260),
        .CAPTURE_PHASE (CAPTURE_PHASE)
    ) dut (
        .clk_sdram (clk_sdram), .rst_sdram (rst_sdram), .clk_capture (clk_capture),
        .clk_core (clk_core), .rst_core (rst_core),
        .sd_clk (sd_clk), .sd_cke (sd_cke), .sd_cs_n (sd_cs_n), .sd_ras_n (sd_ras_n),
        .sd_cas_n (sd_cas_n), .sd_we_n (sd_we_n), .sd_ba (sd_ba), .sd_a (sd_a),
        .sd_dqm (sd_dqm), .sd_dq (sd_dq),
        .rd_req_valid (rd_req_valid), .rd_req_ready (rd_req_ready), .rd_req (rd_req),
        .rd_rsp_valid (rd_rsp_valid), .rd_rsp_data (rd_rsp_data), .rd_rsp_pop (rd_rsp_valid),
        .wb_wr_en (wb_wr_en), .wb_wr_addr (wb_wr_addr), .wb_wr_data (wb_wr_data),
        .blk_valid (blk_valid), .blk_ready (blk_ready), .blk (blk),
        .blk_done (blk_done), .blk_done_buffer (blk_done_buffer),
        .wbuf_over_quarter (1'b0), .ready (ready),
        .cal_index (5'd0), .cal_status (), .cal_bit ()
    );

    sdram_model #(
        .T_POWERUP_NS (2000.0),
        .NAME         ("channel")
    ) device (
        .clk (device_clk), .cke (dev_cke), .cs_n (dev_cs_n), .ras_n (dev_ras_n),
        .cas_n (dev_cas_n), .we_n (dev_we_n), .ba (dev_ba), .a (dev_a),
        .dqm (dev_dqm), .dq (sd_dq)
    );

    // The FPGA's DQ enable and the device's output enable must never
    // be on together, sampled on both edges of both clocks.
    integer contention = 0;
    always @(clk_sdram or clk_capture)
        if (!rst_sdram && device.dq_enable != 4'd0 && dut.dq_hiz_q != 32'hffffffff) begin
            if (contention < 5)
                $display("FAIL DQ driven by both sides at %0t", $realtime);
            contention = contention + 1;
        end

    // ---------------------------------------------------------------
    // Shadow store
    // ---------------------------------------------------------------
    // Test rows are picked from a table of 16, so the shadow is indexed
    // by {bank, row index, column}.
    reg [12:0] row_table [0:15];
    reg [31:0] shadow    [0:16383];
    reg        written   [0:16383];
    integer    failures = 0;
    integer    i;

    initial begin
        row_table[0]  = 13'd0;     row_table[1]  = 13'd1;
        row_table[2]  = 13'd2;     row_table[3]  = 13'd511;
        row_table[4]  = 13'd512;   row_table[5]  = 13'd1023;
        row_table[6]  = 13'd2047;  row_table[7]  = 13'd2048;
        row_table[8]  = 13'd2079;  row_table[9]  = 13'd4095;
        row_table[10] = 13'd4096;  row_table[11] = 13'd5461;
        row_table[12] = 13'd6826;  row_table[13] = 13'd8000;
        row_table[14] = 13'd8190;  row_table[15] = 13'd8191;
        for (i = 0; i < 16384; i = i + 1) begin
            shadow[i]  = 32'd0;
            written[i] = 1'b0;
        end
    end

    function [13:0] shadow_index;
        input [1:0] bank;
        input [3:0] row_index;
        input [7:0] column;
        shadow_index = {bank, row_index, column};
    endfunction

    function [31:0] pattern;
        input integer seed;
        input integer word;
        pattern = (seed * 32'h9E3779B1) ^ (word * 32'h85EBCA6B) ^ {word[7:0], seed[23:0]};
    endfunction

    // ---------------------------------------------------------------
    // Read requests and expected responses
    // ---------------------------------------------------------------
    reg [22:0] req_queue    [0:4095];
    reg [13:0] req_index    [0:4095];
    integer    req_head = 0, req_tail = 0;
    reg [13:0] expect_index [0:4095];
    integer    expect_head = 0, expect_tail = 0;
    integer    beat_in_burst = 0;
    integer    bursts_checked = 0;

    // The requester keeps at most 16 bursts outstanding, as the store
    // manager does, because the channel's read port has no credit count.
    always @(posedge clk_core) begin
        if (rd_req_valid && rd_req_ready) begin
            expect_index[expect_tail % 4096] = req_index[req_head % 4096];
            expect_tail = expect_tail + 1;
            req_head    = req_head + 1;
        end
        rd_req_valid <= (req_head != req_tail) && (expect_tail - expect_head < 16);
        rd_req       <= req_queue[req_head % 4096];
    end

    // Reads and writes of one location are never in flight together,
    // because the channel may reorder them.
    integer reads_pending [0:63];
    reg     write_pending [0:63];
    initial
        for (i = 0; i < 64; i = i + 1) begin
            reads_pending[i] = 0;
            write_pending[i] = 1'b0;
        end

    task queue_read;
        input [1:0] bank;
        input [3:0] row_index;
        input [4:0] chunk;
        begin
            if (write_pending[{bank, row_index}]) begin
                $display("FAIL testbench read queued over a pending write");
                failures = failures + 1;
            end
            reads_pending[{bank, row_index}] = reads_pending[{bank, row_index}] + 1;
            req_queue[req_tail % 4096] = {bank, row_table[row_index], chunk, 3'd0};
            req_index[req_tail % 4096] = shadow_index(bank, row_index, {chunk, 3'd0});
            req_tail = req_tail + 1;
        end
    endtask

    reg [13:0] base;
    reg [63:0] expected;
    always @(posedge clk_core) begin
        if (rd_rsp_valid) begin
            if (expect_head == expect_tail) begin
                $display("FAIL response without a request at %0t", $realtime);
                failures = failures + 1;
            end else begin
                base     = expect_index[expect_head % 4096];
                expected = {shadow[base + 2 * beat_in_burst + 1], shadow[base + 2 * beat_in_burst]};
                if (rd_rsp_data !== expected) begin
                    if (failures < 10)
                        $display("FAIL read bank %0d row %0d column %0d beat %0d: %h, expected %h",
                                 base[13:12], row_table[base[11:8]], base[7:0], beat_in_burst,
                                 rd_rsp_data, expected);
                    failures = failures + 1;
                end
                if (beat_in_burst == 3) begin
                    reads_pending[base[13:8]] = reads_pending[base[13:8]] - 1;
                    beat_in_burst = 0;
                    expect_head   = expect_head + 1;
                    bursts_checked = bursts_checked + 1;
                end else begin
                    beat_in_burst = beat_in_burst + 1;
                end
            end
        end
    end

    // ---------------------------------------------------------------
    // Write blocks
    // ---------------------------------------------------------------
    reg [7:0]  buffer_busy = 8'd0;
    reg [1:0]  buffer_bank      [0:7];
    reg [3:0]  buffer_row_index [0:7];
    reg [5:0]  buffer_chunks    [0:7];
    integer    buffer_seed      [0:7];
    integer    blocks_done = 0;
    integer    w, k;

    always @(posedge clk_core) begin
        if (blk_done) begin
            if (!buffer_busy[blk_done_buffer]) begin
                $display("FAIL done for idle buffer %0d", blk_done_buffer);
                failures = failures + 1;
            end
            for (k = 0; k < buffer_chunks[blk_done_buffer] * 8; k = k + 1) begin
                shadow[shadow_index(buffer_bank[blk_done_buffer], buffer_row_index[blk_done_buffer], k)]
                    = pattern(buffer_seed[blk_done_buffer], k);
                written[shadow_index(buffer_bank[blk_done_buffer], buffer_row_index[blk_done_buffer], k)]
                    = 1'b1;
            end
            buffer_busy[blk_done_buffer] <= 1'b0;
            write_pending[{buffer_bank[blk_done_buffer], buffer_row_index[blk_done_buffer]}] = 1'b0;
            blocks_done = blocks_done + 1;
        end
    end

    task write_block;
        input [2:0] buffer;
        input [1:0] bank;
        input [3:0] row_index;
        input [5:0] chunks;
        input integer seed;
        begin
            while (buffer_busy[buffer] || reads_pending[{bank, row_index}] != 0 ||
                   write_pending[{bank, row_index}])
                @(posedge clk_core);
            write_pending[{bank, row_index}] = 1'b1;
            buffer_bank[buffer]      = bank;
            buffer_row_index[buffer] = row_index;
            buffer_chunks[buffer]    = chunks;
            buffer_seed[buffer]      = seed;
            for (w = 0; w < chunks * 4; w = w + 1) begin
                @(posedge clk_core);
                wb_wr_en   <= 1'b1;
                wb_wr_addr <= {buffer, w[6:0]};
                wb_wr_data <= {pattern(seed, 2 * w + 1), pattern(seed, 2 * w)};
            end
            @(posedge clk_core);
            wb_wr_en    <= 1'b0;
            blk_valid   <= 1'b1;
            blk         <= {buffer, bank, row_table[row_index], chunks};
            buffer_busy[buffer] <= 1'b1;
            @(posedge clk_core);
            while (!blk_ready)
                @(posedge clk_core);
            blk_valid <= 1'b0;
        end
    endtask

    task wait_reads;
        begin
            while (expect_head != req_tail)
                @(posedge clk_core);
        end
    endtask

    task wait_writes;
        begin
            while (buffer_busy != 8'd0)
                @(posedge clk_core);
        end
    endtask

    // ---------------------------------------------------------------
    // Command and arbiter monitors
    // ---------------------------------------------------------------
    reg [3:0]  command;
    integer    cas_reads = 0, cas_writes = 0, refreshes = 0;
    integer    data_clocks = 0, window_clocks = 0;
    reg        measure = 1'b0;

    always @(posedge device_clk) begin
        command = {dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n};
        if (measure)
            window_clocks = window_clocks + 1;
        if (measure && (command == 4'b0101 || command == 4'b0100))
            data_clocks = data_clocks + 8;
        if (command == 4'b0001)
            refreshes = refreshes + 1;
        if (command == 4'b0101)
            cas_reads = cas_reads + 1;
        if (command == 4'b0100)
            cas_writes = cas_writes + 1;
    end

    // Bursts enter the channel's single pending slot in issue order, so
    // the arbitration rule is checked where that slot is loaded. A read
    // counts as waiting once READ_CROSSING_NS have passed since the
    // channel accepted it, which covers the read queue's crossing.
    localparam real READ_CROSSING_NS = 64.0;

    real    accept_time [0:4095];
    integer reads_accepted = 0;
    integer reads_loaded = 0;
    integer rule_errors = 0;
    integer reads_past_writes = 0;

    always @(posedge clk_core)
        if (rd_req_valid && rd_req_ready) begin
            accept_time[reads_accepted % 4096] = $realtime;
            reads_accepted = reads_accepted + 1;
        end

    always @(posedge clk_sdram) begin
        if (!rst_sdram && dut.load_pending) begin
            if (dut.take_write) begin
                if (reads_loaded < reads_accepted &&
                    $realtime - accept_time[reads_loaded % 4096] > READ_CROSSING_NS) begin
                    if (rule_errors < 10)
                        $display("FAIL arbiter: write with %0d reads waiting, oldest accepted at %0t, at %0t",
                                 reads_accepted - reads_loaded, accept_time[reads_loaded % 4096], $realtime);
                    rule_errors = rule_errors + 1;
                end
            end else begin
                if (dut.write_waiting)
                    reads_past_writes = reads_past_writes + 1;
                reads_loaded = reads_loaded + 1;
            end
        end
    end

    // ---------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------
    integer order, bank_index, row_index, chunk, seed, step, pass;
    integer reads_before, writes_before;
    real    load_start, next_read;
    integer bank_orders [0:23];

    initial begin
        for (order = 0; order < 24; order = order + 1)
            bank_orders[order] = 0;
        // every permutation of four banks, two bits per position
        step = 0;
        for (i = 0; i < 256; i = i + 1)
            if ((1 << i[1:0]) + (1 << i[3:2]) + (1 << i[5:4]) + (1 << i[7:6]) == 15 &&
                i[1:0] != i[3:2] && i[1:0] != i[5:4] && i[1:0] != i[7:6] &&
                i[3:2] != i[5:4] && i[3:2] != i[7:6] && i[5:4] != i[7:6]) begin
                bank_orders[step] = i;
                step = step + 1;
            end
    end

    initial begin
        repeat (5) @(posedge clk_core);
        rst_core = 1'b0;
        repeat (3) @(posedge clk_sdram);
        rst_sdram = 1'b0;

        // ---- initialisation ---------------------------------------
        // no core port takes a transfer before the channel is ready
        while (!ready) begin
            if (rd_req_ready) begin
                $display("FAIL read port ready before the channel at %0t", $realtime);
                failures = failures + 1;
            end
            @(posedge clk_core);
        end
        if (device.init_state !== device.I_READY) begin
            $display("FAIL device not initialised when the channel reports ready (%0d)", device.init_state);
            failures = failures + 1;
        end
        $display("ready at %0t", $realtime);

        // ---- writes to every bank and test row -------------------
        seed = 1;
        for (row_index = 0; row_index < 16; row_index = row_index + 1)
            for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
                write_block((row_index * 4 + bank_index) % 8, bank_index, row_index,
                            (row_index == 15) ? 32 : 4 + (row_index % 5), seed);
                seed = seed + 1;
            end
        wait_writes;

        // ---- reads in every bank order ---------------------------
        for (order = 0; order < 24; order = order + 1)
            for (pass = 0; pass < 2; pass = pass + 1)
                for (step = 0; step < 4; step = step + 1) begin
                    bank_index = (bank_orders[order] >> (2 * step)) & 3;
                    row_index  = (order + pass * 7 + step) % 16;
                    queue_read(bank_index, row_index, (order + step) % 4);
                end
        wait_reads;
        $display("bank orders: %0d bursts checked", bursts_checked);

        // ---- streaming reads, rotating banks --------------------
        reads_before = cas_reads;
        @(posedge clk_core);
        measure = 1'b1;
        for (step = 0; step < 400; step = step + 1)
            queue_read(step % 4, (step / 4) % 16, (step / 64) % 4);
        wait_reads;
        measure = 1'b0;
        $display("streaming reads: %0d data clocks of %0d (%0d %%)", data_clocks, window_clocks,
                 100 * data_clocks / window_clocks);
        if (100 * data_clocks / window_clocks < 85) begin
            $display("FAIL streaming read efficiency below 85 %%");
            failures = failures + 1;
        end

        // ---- writes wait for reads ------------------------------
        // Six blocks arrive while 200 reads stream through the channel.
        // Every burst of them must wait for the read queue to empty.
        for (step = 0; step < 200; step = step + 1)
            queue_read(step % 4, (step * 3) % 8, 1);
        repeat (40) @(posedge clk_core);
        writes_before = cas_writes;
        for (step = 0; step < 6; step = step + 1)
            write_block(step, step % 4, 8 + step, 8, 2000 + step);
        wait_reads;
        wait_writes;
        $display("writes wait for reads: %0d reads passed a waiting write", reads_past_writes);
        if (reads_past_writes < 100) begin
            $display("FAIL arbiter case not exercised");
            failures = failures + 1;
        end
        if (cas_writes - writes_before != 48) begin
            $display("FAIL %0d write bursts after the reads, expected 48", cas_writes - writes_before);
            failures = failures + 1;
        end

        // ---- mixed load over many refresh intervals -------------
        // Reads are offered at one burst per 16 sdram clocks, half the
        // bus, about what the window fills of a CTU need.
        step = 0;
        seed = 5000;
        load_start = $realtime;
        next_read  = $realtime;
        reads_before  = bursts_checked;
        writes_before = blocks_done;
        while ($realtime < load_start + LOAD_US * 1000.0) begin
            row_index  = $random(seed) & 15;
            bank_index = $random(seed) & 3;
            chunk      = $random(seed) & 3;
            if ($realtime >= next_read && !write_pending[{bank_index[1:0], row_index[3:0]}]) begin
                queue_read(bank_index, row_index, chunk);
                next_read = next_read + 16 * SDRAM_PERIOD;
            end
            row_index  = $random(seed) & 15;
            bank_index = $random(seed) & 3;
            if (!buffer_busy[step % 8] &&
                reads_pending[{bank_index[1:0], row_index[3:0]}] == 0 &&
                !write_pending[{bank_index[1:0], row_index[3:0]}]) begin
                write_block(step % 8, bank_index, row_index, 4, 3000 + step);
            end
            step = step + 1;
            @(posedge clk_core);
        end
        wait_reads;
        wait_writes;
        $display("mixed load: %0d bursts read, %0d blocks written in %0d us",
                 bursts_checked - reads_before, blocks_done - writes_before, LOAD_US);
        if (bursts_checked - reads_before < 100 || blocks_done - writes_before < 20) begin
            $display("FAIL mixed load too light");
            failures = failures + 1;
        end

        // ---- verdict ---------------------------------------------
        $display("reads %0d, writes %0d, refreshes %0d, bursts checked %0d, blocks %0d",
                 cas_reads, cas_writes, refreshes, bursts_checked, blocks_done);
        $display("device errors %0d", device.error_count);
        if (device.error_count != 0)
            failures = failures + 1;
        failures = failures + rule_errors + contention;
        if (refreshes < LOAD_US / 8)
            begin
                $display("FAIL too few refreshes");
                failures = failures + 1;
            end
        if (failures == 0)
            $display("PASS tb_sdram_channel phase %0d, board %0.1f + %0.1f ns",
                     CAPTURE_PHASE, `BOARD_OUT_NS, `BOARD_IN_NS);
        else
            $display("FAIL tb_sdram_channel phase %0d: %0d failures", CAPTURE_PHASE, failures);
        $finish;
    end

    initial begin
        #((LOAD_US + 300) * 1000.0);
        $display("FAIL tb_sdram_channel: time-out");
        $finish;
    end

endmodule
