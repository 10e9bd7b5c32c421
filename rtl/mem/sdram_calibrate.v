// ===================================================================
// sdram_calibrate.v : DQ input delay sweep and centring
// ===================================================================
module sdram_calibrate #(
    parameter integer   MIN_TAPS = 10,
    parameter [255:0]   PATTERN  = 256'd0
) (
    input  wire        clk,
    input  wire        rst,

    // controller
    input  wire        start,
    output reg         active,
    output reg         passed,
    output reg         request,
    output reg         request_write,
    input  wire        accepted,
    input  wire        word_valid,
    input  wire [31:0] word,

    // DQ input delays. They are kept because the fabric-only timing
    // build has no DELAYF to take them, and would drop the sequencer.
    (* keep *) output reg        delay_loadn,
    (* keep *) output reg        delay_direction,
    (* keep *) output reg [31:0] delay_move,

    // results
    output wire [31:0] status_word,
    input  wire [4:0]  bit_index,
    output reg  [31:0] bit_word
);

    // ---------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------
    localparam [3:0] C_IDLE   = 4'd0;
    localparam [3:0] C_LOAD   = 4'd1;
    localparam [3:0] C_WRITE  = 4'd2;
    localparam [3:0] C_READ   = 4'd3;
    localparam [3:0] C_WAIT   = 4'd4;
    localparam [3:0] C_WALK   = 4'd5;
    localparam [3:0] C_STEP   = 4'd6;
    localparam [3:0] C_SUM    = 4'd7;
    localparam [3:0] C_DECIDE = 4'd8;
    localparam [3:0] C_PLANE  = 4'd9;
    localparam [3:0] C_MOVE   = 4'd10;
    localparam [3:0] C_DONE   = 4'd11;
    localparam [3:0] C_FAILED = 4'd12;

    localparam [1:0] RUN_BEFORE = 2'd0;
    localparam [1:0] RUN_INSIDE = 2'd1;
    localparam [1:0] RUN_AFTER  = 2'd2;
    localparam [1:0] RUN_SHORT  = 2'd3;

    reg  [3:0]  step;
    reg  [6:0]  tap;
    reg  [2:0]  wait_count;
    reg  [2:0]  words;
    reg  [31:0] bit_flags;
    reg         flags_clear;
    reg         flags_gather;
    reg         flags_shift;
    reg         flags_collect;
    reg         running;
    reg         done;
    reg         failed;

    reg  [4:0]  walk;
    reg         walking;
    reg         fetch_valid;
    reg         measure_valid;
    reg  [7:0]  narrowest;
    reg  [6:0]  lowest;
    reg  [6:0]  highest;
    reg         missing;
    reg  [2:0]  plane;
    reg  [6:0]  moves;
    reg         move_phase;

    wire        moves_left = moves > 7'd0;

    // ---------------------------------------------------------------
    // Per-bit runs
    // ---------------------------------------------------------------
    // One word a DQ bit: [15:14] run state, [13:7] first tap, [6:0]
    // last tap. It is small enough for distributed RAM, read and
    // written one bit per clock.
    reg  [15:0] runs [0:31];
    reg  [15:0] run_word;

    wire [4:0]  run_address = walking ? walk : bit_index;
    wire [15:0] run_read    = runs[run_address];

    integer i;

    initial
        for (i = 0; i < 32; i = i + 1)
            runs[i] = 16'd0;

    // A bit passes a tap when none of its eight words differed. The
    // first run of at least MIN_TAPS taps is kept. A shorter run is
    // kept only until the next run starts, so a chance pass below the
    // window does not end the search, while a bit whose only run is
    // short still reports its width. A run still open at tap 127 is cut
    // off there. Tap 0 ignores what the last calibration left behind.
    // A bit's word is written back a clock after it is read, from the
    // registered read, because the address select, the RAM read and
    // the update in one clock missed 125 MHz in the full device. The
    // walk reads a new bit every clock, so no write meets its read.
    reg         walk_write;
    reg  [4:0]  walk_address;
    reg         walk_flag;

    // A run that fails at this tap is long enough when it started at
    // least MIN_TAPS taps earlier. The bound follows the tap, which
    // holds through its walk.
    reg         tap_reach_ok;
    reg  [6:0]  tap_reach;

    always @(posedge clk) begin
        walk_write   <= step == C_WALK;
        walk_address <= walk;
        walk_flag    <= bit_flags[0];
        tap_reach_ok <= tap >= MIN_TAPS[6:0];
        tap_reach    <= tap - MIN_TAPS[6:0];
    end

    wire        walk_pass  = !walk_flag;
    wire        walk_long  = tap_reach_ok && run_word[13:7] <= tap_reach;
    wire [1:0]  walk_state = (tap == 7'd0) ? RUN_BEFORE : run_word[15:14];
    reg  [1:0]  next_state;
    reg  [6:0]  next_first;
    reg  [6:0]  next_last;

    always @* begin
        next_state = walk_state;
        next_first = run_word[13:7];
        next_last  = run_word[6:0];
        case (walk_state)
        RUN_BEFORE, RUN_SHORT:
            if (walk_pass) begin
                next_state = RUN_INSIDE;
                next_first = tap;
                next_last  = tap;
            end
        RUN_INSIDE:
            if (walk_pass)
                next_last = tap;
            else if (walk_long)
                next_state = RUN_AFTER;
            else
                next_state = RUN_SHORT;
        default: ;
        endcase
    end

    always @(posedge clk)
        if (walk_write)
            runs[walk_address] <= {next_state, next_first, next_last};

    // ---- read-back and measure ------------------------------------
    // The word read is registered before its width and centre are
    // formed, because the RAM read and both adders do not fit in one
    // clock at 166 MHz.
    wire [1:0]  sum_state = run_word[15:14];
    wire [6:0]  sum_first = run_word[13:7];
    wire [6:0]  sum_last  = run_word[6:0];
    wire [7:0]  sum_width = {1'b0, sum_last} - {1'b0, sum_first} + 8'd1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  sum_total  = {1'b0, sum_first} + {1'b0, sum_last};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  sum_centre = sum_total[7:1];

    wire [7:0]  measure_width   = bit_word[23:16];
    wire [6:0]  measure_centre  = bit_word[6:0];
    wire        measure_missing = measure_width == 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            run_word <= 16'd0;
            bit_word <= 32'd0;
        end else begin
            run_word <= run_read;
            if (sum_state == RUN_BEFORE)
                bit_word <= 32'd0;
            else
                bit_word <= {8'd0, sum_width, 1'b0, sum_first, 1'b0, sum_centre};
        end
    end

    // Read words enter through registers of their own, apart from the
    // channel's packing, which sits beside the DQ pins.
    reg         read_valid;
    reg  [31:0] read_word;

    always @(posedge clk or posedge rst)
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= word_valid;

    always @(posedge clk)
        read_word <= word;

    // The last walk clock and the last tap are flagged a clock ahead.
    // A walk counts every clock and stops only at 0, and the tap holds
    // through its walk, so the flags equal the compares they replace
    // and no compare sits in the sequence's own decisions.
    reg walk_end;
    reg tap_end;

    always @(posedge clk) begin
        walk_end <= walk == 5'd30;
        tap_end  <= tap == 7'd127;
    end

    // The controller's accept is logic on its pending slot, so it is
    // registered before the sequence acts on it. The request thus stays
    // high for one clock after its accept; the controller's pending slot
    // is full in that clock, so it cannot accept a second burst there
    // (checked in simulation below).
    reg accept_q;

    always @(posedge clk or posedge rst)
        if (rst)
            accept_q <= 1'b0;
        else
            accept_q <= accepted;

    // ---------------------------------------------------------------
    // Main sequence
    // ---------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            step            <= C_IDLE;
            active          <= 1'b0;
            passed          <= 1'b0;
            request         <= 1'b0;
            request_write   <= 1'b0;
            delay_loadn     <= 1'b1;
            delay_direction <= 1'b0;
            tap             <= 7'd0;
            wait_count      <= 3'd0;
            words           <= 3'd0;
            flags_clear     <= 1'b0;
            flags_gather    <= 1'b0;
            flags_shift     <= 1'b0;
            flags_collect   <= 1'b0;
            running         <= 1'b0;
            done            <= 1'b0;
            failed          <= 1'b0;
            walk            <= 5'd0;
            walking         <= 1'b0;
            fetch_valid     <= 1'b0;
            measure_valid   <= 1'b0;
            narrowest       <= 8'd0;
            lowest          <= 7'd0;
            highest         <= 7'd0;
            missing         <= 1'b0;
            plane           <= 3'd0;
            moves           <= 7'd0;
            move_phase      <= 1'b0;
        end else begin
            case (step)
            C_IDLE:
                if (start) begin
                    step        <= C_LOAD;
                    flags_clear <= 1'b1;
                    active      <= 1'b1;
                    running     <= 1'b1;
                    delay_loadn <= 1'b0;
                    wait_count  <= 3'd0;
                end

            // every delay back to tap 0
            C_LOAD: begin
                wait_count <= wait_count + 3'd1;
                if (wait_count == 3'd3)
                    delay_loadn <= 1'b1;
                if (wait_count == 3'd7) begin
                    step          <= C_WRITE;
                    flags_clear   <= 1'b0;
                    request       <= 1'b1;
                    request_write <= 1'b1;
                end
            end

            // pattern burst to the reserved line
            C_WRITE:
                if (accept_q) begin
                    step          <= C_READ;
                    request_write <= 1'b0;
                    tap           <= 7'd0;
                end

            // One read per tap. The flags are clear here: C_LOAD clears
            // them and each walk shifts all 32 out, so the accept reaches
            // no flag.
            C_READ:
                if (accept_q) begin
                    step         <= C_WAIT;
                    flags_gather <= 1'b1;
                    request      <= 1'b0;
                    words        <= 3'd0;
                end

            C_WAIT:
                if (read_valid) begin
                    words <= words + 3'd1;
                    if (words == 3'd7) begin
                        step         <= C_WALK;
                        flags_gather <= 1'b0;
                        flags_shift  <= 1'b1;
                        walking      <= 1'b1;
                    end
                end

            // results of this tap into the runs, one bit per clock
            C_WALK: begin
                walk <= walk + 5'd1;
                if (walk_end) begin
                    flags_shift <= 1'b0;
                    if (tap_end) begin
                        step          <= C_SUM;
                        flags_collect <= 1'b1;
                        narrowest     <= 8'd128;
                        lowest        <= 7'd127;
                        highest       <= 7'd0;
                        missing       <= 1'b0;
                        plane         <= 3'd6;
                    end else begin
                        step       <= C_STEP;
                        walking    <= 1'b0;
                    end
                end
            end

            // The read after a step leaves the controller at least six
            // clocks later, long after the delays have settled.
            C_STEP: begin
                tap        <= tap + 7'd1;
                step       <= C_READ;
                request    <= 1'b1;
            end

            // ---- width and centre summary, top move plane --------
            C_SUM: begin
                if (measure_valid) begin
                    if (measure_missing)
                        missing <= 1'b1;
                    if (measure_width < narrowest)
                        narrowest <= measure_width;
                    if (!measure_missing && measure_centre < lowest)
                        lowest <= measure_centre;
                    if (!measure_missing && measure_centre > highest)
                        highest <= measure_centre;
                end
                if (!walking && !fetch_valid && !measure_valid) begin
                    step          <= C_DECIDE;
                    flags_collect <= 1'b0;
                end
            end

            // failed is set a clock ahead of done, so a reader that
            // waits for done sees it settled
            C_DECIDE:
                if (missing || narrowest < MIN_TAPS[7:0]) begin
                    step    <= C_FAILED;
                    failed  <= 1'b1;
                end else begin
                    step            <= C_MOVE;
                    delay_direction <= 1'b1;
                    moves           <= 7'd64;
                    move_phase      <= 1'b0;
                end

            // ---- every delay down from 127 to its own centre -----
            // A bit moves 127 - centre taps, which is the centre
            // inverted. Each plane of that count moves the bits that
            // have it set by its weight, so the 32 centres need no
            // registers of their own.
            C_PLANE:
                if (!walking && !fetch_valid && !measure_valid) begin
                    step          <= C_MOVE;
                    flags_collect <= 1'b0;
                    moves         <= 7'd1 << plane;
                    move_phase    <= 1'b0;
                end

            C_MOVE: begin
                move_phase <= !move_phase;
                if (!move_phase) begin
                    if (moves_left) begin
                        moves <= moves - 7'd1;
                    end else if (plane == 3'd0) begin
                        step <= C_DONE;
                    end else begin
                        step          <= C_PLANE;
                        flags_collect <= 1'b1;
                        plane         <= plane - 3'd1;
                        walking       <= 1'b1;
                    end
                end
            end

            C_DONE: begin
                active  <= 1'b0;
                passed  <= 1'b1;
                running <= 1'b0;
                done    <= 1'b1;
            end

            C_FAILED: begin
                active  <= 1'b0;
                running <= 1'b0;
                done    <= 1'b1;
            end

            default: step <= C_IDLE;
            endcase

            // ---- summary walks ------------------------------------
            // Each bit's word is read, measured and then collected, two
            // clocks behind the walk.
            if (step == C_SUM || step == C_PLANE) begin
                if (walking) begin
                    walk <= walk + 5'd1;
                    if (walk_end)
                        walking <= 1'b0;
                end
            end
            fetch_valid   <= walking && (step == C_SUM || step == C_PLANE);
            measure_valid <= fetch_valid;
        end
    end

    // ---- per-bit flags ------------------------------------------------
    // The flags load from one-hot copies of the steps that write them,
    // set and cleared with the step itself, because the step decode into
    // 32 flags missed the sdram clock in a grade-7 placement. C_LOAD
    // clears them, each tap's read gathers its errors, the walk shifts
    // them out, and the summary walks collect the move plane.
    always @(posedge clk or posedge rst)
        if (rst)
            bit_flags <= 32'd0;
        else if (flags_clear)
            bit_flags <= 32'd0;
        else if (flags_gather) begin
            if (read_valid)
                bit_flags <= bit_flags | (read_word ^ PATTERN[32*words +: 32]);
        end else if (flags_shift)
            bit_flags <= bit_flags >> 1;
        else if (flags_collect && measure_valid)
            bit_flags <= {!measure_centre[plane], bit_flags[31:1]};

    // ---- DELAYF moves -----------------------------------------------
    // Every delay steps up after each tap but the last, and in the
    // return the bits of the plane step down on every other clock. Each
    // decision is one register beside the sequence, so the 32 move
    // registers, which the placer pulls toward the DQ pins, see no
    // logic of the sequence. The plane's mask holds for at least four
    // clocks after its last move, so it is read a clock late.
    reg        moving_all;
    reg        moving_bits;
    reg [31:0] move_bits;

    always @(posedge clk or posedge rst)
        if (rst) begin
            moving_all  <= 1'b0;
            moving_bits <= 1'b0;
        end else begin
            moving_all  <= step == C_WALK && walk_end && !tap_end;
            moving_bits <= step == C_MOVE && !move_phase && moves_left;
        end

    // The mask and the move registers have no reset, which would fan out
    // from the reset copy along the DQ pins. They follow the two reset
    // decisions, so the moves are low from the third clock of a reset. A
    // move in the first two is harmless, because calibration starts by
    // loading every delay to tap 0.
    initial begin
        move_bits  = 32'd0;
        delay_move = 32'd0;
    end

    always @(posedge clk)
        move_bits <= moving_all ? 32'hFFFF_FFFF : moving_bits ? bit_flags : 32'd0;

    always @(posedge clk)
        delay_move <= move_bits;

    // ---------------------------------------------------------------
    // Results
    // ---------------------------------------------------------------
    assign status_word = {1'b0, highest, 1'b0, lowest, narrowest, 5'd0, running, failed, done};

`ifndef SYNTHESIS
    // ---- simulation checks ---------------------------------------
    reg [31:0] plane_mask;

    always @(posedge clk) begin
        plane_mask <= bit_flags;
        if ((walking && walk_end != (walk == 5'd31)) || (step == C_WALK && tap_end != (tap == 7'd127)))
            $display("CALIBRATE ERROR: walk-end or last-tap flag differs from its compare at %0t", $realtime);
        if (moving_bits && bit_flags != plane_mask)
            $display("CALIBRATE ERROR: plane mask changed under a move at %0t", $realtime);
        if (step == C_READ && bit_flags !== 32'd0)
            $display("CALIBRATE ERROR: flags not clear before a tap's read at %0t", $realtime);
        if (accepted && accept_q)
            $display("CALIBRATE ERROR: a burst accepted in the clock after another at %0t", $realtime);
        if ({flags_clear, flags_gather, flags_shift, flags_collect} !=
            {step == C_LOAD, step == C_WAIT, step == C_WALK, step == C_SUM || step == C_PLANE})
            $display("CALIBRATE ERROR: flag step copies differ from the step at %0t", $realtime);
    end
`endif

endmodule
