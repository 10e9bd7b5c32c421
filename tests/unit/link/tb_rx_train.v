// ===================================================================
// tb_rx_train.v : delay trainer against modelled eye maps
// ===================================================================
`timescale 1ns/1ps

module tb_rx_train;

    localparam PAIRS = 8;
    localparam LANES = 9;
    localparam CLOCK = 8;
    localparam [6:0] DATA_PATTERN  = 7'b1111000;
    localparam [6:0] CLOCK_PATTERN = 7'b1100011;
    localparam integer BOUNDS  = 4;
    localparam integer WINDOW  = 8192;
    localparam integer EYE_MIN = 16;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg keep_rst = 1'b1;
    reg aligned = 1'b0;

    always #6.25 clk = ~clk;

    wire              delay_loadn;
    wire              delay_direction;
    wire [PAIRS:0]    delay_move;
    wire [PAIRS:0]    delay_cflag;
    wire [1:0]        state;
    wire              align_enable;
    wire              clock_active;
    wire              retrain;
    wire [2:0]        sticky;
    wire [PAIRS:0]    failed;
    wire [31:0]       fail_count;
    wire [7:0]        drift_net;
    wire [7:0]        eye_narrowest;
    wire [7:0]        eye_widest;
    wire [7*LANES-1:0] taps;
    reg  [7*LANES-1:0] lane_bits = {7*LANES{1'b0}};

    sbm_rx_train #(.PAIRS (PAIRS)) dut (
        .clk             (clk),
        .rst             (rst),
        .keep_rst        (keep_rst),
        .lane_bits       (lane_bits),
        .aligned         (aligned),
        .delay_loadn     (delay_loadn),
        .delay_direction (delay_direction),
        .delay_move      (delay_move),
        .delay_cflag     (delay_cflag),
        .state           (state),
        .align_enable    (align_enable),
        .clock_active    (clock_active),
        .retrain         (retrain),
        .sticky          (sticky),
        .failed          (failed),
        .fail_count      (fail_count),
        .drift_net       (drift_net),
        .eye_narrowest   (eye_narrowest),
        .eye_widest      (eye_widest),
        .taps            (taps)
    );

    // ===============================================================
    // Eye maps and delays
    // ===============================================================
    // Each lane has up to four boundaries in taps. At a position x (the
    // lane's tap plus the common shift) the lane shows its pattern
    // rotated once for every boundary below x, and within half a gap of
    // a boundary a random word. The clock lane's edge is then a dead
    // band in which the phase detector gets no vote.
    real    bound  [0:LANES-1][0:BOUNDS-1];
    real    gap    [0:LANES-1][0:BOUNDS-1];
    integer bounds [0:LANES-1];
    real    shift = 0.0;
    integer seed = 5;

    integer delay [0:LANES-1];
    integer errors = 0;
    integer check_errors = 0;
    integer words = 0;
    integer track_word = 0;
    integer clock_flat_words = 0;
    integer l, i, k;

    function [6:0] rotated;
        input [6:0] pattern;
        input integer r;
        begin
            rotated = (pattern << (r % 7)) | (pattern >> (7 - r % 7));
        end
    endfunction

    function stable_at;
        input integer lane;
        input real    x;
        integer b;
        begin
            stable_at = 1'b1;
            for (b = 0; b < bounds[lane]; b = b + 1)
                if (x > bound[lane][b] - gap[lane][b] / 2.0 && x < bound[lane][b] + gap[lane][b] / 2.0)
                    stable_at = 1'b0;
        end
    endfunction

    function integer region_at;
        input integer lane;
        input real    x;
        integer b;
        begin
            region_at = 0;
            for (b = 0; b < bounds[lane]; b = b + 1)
                if (x > bound[lane][b]) region_at = region_at + 1;
        end
    endfunction

    function [6:0] lane_word;
        input integer lane;
        real x;
        begin
            x = delay[lane] + shift;
            if (stable_at(lane, x))
                lane_word = rotated(lane == CLOCK ? CLOCK_PATTERN : DATA_PATTERN, region_at(lane, x));
            else
                lane_word = $random(seed);
        end
    endfunction

    task set_lane;
        input integer lane;
        input integer count;
        input real b0, g0, b1, g1, b2, g2;
        begin
            bounds[lane] = count;
            bound[lane][0] = b0;  gap[lane][0] = g0;
            bound[lane][1] = b1;  gap[lane][1] = g1;
            bound[lane][2] = b2;  gap[lane][2] = g2;
        end
    endtask

    // ---- delays and their controls --------------------------------
    // The delays follow the trainer's MOVE pulses as DELAYF does, and
    // lane words reach the trainer three words after the pin, as
    // through IDDR71B and the lane register.
    reg [7*LANES-1:0] pipe_0, pipe_1;
    reg [PAIRS:0]     last_move = 0;
    reg               last_direction = 1'b0;

    assign delay_cflag[0] = delay_direction ? delay[0] == 0 : delay[0] == 127;
    genvar g;
    generate
        for (g = 1; g < LANES; g = g + 1) begin : flag
            assign delay_cflag[g] = delay_direction ? delay[g] == 0 : delay[g] == 127;
        end
    endgenerate

    always @(posedge clk) begin
        words = words + 1;
        for (l = 0; l < LANES; l = l + 1) begin
            if (!delay_loadn)
                delay[l] = 0;
            if (delay_move[l]) begin
                if (last_move[l])
                    fault("MOVE held high for two clocks");
                if (!delay_loadn)
                    fault("MOVE while LOADN is low");
                else if (!delay_direction && delay[l] == 127)
                    fault("move past tap 127");
                else if (delay_direction && delay[l] == 0)
                    fault("move below tap 0");
                else
                    delay[l] = delay[l] + (delay_direction ? -1 : 1);
            end
        end
        if (|delay_move && delay_direction !== last_direction)
            fault("DIRECTION changed with a MOVE");
        last_move      = delay_move;
        last_direction = delay_direction;
        lane_bits <= pipe_1;
        pipe_1    <= pipe_0;
        for (l = 0; l < LANES; l = l + 1)
            pipe_0[7*l +: 7] <= clock_flat_words > 0 && l == CLOCK ? 7'h00 : lane_word(l);
        if (clock_flat_words > 0)
            clock_flat_words = clock_flat_words - 1;
    end


    task fault;
        input [8*40-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 10) $display("  %0t: %0s", $realtime, text);
        end
    endtask

    // ===============================================================
    // Reference choice
    // ===============================================================
    // The runs are found from the same maps, and each lane's choice is
    // made by the rules of the interface document: a whole eye of
    // EYE_MIN taps or more nearest tap 64, else a run cut by an end
    // placed HALF_UI taps from its inner edge, lower on a tie; for the
    // clock lane the edge between two runs nearest tap 64.
    localparam integer HALF_UI = 35;

    integer want [0:LANES-1];
    reg     want_ok [0:LANES-1];
    reg     want_whole;

    function integer away;
        input integer tap;
        away = tap >= 64 ? tap - 64 : 64 - tap;
    endfunction

    task offer;
        input integer lane;
        input integer tap;
        input         whole;
        begin
            if (!want_ok[lane] || (whole && !want_whole) ||
                (whole == want_whole && (away(tap) < away(want[lane]) ||
                                         (away(tap) == away(want[lane]) && tap < want[lane])))) begin
                want[lane]    = tap;
                want_ok[lane] = 1'b1;
                want_whole    = whole;
            end
        end
    endtask

    task take_run;
        input integer lane;
        input integer first;
        input integer last;
        begin
            if (lane != CLOCK && last - first + 1 >= EYE_MIN) begin
                if (first > 0 && last < 127)
                    offer(lane, (first + last) / 2, 1'b1);
                else if (first == 0 && last < 127 && last >= HALF_UI)
                    offer(lane, last - HALF_UI, 1'b0);
                else if (first > 0 && last == 127 && first <= 127 - HALF_UI)
                    offer(lane, first + HALF_UI, 1'b0);
            end
        end
    endtask

    task reference_choice;
        integer lane, tap, first, last, region;
        reg     running;
        begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                want_ok[lane] = 1'b0;
                want_whole    = 1'b0;
                running = 1'b0;
                last    = -1;
                region  = -1;
                for (tap = 0; tap < 128; tap = tap + 1) begin
                    if (!stable_at(lane, tap + shift)) begin
                        if (running) take_run(lane, first, tap - 1);
                        running = 1'b0;
                    end else begin
                        if (running && region_at(lane, tap + shift) != region)
                            take_run(lane, first, tap - 1);
                        if (lane == CLOCK && last >= 0 && region_at(lane, tap + shift) != region)
                            offer(lane, (last + tap) / 2, 1'b1);
                        if (!running || region_at(lane, tap + shift) != region)
                            first = tap;
                        running = 1'b1;
                        region  = region_at(lane, tap + shift);
                        last    = tap;
                    end
                end
                if (running) take_run(lane, first, 127);
            end
        end
    endtask

    // ===============================================================
    // Steps
    // ===============================================================
    task clocks;
        input integer count;
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    task check;
        input condition;
        input [8*64-1:0] text;
        begin
            if (!condition) begin
                check_errors = check_errors + 1;
                $display("  FAIL %0s", text);
            end
        end
    endtask

    // Runs the trainer from an rx reset until it reaches tracking or
    // has failed the given number of sweeps
    integer fails_before;
    task train;
        input integer sweeps;
        begin
            rst = 1'b1;
            aligned = 1'b0;
            clocks(4);
            rst = 1'b0;
            fails_before = fail_count;
            k = 0;
            while (k < 2000 * sweeps && state != 2'd2 && fail_count < fails_before + sweeps) begin
                @(posedge clk);
                k = k + 1;
            end
            if (state == 2'd2) begin
                wait (align_enable);
                track_word = words;
                clocks(20);
                aligned = 1'b1;
                clocks(4);
            end
        end
    endtask

    function integer tap_of;
        input integer lane;
        tap_of = taps[7*lane +: 7];
    endfunction

    integer offset [0:LANES-1];
    reg     offsets_kept;

    task record_offsets;
        begin
            for (l = 0; l < LANES; l = l + 1)
                offset[l] = delay[l] - delay[CLOCK];
            offsets_kept = 1'b1;
        end
    endtask

    // Moves the common shift at rate taps per window for the given
    // number of words, checking the offsets after each word. It stops
    // at a link error, whose word it keeps.
    integer error_word;

    task wander;
        input real    rate;
        input integer count;
        begin
            error_word = -1;
            while (count > 0 && error_word < 0) begin
                @(posedge clk);
                count = count - 1;
                shift = shift + rate / WINDOW;
                if (retrain)
                    error_word = words;
                for (l = 0; l < LANES; l = l + 1)
                    if (state == 2'd3 && delay[l] - delay[CLOCK] != offset[l])
                        offsets_kept = 1'b0;
            end
        end
    endtask

    // ---- clean maps -----------------------------------------------
    task clean_maps;
        begin
            shift = 0.0;
            for (l = 0; l < PAIRS; l = l + 1)
                set_lane(l, 2, 20.0 + 3 * l, 3.0, 91.0 + 3 * l, 3.0, 0.0, 0.0);
            set_lane(CLOCK, 2, 30.0, 1.0, 101.0, 1.0, 0.0, 0.0);
        end
    endtask

    // ===============================================================
    // Checks
    // ===============================================================
    integer check_count = 0;
    integer first_errors;

    task begin_check;
        input [8*40-1:0] name;
        begin
            check_count  = check_count + 1;
            first_errors = check_errors + errors;
            $display("== %0s", name);
        end
    endtask

    task end_check;
        input [8*40-1:0] name;
        begin
            if (check_errors + errors == first_errors) $display("PASS check %0s", name);
            else                                     $display("FAIL check %0s", name);
        end
    endtask

    task compare_choices;
        begin
            reference_choice;
            for (l = 0; l < LANES; l = l + 1) begin
                check(want_ok[l], "the map gives every lane a choice");
                $display("    lane %0d at tap %0d, rule gives %0d", l, tap_of(l), want[l]);
                check(!want_ok[l] || tap_of(l) == want[l], "choice by the rule");
                check(delay[l] == tap_of(l), "trainer's tap count equals the delay");
            end
        end
    endtask

    initial begin
        for (l = 0; l < LANES; l = l + 1) delay[l] = 0;
        clocks(4);
        keep_rst = 1'b0;

        // ---- choice nearest the middle ----------------------------
        // Pairs 0 and 1 have whole eyes, pair 2 only runs cut by the
        // ends, pair 3 a whole eye far from the middle beside a cut run
        // that would lie nearer, pair 4 one whole eye of exactly
        // EYE_MIN, pair 5 a run one tap short of EYE_MIN nearer the
        // middle than a longer one, pair 6 a run from tap 0 beside a
        // whole eye, pair 7 uneven gaps.
        begin_check("choice");
        clean_maps;
        set_lane(0, 2, 20.0, 4.0, 80.0, 4.0, 0.0, 0.0);
        set_lane(1, 3, 10.0, 2.0, 50.0, 2.0, 100.0, 2.0);
        set_lane(2, 1, 70.0, 2.0, 0.0, 0.0, 0.0, 0.0);
        set_lane(3, 2, 8.0, 2.0, 40.0, 2.0, 0.0, 0.0);
        set_lane(4, 2, 50.5, 2.0, 68.5, 2.0, 0.0, 0.0);
        set_lane(5, 3, 54.5, 2.0, 71.5, 2.0, 110.0, 2.0);
        set_lane(6, 2, 101.5, 3.0, 122.0, 2.0, 0.0, 0.0);
        set_lane(7, 3, 15.0, 5.0, 60.0, 1.0, 110.0, 9.0);
        train(1);
        check(state == 2'd3, "a clean sweep reaches tracking");
        compare_choices;
        check(failed == 9'h0 && fail_count == 0, "no failed sweep");
        end_check("choice");

        // ---- ends and EYE_MIN -------------------------------------
        // Pair 3 has only runs cut by the ends that cannot be placed
        // (to tap 30 and from tap 95), pair 5 only a whole run of 14
        // taps and pair 7 one of 15: the sweep fails with their bits,
        // and the count goes up by one a sweep.
        begin_check("ends and EYE_MIN");
        clean_maps;
        set_lane(3, 1, 62.5, 64.0, 0.0, 0.0, 0.0, 0.0);
        set_lane(5, 3, 26.0, 52.0, 66.5, 2.0, 97.5, 60.0);
        set_lane(7, 3, 26.0, 52.0, 67.5, 2.0, 98.5, 60.0);
        train(2);
        check(failed == 9'h0A8, "failed pairs 3, 5 and 7");
        check(fail_count == 2, "two failed sweeps counted");
        check(state != 2'd3, "no tracking after failed sweeps");
        $display("    failed %03h, count %0d", failed, fail_count);
        set_lane(CLOCK, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0);
        train(1);
        check(failed[CLOCK], "clock lane without an edge fails");
        end_check("ends and EYE_MIN");

        // ---- offsets kept in tracking -----------------------------
        // The phase wanders up and down by 30 taps at 6 taps a window,
        // every delay moves with the clock lane, and no alarm is raised.
        begin_check("offsets and window");
        clean_maps;
        train(1);
        check(state == 2'd3, "tracking after a clean sweep");
        compare_choices;
        record_offsets;
        wander(-6.0, 5 * WINDOW);
        wander(6.0, 5 * WINDOW);
        check(offsets_kept, "offsets kept while tracking");
        check(state == 2'd3 && !sticky[0] && !sticky[1], "no alarm and no range end at 6 taps a window");
        end_check("offsets and window");

        // ---- drift alarm window -----------------------------------
        // At 10 taps a window the net count reaches 8 within 6,600
        // words, but the alarm may come only at the end of a whole
        // window.
        begin_check("drift alarm");
        clean_maps;
        train(1);
        record_offsets;
        wander(-10.0, 3 * WINDOW);
        clocks(4);
        check(error_word > 0, "alarm at 10 taps a window");
        check(sticky[0] && !sticky[1], "drift alarm bit, no range end");
        check(error_word - track_word >= WINDOW, "alarm after a whole window");
        check(drift_net == 8'd9 || drift_net == 8'd10, "net count of the window read back");
        $display("    alarm %0d words into tracking, net %0d", error_word - track_word, $signed(drift_net));
        end_check("drift alarm");

        // ---- range end --------------------------------------------
        // The phase ramps the clock lane past tap 127: the last move
        // is not made, the link error is raised and the trainer starts
        // again, and no delay ever leaves its range.
        begin_check("range end");
        keep_rst = 1'b1;
        clocks(2);
        keep_rst = 1'b0;
        clean_maps;
        train(1);
        record_offsets;
        wander(-6.0, 30 * WINDOW);
        clocks(4);
        check(error_word > 0, "link error at the end of the range");
        $display("    link error with delays %0d and %0d of pair 7 and the clock lane", delay[7], delay[CLOCK]);
        check(sticky[1] && !sticky[0], "range end bit, no drift alarm");
        check(offsets_kept, "offsets kept up to the range end");
        end_check("range end");

        // ---- clock lost -------------------------------------------
        // Three flat clock-lane words are tolerated, four are a lost
        // clock.
        begin_check("clock lost");
        keep_rst = 1'b1;
        clocks(2);
        keep_rst = 1'b0;
        clean_maps;
        train(1);
        clock_flat_words = 3;
        clocks(20);
        check(state == 2'd3 && !sticky[2], "three flat words tolerated");
        clock_flat_words = 4;
        clocks(20);
        check(sticky[2], "clock lost bit after four flat words");
        check(state != 2'd3, "tracking left on a lost clock");
        end_check("clock lost");

        if (check_errors == 0 && errors == 0)
            $display("PASS rx_train: %0d checks", check_count);
        else
            $display("FAIL rx_train: %0d check failures, %0d delay protocol errors", check_errors, errors);
        $finish;
    end

endmodule
