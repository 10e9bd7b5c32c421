// ===================================================================
// tb_sdram_cal.v : channel read-capture calibration against the device
// ===================================================================
`timescale 1ns / 1ps

module tb_sdram_cal;

    localparam real SDRAM_PERIOD = 8.0;
    localparam real CORE_PERIOD  = 9.524;
    localparam real TAP_NS       = 0.025;
    localparam integer TAPS      = 128;

    // ---------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------
    // The capture clock follows the sdram clock at the channel's own
    // build-time phase.
    reg clk_sdram   = 1'b0;
    reg clk_capture = 1'b0;
    reg clk_core    = 1'b0;
    reg rst_sdram   = 1'b1;
    reg rst_core    = 1'b1;

    always #(SDRAM_PERIOD / 2.0) clk_sdram = ~clk_sdram;
    always @(clk_sdram)
        clk_capture <= #(SDRAM_PERIOD * (dut.CAPTURE_PHASE % 360) / 360.0) clk_sdram;
    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // ---------------------------------------------------------------
    // Channel and device
    // ---------------------------------------------------------------
    wire        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
    wire [1:0]  sd_ba;
    wire [12:0] sd_a;
    wire [3:0]  sd_dqm;
    wire [31:0] sd_dq;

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
    reg  [4:0]  cal_index = 5'd0;
    wire [31:0] cal_status;
    wire [31:0] cal_bit;

    sdram_channel #(
        .INIT_WAIT (260)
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
        .cal_index (cal_index), .cal_status (cal_status), .cal_bit (cal_bit)
    );

    sdram_model #(
        .T_POWERUP_NS (2000.0),
        .NAME         ("channel")
    ) device (
        .clk (sd_clk), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n),
        .cas_n (sd_cas_n), .we_n (sd_we_n), .ba (sd_ba), .a (sd_a),
        .dqm (sd_dqm), .dq (sd_dq)
    );

    integer failures = 0;

    task fail;
        input [8*96-1:0] text;
        begin
            if (failures < 40)
                $display("FAIL %0s at %0.3f us", text, $realtime / 1000.0);
            failures = failures + 1;
        end
    endtask

    // ---------------------------------------------------------------
    // Device timing of each DQ bit
    // ---------------------------------------------------------------
    // The bench keeps its own copy of what it gave the device, and
    // predicts each bit's open taps from it.
    real skew [0:31];
    real blur [0:31];
    real pin_edge = 0.0;
    real capture_edge = 0.0;
    integer position;

    always @(posedge sd_clk) pin_edge = $realtime;
    always @(posedge clk_capture) capture_edge = $realtime;

    task set_timing;
        input real trip;
        input real spread;
        input real narrowing;
        begin
            device.round_trip_ns = trip;
            for (position = 0; position < 32; position = position + 1) begin
                skew[position] = spread * (position - 15.5) / 15.5;
                blur[position] = narrowing;
                device.set_bit_timing(position, skew[position], blur[position]);
            end
        end
    endtask

    task set_bit;
        input integer dq;
        input real    bit_skew;
        input real    bit_blur;
        begin
            skew[dq] = bit_skew;
            blur[dq] = bit_blur;
            device.set_bit_timing(dq, bit_skew, bit_blur);
        end
    endtask

    // Sample place of a tap after the bit's eye closed, modulo a period.
    // The eye is shut from 0 to tAC - tOH + 2 x blur.
    function real eye_position;
        input integer dq;
        input integer tap;
        real          place;
        begin
            place = capture_edge - pin_edge - TAP_NS * tap - device.round_trip_ns - skew[dq] -
                    device.T_OH_NS + blur[dq];
            eye_position = place - SDRAM_PERIOD * $floor(place / SDRAM_PERIOD);
        end
    endfunction

    function shut;
        input integer dq;
        input integer tap;
        input real    slack;
        begin
            shut = eye_position(dq, tap) > slack &&
                   eye_position(dq, tap) < device.T_AC_NS - device.T_OH_NS + 2.0 * blur[dq] - slack;
        end
    endfunction

    // Round trip that puts the middle of an unskewed eye on the middle
    // tap, taken from the congruent ones nearest the budget's middle.
    function real centred_trip;
        input real middle;
        real       trip;
        begin
            trip = capture_edge - pin_edge - TAP_NS * (TAPS / 2) -
                   (device.T_AC_NS + SDRAM_PERIOD + device.T_OH_NS) / 2.0;
            trip = trip - SDRAM_PERIOD * $floor(trip / SDRAM_PERIOD);
            while (trip < middle - SDRAM_PERIOD / 2.0)
                trip = trip + SDRAM_PERIOD;
            centred_trip = trip;
        end
    endfunction

    // ---------------------------------------------------------------
    // Calibration line watch and refresh count
    // ---------------------------------------------------------------
    // From each reset to ready the device may see the calibration line
    // alone, and it must see a whole sweep of it and at least one
    // refresh after the mode register is set.
    integer held_reads = 0;
    integer held_writes = 0;
    integer mode_refreshes = 0;
    integer sweep_refreshes = 0;

    initial device.watch_reserved(1'b1);

    always @(posedge sd_clk)
        if ({sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} == 4'b0000)
            mode_refreshes = device.refresh_count;

    always @(posedge ready) begin
        device.end_reserved;
        sweep_refreshes = device.refresh_count - mode_refreshes;
        $display("NOTE ready at %0.3f us after %0d reads and %0d writes of the calibration line, %0d refreshes",
                 $realtime / 1000.0, device.reserved_reads - held_reads, device.reserved_writes - held_writes,
                 sweep_refreshes);
        if (device.reserved_reads - held_reads < TAPS || device.reserved_writes == held_writes)
            fail("ready without a calibration sweep");
        if (sweep_refreshes == 0)
            fail("no refresh during calibration");
    end

    task hold_device;
        begin
            device.hold_reserved;
            held_reads  = device.reserved_reads;
            held_writes = device.reserved_writes;
        end
    endtask

    // ---------------------------------------------------------------
    // Calibration and its results
    // ---------------------------------------------------------------
    integer    min_taps;
    reg [31:0] status;
    reg [31:0] result [0:31];
    integer    dq, tap, first_tap, last_tap, narrowest, lowest, highest;

    initial min_taps = dut.CAL_MIN_TAPS;

    // Both resets for a clock's worth of time, so the channel powers up
    // and calibrates again with whatever timing the device has now.
    task restart;
        begin
            rst_sdram = 1'b1;
            rst_core  = 1'b1;
            hold_device;
            #200;
            rst_sdram = 1'b0;
            #30;
            rst_core = 1'b0;
        end
    endtask

    task wait_calibration;
        real started;
        begin
            started = $realtime;
            while (!(cal_status[0] && !cal_status[2]) && $realtime - started < 80000.0)
                @(posedge clk_core);
            if (!cal_status[0])
                fail("calibration never done");
            repeat (40) @(posedge clk_core);
            status = cal_status;
        end
    endtask

    task read_results;
        begin
            for (dq = 0; dq < 32; dq = dq + 1) begin
                cal_index <= dq;
                repeat (48) @(posedge clk_core);
                result[dq] = cal_bit;
            end
        end
    endtask

    // Every bit's window must be a whole open stretch of its eye, and
    // its centre the middle of that window.
    task check_windows;
        input integer passed;
        begin
            narrowest = TAPS;
            lowest    = TAPS;
            highest   = 0;
            $display("NOTE status %08h", status);
            for (dq = 0; dq < 32; dq = dq + 1) begin
                first_tap = result[dq][14:8];
                last_tap  = first_tap + result[dq][23:16] - 1;
                $display("NOTE DQ %0d first %0d width %0d centre %0d", dq, first_tap, result[dq][23:16],
                         result[dq][6:0]);
                if (result[dq][23:16] != 0) begin
                    if (last_tap >= TAPS)
                        fail("window past tap 127");
                    if (result[dq][6:0] != (first_tap + last_tap) / 2)
                        fail("centre not the middle of its window");
                    for (tap = first_tap; tap <= last_tap; tap = tap + 1)
                        if (shut(dq, tap, TAP_NS))
                            fail("window covers a shut tap");
                    if (first_tap > 0 && !shut(dq, first_tap - 1, -TAP_NS))
                        fail("window starts inside the eye");
                    if (last_tap < TAPS - 1 && !shut(dq, last_tap + 1, -TAP_NS))
                        fail("window ends inside the eye");
                end
                if (result[dq][23:16] < narrowest) narrowest = result[dq][23:16];
                if (result[dq][6:0] < lowest)      lowest    = result[dq][6:0];
                if (result[dq][6:0] > highest)     highest   = result[dq][6:0];
            end
            if (passed) begin
                if (status[2:0] != 3'b001)
                    fail("passed calibration not shown as done alone");
                if (status[15:8] != narrowest || status[22:16] != lowest || status[30:24] != highest) begin
                    $display("NOTE narrowest %0d lowest %0d highest %0d from the bits", narrowest, lowest, highest);
                    fail("summary differs from the bits");
                end
                if (narrowest < min_taps)
                    fail("passed with a window below the minimum");
            end else begin
                if (status[2:0] != 3'b011)
                    fail("failed calibration not shown as done and failed");
            end
        end
    endtask

    // Each DQ delay must sit at its own centre once calibration passes.
    task check_delays;
        begin
            if (dut.dq_pad[0].delay.tap != result[0][6:0])   fail("DQ 0 delay not at its centre");
            if (dut.dq_pad[7].delay.tap != result[7][6:0])   fail("DQ 7 delay not at its centre");
            if (dut.dq_pad[13].delay.tap != result[13][6:0]) fail("DQ 13 delay not at its centre");
            if (dut.dq_pad[22].delay.tap != result[22][6:0]) fail("DQ 22 delay not at its centre");
            if (dut.dq_pad[31].delay.tap != result[31][6:0]) fail("DQ 31 delay not at its centre");
        end
    endtask

    // ---------------------------------------------------------------
    // Traffic after calibration
    // ---------------------------------------------------------------
    function [31:0] pattern;
        input integer seed;
        input integer word;
        pattern = (seed * 32'h9E3779B1) ^ (word * 32'h85EBCA6B) ^ {word[7:0], seed[23:0]};
    endfunction

    integer beats_seen = 0;
    integer beat_errors = 0;
    integer read_seed = 0;
    integer w;

    always @(posedge clk_core)
        if (rd_rsp_valid) begin
            if (rd_rsp_data !== {pattern(read_seed, 2 * (beats_seen % 4) + 1), pattern(read_seed, 2 * (beats_seen % 4))})
                beat_errors = beat_errors + 1;
            beats_seen = beats_seen + 1;
        end

    // One chunk to bank 0, row 5, then reads of it. The first request
    // of each kind is held at the port from the given clock on.
    task write_and_read;
        input integer seed;
        input integer reads;
        begin
            for (w = 0; w < 4; w = w + 1) begin
                @(posedge clk_core);
                wb_wr_en   <= 1'b1;
                wb_wr_addr <= {3'd0, w[6:0]};
                wb_wr_data <= {pattern(seed, 2 * w + 1), pattern(seed, 2 * w)};
            end
            @(posedge clk_core);
            wb_wr_en  <= 1'b0;
            blk_valid <= 1'b1;
            blk       <= {3'd0, 2'd0, 13'd5, 6'd1};
            @(posedge clk_core);
            while (!blk_ready)
                @(posedge clk_core);
            blk_valid <= 1'b0;
            while (!blk_done)
                @(posedge clk_core);

            read_seed   = seed;
            beats_seen  = 0;
            beat_errors = 0;
            for (w = 0; w < reads; w = w + 1) begin
                rd_req_valid <= 1'b1;
                rd_req       <= {2'd0, 13'd5, 8'd0};
                @(posedge clk_core);
                while (!rd_req_ready)
                    @(posedge clk_core);
            end
            rd_req_valid <= 1'b0;
            repeat (200) @(posedge clk_core);
            if (beats_seen != 4 * reads || beat_errors != 0)
                fail("read back after calibration differs");
        end
    endtask

    // ---------------------------------------------------------------
    // Reset in traffic, request at the first clock after it
    // ---------------------------------------------------------------
    // Reads are in flight when the sdram domain alone is reset. A read
    // is then held at the port from the first core clock after the
    // release, and must be taken only once calibration is done. Its
    // data went with the missed refreshes, so only its beats are counted.
    real taken_at;

    task reset_in_traffic;
        begin
            rd_req_valid <= 1'b1;
            rd_req       <= {2'd0, 13'd5, 8'd0};
            repeat (6) @(posedge clk_core);
            rd_req_valid <= 1'b0;
            repeat (4) @(posedge clk_sdram);
            rst_sdram = 1'b1;
            hold_device;
            #300;
            @(negedge clk_sdram);
            rst_sdram = 1'b0;
            @(posedge clk_core);
            rd_req_valid <= 1'b1;
            @(posedge clk_core);
            while (!rd_req_ready)
                @(posedge clk_core);
            rd_req_valid <= 1'b0;
            taken_at   = $realtime;
            beats_seen = 0;
            repeat (200) @(posedge clk_core);
            $display("NOTE request held from the first clock after the sdram reset, taken at %0.3f us",
                     taken_at / 1000.0);
            if (beats_seen != 4)
                fail("held read not answered after calibration");
        end
    endtask

    // ---------------------------------------------------------------
    // Scenarios
    // ---------------------------------------------------------------
    real trip;

    initial begin
        #100;
        trip = centred_trip(5.1);
        $display("NOTE capture %0d degrees, centred round trip %0.3f ns, minimum window %0d taps",
                 dut.CAPTURE_PHASE, trip, min_taps);

        // skewed bits, each with its own window inside the range
        set_timing(trip, 0.6, 1.8);
        restart;
        wait_calibration;
        read_results;
        check_windows(1);
        check_delays;
        for (dq = 1; dq < 32; dq = dq + 1)
            if (result[dq][6:0] >= result[dq - 1][6:0])
                fail("centres do not follow the skews");
        write_and_read(11, 4);

        // sdram reset in traffic, access on the first clock after
        reset_in_traffic;
        wait_calibration;
        read_results;
        check_windows(1);
        write_and_read(12, 2);

        // one bit two taps narrower than the minimum
        set_timing(trip, 0.0, 0.0);
        set_bit(9, 0.0, (device.T_AC_NS + SDRAM_PERIOD + device.T_OH_NS - device.T_AC_NS * 2.0 -
                         TAP_NS * (min_taps - 2)) / 2.0);
        restart;
        wait_calibration;
        read_results;
        check_windows(0);
        if (result[9][23:16] != min_taps - 2 && result[9][23:16] != min_taps - 1 &&
            result[9][23:16] != min_taps - 3)
            fail("narrow bit not measured at two taps below the minimum");
        if (status[15:8] != result[9][23:16])
            fail("narrowest window not the narrow bit");
        repeat (2000) @(posedge clk_core);
        if (ready)
            fail("ready after a failed calibration");

        // one bit whose eye lies wholly beyond the last tap, so that
        // every tap sees a neighbouring word
        set_timing(trip, 0.0, 1.5);
        set_bit(20, -3.0, 1.5);
        restart;
        wait_calibration;
        read_results;
        check_windows(0);
        if (result[20] != 32'd0)
            fail("bit with no passing tap not reported as all zero");
        repeat (2000) @(posedge clk_core);
        if (ready)
            fail("ready after a failed calibration");

        // back to a clean eye at the budget's middle
        set_timing(5.1, 0.0, 0.0);
        restart;
        wait_calibration;
        read_results;
        check_windows(1);
        write_and_read(13, 2);

        // fast parts, with chance passes below the window
        device.set_undefined_random(1'b1);
        set_timing(0.65, 0.0, 0.0);
        restart;
        wait_calibration;
        read_results;
        check_windows(1);
        check_delays;
        if (ready)
            write_and_read(14, 2);
        else
            fail("not ready, so nothing read back");

        set_timing(1.9, 0.0, 0.0);
        restart;
        wait_calibration;
        read_results;
        check_windows(1);
        check_delays;
        if (ready)
            write_and_read(15, 2);
        else
            fail("not ready, so nothing read back");

        // past the slow end of the range, chance passes above the window
        set_timing(7.61, 0.0, 0.0);
        restart;
        wait_calibration;
        if (status[2:0] != 3'b011)
            fail("round trip past the range not shown as done and failed");
        repeat (2000) @(posedge clk_core);
        if (ready)
            fail("ready after a failed calibration");
        device.set_undefined_random(1'b0);

        if (device.error_count != 0)
            fail("device reported timing or protocol errors");
        if (failures == 0)
            $display("PASS tb_sdram_cal");
        else
            $display("FAIL tb_sdram_cal: %0d failures", failures);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_sdram_cal: time-out");
        $finish;
    end

endmodule
