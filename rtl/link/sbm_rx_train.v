// ===================================================================
// sbm_rx_train.v : per-pair delay training and clock-lane tracking
// ===================================================================
module sbm_rx_train #(
    parameter PAIRS         = 8,
    parameter EYE_MIN       = 16,
    parameter HALF_UI       = 35,
    parameter DRIFT_WORDS   = 8192,
    parameter DRIFT_LIMIT   = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 keep_rst,

    input  wire [7*PAIRS+6:0]   lane_bits,
    input  wire                 aligned,

    // ---- delays ---------------------------------------------------
    output reg                  delay_loadn,
    output reg                  delay_direction,
    output reg  [PAIRS:0]       delay_move,
    input  wire [PAIRS:0]       delay_cflag,

    // ---- link -----------------------------------------------------
    output reg  [1:0]           state,
    output reg                  align_enable,
    output reg                  clock_active,
    output reg                  retrain,

    // ---- status, kept over an rx reset ----------------------------
    output reg  [2:0]           sticky,
    output reg  [PAIRS:0]       failed,
    output reg  [31:0]          fail_count,
    output reg  [7:0]           drift_net,
    output reg  [7:0]           eye_narrowest,
    output reg  [7:0]           eye_widest,

    // ---- present taps ---------------------------------------------
    output wire [7*PAIRS+6:0]   taps
);

    localparam LANES = PAIRS + 1;
    localparam CLOCK = PAIRS;

    localparam [6:0] DATA_PATTERN  = 7'b1111000;
    localparam [6:0] CLOCK_PATTERN = 7'b1100011;

    localparam [1:0] S_WAIT  = 2'd0;
    localparam [1:0] S_SWEEP = 2'd1;
    localparam [1:0] S_ALIGN = 2'd2;
    localparam [1:0] S_TRACK = 2'd3;

    localparam [6:0]  EYE_SPAN   = EYE_MIN[6:0] - 7'd1;
    localparam [6:0]  HALF       = HALF_UI[6:0];
    localparam [12:0] DRIFT_LAST = DRIFT_WORDS[12:0] - 13'd1;

    function is_rotation;
        input [6:0] word;
        input [6:0] pattern;
        integer r;
        begin
            is_rotation = 1'b0;
            for (r = 0; r < 7; r = r + 1)
                if (word == ((pattern << r) | (pattern >> (7 - r))))
                    is_rotation = 1'b1;
        end
    endfunction

    // One circular block of three to five ones, which is what a data
    // pair reads on training even with a bit edge beside a sample.
    function is_block;
        input [6:0] word;
        integer r;
        reg [6:0] rotated;
        begin
            is_block = 1'b0;
            for (r = 0; r < 7; r = r + 1) begin
                rotated = (word << r) | (word >> (7 - r));
                if (rotated == 7'b1110000 || rotated == 7'b1111000 || rotated == 7'b1111100)
                    is_block = 1'b1;
            end
        end
    endfunction

    // ---- distance from tap 64 ---------------------------------------
    function [6:0] distance;
        input [6:0] tap;
        begin
            distance = tap[6] ? {1'b0, tap[5:0]} : 7'd64 - tap;
        end
    endfunction

    integer b, c, r;

    // ---- lane words -----------------------------------------------
    wire [6:0] clock_word = lane_bits[7*CLOCK +: 7];
    wire       clock_flat = clock_word == 7'h00 || clock_word == 7'h7F;

    // ---- clock activity and training -------------------------------
    // A sweep starts only once seven of the eight data pairs read
    // training, so that no sweep is spent on idle words between a
    // realign and the host's training run. Idle words never show it on
    // pairs 5 and 6, and one dead pair must still reach the sweep to be
    // reported.
    reg  [1:0] active_run;
    reg  [1:0] flat_run;
    reg  [1:0] train_run;
    reg        clock_seen;
    reg        clock_lost;
    reg        training_seen;

    reg one_missing;
    reg two_missing;
    always @* begin
        one_missing = 1'b0;
        two_missing = 1'b0;
        for (b = 0; b < PAIRS; b = b + 1)
            if (!is_block(lane_bits[7*b +: 7])) begin
                two_missing = two_missing | one_missing;
                one_missing = 1'b1;
            end
    end
    wire training_word = !two_missing;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active_run    <= 2'd0;
            flat_run      <= 2'd0;
            train_run     <= 2'd0;
            clock_seen    <= 1'b0;
            clock_lost    <= 1'b0;
            training_seen <= 1'b0;
        end else begin
            active_run    <= clock_flat ? 2'd0 : (active_run == 2'd3 ? 2'd3 : active_run + 1'b1);
            flat_run      <= clock_flat ? (flat_run == 2'd3 ? 2'd3 : flat_run + 1'b1) : 2'd0;
            train_run     <= !training_word ? 2'd0 : (train_run == 2'd3 ? 2'd3 : train_run + 1'b1);
            clock_seen    <= !clock_flat && active_run == 2'd3;
            clock_lost    <= clock_flat && flat_run == 2'd3;
            training_seen <= training_word && train_run == 2'd3;
        end
    end

    // ===============================================================
    // Sweep check pipeline
    // ===============================================================
    // A tap's slot is six words, its MOVE in word 0. Lane words reach
    // lane_bits three words after they are sampled at the pin, so the
    // check words of a slot (sampled in words 2 to 5) are read in word
    // 5 of that slot and words 0 to 2 of the next, and the verdict is
    // ready in word 3.
    reg  [2:0]       slot_word;
    reg  [7:0]       sweep_tap;
    reg  [6:0]       first [0:LANES-1];
    reg  [LANES-1:0] same;
    reg  [LANES-1:0] pass;
    reg              verdict;
    reg  [6:0]       verdict_tap;
    reg  [1:0]       finish;

    wire check_first = slot_word == 3'd5;
    wire check_last  = slot_word == 3'd2 && sweep_tap != 8'd0;
    wire checking    = check_first || slot_word <= 3'd2;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            same        <= {LANES{1'b0}};
            pass        <= {LANES{1'b0}};
            verdict     <= 1'b0;
            verdict_tap <= 7'd0;
            for (c = 0; c < LANES; c = c + 1)
                first[c] <= 7'd0;
        end else begin
            verdict <= 1'b0;
            if (state == S_SWEEP && checking) begin
                for (c = 0; c < LANES; c = c + 1) begin
                    if (check_first) begin
                        first[c] <= lane_bits[7*c +: 7];
                        same[c]  <= 1'b1;
                    end else
                        same[c]  <= same[c] && lane_bits[7*c +: 7] == first[c];
                end
            end
            if (state == S_SWEEP && check_last && finish == 2'd0) begin
                verdict     <= 1'b1;
                verdict_tap <= sweep_tap[6:0] - 1'b1;
                for (c = 0; c < LANES; c = c + 1)
                    pass[c] <= same[c] && lane_bits[7*c +: 7] == first[c] &&
                               is_rotation(first[c], (c == CLOCK) ? CLOCK_PATTERN : DATA_PATTERN);
            end
        end
    end

    // ===============================================================
    // Runs and choices
    // ===============================================================
    // A data pair chooses the run of EYE_MIN taps or more whose centre
    // is nearest the middle. A run cut by either end of the range is
    // placed HALF_UI taps from its inner edge, and is taken only where
    // no whole run qualifies, because its centre rests on the tap size.
    // The clock lane chooses the edge between runs of two words that is
    // nearest the middle. The first word of a tap stays in first[] until
    // the next tap's checks begin, so the runs read it from there.
    reg  [6:0]       run_start [0:PAIRS-1];
    reg  [6:0]       run_word  [0:LANES-1];
    reg  [LANES-1:0] run_active;
    reg  [PAIRS-1:0] restart;
    reg  [6:0]       last_pass;

    reg  [PAIRS-1:0] ended;
    reg  [PAIRS-1:0] ended_top;
    reg  [PAIRS-1:0] whole;
    reg              edge_found;
    reg  [6:0]       edge_tap;
    reg  [6:0]       edge_low;

    reg  [LANES-1:0] chosen;
    reg  [6:0]       target [0:LANES-1];
    reg  [6:0]       clock_low;
    reg  [6:0]       clock_high;

    wire [6:0]       ended_last  = verdict_tap - 1'b1;
    wire             sweep_start = state == S_WAIT && clock_seen && training_seen;
    wire [PAIRS-1:0] continued;

    genvar g;
    generate
        for (g = 0; g < PAIRS; g = g + 1) begin : run
            assign continued[g] = run_active[g] && pass[g] && first[g] == run_word[g];
        end
    endgenerate

    // ---- offers, two evaluators of four pairs each ------------------
    // Run ends hold for six words. Each evaluator takes one pair a word
    // in words 4, 5, 0 and 1 of the slot and writes its choice two
    // clocks later, so four pairs share one set of adders and no path
    // holds more than two carry chains.
    wire [1:0] pick    = (slot_word == 3'd4) ? 2'd0 : (slot_word == 3'd5) ? 2'd1 :
                         (slot_word == 3'd0) ? 2'd2 : 2'd3;
    wire       picking = slot_word != 3'd2 && slot_word != 3'd3;

    reg  [1:0] picked_valid;
    reg  [1:0] picked_index [0:1];
    reg  [1:0] picked_top;
    reg  [6:0] picked_first [0:1];
    reg  [6:0] picked_last  [0:1];

    reg  [1:0] offer;
    reg  [1:0] offer_whole;
    reg  [1:0] offer_index  [0:1];
    reg  [6:0] offer_tap    [0:1];
    reg  [6:0] offer_dist   [0:1];
    reg  [6:0] offer_held   [0:1];
    reg  [6:0] offer_span   [0:1];
    wire [1:0] offer_better;
    wire [1:0] offer_taken;

    generate
        for (g = 0; g < 2; g = g + 1) begin : evaluator
            wire [2:0] pair      = {g[0], pick};
            wire [6:0] span      = picked_last[g] - picked_first[g];
            wire [6:0] centre    = picked_first[g][6:1] + picked_last[g][6:1] +
                                   {6'd0, picked_first[g][0] & picked_last[g][0]};
            wire       from_zero = picked_first[g] == 7'd0;
            wire [6:0] cut_tap   = from_zero ? picked_last[g] - HALF : picked_first[g] + HALF;
            wire       cut_fits  = from_zero ? (!picked_top[g] && picked_last[g] >= HALF)
                                             : picked_first[g] <= 7'd127 - HALF;
            wire       whole_run = !from_zero && !picked_top[g];
            wire [6:0] tap_of    = whole_run ? centre : cut_tap;
            wire [3:0] held_lane = {1'b0, g[0], picked_index[g]};
            wire [3:0] lane      = {1'b0, g[0], offer_index[g]};
            wire [2:0] slot      = {g[0], offer_index[g]};

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    picked_valid[g] <= 1'b0;
                    picked_index[g] <= 2'd0;
                    picked_top[g]   <= 1'b0;
                    picked_first[g] <= 7'd0;
                    picked_last[g]  <= 7'd0;
                    offer[g]        <= 1'b0;
                    offer_whole[g]  <= 1'b0;
                    offer_index[g]  <= 2'd0;
                    offer_tap[g]    <= 7'd0;
                    offer_dist[g]   <= 7'd0;
                    offer_held[g]   <= 7'd0;
                    offer_span[g]   <= 7'd0;
                end else begin
                    picked_valid[g] <= state == S_SWEEP && picking && ended[pair];
                    picked_index[g] <= pick;
                    picked_top[g]   <= ended_top[pair];
                    picked_first[g] <= run_start[pair];
                    picked_last[g]  <= ended_top[pair] ? 7'd127 : ended_last;

                    offer[g]        <= picked_valid[g] && span >= EYE_SPAN && (whole_run || cut_fits);
                    offer_whole[g]  <= whole_run;
                    offer_index[g]  <= picked_index[g];
                    offer_tap[g]    <= tap_of;
                    offer_dist[g]   <= distance(tap_of);
                    offer_held[g]   <= distance(target[held_lane]);
                    offer_span[g]   <= span;
                end
            end

            assign offer_better[g] = !chosen[lane] || (offer_whole[g] && !whole[slot]) ||
                                     (offer_whole[g] == whole[slot] && offer_dist[g] < offer_held[g]);
            assign offer_taken[g]  = offer[g] && offer_better[g] && !sweep_start;
        end
    endgenerate

    wire [6:0] edge_mid = last_pass[6:1] + verdict_tap[6:1] + {6'd0, last_pass[0] & verdict_tap[0]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            run_active <= {LANES{1'b0}};
            restart    <= {PAIRS{1'b0}};
            ended      <= {PAIRS{1'b0}};
            ended_top  <= {PAIRS{1'b0}};
            whole      <= {PAIRS{1'b0}};
            last_pass  <= 7'd0;
            edge_found <= 1'b0;
            edge_tap   <= 7'd0;
            edge_low   <= 7'd0;
            chosen     <= {LANES{1'b0}};
            clock_low  <= 7'd0;
            clock_high <= 7'd0;
            for (r = 0; r < LANES; r = r + 1) begin
                run_word[r] <= 7'd0;
                target[r]   <= 7'd0;
            end
            for (r = 0; r < PAIRS; r = r + 1)
                run_start[r] <= 7'd0;
        end else if (sweep_start) begin
            run_active <= {LANES{1'b0}};
            restart    <= {PAIRS{1'b0}};
            ended      <= {PAIRS{1'b0}};
            whole      <= {PAIRS{1'b0}};
            edge_found <= 1'b0;
            chosen     <= {LANES{1'b0}};
        end else begin

            // ---- run ends and edges, one clock after the verdict ------
            // A run still open at tap 127 ends there, marked as cut. Run
            // ends hold until the next verdict.
            edge_found <= 1'b0;
            if (verdict) begin
                for (r = 0; r < PAIRS; r = r + 1) begin
                    ended[r]     <= continued[r] ? verdict_tap == 7'd127 : run_active[r];
                    ended_top[r] <= continued[r];
                    restart[r]   <= pass[r] && !continued[r];
                    if (!pass[r])
                        run_active[r] <= 1'b0;
                    else if (!continued[r]) begin
                        run_active[r] <= 1'b1;
                        run_word[r]   <= first[r];
                    end
                end

                if (pass[CLOCK]) begin
                    edge_found <= run_active[CLOCK] && first[CLOCK] != run_word[CLOCK];
                    edge_tap   <= edge_mid;
                    edge_low   <= run_word[CLOCK];
                    run_active[CLOCK] <= 1'b1;
                    run_word[CLOCK]   <= first[CLOCK];
                    last_pass         <= verdict_tap;
                end
            end

            // ---- run starts -------------------------------------------
            // A new run's first tap is written in word 2, after the
            // evaluators have read the start of the run that it follows.
            // None is written after tap 127, whose run ends the pairs
            // may read again before the sweep is judged.
            if (slot_word == 3'd2 && verdict_tap != 7'd127)
                for (r = 0; r < PAIRS; r = r + 1)
                    if (restart[r])
                        run_start[r] <= verdict_tap;

            // ---- choices ----------------------------------------------
            for (r = 0; r < 2; r = r + 1)
                if (offer_taken[r]) begin
                    chosen[{1'b0, r[0], offer_index[r]}] <= 1'b1;
                    whole[{r[0], offer_index[r]}]        <= offer_whole[r];
                    target[{1'b0, r[0], offer_index[r]}] <= offer_tap[r];
                end
            if (edge_found && (!chosen[CLOCK] || distance(edge_tap) < distance(target[CLOCK]))) begin
                chosen[CLOCK] <= 1'b1;
                target[CLOCK] <= edge_tap;
                clock_low     <= edge_low;
                clock_high    <= run_word[CLOCK];
            end
        end
    end

    // ---- spans of the chosen eyes -----------------------------------
    reg  [6:0] span_low  [0:3];
    reg  [6:0] span_high [0:3];

    always @(posedge clk) begin
        if (offer_taken[0])
            span_low[offer_index[0]] <= offer_span[0];
        if (offer_taken[1])
            span_high[offer_index[1]] <= offer_span[1];
    end

    // ===============================================================
    // Phase detector
    // ===============================================================
    // The clock lane sits on its chosen edge. A word of the lower side
    // votes for more delay, one of the upper side for less.
    reg  [3:0] vote_words;
    reg  [5:0] votes;
    reg        step_up;
    reg        step_down;
    reg        tracking;

    wire [5:0] votes_next = votes + ((clock_word == clock_low)  ? 6'd1 :
                                     (clock_word == clock_high) ? 6'h3F : 6'd0);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            vote_words <= 4'd0;
            votes      <= 6'd0;
            step_up    <= 1'b0;
            step_down  <= 1'b0;
        end else begin
            step_up   <= 1'b0;
            step_down <= 1'b0;
            if (!tracking) begin
                vote_words <= 4'd0;
                votes      <= 6'd0;
            end else begin
                vote_words <= vote_words + 1'b1;
                if (vote_words == 4'd15) begin
                    votes     <= 6'd0;
                    step_up   <= !votes_next[5] && votes_next >= 6'd8;
                    step_down <= votes_next[5] && votes_next <= 6'h38;
                end else
                    votes <= votes_next;
            end
        end
    end

    // ===============================================================
    // Sequence and delay moves
    // ===============================================================
    // All nine delays step together except in the return, so the taps
    // are kept as one common count. In tracking it is the offset from
    // the chosen taps, modulo 128, and a range end is seen when it
    // reaches the room above the highest choice or below the lowest.
    reg  [6:0]       common;
    reg              track_view;
    reg  [6:0]       top_room;
    reg  [6:0]       bottom_room;
    reg  [LANES-1:0] cflag_seen;
    reg              returning;
    reg              move_phase;
    reg  [6:0]       return_step;
    reg  [LANES-1:0] moving;
    reg              step_pending;
    reg              step_dir;
    reg  [12:0]      drift_words;
    reg  [7:0]       net;
    reg              drift_alarm;
    reg              range_end;
    reg              sweep_failed;
    reg              sweep_passed;

    // Each lane's adder gives its tap in tracking and, in the return,
    // all ones once the lane has come down to its choice.
    wire [6:0]       addend = returning ? return_step : common;
    wire [LANES-1:0] returned;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane
            wire [6:0] sum = target[g] + addend;
            assign returned[g]    = &sum;
            assign taps[7*g +: 7] = track_view ? sum : common;
        end
    endgenerate

    // The net count of a window stays within +-127, because every
    // delay stays within its range, so eight bits hold it.
    localparam [7:0] DRIFT_HIGH = DRIFT_LIMIT[7:0];
    localparam [7:0] DRIFT_LOW  = 8'd0 - DRIFT_LIMIT[7:0];

    wire [LANES-1:0] sweep_fail_mask = ~chosen | ~cflag_seen;
    wire [LANES-1:0] still_moving    = moving & ~returned;
    wire [6:0]       common_next     = common + {{6{tracking && step_dir}}, 1'b1};
    wire             at_top          = common == top_room;
    wire             at_bottom       = common == bottom_room;
    wire             step_now        = tracking && !step_up && !step_down && step_pending;
    wire             window_end      = tracking && drift_words == DRIFT_LAST;
    wire [7:0]       net_next        = !step_now ? net : step_dir ? net - 1'b1 : net + 1'b1;
    wire             drift_over      = net_next[7] ? net_next <= DRIFT_LOW : net_next >= DRIFT_HIGH;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= S_WAIT;
            delay_loadn     <= 1'b0;
            delay_direction <= 1'b0;
            delay_move      <= {LANES{1'b0}};
            align_enable    <= 1'b0;
            clock_active    <= 1'b0;
            retrain         <= 1'b0;
            slot_word       <= 3'd0;
            sweep_tap       <= 8'd0;
            cflag_seen      <= {LANES{1'b0}};
            finish          <= 2'd0;
            common          <= 7'd0;
            track_view      <= 1'b0;
            top_room        <= 7'd0;
            bottom_room     <= 7'd0;
            returning       <= 1'b0;
            move_phase      <= 1'b0;
            return_step     <= 7'd0;
            moving          <= {LANES{1'b0}};
            tracking        <= 1'b0;
            step_pending    <= 1'b0;
            step_dir        <= 1'b0;
            drift_words     <= 13'd0;
            net             <= 8'd0;
            drift_alarm     <= 1'b0;
            range_end       <= 1'b0;
            sweep_failed    <= 1'b0;
            sweep_passed    <= 1'b0;
        end else begin
            delay_move   <= {LANES{1'b0}};
            retrain      <= 1'b0;
            drift_alarm  <= 1'b0;
            range_end    <= 1'b0;
            sweep_failed <= 1'b0;
            sweep_passed <= 1'b0;
            cflag_seen   <= delay_cflag;
            clock_active <= state != S_WAIT;

            case (state)

            // ---- delays at tap 0, wait for the clock lane -----------
            S_WAIT: begin
                delay_loadn     <= 1'b0;
                delay_direction <= 1'b0;
                align_enable    <= 1'b0;
                tracking        <= 1'b0;
                returning       <= 1'b0;
                finish          <= 2'd0;
                common          <= 7'd0;
                track_view      <= 1'b0;
                if (clock_seen && training_seen) begin
                    state       <= S_SWEEP;
                    delay_loadn <= 1'b1;
                    slot_word   <= 3'd0;
                    sweep_tap   <= 8'd0;
                end
            end

            // ---- sweep all nine delays together ---------------------
            S_SWEEP: begin
                slot_word <= (slot_word == 3'd5) ? 3'd0 : slot_word + 1'b1;
                if (slot_word == 3'd5 && !sweep_tap[7])
                    sweep_tap <= sweep_tap + 1'b1;
                if (slot_word == 3'd5 && sweep_tap < 8'd127) begin
                    delay_move <= {LANES{1'b1}};
                    common     <= common_next;
                end

                // The sweep is judged in word 4 of the slot after the
                // last verdict, once both evaluators have written every
                // pair.
                if (verdict && verdict_tap == 7'd127)
                    finish <= 2'd1;
                if (finish == 2'd1 && slot_word == 3'd2)
                    finish <= 2'd2;
                if (finish == 2'd2 && slot_word == 3'd4) begin
                    finish <= 2'd0;
                    if (|sweep_fail_mask) begin
                        sweep_failed <= 1'b1;
                        state        <= S_WAIT;
                        delay_loadn  <= 1'b0;
                    end else begin
                        sweep_passed    <= 1'b1;
                        state           <= S_ALIGN;
                        returning       <= 1'b1;
                        move_phase      <= 1'b0;
                        return_step     <= 7'd0;
                        moving          <= {LANES{1'b1}};
                        delay_direction <= 1'b1;
                    end
                end
            end

            // ---- return to the choices, then word alignment ---------
            // Every delay starts at tap 127, so lane l stops after
            // 127 - target, which is ~target, steps down. The first
            // lane to stop gives the room above the choices, and the
            // last gives the lowest choice.
            S_ALIGN: begin
                if (returning) begin
                    move_phase <= !move_phase;
                    if (move_phase) begin
                        delay_move  <= moving;
                        return_step <= return_step + 1'b1;
                    end else begin
                        moving <= still_moving;
                        if (&moving && |returned)
                            top_room <= return_step;
                        if (still_moving == {LANES{1'b0}}) begin
                            returning    <= 1'b0;
                            move_phase   <= 1'b0;
                            align_enable <= 1'b1;
                            tracking     <= 1'b1;
                            drift_words  <= 13'd0;
                            net          <= 8'd0;
                            common       <= 7'd0;
                            track_view   <= 1'b1;
                            bottom_room  <= return_step + 1'b1;
                        end
                    end
                end else if (aligned)
                    state <= S_TRACK;
            end

            default:
                if (!aligned)
                    state <= S_ALIGN;
            endcase

            // ---- tracking moves, every delay together ----------------
            // A step is made only when no delay would leave its range.
            // Otherwise the link is dropped and trained again, because a
            // delay walked back through a bit time would corrupt frames.
            if (tracking) begin
                if (step_up || step_down) begin
                    if ((step_up && at_top) || (step_down && at_bottom)) begin
                        range_end <= 1'b1;
                        retrain   <= 1'b1;
                        state     <= S_WAIT;
                        tracking  <= 1'b0;
                    end else begin
                        step_pending    <= 1'b1;
                        step_dir        <= step_down;
                        delay_direction <= step_down;
                    end
                end else if (step_pending) begin
                    step_pending <= 1'b0;
                    delay_move   <= {LANES{1'b1}};
                    common       <= common_next;
                end

                // ---- drift window -----------------------------------
                drift_words <= drift_words + 1'b1;
                net         <= net_next;
                if (window_end) begin
                    net <= 8'd0;
                    if (drift_over) begin
                        drift_alarm <= 1'b1;
                        retrain     <= 1'b1;
                        state       <= S_WAIT;
                        tracking    <= 1'b0;
                    end
                end
            end

            // ---- clock lost -----------------------------------------
            if (clock_lost && state != S_WAIT) begin
                state    <= S_WAIT;
                tracking <= 1'b0;
            end
        end
    end

    // ===============================================================
    // Status kept over an rx reset
    // ===============================================================
    // These registers are cleared by the core reset only, so that a
    // retrain or a realign leaves the cause readable by the host.
    reg        clock_lost_seen;
    reg        eye_walk;
    reg  [3:0] eye_index;

    wire [2:0] eye_read  = sweep_passed ? 3'd0 : eye_index[2:0];
    wire [6:0] eye_span  = eye_read[2] ? span_high[eye_read[1:0]] : span_low[eye_read[1:0]];
    wire [7:0] eye_width = {1'b0, eye_span} + 8'd1;

    always @(posedge clk or posedge rst) begin
        if (rst)
            clock_lost_seen <= 1'b0;
        else
            clock_lost_seen <= clock_lost && state != S_WAIT;
    end

    always @(posedge clk or posedge keep_rst) begin
        if (keep_rst) begin
            sticky        <= 3'd0;
            failed        <= {LANES{1'b0}};
            fail_count    <= 32'd0;
            drift_net     <= 8'd0;
            eye_narrowest <= 8'd0;
            eye_widest    <= 8'd0;
            eye_walk      <= 1'b0;
            eye_index     <= 4'd0;
        end else begin
            if (drift_alarm)     sticky[0] <= 1'b1;
            if (range_end)       sticky[1] <= 1'b1;
            if (clock_lost_seen) sticky[2] <= 1'b1;

            if (window_end)
                drift_net <= net_next;

            if (sweep_failed) begin
                failed     <= sweep_fail_mask;
                fail_count <= fail_count + 1'b1;
            end

            // ---- eye widths, one pair a clock ---------------------
            if (sweep_passed) begin
                failed        <= {LANES{1'b0}};
                eye_walk      <= 1'b1;
                eye_index     <= 4'd1;
                eye_narrowest <= eye_width;
                eye_widest    <= eye_width;
            end else if (eye_walk) begin
                if (eye_width < eye_narrowest) eye_narrowest <= eye_width;
                if (eye_width > eye_widest)    eye_widest    <= eye_width;
                eye_index <= eye_index + 1'b1;
                if (eye_index == PAIRS - 1)
                    eye_walk <= 1'b0;
            end
        end
    end

endmodule
