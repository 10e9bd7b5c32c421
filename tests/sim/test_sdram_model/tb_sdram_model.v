// ===================================================================
// tb_sdram_model.v : self-test of the SDRAM device model
// ===================================================================
`timescale 1ns / 1ps

module tb_sdram_model;

    localparam real PERIOD = 8.0;

    localparam [3:0] C_MRS   = 4'b0000;
    localparam [3:0] C_REF   = 4'b0001;
    localparam [3:0] C_PRE   = 4'b0010;
    localparam [3:0] C_ACT   = 4'b0011;
    localparam [3:0] C_WRITE = 4'b0100;
    localparam [3:0] C_READ  = 4'b0101;
    localparam [3:0] C_BST   = 4'b0110;
    localparam [3:0] C_NOP   = 4'b0111;

    // ---------------------------------------------------------------
    // Device pins
    // ---------------------------------------------------------------
    reg         clk = 1'b0;
    reg         cke = 1'b1;
    reg  [3:0]  command = C_NOP;
    reg         select_n = 1'b1;
    reg  [1:0]  ba = 2'd0;
    reg  [12:0] a = 13'd0;
    reg  [3:0]  dqm = 4'hf;
    reg  [31:0] dq_out = 32'd0;
    reg         dq_oe = 1'b0;
    wire [31:0] dq;

    assign dq = dq_oe ? dq_out : 32'bz;

    always #(PERIOD / 2.0) clk = ~clk;

    sdram_model #(.NAME("dut")) dut (
        .clk   (clk),
        .cke   (cke),
        .cs_n  (select_n),
        .ras_n (command[2]),
        .cas_n (command[1]),
        .we_n  (command[0]),
        .ba    (ba),
        .a     (a),
        .dqm   (dqm),
        .dq    (dq)
    );

    // ---------------------------------------------------------------
    // Pin driver
    // ---------------------------------------------------------------
    // Pins change on the falling edge and are sampled on the rising one.
    // Tasks queue one command at a time, and a queued WRITE takes its
    // eight beats of data and masks with it.
    reg         pending = 1'b0;
    reg  [3:0]  next_code;
    reg  [1:0]  next_bank;
    reg  [12:0] next_address;
    reg  [31:0] burst_data [0:7];
    reg  [3:0]  burst_mask [0:7];
    integer     burst_beat = 8;
    reg  [3:0]  dqm_plan [0:4095];
    integer     issued = 0;
    integer     failures = 0;
    integer     plan_index;

    initial
        for (plan_index = 0; plan_index < 4096; plan_index = plan_index + 1)
            dqm_plan[plan_index] = 4'h0;

    always @(negedge clk) begin
        if (pending) begin
            select_n = 1'b0;
            command  = next_code;
            ba       = next_bank;
            a        = next_address;
            pending  = 1'b0;
            if (next_code == C_WRITE)
                burst_beat = 0;
        end else begin
            select_n = 1'b1;
            command  = C_NOP;
        end

        if (burst_beat < 8) begin
            dq_oe      = 1'b1;
            dq_out     = burst_data[burst_beat];
            dqm        = burst_mask[burst_beat];
            burst_beat = burst_beat + 1;
        end else begin
            dq_oe = 1'b0;
            dqm   = dqm_plan[(dut.cycle + 1) % 4096];
            dqm_plan[(dut.cycle + 1) % 4096] = 4'h0;
        end
    end

    // ---------------------------------------------------------------
    // Bus tasks
    // ---------------------------------------------------------------
    task issue;
        input [3:0]  code;
        input [1:0]  bank;
        input [12:0] address;
        begin
            next_code    = code;
            next_bank    = bank;
            next_address = address;
            pending      = 1'b1;
            wait (!pending);
            @(posedge clk);
            #0.1;
            issued = dut.cycle;
        end
    endtask

    // the next command goes out count edges after the last one
    task wait_edges;
        input integer count;
        begin
            while (dut.cycle < issued + count - 1) begin
                @(posedge clk);
                #0.1;
            end
        end
    endtask

    task wait_ns;
        input real span;
        begin
            #(span);
        end
    endtask

    function [31:0] pattern;
        input [1:0]  bank;
        input [12:0] row;
        input [7:0]  column;
        begin
            pattern = {3'd5, bank, row, column, 6'h2a} ^ 32'h5a00_0000;
        end
    endfunction

    task write_burst;
        input [1:0]  bank;
        input [12:0] row;
        input [7:0]  column;
        input        auto_precharge;
        input [31:0] byte_masks;
        integer beat;
        begin
            for (beat = 0; beat < 8; beat = beat + 1) begin
                burst_data[beat] = pattern(bank, row, {column[7:3], column[2:0] + beat[2:0]});
                burst_mask[beat] = byte_masks[beat*4 +: 4];
            end
            issue(C_WRITE, bank, {2'b00, auto_precharge, 2'b00, column});
        end
    endtask

    task expect_word;
        input [31:0]     got;
        input [31:0]     want;
        input [8*40-1:0] what;
        begin
            if (got !== want) begin
                $display("FAIL: %0s read %h, expected %h", what, got, want);
                failures = failures + 1;
            end
        end
    endtask

    task expect_check;
        input integer code;
        input integer count;
        input integer at_cycle;
        begin
            if (dut.check_count[code] != count) begin
                $display("FAIL: check %0d fired %0d times, expected %0d", code,
                         dut.check_count[code], count);
                failures = failures + 1;
            end else if (at_cycle >= 0 && dut.last_check_cycle != at_cycle) begin
                $display("FAIL: check %0d fired at cycle %0d, planted at %0d", code,
                         dut.last_check_cycle, at_cycle);
                failures = failures + 1;
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Read capture
    // ---------------------------------------------------------------
    // The bus and the model's byte enables are sampled just after each
    // rising edge, before the model's output hold time ends.
    reg [31:0] captured [0:4095];
    reg [3:0]  driven   [0:4095];

    always @(posedge clk) begin
        #0.1;
        captured[dut.cycle % 4096] = dq;
        driven[dut.cycle % 4096]   = dut.dq_enable;
    end

    task expect_read;
        input integer     at_cycle;
        input [31:0]      want;
        input [3:0]       enables;
        input [8*40-1:0]  what;
        begin
            if (driven[at_cycle % 4096] !== enables) begin
                $display("FAIL: %0s cycle %0d bytes driven %b, expected %b", what, at_cycle,
                         driven[at_cycle % 4096], enables);
                failures = failures + 1;
            end else if (enables == 4'hf) begin
                expect_word(captured[at_cycle % 4096], want, what);
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Board delay
    // ---------------------------------------------------------------
    // A second device on its own bus takes the same commands and adds a
    // round trip longer than a period to its read data, or the one given
    // by the plusargs. In the legal case each of its bits must show what
    // the first bus showed that much earlier plus the bit's skew, in the
    // middle of every eye, whenever the bench drives neither bus. Every
    // change of a delayed bit must fall exactly where its eye opens or
    // closes.
    localparam real BOARD_NS = 10.1;
    localparam real T_AC_NS  = 5.4;
    localparam real T_OH_NS  = 2.7;

    wire [31:0] dq_board;
    reg         compare_board = 1'b0;
    integer     board_compared = 0;
    integer     board_edges = 0;
    real        board_ns;
    real        skew_ns [0:31];
    real        blur_ns [0:31];
    real        first_edge = -1.0;
    integer     found;

    assign dq_board = dq_oe ? dq_out : 32'bz;

    sdram_model #(.NAME("board"), .BOARD_DELAY_NS(BOARD_NS)) board (
        .clk   (clk),
        .cke   (cke),
        .cs_n  (select_n),
        .ras_n (command[2]),
        .cas_n (command[1]),
        .we_n  (command[0]),
        .ba    (ba),
        .a     (a),
        .dqm   (dqm),
        .dq    (dq_board)
    );

    initial begin
        board_ns = BOARD_NS;
        found = $value$plusargs("sdram_round_trip_ns=%f", board_ns);
        found = $value$plusargs("board_round_trip_ns=%f", board_ns);
        for (found = 0; found < 32; found = found + 1) begin
            skew_ns[found] = 0.0;
            blur_ns[found] = 0.0;
        end
    end

    always @(posedge clk)
        if (first_edge < 0.0)
            first_edge = $realtime;

    function real eye_phase;
        input real at;
        real offset;
        begin
            offset    = at - first_edge;
            eye_phase = offset - PERIOD * $floor(offset / PERIOD);
        end
    endfunction

    function real phase_error;
        input real phase;
        input real target;
        real gap;
        begin
            gap = phase - target + 2.0 * PERIOD;
            gap = gap - PERIOD * $floor(gap / PERIOD);
            phase_error = (gap > PERIOD / 2.0) ? PERIOD - gap : gap;
        end
    endfunction

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : bit_check
            task automatic sample_eye;
                reg direct;
                reg quiet;
                begin
                    #(T_AC_NS + (PERIOD + T_OH_NS - T_AC_NS) / 2.0);
                    direct = dq[bit_index];
                    quiet  = !dq_oe;
                    #(board_ns + skew_ns[bit_index]);
                    if (quiet && !dq_oe && direct !== 1'bz && dq_board[bit_index] !== 1'bz) begin
                        board_compared = board_compared + 1;
                        if (dq_board[bit_index] !== direct) begin
                            $display("FAIL: delayed bit %0d is %b at %0t, expected %b", bit_index,
                                     dq_board[bit_index], $realtime, direct);
                            failures = failures + 1;
                        end
                    end
                end
            endtask

            always @(posedge clk)
                if (compare_board)
                    fork
                        sample_eye;
                    join_none

            always @(dq_board[bit_index])
                if (compare_board && !dq_oe && (board.dq_enable != 4'd0 || board.bit_enable != 32'd0)) begin
                    board_edges = board_edges + 1;
                    if (phase_error(eye_phase($realtime), T_AC_NS + board_ns + skew_ns[bit_index] +
                                    blur_ns[bit_index]) > 0.002 &&
                        phase_error(eye_phase($realtime), T_OH_NS + board_ns + skew_ns[bit_index] -
                                    blur_ns[bit_index]) > 0.002) begin
                        $display("FAIL: delayed bit %0d changed at %0t, outside its eye edges", bit_index,
                                 $realtime);
                        failures = failures + 1;
                    end
                end
        end
    endgenerate

    // ---- skewed bits ------------------------------------------------
    // Skews from 0 to -3.1 ns over the bits, and blur on every third
    // bit, which narrows its eye by 2 x 0.5 ns. No bit is later than the
    // bus, because the delayed device would otherwise still drive its
    // last word when the bench writes after a read.
    task skew_bits;
        integer position;
        begin
            for (position = 0; position < 32; position = position + 1) begin
                skew_ns[position] = -0.1 * position;
                blur_ns[position] = (position % 3 == 1) ? 0.5 : 0.0;
                board.set_bit_timing(position, skew_ns[position], blur_ns[position]);
            end
        end
    endtask

    task check_board_counts;
        begin
            if (board_compared < 40 * 32 || board_edges < 20 * 32) begin
                $display("FAIL: %0d samples and %0d edges of the delayed bus checked", board_compared,
                         board_edges);
                failures = failures + 1;
            end
        end
    endtask

    // ---- calibration line -------------------------------------------
    task reserved_traffic;
        begin
            issue(C_ACT, 2'd3, 13'd8191);
            wait_edges(2);
            write_burst(2'd3, 13'd8191, 8'h00, 1'b0, 32'h0);
            wait_edges(8);
            issue(C_READ, 2'd3, 13'h000);
            wait_edges(8);
            issue(C_READ, 2'd3, 13'h004);
            wait_edges(12);
            issue(C_PRE, 2'd3, 13'd0);
            wait_edges(2);
        end
    endtask

    // ---------------------------------------------------------------
    // Initialisation
    // ---------------------------------------------------------------
    task init_sequence;
        input [12:0]  mode;
        input integer refreshes;
        integer count;
        begin
            issue(C_PRE, 2'd0, 13'h0400);
            wait_edges(2);
            for (count = 0; count < refreshes; count = count + 1) begin
                issue(C_REF, 2'd0, 13'd0);
                wait_edges(9);
            end
            issue(C_MRS, 2'd0, mode);
            wait_edges(2);
        end
    endtask

    task initialise;
        input [12:0] mode;
        begin
            wait_ns(100000.0 - $realtime);
            init_sequence(mode, 2);
        end
    endtask

    // ---------------------------------------------------------------
    // Missed refresh
    // ---------------------------------------------------------------
    // Row 1 of bank 0 is written, then refresh stops as it does while
    // the controller is held in reset.
    task write_then_stop_refresh;
        begin
            issue(C_ACT, 2'd0, 13'd1);
            wait_edges(2);
            write_burst(2'd0, 13'd1, 8'h00, 1'b0, 32'h0);
            wait_edges(10);
            issue(C_PRE, 2'd0, 13'd0);
            wait_ns(10000.0);
            if (dut.lost_count != 1 || dut.next_page != 1) begin
                $display("FAIL: missed refresh counted %0d times, %0d pages kept", dut.lost_count,
                         dut.next_page - 1);
                failures = failures + 1;
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Legal traffic
    // ---------------------------------------------------------------
    integer    read_cycle;
    integer    write_cycle;
    integer    beat;
    reg [31:0] want;

    task legal_traffic;
        begin
            issue(C_REF, 2'd0, 13'd0);
            wait_edges(9);

            // write then read back
            issue(C_ACT, 2'd0, 13'd5);
            wait_edges(2);
            write_burst(2'd0, 13'd5, 8'h10, 1'b0, 32'h0);
            wait_edges(8);
            issue(C_READ, 2'd0, 13'h010);
            read_cycle = issued;
            wait_edges(12);
            for (beat = 0; beat < 8; beat = beat + 1)
                expect_read(read_cycle + 3 + beat, pattern(2'd0, 13'd5, 8'h10 + beat[7:0]),
                            4'hf, "plain burst");
            expect_read(read_cycle + 2, 32'd0, 4'h0, "bus before CL");
            expect_read(read_cycle + 11, 32'd0, 4'h0, "bus after burst");

            // write masks and sequential wrap
            dut.poke(2'd0, 13'd5, 8'h30, 32'hdead_beef, 4'hf);
            dut.poke(2'd0, 13'd5, 8'h36, 32'h0123_4567, 4'hf);
            dut.poke(2'd0, 13'd5, 8'h38, 32'h1111_1111, 4'hf);
            board.poke(2'd0, 13'd5, 8'h30, 32'hdead_beef, 4'hf);
            board.poke(2'd0, 13'd5, 8'h36, 32'h0123_4567, 4'hf);
            board.poke(2'd0, 13'd5, 8'h38, 32'h1111_1111, 4'hf);
            write_burst(2'd0, 13'd5, 8'h35, 1'b0, 32'h0000_f0c0);
            wait_edges(9);
            want = pattern(2'd0, 13'd5, 8'h36);
            expect_word(dut.peek(2'd0, 13'd5, 8'h36), {16'h0123, want[15:0]}, "write mask beat 1");
            expect_word(dut.peek(2'd0, 13'd5, 8'h37), pattern(2'd0, 13'd5, 8'h37), "wrap beat 2");
            expect_word(dut.peek(2'd0, 13'd5, 8'h30), 32'hdead_beef, "write mask beat 3");
            expect_word(dut.peek(2'd0, 13'd5, 8'h34), pattern(2'd0, 13'd5, 8'h34), "wrap beat 7");
            expect_word(dut.peek(2'd0, 13'd5, 8'h38), 32'h1111_1111, "outside the wrap");

            // read masks, two clocks of latency
            issue(C_READ, 2'd0, 13'h035);
            read_cycle = issued;
            dqm_plan[(read_cycle + 2) % 4096] = 4'b0011;
            wait_edges(12);
            expect_read(read_cycle + 3, pattern(2'd0, 13'd5, 8'h35), 4'hf, "read mask beat 0");
            expect_read(read_cycle + 4, 32'd0, 4'b1100, "read mask beat 1");
            expect_read(read_cycle + 5, pattern(2'd0, 13'd5, 8'h37), 4'hf, "read mask beat 2");

            // read cut by a read
            issue(C_READ, 2'd0, 13'h010);
            read_cycle = issued;
            issue(C_READ, 2'd0, 13'h030);
            wait_edges(12);
            expect_read(read_cycle + 3, pattern(2'd0, 13'd5, 8'h10), 4'hf, "cut read beat 0");
            expect_read(issued + 3, 32'hdead_beef, 4'hf, "second read beat 0");
            expect_read(issued + 10, pattern(2'd0, 13'd5, 8'h37), 4'hf, "second read beat 7");
            expect_read(issued + 11, 32'd0, 4'h0, "second read end");

            // read cut by burst terminate
            issue(C_READ, 2'd0, 13'h010);
            read_cycle = issued;
            wait_edges(3);
            issue(C_BST, 2'd0, 13'd0);
            wait_edges(8);
            expect_read(read_cycle + 5, pattern(2'd0, 13'd5, 8'h12), 4'hf, "terminated beat 2");
            expect_read(read_cycle + 6, 32'd0, 4'h0, "after burst terminate");

            // read cut by a write, read data masked ahead of it
            issue(C_READ, 2'd0, 13'h010);
            read_cycle = issued;
            dqm_plan[(read_cycle + 2) % 4096] = 4'hf;
            dqm_plan[(read_cycle + 3) % 4096] = 4'hf;
            wait_edges(5);
            write_burst(2'd0, 13'd5, 8'h18, 1'b0, 32'h0);
            wait_edges(9);
            expect_read(read_cycle + 3, pattern(2'd0, 13'd5, 8'h10), 4'hf, "read before write");
            expect_read(read_cycle + 4, 32'd0, 4'h0, "masked ahead of write");
            expect_word(dut.peek(2'd0, 13'd5, 8'h1f), pattern(2'd0, 13'd5, 8'h1f), "write after read");

            // read cut by precharge
            issue(C_READ, 2'd0, 13'h018);
            read_cycle = issued;
            wait_edges(5);
            issue(C_PRE, 2'd0, 13'd0);
            wait_edges(4);
            expect_read(read_cycle + 7, pattern(2'd0, 13'd5, 8'h1c), 4'hf, "last beat before precharge");
            expect_read(read_cycle + 8, 32'd0, 4'h0, "cut by precharge");

            // auto precharge, bank reopened at the earliest legal edge
            issue(C_ACT, 2'd1, 13'd700);
            wait_edges(2);
            write_burst(2'd1, 13'd700, 8'h00, 1'b1, 32'h0);
            wait_edges(7 + 2 + 2);
            issue(C_ACT, 2'd1, 13'd700);
            wait_edges(6);
            issue(C_READ, 2'd1, 13'h400);
            read_cycle = issued;
            wait_edges(8 + 2);
            issue(C_ACT, 2'd1, 13'd701);
            wait_edges(12);
            expect_read(read_cycle + 10, pattern(2'd1, 13'd700, 8'h07), 4'hf, "auto precharge read beat 7");

            // concurrent auto precharge, bank 1 read cut by a bank 2 write
            issue(C_ACT, 2'd2, 13'd9);
            wait_edges(2);
            issue(C_READ, 2'd1, 13'h400);
            wait_edges(2);
            write_burst(2'd2, 13'd9, 8'h08, 1'b0, 32'h0);
            write_cycle = issued;
            wait_edges(2);
            issue(C_ACT, 2'd1, 13'd702);
            wait_edges(write_cycle + 9 - issued);
            issue(C_PRE, 2'd0, 13'h400);
            wait_edges(2);
            expect_word(dut.peek(2'd2, 13'd9, 8'h0f), pattern(2'd2, 13'd9, 8'h0f), "bank 2 write");

            // spaced refreshes
            for (beat = 0; beat < 3; beat = beat + 1) begin
                issue(C_REF, 2'd0, 13'd0);
                wait_ns(7500.0);
            end
            issue(C_REF, 2'd0, 13'd0);
            wait_edges(9);
        end
    endtask

    // ---------------------------------------------------------------
    // Cases
    // ---------------------------------------------------------------
    reg [8*16-1:0] name;
    integer planted;
    integer expected_errors;

    initial begin
        if (!$value$plusargs("case=%s", name))
            name = "legal";
        expected_errors = 1;
        planted = -1;
        issued = 0;

        if (name == "powerup") begin
            wait_ns(50000.0);
            issue(C_PRE, 2'd0, 13'h0400);
            planted = issued;
            initialise(13'h033);
            expect_check(0, 1, planted);
        end else if (name == "init") begin
            wait_ns(100000.0);
            issue(C_PRE, 2'd0, 13'h0400);
            wait_edges(2);
            issue(C_REF, 2'd0, 13'd0);
            wait_edges(9);
            issue(C_REF, 2'd0, 13'd0);
            wait_edges(9);
            issue(C_ACT, 2'd0, 13'd1);
            planted = issued;
            expect_check(1, 1, planted);
        end else if (name == "mode") begin
            initialise(13'h032);
            planted = issued;
            expect_check(13, 1, planted);
        end else begin
            initialise(13'h033);
            if (name == "legal" || name == "bit_skew") begin
                if (name == "bit_skew")
                    skew_bits;
                compare_board = 1'b1;
                legal_traffic;
                expected_errors = 0;
                wait_ns(2.0 * board_ns + 4.0);
                check_board_counts;
            end else if (name == "reserved") begin
                // the whole line is allowed, then the first access off it
                // after the MODE REGISTER SET is reported
                dut.watch_reserved(1'b1);
                init_sequence(13'h033, 2);
                reserved_traffic;
                issue(C_ACT, 2'd0, 13'd1);
                planted = issued;
                expect_check(17, 1, planted);
                if (dut.reserved_reads != 2 || dut.reserved_writes != 1) begin
                    $display("FAIL: %0d reads and %0d writes counted on the calibration line",
                             dut.reserved_reads, dut.reserved_writes);
                    failures = failures + 1;
                end
                dut.end_reserved;
                wait_edges(8);
                issue(C_PRE, 2'd0, 13'd0);
                wait_edges(2);
                issue(C_ACT, 2'd2, 13'd4);
                wait_edges(2);
                dut.hold_reserved;
                issue(C_READ, 2'd2, 13'h000);
                planted = issued;
                wait_edges(12);
                expect_check(17, 2, planted);
                expected_errors = 2;
            end else if (name == "trcd") begin
                issue(C_ACT, 2'd0, 13'd1);
                issue(C_READ, 2'd0, 13'd0);
                planted = issued;
                wait_edges(12);
                expect_check(2, 1, planted);
            end else if (name == "trp") begin
                issue(C_ACT, 2'd0, 13'd1);
                wait_edges(8);
                issue(C_PRE, 2'd0, 13'd0);
                issue(C_ACT, 2'd0, 13'd1);
                planted = issued;
                expect_check(3, 1, planted);
            end else if (name == "tras") begin
                issue(C_ACT, 2'd3, 13'd1);
                wait_edges(3);
                issue(C_PRE, 2'd3, 13'd0);
                planted = issued;
                expect_check(4, 1, planted);
            end else if (name == "trc") begin
                // tRC equals tRAS plus tRP here, so a short row cycle
                // trips tRAS as well
                issue(C_ACT, 2'd2, 13'd1);
                wait_edges(2);
                issue(C_PRE, 2'd2, 13'd0);
                wait_edges(2);
                issue(C_ACT, 2'd2, 13'd1);
                planted = issued;
                expect_check(4, 1, -1);
                expect_check(5, 1, planted);
                expected_errors = 2;
            end else if (name == "twr") begin
                issue(C_ACT, 2'd0, 13'd1);
                wait_edges(2);
                write_burst(2'd0, 13'd1, 8'h00, 1'b0, 32'h0);
                wait_edges(8);
                issue(C_PRE, 2'd0, 13'd0);
                planted = issued;
                expect_check(6, 1, planted);
            end else if (name == "tmrd") begin
                issue(C_MRS, 2'd0, 13'h033);
                issue(C_ACT, 2'd0, 13'd1);
                planted = issued;
                expect_check(7, 1, planted);
            end else if (name == "trfc") begin
                issue(C_REF, 2'd0, 13'd0);
                wait_edges(5);
                issue(C_ACT, 2'd0, 13'd1);
                planted = issued;
                expect_check(8, 1, planted);
            end else if (name == "refi") begin
                // access on the first edge past tREFI
                planted = dut.ref_cycle + 976;
                issue(C_ACT, 2'd0, 13'd1);
                wait_edges(2);
                write_burst(2'd0, 13'd1, 8'h00, 1'b0, 32'h0);
                wait_edges(10);
                issue(C_PRE, 2'd0, 13'd0);
                wait_edges(planted - issued);
                issue(C_ACT, 2'd0, 13'd1);
                expect_check(9, 1, planted);
                if (dut.next_page != 1) begin
                    $display("FAIL: contents kept after a missed refresh");
                    failures = failures + 1;
                end
            end else if (name == "refi_reinit") begin
                write_then_stop_refresh;
                init_sequence(13'h033, 2);
                issue(C_ACT, 2'd0, 13'd1);
                wait_edges(2);
                write_burst(2'd0, 13'd1, 8'h08, 1'b0, 32'h0);
                wait_edges(8);
                issue(C_READ, 2'd0, 13'h008);
                read_cycle = issued;
                wait_edges(12);
                expect_read(read_cycle + 3, pattern(2'd0, 13'd1, 8'h08), 4'hf, "read after initialisation");
                if (dut.reinit_count != 1) begin
                    $display("FAIL: %0d initialisations after a missed refresh, expected 1",
                             dut.reinit_count);
                    failures = failures + 1;
                end
                expected_errors = 0;
            end else if (name == "refi_nomrs") begin
                write_then_stop_refresh;
                issue(C_PRE, 2'd0, 13'h0400);
                wait_edges(2);
                issue(C_REF, 2'd0, 13'd0);
                wait_edges(9);
                issue(C_REF, 2'd0, 13'd0);
                wait_edges(9);
                issue(C_ACT, 2'd0, 13'd1);
                planted = issued;
                expect_check(9, 1, planted);
            end else if (name == "refi_nopall") begin
                write_then_stop_refresh;
                issue(C_REF, 2'd0, 13'd0);
                wait_edges(9);
                issue(C_REF, 2'd0, 13'd0);
                wait_edges(9);
                issue(C_MRS, 2'd0, 13'h033);
                wait_edges(2);
                issue(C_ACT, 2'd0, 13'd1);
                planted = issued;
                expect_check(9, 1, planted);
            end else if (name == "refi_short") begin
                write_then_stop_refresh;
                init_sequence(13'h033, 1);
                issue(C_ACT, 2'd0, 13'd1);
                planted = issued;
                expect_check(9, 1, planted);
            end else if (name == "closed") begin
                issue(C_ACT, 2'd1, 13'd1);
                wait_edges(4);
                issue(C_WRITE, 2'd2, 13'd0);
                planted = issued;
                wait_edges(12);
                expect_check(10, 1, planted);
            end else if (name == "open") begin
                issue(C_ACT, 2'd1, 13'd1);
                wait_edges(10);
                issue(C_ACT, 2'd1, 13'd2);
                planted = issued;
                expect_check(11, 1, planted);
            end else if (name == "notidle") begin
                issue(C_ACT, 2'd1, 13'd1);
                wait_edges(10);
                issue(C_REF, 2'd0, 13'd0);
                planted = issued;
                expect_check(12, 1, planted);
            end else if (name == "contention") begin
                issue(C_ACT, 2'd0, 13'd1);
                wait_edges(2);
                issue(C_READ, 2'd0, 13'd0);
                wait_edges(4);
                write_burst(2'd0, 13'd1, 8'h00, 1'b0, 32'h0);
                planted = issued;
                wait_edges(9);
                expect_check(14, 1, planted);
            end else if (name == "cke") begin
                issue(C_ACT, 2'd0, 13'd1);
                wait_edges(2);
                issue(C_READ, 2'd0, 13'd0);
                planted = issued + 5;
                wait_edges(4);
                @(negedge clk);
                cke = 1'b0;
                @(negedge clk);
                cke = 1'b1;
                wait_edges(12);
                expect_check(15, 1, planted);
            end else if (name == "unknown") begin
                issue(4'bxxxx, 2'd0, 13'd0);
                planted = issued;
                expect_check(16, 1, planted);
            end else begin
                $display("FAIL: unknown case %0s", name);
                failures = failures + 1;
            end
        end

        repeat (4) @(posedge clk);
        #0.1;
        if (dut.error_count != expected_errors) begin
            $display("FAIL: %0d violations reported, expected %0d", dut.error_count,
                     expected_errors);
            failures = failures + 1;
        end
        if (failures == 0)
            $display("PASS %0s", name);
        else
            $display("FAIL %0s with %0d failures", name, failures);
        $finish;
    end

endmodule
