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
    localparam [3:0] C_JUDGE  = 4'd5;
    localparam [3:0] C_STEP   = 4'd6;
    localparam [3:0] C_SUM    = 4'd7;
    localparam [3:0] C_DECIDE = 4'd8;
    localparam [3:0] C_CENTRE = 4'd9;
    localparam [3:0] C_DONE   = 4'd10;
    localparam [3:0] C_FAILED = 4'd11;

    localparam [1:0] RUN_BEFORE = 2'd0;
    localparam [1:0] RUN_INSIDE = 2'd1;
    localparam [1:0] RUN_AFTER  = 2'd2;

    reg  [3:0]  step;
    reg  [6:0]  tap;
    reg  [2:0]  wait_count;
    reg  [2:0]  words;
    reg  [31:0] mismatch;
    reg         running;
    reg         done;
    reg         failed;

    reg  [1:0]  run_state [0:31];
    reg  [6:0]  run_first [0:31];
    reg  [6:0]  run_last  [0:31];
    reg  [6:0]  centre    [0:31];

    reg  [5:0]  sum_index;
    reg         group_valid;
    reg         sum_valid;
    reg  [4:0]  sum_bit;
    reg  [1:0]  sum_state;
    reg  [6:0]  sum_first;
    reg  [6:0]  sum_last;
    reg  [6:0]  sum_old_centre;
    reg         measure_valid;
    reg  [4:0]  measure_bit;
    reg         measure_missing;
    reg  [7:0]  measure_width;
    reg  [6:0]  measure_centre;
    reg         sum_end;
    reg  [7:0]  narrowest;
    reg  [6:0]  lowest;
    reg  [6:0]  highest;
    reg         missing;
    reg  [6:0]  position;
    reg         move_phase;

    wire [7:0]  sum_width  = (sum_state == RUN_BEFORE) ? 8'd0 :
                             {1'b0, sum_last} - {1'b0, sum_first} + 8'd1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  sum_total  = {1'b0, sum_first} + {1'b0, sum_last};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  sum_centre = sum_total[7:1];

    integer i;

    // ---- per-bit runs of passing taps -----------------------------
    // A bit passes a tap when none of its eight words differed. Only
    // the first run counts, and a run still open at tap 127 is cut off
    // there.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (i = 0; i < 32; i = i + 1) begin
                run_state[i] <= RUN_BEFORE;
                run_first[i] <= 7'd0;
                run_last[i]  <= 7'd0;
            end
        end else if (step == C_LOAD) begin
            for (i = 0; i < 32; i = i + 1)
                run_state[i] <= RUN_BEFORE;
        end else if (step == C_JUDGE) begin
            for (i = 0; i < 32; i = i + 1)
                case (run_state[i])
                RUN_BEFORE:
                    if (mismatch[i] == 1'b0) begin
                        run_state[i] <= RUN_INSIDE;
                        run_first[i] <= tap;
                        run_last[i]  <= tap;
                    end
                RUN_INSIDE:
                    if (mismatch[i] == 1'b0)
                        run_last[i] <= tap;
                    else
                        run_state[i] <= RUN_AFTER;
                default: ;
                endcase
        end
    end

    // ---- main sequence --------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            step            <= C_IDLE;
            active          <= 1'b0;
            passed          <= 1'b0;
            request         <= 1'b0;
            request_write   <= 1'b0;
            delay_loadn     <= 1'b1;
            delay_direction <= 1'b0;
            delay_move      <= 32'd0;
            tap             <= 7'd0;
            wait_count      <= 3'd0;
            words           <= 3'd0;
            mismatch        <= 32'd0;
            running         <= 1'b0;
            done            <= 1'b0;
            failed          <= 1'b0;
            sum_index       <= 6'd0;
            group_valid     <= 1'b0;
            sum_valid       <= 1'b0;
            measure_valid   <= 1'b0;
            measure_bit     <= 5'd0;
            measure_missing <= 1'b0;
            measure_width   <= 8'd0;
            measure_centre  <= 7'd0;
            sum_end         <= 1'b0;
            narrowest       <= 8'd0;
            lowest          <= 7'd0;
            highest         <= 7'd0;
            missing         <= 1'b0;
            position        <= 7'd0;
            move_phase      <= 1'b0;
            for (i = 0; i < 32; i = i + 1)
                centre[i] <= 7'd0;
        end else begin
            case (step)
            C_IDLE:
                if (start) begin
                    step        <= C_LOAD;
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
                    request       <= 1'b1;
                    request_write <= 1'b1;
                end
            end

            // pattern burst to the reserved line
            C_WRITE:
                if (accepted) begin
                    step          <= C_READ;
                    request_write <= 1'b0;
                    tap           <= 7'd0;
                end

            // one read per tap
            C_READ:
                if (accepted) begin
                    step     <= C_WAIT;
                    request  <= 1'b0;
                    words    <= 3'd0;
                    mismatch <= 32'd0;
                end

            C_WAIT:
                if (word_valid) begin
                    mismatch <= mismatch | (word ^ PATTERN[32*words +: 32]);
                    words    <= words + 3'd1;
                    if (words == 3'd7)
                        step <= C_JUDGE;
                end

            C_JUDGE:
                if (tap == 7'd127) begin
                    step      <= C_SUM;
                    sum_index <= 6'd0;
                    narrowest <= 8'd128;
                    lowest    <= 7'd127;
                    highest   <= 7'd0;
                    missing   <= 1'b0;
                end else begin
                    step       <= C_STEP;
                    delay_move <= 32'hFFFF_FFFF;
                end

            // The read after a step leaves the controller at least six
            // clocks later, long after the delays have settled.
            C_STEP: begin
                delay_move <= 32'd0;
                tap        <= tap + 7'd1;
                step       <= C_READ;
                request    <= 1'b1;
            end

            // ---- centre, width and summary, one bit per clock -----
            C_SUM: begin
                if (sum_index != 6'd32)
                    sum_index <= sum_index + 6'd1;
                if (measure_valid) begin
                    centre[measure_bit] <= measure_centre;
                    if (measure_missing)
                        missing <= 1'b1;
                    if (measure_width < narrowest)
                        narrowest <= measure_width;
                    if (!measure_missing && measure_centre < lowest)
                        lowest <= measure_centre;
                    if (!measure_missing && measure_centre > highest)
                        highest <= measure_centre;
                end
                if (sum_end)
                    step <= C_DECIDE;
            end

            // failed is set a clock ahead of done, so a reader that
            // waits for done sees it settled
            C_DECIDE:
                if (missing || narrowest < MIN_TAPS[7:0]) begin
                    step    <= C_FAILED;
                    failed  <= 1'b1;
                end else begin
                    step            <= C_CENTRE;
                    delay_direction <= 1'b1;
                    position        <= 7'd127;
                    move_phase      <= 1'b0;
                end

            // every delay down from 127 to its own centre
            C_CENTRE: begin
                move_phase <= !move_phase;
                if (!move_phase) begin
                    if (position == lowest)
                        step <= C_DONE;
                    for (i = 0; i < 32; i = i + 1)
                        delay_move[i] <= position > centre[i];
                end else begin
                    delay_move <= 32'd0;
                    position   <= position - 7'd1;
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

            // summary pipeline: select, measure, then collect
            group_valid     <= step == C_SUM && sum_index != 6'd32;
            sum_valid       <= group_valid;
            measure_valid   <= sum_valid;
            measure_bit     <= sum_bit;
            measure_missing <= sum_state == RUN_BEFORE;
            measure_width   <= sum_width;
            measure_centre  <= sum_centre;
            sum_end         <= measure_valid && measure_bit == 5'd31;
        end
    end

    // ---------------------------------------------------------------
    // Bit selection
    // ---------------------------------------------------------------
    // The summary and the read-back share one select of a bit's run,
    // split over two clocks: one of eight bits in each group, then one
    // of the four groups.
    wire [4:0] select_index = (step == C_SUM) ? sum_index[4:0] : bit_index;

    reg  [1:0] group_state  [0:3];
    reg  [6:0] group_first  [0:3];
    reg  [6:0] group_last   [0:3];
    reg  [6:0] group_centre [0:3];
    reg  [4:0] group_index;
    integer    g;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (g = 0; g < 4; g = g + 1) begin
                group_state[g]  <= RUN_BEFORE;
                group_first[g]  <= 7'd0;
                group_last[g]   <= 7'd0;
                group_centre[g] <= 7'd0;
            end
            group_index    <= 5'd0;
            sum_bit        <= 5'd0;
            sum_state      <= RUN_BEFORE;
            sum_first      <= 7'd0;
            sum_last       <= 7'd0;
            sum_old_centre <= 7'd0;
        end else begin
            for (g = 0; g < 4; g = g + 1) begin
                group_state[g]  <= run_state[{g[1:0], select_index[2:0]}];
                group_first[g]  <= run_first[{g[1:0], select_index[2:0]}];
                group_last[g]   <= run_last[{g[1:0], select_index[2:0]}];
                group_centre[g] <= centre[{g[1:0], select_index[2:0]}];
            end
            group_index    <= select_index;
            sum_bit        <= group_index;
            sum_state      <= group_state[group_index[4:3]];
            sum_first      <= group_first[group_index[4:3]];
            sum_last       <= group_last[group_index[4:3]];
            sum_old_centre <= group_centre[group_index[4:3]];
        end
    end

    // ---------------------------------------------------------------
    // Results
    // ---------------------------------------------------------------
    assign status_word = {1'b0, highest, 1'b0, lowest, narrowest, 5'd0, running, failed, done};

    always @(posedge clk or posedge rst) begin
        if (rst)
            bit_word <= 32'd0;
        else if (sum_state == RUN_BEFORE)
            bit_word <= 32'd0;
        else
            bit_word <= {8'd0, sum_width, 1'b0, sum_first, 1'b0, sum_old_centre};
    end

endmodule
