// ===================================================================
// tb_top.v : top-level testbench, host, memories and monitors
// ===================================================================
`timescale 1ns/1ps
`include "sbm_defs.vh"

`ifdef TB_BIT_LINK
`ifndef SBM_RX_FWD_PLL
`define TB_MESO_HOST
`endif
`endif

// pairs that failed the last sweep, bit 8 the clock lane
`define TB_RX_FAILED_PAIRS dut.link_rx.trainer.failed

module tb_top;

    parameter LANES = 7;
    parameter GRADE = 8;

    localparam [55:0] TRAIN_WORD = {8{7'b1111000}};
    localparam real   WORD_NS    = 12.5;
    localparam real   RESET_NS   = 2000.0;
    localparam real   GRANT_SETTLE_NS = 2000.0;

    // ---- run files and limits -------------------------------------
    reg [8*256-1:0] words_path;
    reg [8*256-1:0] trace_path;
    integer trace;
    integer expect_messages;
    integer train_cap;
    real    drift_ppm = 300.0;
    real    drift_period_us = 700.0;
    real    limit_us;
    real    drain_us;

    integer errors = 0;

    task note_error;
        input [8*64-1:0] text;
        begin
            errors = errors + 1;
            $fwrite(trace, "%0d ERROR %0s\n", $time, text);
        end
    endtask

    // ---- CRC-8 of bytes 0..5, polynomial 0x07, MSB first ----------
    function [7:0] crc8_of;
        input [47:0] bytes;
        integer k, b;
        reg [7:0] crc;
        begin
            crc = 8'h00;
            for (k = 0; k < 6; k = k + 1)
                for (b = 7; b >= 0; b = b - 1)
                    crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bytes[8*k + b]) ? 8'h07 : 8'h00);
            crc8_of = crc;
        end
    endfunction

    // ---- CRC-32, reflected, over the seven bytes of a word --------
    function [31:0] crc32_word;
        input [31:0] state;
        input [55:0] word;
        integer b;
        reg [31:0] crc;
        begin
            crc = state;
            for (b = 0; b < 56; b = b + 1)
                crc = (crc >> 1) ^ ((crc[0] ^ word[b]) ? 32'hEDB88320 : 32'h0);
            crc32_word = crc;
        end
    endfunction

    function [55:0] idle_word;
        input [6:0] seq;
        input [7:0] ctu_count;
        input [7:0] ref_count;
        reg [47:0] bytes;
        begin
            bytes     = {16'h0, ref_count, ctu_count, 1'b0, seq, `IDLE_SYNC};
            idle_word = {crc8_of(bytes), bytes};
        end
    endfunction

    // (grant - n) mod 256 within 1 to 127
    function granted;
        input [7:0] grant;
        input [7:0] n;
        reg   [7:0] d;
        begin
            d = grant - n;
            granted = (d != 8'd0) && !d[7];
        end
    endfunction

    // ===============================================================
    // Clocks
    // ===============================================================
    // The reference runs at exactly 25 MHz. The host word clock drifts
    // on a triangle of +-drift_ppm with period drift_period_us. Edges
    // are placed on an absolute real-time grid, so picosecond rounding
    // never accumulates into a frequency error.
    reg ref_clk  = 1'b0;
    reg word_clk = 1'b0;
    reg reset_n  = 1'b0;
    reg clock_stopped = 1'b0;

    always #20.0 ref_clk = ~ref_clk;

    real word_edge_ns = 0.0;
    real word_ppm     = 0.0;
    real link_start_ns = -1.0;

    function real drift_at;
        input real t_ns;
        real phase;
        begin
            phase = t_ns / (drift_period_us * 1000.0);
            phase = phase - $floor(phase);
            if (phase < 0.5) drift_at = drift_ppm * (4.0 * phase - 1.0);
            else             drift_at = drift_ppm * (3.0 - 4.0 * phase);
        end
    endfunction

`ifdef TB_BIT_LINK
`ifdef SBM_RX_FWD_PLL
    // ---- bit-level host transmitter -------------------------------
    // Seven bit times per word clock, forwarded clock 1100011, bit t of
    // pair p is word bit 7p + 6 - t. Data and clock change together.
    reg        rx_clk_line = 1'b0;
    reg  [7:0] rx_data_line = 8'h0;
    reg [55:0] rx_word = TRAIN_WORD;
    reg [55:0] shift_word = TRAIN_WORD;
    integer    bit_time = 0;
    integer    in_pair;
    localparam [6:0] CLOCK_BITS = 7'b1100011;

    always begin
        if (clock_stopped) begin
            rx_clk_line = 1'b0;
            wait (!clock_stopped);
            word_edge_ns = $realtime;
        end
        if (bit_time == 0) begin
            shift_word = rx_word;
            word_clk   = 1'b1;
        end else if (bit_time == 4)
            word_clk = 1'b0;
        rx_clk_line = CLOCK_BITS[6 - bit_time];
        for (in_pair = 0; in_pair < 8; in_pair = in_pair + 1)
            rx_data_line[in_pair] = shift_word[7*in_pair + 6 - bit_time];
        word_ppm     = drift_at($realtime);
        word_edge_ns = word_edge_ns + WORD_NS * (1.0 + 1.0e-6 * word_ppm) / 7.0;
        bit_time     = (bit_time + 1) % 7;
        #(word_edge_ns - $realtime);
    end
`else
    // ---- bit-level host transmitter, one oscillator ---------------
    // The host's bit grid runs from the reference's oscillator, 16 words
    // every 5 reference periods, scaled only by +offset_ppm. Each of the
    // nine lines (data pairs 0 to 7, clock lane 8) leaves the grid with
    // its own delay: the common phase and wander, its skew, and its
    // jitter. Bit t of pair p is word bit 7p + 6 - t, and the clock lane
    // sends 1100011.
    localparam [6:0]   CLOCK_BITS = 7'b1100011;
    localparam real    BIT_NS     = WORD_NS / 7.0;
    localparam integer HISTORY    = 32;
    localparam real    LINE_BASE_NS = 4.0;

    wire       rx_clk_line;
    wire [7:0] rx_data_line;
    wire [8:0] line_out;
    reg [55:0] rx_word = TRAIN_WORD;
    reg [55:0] shift_word = TRAIN_WORD;
    reg  [8:0] grid_bits = 9'h0;
    reg  [8:0] grid_history [0:HISTORY-1];
    integer    bit_time = 0;
    integer    grid_count = 0;
    integer    in_pair;

    // ---- link settings --------------------------------------------
    real       offset_ppm = 0.0;
    real       phase_ns = 0.0;
    real       return_phase_ns = 0.0;
    real       wander_peak_ns = 0.0;
    real       wander_rate = 0.0;
    real       wander_start_ns = 0.0;
    reg [8*16-1:0] wander_shape = "none";
    real       skew_ns [0:8];
    real       return_skew_ns [0:8];
    real       jitter_ns = 0.0;
    reg  [8:0] jitter_lines = 9'h0;
    real       jitter_until_ns = 0.0;
    integer    jitter_seed = 1;
    reg        skew_change = 1'b0;

    // The frequency offset, like the wander, starts where the host's
    // first training run ends, so that a case sets its phases there.
    function real grid_time;
        input integer n;
        real t_ns;
        begin
            t_ns = n * BIT_NS;
            if (link_start_ns >= 0.0 && t_ns > link_start_ns)
                t_ns = t_ns + (t_ns - link_start_ns) * 1.0e-6 * offset_ppm;
            grid_time = t_ns;
        end
    endfunction

    // Wander and the end of jitter count from the end of the host's
    // first training run. A ramp climbs at the rate to its peak and
    // stays there. A triangle goes from 0 to the peak, down to minus the
    // peak and back.
    function real wander_at;
        input real t_ns;
        real travel, peak;
        begin
            peak   = wander_peak_ns < 0.0 ? -wander_peak_ns : wander_peak_ns;
            travel = (t_ns - link_start_ns - wander_start_ns) * wander_rate * 1.0e-6;
            if (link_start_ns < 0.0 || travel <= 0.0 || peak == 0.0)
                wander_at = 0.0;
            else if (wander_shape == "ramp")
                wander_at = travel < peak ? travel : peak;
            else if (wander_shape == "triangle") begin
                travel = travel - 4.0 * peak * $floor(travel / (4.0 * peak));
                if (travel < peak)             wander_at = travel;
                else if (travel < 3.0 * peak)  wander_at = 2.0 * peak - travel;
                else                           wander_at = travel - 4.0 * peak;
            end else
                wander_at = 0.0;
            if (wander_peak_ns < 0.0)
                wander_at = -wander_at;
        end
    endfunction

    // Each jittered edge moves early or late by the whole figure, the
    // sign drawn from a seeded generator, so the eye closes by twice it.
    function real line_delay;
        input integer line;
        input real    t_ns;
        real d;
        begin
            d = LINE_BASE_NS + phase_ns + wander_at(t_ns) + (skew_change ? return_skew_ns[line] : skew_ns[line]);
            if (jitter_lines[line] && (link_start_ns < 0.0 || t_ns < link_start_ns + jitter_until_ns))
                d = d + (($random(jitter_seed) & 1) ? jitter_ns : -jitter_ns);
            line_delay = d < 0.0 ? 0.0 : d;
        end
    endfunction

    // ---- grid -----------------------------------------------------
    // The oscillator never stops. While the host's clock is stopped the
    // clock lane sits low and the data pairs hold.
    always begin
        #(grid_time(grid_count) - $realtime);
        if (bit_time == 0) begin
            shift_word = rx_word;
            word_clk   = 1'b1;
        end else if (bit_time == 4)
            word_clk = 1'b0;
        if (clock_stopped)
            grid_bits[8] = 1'b0;
        else begin
            grid_bits[8] = CLOCK_BITS[6 - bit_time];
            for (in_pair = 0; in_pair < 8; in_pair = in_pair + 1)
                grid_bits[in_pair] = shift_word[7*in_pair + 6 - bit_time];
        end
        grid_history[grid_count % HISTORY] = grid_bits;
        grid_count = grid_count + 1;
        bit_time   = (bit_time + 1) % 7;
    end

    // ---- lines ----------------------------------------------------
    // Every line walks the grid on its own and puts out bit n at its
    // grid time plus its delay. Delayed nonblocking assignments are not
    // used, because Verilator takes their right side when they mature.
    genvar line_index;
    generate
        for (line_index = 0; line_index < 9; line_index = line_index + 1) begin : host_line
            integer n = 0;
            real    due;
            reg     level = 1'b0;

            always begin
                due = grid_time(n) + line_delay(line_index, grid_time(n));
                if (due > $realtime)
                    #(due - $realtime);
                wait (grid_count > n);
                level = grid_history[n % HISTORY][line_index];
                n = n + 1;
            end

            assign line_out[line_index] = level;
        end
    endgenerate

    assign rx_data_line = line_out[7:0];
    assign rx_clk_line  = line_out[8];
`endif
`else
    // ---- word-level host clock ------------------------------------
    reg [55:0] rx_word = TRAIN_WORD;

    always begin
        if (clock_stopped) begin
            word_clk = 1'b0;
            wait (!clock_stopped);
            word_edge_ns = $realtime;
        end
        word_ppm     = drift_at($realtime);
        word_edge_ns = word_edge_ns + WORD_NS * (1.0 + 1.0e-6 * word_ppm) / 2.0;
        #(word_edge_ns - $realtime) word_clk = ~word_clk;
    end
`endif

    // ===============================================================
    // Device and memories
    // ===============================================================
    wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
    wire [1:0]  sdram_a_ba;
    wire [12:0] sdram_a_a;
    wire [3:0]  sdram_a_dqm;
    wire [31:0] sdram_a_dq;
    wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
    wire [1:0]  sdram_b_ba;
    wire [12:0] sdram_b_a;
    wire [3:0]  sdram_b_dqm;
    wire [31:0] sdram_b_dq;
    wire        tx_clk_p;
    wire [1:0]  tx_data_p;
    wire [55:0] tx_word;
    wire        tx_word_start;

`ifdef TB_LATE_LOCK
    // The rx PLL shows lock 1.5 ms after its input starts, well inside
    // the data sheet's 15 ms. Lock is held low by force, because a
    // defparam below the top level does not build in Verilator, and the
    // model raises it again at its next input edge after the release.
    always @(posedge dut.clocks.rx_pll.running) begin
        force dut.clocks.rx_pll.LOCK = 1'b0;
        #(1500000.0);
        release dut.clocks.rx_pll.LOCK;
    end
`endif

    // Both builds capture at their own phase, and each memory adds the
    // board's round trip to its read data at the middle of the assumed
    // ranges (Subblock-Merge Coprocessor: SDRAM Channels, section 5.1):
    // 3.5 ns to the clock pad and 0.8 ns of flight each way.
    localparam real BOARD_DELAY_NS = 3.5 + 0.8 + 0.8;

`ifdef TB_GATE
    sbm_top dut (
`else
    sbm_top #(.LANES (LANES), .GRADE (GRADE)) dut (
`endif
        .ref_clk       (ref_clk),
        .reset_n       (reset_n),
`ifdef TB_BIT_LINK
        .rx_clk_p      (rx_clk_line),
        .rx_data_p     (rx_data_line),
`else
        .rx_clk_p      (word_clk),
        .rx_data_p     (8'h0),
        .rx_word_valid (1'b1),
        .rx_word       (rx_word),
        .tx_word       (tx_word),
        .tx_word_start (tx_word_start),
`endif
        .tx_clk_p      (tx_clk_p),
        .tx_data_p     (tx_data_p),
        .sdram_a_clk   (sdram_a_clk),
        .sdram_a_cke   (sdram_a_cke),
        .sdram_a_cs_n  (sdram_a_cs_n),
        .sdram_a_ras_n (sdram_a_ras_n),
        .sdram_a_cas_n (sdram_a_cas_n),
        .sdram_a_we_n  (sdram_a_we_n),
        .sdram_a_ba    (sdram_a_ba),
        .sdram_a_a     (sdram_a_a),
        .sdram_a_dqm   (sdram_a_dqm),
        .sdram_a_dq    (sdram_a_dq),
        .sdram_b_clk   (sdram_b_clk),
        .sdram_b_cke   (sdram_b_cke),
        .sdram_b_cs_n  (sdram_b_cs_n),
        .sdram_b_ras_n (sdram_b_ras_n),
        .sdram_b_cas_n (sdram_b_cas_n),
        .sdram_b_we_n  (sdram_b_we_n),
        .sdram_b_ba    (sdram_b_ba),
        .sdram_b_a     (sdram_b_a),
        .sdram_b_dqm   (sdram_b_dqm),
        .sdram_b_dq    (sdram_b_dq)
    );

    sdram_model #(.NAME ("sdram_a"), .BOARD_DELAY_NS (BOARD_DELAY_NS)) memory_a (
        .clk (sdram_a_clk), .cke (sdram_a_cke), .cs_n (sdram_a_cs_n), .ras_n (sdram_a_ras_n),
        .cas_n (sdram_a_cas_n), .we_n (sdram_a_we_n), .ba (sdram_a_ba), .a (sdram_a_a),
        .dqm (sdram_a_dqm), .dq (sdram_a_dq));

    sdram_model #(.NAME ("sdram_b"), .BOARD_DELAY_NS (BOARD_DELAY_NS)) memory_b (
        .clk (sdram_b_clk), .cke (sdram_b_cke), .cs_n (sdram_b_cs_n), .ras_n (sdram_b_ras_n),
        .cas_n (sdram_b_cas_n), .we_n (sdram_b_we_n), .ba (sdram_b_ba), .a (sdram_b_a),
        .dqm (sdram_b_dqm), .dq (sdram_b_dq));

    // ===============================================================
    // Outbound words
    // ===============================================================
    reg        out_word_strobe = 1'b0;
    reg [55:0] out_word;

`ifdef TB_BIT_LINK
    // ---- bit-level host receiver ----------------------------------
    // The forwarded clock rises at the start of bit 5, so the seven
    // samples after a rise are bits 5 and 6 of one period and 0 to 4
    // of the next. Four periods make a word, and the beat phase is
    // found by looking for a valid idle word or frame header on each of
    // the four.
    localparam real OUT_BIT_NS = 12.5 / 7.0;

    reg  [13:0] period_bits;
    reg  [13:0] period_next;
    reg  [55:0] beat_window;
    reg  [1:0]  beat_phase = 2'd0;
    reg  [1:0]  beat_count = 2'd0;
    reg         phase_locked = 1'b0;
    integer     sample;
    integer     out_pair;
    reg  [2:0]  bit_of_period;

    always @(posedge tx_clk_p) begin : out_sampler
        for (sample = 0; sample < 7; sample = sample + 1) begin
            #(OUT_BIT_NS * (sample == 0 ? 0.5 : 1.0));
            bit_of_period = (5 + sample) % 7;
            for (out_pair = 0; out_pair < 2; out_pair = out_pair + 1)
                if (bit_of_period >= 5)
                    period_bits[7*out_pair + 6 - bit_of_period] = tx_data_p[out_pair];
                else
                    period_next[7*out_pair + 6 - bit_of_period] = tx_data_p[out_pair];
            if (sample == 1)
                out_period(period_bits);
        end
        period_bits = period_next;
    end

    task out_period;
        input [13:0] bits;
        begin
            beat_window = {bits, beat_window[55:14]};
            beat_count  = beat_count + 1'b1;
            if (beat_window == TRAIN_WORD)
                phase_locked = 1'b0;
            if (!phase_locked && (beat_window[7:0] == `IDLE_SYNC || beat_window[7:0] == `FRAME_SYNC) &&
                crc8_of(beat_window[47:0]) == beat_window[55:48]) begin
                phase_locked = 1'b1;
                beat_phase   = beat_count;
            end
            if (beat_window == TRAIN_WORD || (phase_locked && beat_count == beat_phase)) begin
                out_word = beat_window;
                out_word_strobe = ~out_word_strobe;
            end
        end
    endtask
`else
    always @(posedge dut.clk_tx)
        if (tx_word_start && !dut.rst_tx) begin
            out_word = tx_word;
            out_word_strobe = ~out_word_strobe;
        end
`endif

    // ===============================================================
    // Outbound monitor
    // ===============================================================
    reg  [7:0]  ctu_grant = 8'd0;
    reg  [7:0]  ref_grant = 8'd8;
    real        grant_accept_ns = 0.0;
    integer     messages = 0;
    integer     out_state = 0;
    integer     out_words_left;
    integer     out_beats;
    integer     out_bytes;
    reg  [7:0]  out_type;
    reg  [6:0]  out_seq = 7'd0;
    reg  [31:0] out_crc;
    reg  [7:0]  out_payload [0:2559];
    reg  [63:0] beat;
    integer     k, j;
    reg         out_trained = 1'b0;

    // host retry
    reg         host_retry = 1'b0;
    reg         probe_waiting = 1'b0;
    reg         probe_answered = 1'b0;

    // Calibration flags are declared before the monitor and the driver
    // use them, because Icarus binds no name ahead of its declaration.
    reg         cal_reading = 1'b0;
    reg  [1:0]  cal_fail = 2'b00;
    reg         cal_flush_seen = 1'b0;

    task take_grants;
        input [7:0] ctu;
        input [7:0] ref_count;
        begin
            if ($realtime >= grant_accept_ns) begin
                if (ctu != ctu_grant)
                    $fwrite(trace, "%0d G %02h\n", $time, ctu);
                ctu_grant = ctu;
                ref_grant = ref_count;
            end
        end
    endtask

    always @(out_word_strobe) begin
        if (out_word == TRAIN_WORD) begin
            if (out_state != 0)
                $fwrite(trace, "%0d CUT %02h\n", $time, out_type);
            if (!out_trained)
                $fwrite(trace, "%0d OUTTRAIN\n", $time);
            out_trained = 1'b1;
            out_state   = 0;
            out_seq     = 7'd0;
        end else begin
            out_trained = 1'b0;
            case (out_state)
            0: if (out_word[7:0] == `IDLE_SYNC && crc8_of(out_word[47:0]) == out_word[55:48]) begin
                   if (out_word[14:8] != out_seq)
                       note_error("outbound idle word sequence");
                   take_grants(out_word[23:16], out_word[31:24]);
               end else if (out_word[7:0] == `FRAME_SYNC && crc8_of(out_word[47:0]) == out_word[55:48]) begin
                   out_type  = out_word[15:8];
                   out_beats = {out_word[24], out_word[23:16]};
                   if (out_word[31:25] != out_seq)
                       note_error("outbound frame sequence");
                   out_seq   = out_word[31:25] + 7'd1;
                   take_grants(out_word[39:32], out_word[47:40]);
                   out_crc   = crc32_word(32'hFFFFFFFF, out_word);
                   out_words_left = (8 * out_beats + 6) / 7;
                   out_bytes = 0;
                   out_state = (out_words_left == 0) ? 2 : 1;
               end else
                   $fwrite(trace, "%0d JUNK %014h\n", $time, out_word);
            1: begin
                   out_crc = crc32_word(out_crc, out_word);
                   for (k = 0; k < 7; k = k + 1)
                       if (out_bytes < 2560) begin
                           out_payload[out_bytes] = out_word[8*k +: 8];
                           out_bytes = out_bytes + 1;
                       end
                   out_words_left = out_words_left - 1;
                   if (out_words_left == 0)
                       out_state = 2;
               end
            default: begin
                   out_state = 0;
                   if (out_word != {24'h0, ~out_crc})
                       note_error("outbound frame CRC-32");
                   else if (probe_waiting && out_type == `MSG_REG_DATA && out_beats == 1 &&
                            {out_payload[1], out_payload[0]} == 16'h0048) begin
                       probe_answered = 1'b1;
                       $fwrite(trace, "%0d PROBE answered\n", $time);
                   end else if (cal_reading && out_type == `MSG_REG_DATA)
                       cal_take_answer;
                   else begin
                       if (out_type == `MSG_FLUSH && out_beats == 1 && out_payload[0][3:0] == 4'd6)
                           cal_flush_seen = 1'b1;
                       $fwrite(trace, "%0d M %02h", $time, out_type);
                       for (k = 0; k < out_beats; k = k + 1) begin
                           for (j = 0; j < 8; j = j + 1)
                               beat[8*j +: 8] = out_payload[8*k + j];
                           $fwrite(trace, " %016h", beat);
                       end
                       $fwrite(trace, "\n");
                       messages = messages + 1;
                   end
               end
            endcase
        end
    end

    // ===============================================================
    // Host driver
    // ===============================================================
    // Plays the framed stream one word per word clock and sends idle
    // words whenever it waits. A CTU_HEADER or REF_BLOCK frame is held
    // until the grant covers its index.
    integer    words_file;
    integer    line_length;
    integer    wait_us;
    integer    words_sent = 0;
    integer    train_run = 0;
    reg [8*80-1:0] line;
    reg [8*16-1:0] x_kind;
    integer    x_arg;
    reg [55:0] word;
    reg [7:0]  first_char;

    reg [6:0]  host_seq = 7'd0;
    reg [7:0]  host_ctus = 8'd0;
    reg [7:0]  host_blocks = 8'd0;
    reg [55:0] stream_idle;
    reg        stream_idle_valid = 1'b0;
    integer    in_words_left = 0;
    reg [7:0]  in_type;
    reg [7:0]  in_ctu;
    integer    luma_frames = 0;
    reg        driver_done = 1'b0;
    reg        host_wait_grant = 1'b0;
    real       hold_start;

    // reference words, and those sent while the next CTU is not granted
    integer    ref_words = 0;
    integer    ref_words_held = 0;

    // Words change on the falling edge, half a period from the edge
    // that samples them, so the forwarded clock and the data never race
    // through the clock's assign chain.
    task send;
        input [55:0] w;
        begin
            @(negedge word_clk);
            rx_word <= w;
            words_sent = words_sent + 1;
        end
    endtask

    task send_idle;
        begin
            if (stream_idle_valid) send(stream_idle);
            else                   send(idle_word(host_seq, host_ctus, host_blocks));
        end
    endtask

    // +credit_plant sends every reference block without waiting for its
    // grant, so that the credit check is seen to fail.
    reg     credit_plant = 1'b0;
    integer credit_waits = 0;
    real    credit_wait_ns = 0.0;
    initial credit_plant = $test$plusargs("credit_plant");

    task first_run_ended;
        begin
            if (host_retry && train_run > 0)
                probe_link(train_run);
            if (link_start_ns < 0.0 && train_run > 0) begin
                link_start_ns = $realtime;
                $fwrite(trace, "%0d TRAINED\n", $time);
            end
        end
    endtask

    // ---- host retry after training ----------------------------------
    // With +host_retry the host reads LINK_STATE after every training
    // run and trains again, as long as the run, when no REG_DATA comes
    // within 100 us. Once answered it sends a short training run, so
    // the stream's frames start again from sequence number 0. The
    // answer is traced as PROBE and not counted as a message.
    reg [55:0] probe_header;
    reg [55:0] probe_payload;
    reg [31:0] probe_crc;
    integer    probe_words;

    task send_training;
        input integer count;
        begin
            for (probe_words = 0; probe_words < count; probe_words = probe_words + 1)
                send(TRAIN_WORD);
            ctu_grant = 8'd0;
            ref_grant = 8'd8;
            grant_accept_ns = $realtime + GRANT_SETTLE_NS;
        end
    endtask

    task probe_link;
        input integer run_length;
        begin
            probe_header  = {16'h0, 7'd0, 1'b0, 8'd1, `MSG_REG_READ, `FRAME_SYNC};
            probe_header  = {crc8_of(probe_header[47:0]), probe_header[47:0]};
            probe_payload = 56'h48;
            probe_crc     = crc32_word(crc32_word(crc32_word(32'hFFFFFFFF, probe_header), probe_payload), 56'h0);
            probe_answered = 1'b0;
            while (!probe_answered) begin
                probe_waiting = 1'b1;
                send(probe_header);
                send(probe_payload);
                send(56'h0);
                send({24'h0, ~probe_crc});
                hold_start = $realtime;
                while (!probe_answered && $realtime - hold_start < 100000.0)
                    send(idle_word(7'd1, 8'd0, 8'd0));
                probe_waiting = 1'b0;
                if (!probe_answered) begin
                    $fwrite(trace, "%0d RETRY %0d words\n", $time, run_length);
                    send_training(run_length);
                end
            end
            send_training(64);
        end
    endtask

    task send_stream_word;
        input [55:0] w;
        begin
            if (in_words_left > 0) begin
                if (in_type == `MSG_REF_BLOCK) begin
                    ref_words = ref_words + 1;
                    if (!granted(ctu_grant, host_ctus))
                        ref_words_held = ref_words_held + 1;
                end
                send(w);
                in_words_left = in_words_left - 1;
                if (in_words_left == 0 && in_type == `MSG_CTU_LUMA && luma_frames == 8)
                    $fwrite(trace, "%0d L %02h\n", $time + 7, in_ctu);
                if (in_words_left == 0 && in_type == `MSG_PICTURE_START)
                    $fwrite(trace, "%0d P\n", $time + 7);
            end else if (w == TRAIN_WORD) begin
                if (cal_fail != 2'b00 && link_start_ns < 0.0 && train_run == 0)
                    hold_for_cal_flush;
                if (train_run < train_cap) send(w);
                train_run = train_run + 1;
                host_seq    = 7'd0;
                host_ctus   = 8'd0;
                host_blocks = 8'd0;
                stream_idle_valid = 1'b0;
                ctu_grant = 8'd0;
                ref_grant = 8'd8;
                grant_accept_ns = $realtime + GRANT_SETTLE_NS;
            end else if (w[7:0] == `FRAME_SYNC) begin
                first_run_ended;
                train_run = 0;
                in_type = w[15:8];
                hold_start = $realtime;
                host_wait_grant = in_type == `MSG_CTU_HEADER;
                if (in_type == `MSG_CTU_HEADER)
                    while (!granted(ctu_grant, w[39:32]) && $realtime - hold_start < 2.0e6)
                        send_idle;
                host_wait_grant = 1'b0;
                if (in_type == `MSG_REF_BLOCK && !credit_plant) begin
                    if (!granted(ref_grant, w[47:40]))
                        credit_waits = credit_waits + 1;
                    while (!granted(ref_grant, w[47:40]) && $realtime - hold_start < 2.0e6)
                        send_idle;
                    credit_wait_ns = credit_wait_ns + ($realtime - hold_start);
                end
                if ($realtime - hold_start >= 2.0e6) begin
                    $fwrite(trace, "%0d ERROR grant withheld for 2 ms, type %02h CTU %02h block %02h\n",
                            $time, in_type, w[39:32], w[47:40]);
                    errors = errors + 1;
                end
                if (in_type == `MSG_CTU_HEADER) begin
                    in_ctu = w[39:32];
                    luma_frames = 0;
                    host_ctus = w[39:32] + 8'd1;
                end
                if (in_type == `MSG_CTU_LUMA && w[39:32] == in_ctu)
                    luma_frames = luma_frames + 1;
                if (in_type == `MSG_REF_BLOCK)
                    host_blocks = w[47:40] + 8'd1;
                host_seq = w[31:25] + 7'd1;
                stream_idle_valid = 1'b0;
                in_words_left = (8 * {w[24], w[23:16]} + 6) / 7 + 1;
                send(w);
            end else begin
                first_run_ended;
                train_run = 0;
                if (w[7:0] == `IDLE_SYNC) begin
                    stream_idle = w;
                    stream_idle_valid = 1'b1;
                    host_seq    = w[14:8];
                    host_ctus   = w[23:16];
                    host_blocks = w[31:24];
                end
                send(w);
            end
        end
    endtask

    // ---- domain resets --------------------------------------------
    // A reset line holds the domain's reset synchronizer input for
    // RESET_NS while the host keeps sending, so the release is seen by
    // the domain's own clock as on a PLL relock.
    reg [3:0] reset_request = 4'h0;

`ifndef TB_GATE
    always @(posedge reset_request[0]) begin
        force dut.clocks.rx_reset.arst = 1'b1;
        #(RESET_NS) release dut.clocks.rx_reset.arst;
        reset_request[0] = 1'b0;
    end
    always @(posedge reset_request[1]) begin
        force dut.clocks.core_reset.arst = 1'b1;
        #(RESET_NS) release dut.clocks.core_reset.arst;
        reset_request[1] = 1'b0;
    end
    always @(posedge reset_request[2]) begin
        force dut.clocks.tx_reset.arst = 1'b1;
        #(RESET_NS) release dut.clocks.tx_reset.arst;
        reset_request[2] = 1'b0;
    end
    always @(posedge reset_request[3]) begin
        force dut.clocks.sdram_reset_a.arst = 1'b1;
        force dut.clocks.sdram_reset_b.arst = 1'b1;
        #(RESET_NS);
        release dut.clocks.sdram_reset_a.arst;
        release dut.clocks.sdram_reset_b.arst;
        reset_request[3] = 1'b0;
    end
`else
    // The netlist has no reset synchronizers by name.
    always @(posedge |reset_request) begin
        note_error("domain reset lines need the RTL hierarchy");
        reset_request = 4'h0;
    end
`endif

    // ---- line parsing ---------------------------------------------
    // Lines are taken apart by hand. The simulator's $sscanf stops at
    // the leading zero bytes of a vector that holds a shorter string.
    function [7:0] char_at;
        input integer index;
        begin
            char_at = (index < line_length) ? line[8*(line_length - 1 - index) +: 8] : 8'h00;
        end
    endfunction

    function integer hex_value;
        input [7:0] c;
        begin
            if (c >= "0" && c <= "9")      hex_value = c - "0";
            else if (c >= "a" && c <= "f") hex_value = c - "a" + 10;
            else if (c >= "A" && c <= "F") hex_value = c - "A" + 10;
            else                           hex_value = -1;
        end
    endfunction

    // token number index of the line, right-justified
    reg [8*16-1:0] token;
    integer        token_length;

    task take_token;
        input integer index;
        integer position, count;
        begin
            token = 0;
            token_length = 0;
            position = 0;
            count = 0;
            while (position < line_length && count <= index) begin
                while (position < line_length && char_at(position) == " ")
                    position = position + 1;
                if (count == index)
                    while (position < line_length && char_at(position) != " ") begin
                        if (token_length < 16) token = {token[8*15-1:0], char_at(position)};
                        token_length = token_length + 1;
                        position = position + 1;
                    end
                else
                    while (position < line_length && char_at(position) != " ")
                        position = position + 1;
                count = count + 1;
            end
        end
    endtask

    // decimal value of a token, -1 when it is not a number
    function integer token_number;
        input integer dummy;
        integer position, digit;
        begin
            token_number = (token_length > 0 && token_length < 10) ? 0 : -1;
            for (position = token_length - 1; position >= 0 && token_number >= 0; position = position - 1) begin
                digit = token[8*position +: 8];
                if (digit >= "0" && digit <= "9") token_number = token_number * 10 + digit - "0";
                else                              token_number = -1;
            end
        end
    endfunction

    // 14 hex digits, or a clear valid flag
    reg word_ok;

    task take_word;
        integer position, digit;
        begin
            word    = 56'h0;
            word_ok = (line_length == 14);
            for (position = 0; position < 14 && word_ok; position = position + 1) begin
                digit = hex_value(char_at(position));
                if (digit < 0) word_ok = 1'b0;
                else           word = {word[51:0], digit[3:0]};
            end
        end
    endtask

    task play;
        begin
            while (!$feof(words_file) && !driver_done) begin
                line = 0;
                line_length = $fgets(line, words_file);
                while (line_length > 0 && (line[7:0] == 8'h0A || line[7:0] == 8'h0D)) begin
                    line = line >> 8;
                    line_length = line_length - 1;
                end
                if (line_length > 0) begin
                    first_char = char_at(0);
                    take_word;
                    if (word_ok)
                        send_stream_word(word);
                    else if (first_char == "W") begin
                        take_token(1);
                        wait_us = token_number(0);
                        if (wait_us < 0)
                            unparsed;
                        else begin
                            $fwrite(trace, "%0d W %0d\n", $time, wait_us);
                            hold_start = $realtime;
                            while ($realtime - hold_start < 1000.0 * wait_us)
                                send_idle;
                        end
                    end else if (first_char == "X") begin
                        take_token(1);
                        x_kind = token;
                        take_token(2);
                        if (x_kind == "clockstop" && token_number(0) >= 0) begin
                            x_arg = token_number(0);
                            $fwrite(trace, "%0d X clockstop %0d\n", $time, x_arg);
                            clock_stopped = 1'b1;
                            #(1000.0 * x_arg);
                            clock_stopped = 1'b0;
                            clock_returned;
                        end else if (x_kind == "reset") begin
                            $fwrite(trace, "%0d X reset %0s\n", $time, token);
                            if      (token == "rx")    reset_request[0] = 1'b1;
                            else if (token == "core")  reset_request[1] = 1'b1;
                            else if (token == "tx")    reset_request[2] = 1'b1;
                            else if (token == "sdram") reset_request[3] = 1'b1;
                            else unparsed;
                        end else if (x_kind == "crc" || x_kind == "lose")
                            // applied by the framer, kept only as a mark
                            $fwrite(trace, "%0d X %0s\n", $time, x_kind);
                        else
                            unparsed;
                    end else if (first_char != "#")
                        unparsed;
                end
            end
        end
    endtask

    task unparsed;
        begin
            $fwrite(trace, "%0d UNPARSED %0s\n", $time, line);
            errors = errors + 1;
        end
    endtask

    // ===============================================================
    // Link settings and clock return
    // ===============================================================
    real    return_ns = -1.0;
    real    return_bound_us = 0.0;
    reg     awaiting_accept = 1'b0;

`ifdef TB_MESO_HOST
    reg [8*128-1:0] list_text;
    real            setting;
    integer         list_line;
    integer         setting_found;

    // comma-separated picoseconds, pairs 0 to 7 then the clock lane
    task take_skews;
        input [8*128-1:0] text;
        input             after_return;
        integer position, value, sign, digits;
        reg [7:0] c;
        begin
            list_line = 0;
            value     = 0;
            sign      = 1;
            digits    = 0;
            for (position = 127; position >= -1; position = position - 1) begin
                c = position >= 0 ? text[8*position +: 8] : ",";
                if (c == "-" && digits == 0)
                    sign = -1;
                else if (c >= "0" && c <= "9") begin
                    value  = 10 * value + c - "0";
                    digits = digits + 1;
                end else if (c == "," && digits > 0 && list_line < 9) begin
                    if (after_return) return_skew_ns[list_line] = sign * value / 1000.0;
                    else              skew_ns[list_line]        = sign * value / 1000.0;
                    list_line = list_line + 1;
                    value     = 0;
                    sign      = 1;
                    digits    = 0;
                end else if (c != 8'h00)
                    note_error("skew list unparsed");
            end
            if (list_line != 9)
                note_error("skew list needs nine values");
        end
    endtask

    task take_link_settings;
        begin
            for (list_line = 0; list_line < 9; list_line = list_line + 1) begin
                skew_ns[list_line]        = 0.0;
                return_skew_ns[list_line] = 0.0;
            end
            setting_found = $value$plusargs("offset_ppm=%f", offset_ppm);
            if ($value$plusargs("phase_ps=%f", setting))        phase_ns = setting / 1000.0;
            if ($value$plusargs("return_phase_ps=%f", setting)) return_phase_ns = setting / 1000.0;
            setting_found = $value$plusargs("wander=%s", wander_shape);
            if ($value$plusargs("wander_ps=%f", setting))       wander_peak_ns = setting / 1000.0;
            setting_found = $value$plusargs("wander_rate=%f", wander_rate);
            if ($value$plusargs("wander_start_us=%f", setting)) wander_start_ns = 1000.0 * setting;
            if (wander_shape != "none" && wander_shape != "ramp" && wander_shape != "triangle")
                note_error("wander is none, ramp or triangle");
            if ($value$plusargs("skew_ps=%s", list_text)) begin
                take_skews(list_text, 1'b0);
                take_skews(list_text, 1'b1);
            end
            if ($value$plusargs("return_skew_ps=%s", list_text))
                take_skews(list_text, 1'b1);
            if ($value$plusargs("jitter_ps=%f", setting))       jitter_ns = setting / 1000.0;
            setting_found = $value$plusargs("jitter_lines=%h", jitter_lines);
            if ($value$plusargs("jitter_until_us=%f", setting)) jitter_until_ns = 1000.0 * setting;
            else                                               jitter_until_ns = 1.0e12;
            setting_found = $value$plusargs("jitter_seed=%d", jitter_seed);
            for (list_line = 0; list_line < 9; list_line = list_line + 1)
                $fwrite(trace, "0 LINE %0d skew %0d ps after return %0d ps jitter %0d ps\n", list_line,
                        $rtoi(1000.0 * skew_ns[list_line]), $rtoi(1000.0 * return_skew_ns[list_line]),
                        jitter_lines[list_line] ? $rtoi(1000.0 * jitter_ns) : 0);
        end
    endtask
`endif

    // The host comes back on the same oscillator with a new phase and
    // new skews, as a host transmitter does after a restart.
    task clock_returned;
        begin
            return_ns = $realtime;
            awaiting_accept = 1'b1;
`ifdef TB_MESO_HOST
            phase_ns    = phase_ns + return_phase_ns;
            skew_change = 1'b1;
            $fwrite(trace, "%0d RETURN phase %0d ps\n", $time, $rtoi(1000.0 * phase_ns));
`else
            $fwrite(trace, "%0d RETURN\n", $time);
`endif
        end
    endtask

    // ===============================================================
    // Derivation monitor
    // ===============================================================
    // Candidate and task records are tagged with the CTU of their slot,
    // numbered in the order of the parser's header events.
`ifndef TB_GATE
    integer   ctu_serial = 0;
    integer   slot_ctu [0:1];
    integer   engine;
    reg [`CAND_W-1:0] cand_record;
    reg [`TASK_W-1:0] task_record;
    reg [35:0] mv0, mv1;
    reg       last_flush = 1'b0;
    reg       last_restart = 1'b0;

    initial begin
        slot_ctu[0] = -1;
        slot_ctu[1] = -1;
    end

    // ---- ports in reset ---------------------------------------------
    // No core-side port may transfer while its own domain is in reset,
    // nor once the far domain's reset has had four core clocks to reach
    // the crossing. After each reset line, the core clocks from release
    // to the first transfer on that domain's port are written out.
    integer   held_rx = 0, held_tx = 0, held_sdram = 0;
    integer   since_release [0:3];
    reg [3:0] awaiting = 4'h0;
    reg [3:0] was_reset = 4'h0;
    reg [3:0] in_reset;
    reg [3:0] moved;
    integer   domain;

    always @(posedge dut.clk_core) begin
        held_rx    = dut.rst_rx    ? held_rx + 1    : 0;
        held_tx    = dut.rst_tx    ? held_tx + 1    : 0;
        held_sdram = (dut.rst_sdram_a | dut.rst_sdram_b) ? held_sdram + 1 : 0;
        moved = {dut.cha_rd_req_valid & dut.cha_rd_req_ready | dut.cha_blk_valid & dut.cha_blk_ready,
                 dut.ob_valid & dut.ob_ready,
                 dut.rxq_valid & dut.rxq_ready,
                 dut.rxq_valid & dut.rxq_ready};
        if (reset_n && dut.rst_core && |moved[2:0])
            note_error("transfer while the core is in reset");
        if (held_rx > 4 && moved[0])
            note_error("receive FIFO read while rx is in reset");
        if (held_tx > 4 && moved[2])
            note_error("transmit FIFO write while tx is in reset");
        if (held_sdram > 4 && moved[3])
            note_error("channel transfer while sdram is in reset");

        in_reset = {dut.rst_sdram_a | dut.rst_sdram_b, dut.rst_tx, dut.rst_core, dut.rst_rx};
        for (domain = 0; domain < 4; domain = domain + 1) begin
            if (reset_request[domain] && !awaiting[domain]) begin
                awaiting[domain]      = 1'b1;
                was_reset[domain]     = 1'b0;
                since_release[domain] = -1;
            end
            if (awaiting[domain]) begin
                if (in_reset[domain]) begin
                    was_reset[domain]     = 1'b1;
                    since_release[domain] = -1;
                end else if (was_reset[domain]) begin
                    since_release[domain] = since_release[domain] + 1;
                    if (moved[domain]) begin
                        $fwrite(trace, "%0d FIRST %0d %0d\n", $time, domain, since_release[domain]);
                        awaiting[domain] = 1'b0;
                    end
                end
            end
        end
    end

    // ---- first frame after a clock return ---------------------------
    // The first frame header that reaches the core after the host's
    // clock returns ends the realignment. +return_bound_us sets the
    // bound it is checked against.
    always @(posedge dut.clk_core)
        if (awaiting_accept && dut.rxq_valid && dut.rxq_ready && dut.rxq_kind == `RXK_HEADER) begin
            awaiting_accept = 1'b0;
            $fwrite(trace, "%0d ACCEPT %0.3f us after the clock returned\n", $time, ($realtime - return_ns) / 1000.0);
            if (return_bound_us > 0.0 && $realtime - return_ns > 1000.0 * return_bound_us)
                note_error("first frame after the clock returned is late");
        end

`ifdef TB_MESO_HOST
    // ---- trainer ----------------------------------------------------
    // State changes of the trainer and the pairs of each failed sweep.
    // With +expect_failed_pairs=MASK (bit 8 the clock lane) a sweep
    // must fail on exactly those pairs while the jitter lasts, and no
    // sweep may pass before it ends.
    reg [8:0] expect_failed = 9'h0;
    reg       failed_seen = 1'b0;
    reg [8:0] failed_pairs;

    always @(dut.link_rx.trainer.state) begin
        $fwrite(trace, "%0d RXSTATE %0d\n", $time, dut.link_rx.trainer.state);
        if (expect_failed != 9'h0 && dut.link_rx.trainer.state >= 2'd2 &&
            (link_start_ns < 0.0 || $realtime < link_start_ns + jitter_until_ns))
            note_error("a sweep passed with a narrow eye");
    end

    always @(`TB_RX_FAILED_PAIRS) begin
        failed_pairs = `TB_RX_FAILED_PAIRS;
        if (failed_pairs != 9'h0) begin
            $fwrite(trace, "%0d RXFAILED %03h\n", $time, failed_pairs);
            if (failed_pairs == expect_failed)
                failed_seen = 1'b1;
        end
    end
`endif

    // +port_plant shows a receive FIFO transfer in the middle of the
    // first core reset, so that the check is seen to fail.
    initial
        if ($test$plusargs("port_plant")) begin
            @(posedge reset_request[1]);
            #500 force dut.rxq_valid = 1'b1;
            force dut.rxq_ready = 1'b1;
            #20 release dut.rxq_valid;
            release dut.rxq_ready;
        end

    // ---- lane occupancy ------------------------------------------
    // Busy lane-clocks over the span from the first to the last busy
    // clock, for the lane efficiency of long runs.
    integer lane_busy_sum = 0;
    integer lane_span = 0;
    integer lane_last = 0;
    integer lane;

    always @(posedge dut.clk_core) begin
        if (lane_busy_sum > 0 || |dut.core.lane_busy)
            lane_span = lane_span + 1;
        if (|dut.core.lane_busy) begin
            lane_last = lane_span;
            for (lane = 0; lane < LANES; lane = lane + 1)
                lane_busy_sum = lane_busy_sum + dut.core.lane_busy[lane];
        end
    end

    // ---- clock rates ----------------------------------------------
    // Edges are counted from 50 us, when every PLL model has locked.
    localparam real CLOCK_COUNT_NS = 50000.0;

    integer core_edges = 0;
    integer sdram_edges = 0;

    always @(posedge dut.clk_core)
        if ($realtime >= CLOCK_COUNT_NS) core_edges = core_edges + 1;

    always @(posedge dut.clk_sdram)
        if ($realtime >= CLOCK_COUNT_NS) sdram_edges = sdram_edges + 1;

    // ---- idle lane-clocks by cause --------------------------------
    // Each idle lane-clock of the span takes the first cause that holds:
    //   0 job or patch in flight   1 task in scheduler or lane intake
    //   2 CUs left to derive       3 no CU left in the costing CTU
    //   4 CTU message arriving     5 collocated load or window refetch
    //   6 RESULT pending           7 host waits for a CTU grant
    //   8 host sends REF_BLOCK     9 anything else
    // Causes 0 to 3 leave the lanes idle while a CTU is costing. Idle
    // clocks after the last busy one are held back, so the sums cover
    // exactly the span of the lane efficiency.
    localparam IDLE_CAUSES = 10;

    integer idle_sum [0:IDLE_CAUSES-1];
    integer idle_held [0:IDLE_CAUSES-1];
    integer cause, idle_cause;

    wire [LANES-1:0] lane_job, lane_intake;
    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : lane_state
            assign lane_job[lane_index]    = dut.core.u_costing.lane[lane_index].u_lane.job_full |
                                             (|dut.core.u_costing.lane[lane_index].u_lane.ctx_valid);
            assign lane_intake[lane_index] = dut.core.u_costing.lane[lane_index].u_lane.intake_full |
                                             dut.core.u_costing.lane[lane_index].u_lane.next_valid |
                                             dut.core.u_costing.u_scheduler.hold_full[lane_index];
        end
    endgenerate

    initial
        for (cause = 0; cause < IDLE_CAUSES; cause = cause + 1) begin
            idle_sum[cause]  = 0;
            idle_held[cause] = 0;
        end

    reg [1:0] slot_used, slot_closed, slot_waits, slot_costing, slot_more;

    always @(posedge dut.clk_core) begin
        slot_used    = {dut.core.u_costing.u_scheduler.used[1], dut.core.u_costing.u_scheduler.used[0]} &
                       ~{dut.core.u_costing.u_scheduler.flushed[1], dut.core.u_costing.u_scheduler.flushed[0]};
        slot_closed  = slot_used & {dut.core.u_costing.u_scheduler.closed[1], dut.core.u_costing.u_scheduler.closed[0]} &
                       ~{dut.core.u_costing.u_scheduler.finish[1], dut.core.u_costing.u_scheduler.finish[0]};
        slot_waits   = {~dut.core.u_costing.u_scheduler.col_ok[1] | dut.core.u_costing.u_scheduler.refetch[1],
                        ~dut.core.u_costing.u_scheduler.col_ok[0] | dut.core.u_costing.u_scheduler.refetch[0]};
        slot_costing = slot_closed & ~slot_waits;
        slot_more    = {dut.core.u_costing.u_scheduler.cu_more[1], dut.core.u_costing.u_scheduler.cu_more[0]};
        if (lane_busy_sum > 0 || |dut.core.lane_busy) begin
            for (lane = 0; lane < LANES; lane = lane + 1)
                if (!dut.core.lane_busy[lane]) begin
                    if (lane_job[lane])
                        idle_cause = 0;
                    else if (slot_costing != 2'b00 && (lane_intake[lane] || |dut.core.u_costing.u_scheduler.task_live))
                        idle_cause = 1;
                    else if ((slot_costing & slot_more) != 2'b00)
                        idle_cause = 2;
                    else if (slot_costing != 2'b00)
                        idle_cause = 3;
                    else if ((slot_used & ~{dut.core.u_costing.u_scheduler.closed[1],
                                            dut.core.u_costing.u_scheduler.closed[0]}) != 2'b00)
                        idle_cause = 4;
                    else if ((slot_closed & slot_waits) != 2'b00)
                        idle_cause = 5;
                    else if (slot_used != 2'b00)
                        idle_cause = 6;
                    else if (host_wait_grant)
                        idle_cause = 7;
                    else if (in_words_left > 0 && in_type == `MSG_REF_BLOCK)
                        idle_cause = 8;
                    else
                        idle_cause = 9;
                    idle_held[idle_cause] = idle_held[idle_cause] + 1;
                end
            if (|dut.core.lane_busy)
                for (cause = 0; cause < IDLE_CAUSES; cause = cause + 1) begin
                    idle_sum[cause]  = idle_sum[cause] + idle_held[cause];
                    idle_held[cause] = 0;
                end
        end
    end

    always @(posedge dut.clk_core) begin
        if (dut.core.ctu_ev_valid) begin
            case (dut.core.ctu_ev_kind)
            2'd0: begin
                if (dut.core.ctu_ev_hdr[`CH_STATUS] != 3'd2) begin
                    ctu_serial = ctu_serial + 1;
                    slot_ctu[dut.core.ctu_ev_slot] = ctu_serial;
                end
                $fwrite(trace, "%0d H %0d %02h %0d %0d\n", $time,
                        dut.core.ctu_ev_hdr[`CH_STATUS] != 3'd2 ? ctu_serial : -1,
                        dut.core.ctu_ev_hdr[`CH_INDEX], dut.core.ctu_ev_hdr[`CH_STATUS],
                        dut.core.ctu_ev_slot);
            end
            2'd1: $fwrite(trace, "%0d K %0d %02h %0d\n", $time, slot_ctu[dut.core.ctu_ev_slot],
                          dut.core.ctu_ev_hdr[`CH_INDEX], dut.core.ctu_ev_hdr[`CH_STATUS]);
            default: $fwrite(trace, "%0d D %0d %02h\n", $time, dut.core.ctu_ev_slot,
                             dut.core.ctu_ev_hdr[`CH_INDEX]);
            endcase
        end

        for (engine = 0; engine < 2; engine = engine + 1) begin
            if (dut.core.cand_valid[engine] && dut.core.cand_ready[engine]) begin
                cand_record = dut.core.cand[engine*`CAND_W +: `CAND_W];
                $fwrite(trace, "%0d C %0d %02h %0h %0h %0h %0h %0h %0h %03h\n", $time,
                        slot_ctu[cand_record[`CD_SLOT]], cand_record[`CD_CU], cand_record[`CD_IDX],
                        cand_record[`CD_TYPE], cand_record[`CD_DIR], cand_record[`CD_REF0],
                        cand_record[`CD_REF1], cand_record[`CD_FLAGS], cand_record[`CD_NTASK]);
            end
            if (dut.core.task_valid[engine] && dut.core.task_ready[engine]) begin
                task_record = dut.core.task_data[engine*`TASK_W +: `TASK_W];
                mv0 = task_record[`TK_DIR] & 2'b01 ? task_record[`TK_MV0] : 36'h0;
                mv1 = task_record[`TK_DIR] & 2'b10 ? task_record[`TK_MV1] : 36'h0;
                $fwrite(trace, "%0d S %0d %02h %0h %02h %02h %09h %09h %0h\n", $time,
                        slot_ctu[task_record[`TK_SLOT]], task_record[`TK_CU], task_record[`TK_IDX],
                        task_record[`TK_SBX], task_record[`TK_SBY], mv0, mv1, task_record[`TK_DIR]);
            end
        end

        if (dut.core.flush && !last_flush)
            $fwrite(trace, "%0d FLUSH\n", $time);
        if (dut.core.count_restart && !last_restart)
            $fwrite(trace, "%0d RESTART\n", $time);
        last_flush   = dut.core.flush;
        last_restart = dut.core.count_restart;
    end
`endif

`ifdef TB_XCHECK
    // ===============================================================
    // Unknown control outputs, four-state simulators only
    // ===============================================================
    // Every output port of the top level and the valid and ready of the
    // core's streams are checked on each clock of their domain once
    // that domain is out of reset. The first clock of each unknown
    // signal is reported.
    integer x_core = 0, x_sdram = 0, x_tx = 0;
    reg [63:0] x_seen = 64'h0;

    task x_check;
        input [5:0]       number;
        input [127:0]     value;
        input [8*24-1:0]  name;
        begin
            if ($isunknown(value)) begin
                if (!x_seen[number])
                    $fwrite(trace, "%0d ERROR unknown %0s\n", $time, name);
                x_seen[number] = 1'b1;
                errors = errors + 1;
            end
        end
    endtask

    always @(posedge dut.clk_core) if (reset_n && dut.rst_core === 1'b0) begin
        x_core = x_core + 1;
        x_check(0,  {dut.rxq_valid, dut.rxq_ready}, "rxq valid, ready");
        x_check(1,  {dut.ob_valid, dut.ob_ready}, "ob valid, ready");
        x_check(2,  {dut.core.cand_valid, dut.core.cand_ready}, "cand valid, ready");
        x_check(3,  {dut.core.task_valid, dut.core.task_ready}, "task valid, ready");
        x_check(4,  {dut.core.cu_req_valid, dut.core.cu_req_ready}, "cu_req valid, ready");
        x_check(5,  dut.core.ctu_ev_valid, "ctu_ev valid");
        x_check(6,  {dut.core.fill_req_valid, dut.core.fill_req_rdy}, "fill_req valid, ready");
        x_check(7,  dut.core.fill_rsp_valid, "fill_rsp valid");
        x_check(8,  {dut.core.col_req_valid, dut.core.col_req_rdy}, "col_req valid, ready");
        x_check(9,  dut.core.col_rsp_valid, "col_rsp valid");
        x_check(10, {dut.core.rb_valid, dut.core.rb_ready}, "rb valid, ready");
        x_check(11, {dut.core.pob_valid, dut.core.pob_ready}, "pob valid, ready");
        x_check(12, {dut.core.ctu_col_req_valid, dut.core.ctu_col_req_ready}, "ctu_col_req valid, ready");
        x_check(13, {dut.cha_rd_req_valid, dut.cha_rd_req_ready}, "cha_rd_req valid, ready");
        x_check(14, {dut.cha_rd_rsp_valid, dut.cha_blk_valid, dut.cha_blk_ready}, "cha rsp and blk");
        x_check(15, {dut.chb_rd_req_valid, dut.chb_rd_req_ready}, "chb_rd_req valid, ready");
        x_check(16, {dut.chb_rd_rsp_valid, dut.chb_blk_valid, dut.chb_blk_ready}, "chb rsp and blk");
        x_check(17, {dut.ctu_grant, dut.ref_grant}, "grants");
    end

    always @(posedge dut.clk_sdram) if (reset_n && (dut.rst_sdram_a | dut.rst_sdram_b) === 1'b0) begin
        x_sdram = x_sdram + 1;
        x_check(20, {sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n},
                "sdram_a command pins");
        x_check(21, {sdram_a_ba, sdram_a_a}, "sdram_a address pins");
        x_check(22, sdram_a_dqm, "sdram_a_dqm");
        x_check(23, sdram_a_clk, "sdram_a_clk");
        x_check(24, {sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n},
                "sdram_b command pins");
        x_check(25, {sdram_b_ba, sdram_b_a}, "sdram_b address pins");
        x_check(26, sdram_b_dqm, "sdram_b_dqm");
        x_check(27, sdram_b_clk, "sdram_b_clk");
    end

    always @(posedge dut.clk_tx) if (reset_n && dut.rst_tx === 1'b0) begin
        x_tx = x_tx + 1;
        x_check(30, tx_clk_p, "tx_clk_p");
        x_check(31, tx_data_p, "tx_data_p");
`ifndef TB_BIT_LINK
        x_check(32, tx_word_start, "tx_word_start");
        x_check(33, tx_word, "tx_word");
`endif
    end

    // +x_plant drives one stream's ready unknown for a moment, so that
    // the check is seen to fail.
    initial
        if ($test$plusargs("x_plant")) begin
            #12000 force dut.core.cand_ready = 2'bxx;
            #100   release dut.core.cand_ready;
        end
`endif

`ifdef TB_DEBUG
    always @(posedge dut.clk_core)
        if (dut.rxq_valid && dut.rxq_ready && dut.rxq_kind != `RXK_BEAT)
            $fwrite(trace, "%0d RXQ %0d %016h\n", $time, dut.rxq_kind, dut.rxq_data);
`endif

`ifndef TB_GATE
    // ---- reference blocks held at a flush -------------------------
    // Counts flushes that find a sub-header in the store manager's
    // input slice with no free block buffer. +held_cuts=N fails a run
    // that shows fewer, so a case built for that meeting proves it.
    integer held_cuts = 0;
    integer held_cuts_wanted = 0;

    always @(posedge dut.clk_core)
        if (dut.core.u_store_manager.flush_q && dut.core.u_store_manager.rbv &&
            dut.core.u_store_manager.rbf && !dut.core.u_store_manager.rbd &&
            !dut.core.u_store_manager.rb_cut && !dut.core.u_store_manager.free_found) begin
            held_cuts = held_cuts + 1;
            $display("TB: flush with a sub-header waiting for a block buffer at %0t", $realtime);
        end

    initial
        if (!$value$plusargs("held_cuts=%d", held_cuts_wanted))
            held_cuts_wanted = 0;

    // ---- reference-block credits ----------------------------------
    // Every block that reaches the store manager, a dropped one too,
    // must hold a credit of the grant in force there. The store manager
    // shows the restarted grant a few clocks after count_restart, so the
    // check takes 8 until then.
    integer   credit_blocks = 0;
    integer   credit_settle = 0;
    reg [7:0] credit_grant;
    reg [7:0] credit_left;

    always @(posedge dut.clk_core) begin
        credit_grant = credit_settle > 0 ? 8'd8 : dut.ref_grant;
        credit_left  = credit_grant - credit_blocks[7:0];
        if (dut.core.count_restart) begin
            credit_blocks = 0;
            credit_settle = 4;
        end else if (credit_settle > 0)
            credit_settle = credit_settle - 1;
        if (dut.core.rb_valid && dut.core.rb_ready && (dut.core.rb_first || dut.core.rb_drop)) begin
            if (credit_left == 8'd0 || credit_left > 8'd128)
                note_error("reference block beyond the credits");
            credit_blocks = credit_blocks + 1;
        end
    end
`endif

    // ===============================================================
    // Read-capture calibration
    // ===============================================================
    // +cal_check reads the calibration registers over the link once the
    // stream is done and checks them against the device models, and
    // lets the devices see only the calibration line from each
    // initialisation or sdram reset until their channel is ready.
    // +cal_fail=MASK names the channels (1 A, 2 B) whose round trip lies
    // outside the delay range. +cal_reset_access holds a read request at
    // both channel ports from the first core clock after an sdram reset
    // until the channel is ready, and fails if a port takes it.
    localparam [15:0] REG_CAL_A     = 16'h0070;
    localparam [15:0] REG_CAL_B     = 16'h0074;
    localparam [15:0] REG_CAL_INDEX = 16'h0078;
    localparam [15:0] REG_CAL_BIT   = 16'h007C;
    localparam [15:0] REG_CAL_RUNS  = 16'h0080;
    localparam integer CAL_TAPS     = 128;
    localparam integer CAL_MIN_TAPS = 8;
    localparam real    TAP_NS       = 0.025;

    // Calibration ends within 60 us of the MODE REGISTER SET (SDRAM
    // Channels, section 7.1). +cal_bound_us=N sets another bound, which
    // shows the check failing.
    real       cal_bound_us = 60.0;
    reg        cal_check = 1'b0;
    reg        cal_reset_access = 1'b0;
    reg        cal_answered = 1'b0;
    reg [63:0] cal_answer;
    integer    cal_runs_due = 1;
    integer    cal_found;

    initial begin
        cal_check        = $test$plusargs("cal_check");
        cal_reset_access = $test$plusargs("cal_reset_access");
        cal_found        = $value$plusargs("cal_fail=%d", cal_fail);
        if ($value$plusargs("cal_bound_us=%f", cal_bound_us))
            $display("CAL NOTE: calibration bound %0.1f us", cal_bound_us);
    end

    // ---- first training after a failed calibration ----------------
    // The case streams train once, at power-up, and do not follow a
    // FLUSH that the FPGA sends of its own accord. The host therefore
    // holds its first training until the FLUSH of reason 6 has come, so
    // the parser's wait for training ends with the stream's own run.
    task hold_for_cal_flush;
        begin
            hold_start = $realtime;
            while (!cal_flush_seen && $realtime - hold_start < 1.0e6)
                send_idle;
            if (!cal_flush_seen)
                note_error("no FLUSH of reason 6 within 1 ms of power-up training");
        end
    endtask

    // ---- register access over the link ----------------------------
    // A one-beat frame with the stream's running counts, after which
    // the host's idle words carry the next sequence number.
    task send_register_frame;
        input [7:0]  kind;
        input [63:0] payload;
        reg   [55:0] header;
        reg   [31:0] crc;
        begin
            header = {8'h00, host_blocks, host_ctus, host_seq, 1'b0, 8'd1, kind, `FRAME_SYNC};
            header[55:48] = crc8_of(header[47:0]);
            crc = crc32_word(32'hFFFFFFFF, header);
            crc = crc32_word(crc, payload[55:0]);
            crc = crc32_word(crc, {48'h0, payload[63:56]});
            send(header);
            send(payload[55:0]);
            send({48'h0, payload[63:56]});
            send({24'h0, ~crc});
            host_seq = host_seq + 7'd1;
            stream_idle_valid = 1'b0;
        end
    endtask

    task cal_take_answer;
        integer byte_index;
        begin
            for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                cal_answer[8*byte_index +: 8] = out_payload[byte_index];
            cal_answered = 1'b1;
        end
    endtask

    task register_write;
        input [15:0] address;
        input [31:0] data;
        begin
            send_register_frame(`MSG_REG_WRITE, {16'h0, data, address});
        end
    endtask

    task register_read;
        input  [15:0] address;
        output [31:0] data;
        real          asked;
        begin
            cal_reading  = 1'b1;
            cal_answered = 1'b0;
            send_register_frame(`MSG_REG_READ, {48'h0, address});
            asked = $realtime;
            while (!cal_answered && $realtime - asked < 50000.0)
                send_idle;
            data = cal_answer[47:16];
            if (!cal_answered)
                note_error("calibration register read without answer");
            else if (cal_answer[15:0] != address)
                note_error("calibration register answer for another address");
            cal_reading = 1'b0;
        end
    endtask

`ifndef TB_GATE
    // ---- calibration line watch ------------------------------------
    integer held_reads [0:1];
    integer held_writes [0:1];

    initial begin
        held_reads[0]  = 0;
        held_reads[1]  = 0;
        held_writes[0] = 0;
        held_writes[1] = 0;
        #1;
        if (cal_check) begin
            memory_a.watch_reserved(1'b1);
            memory_b.watch_reserved(1'b1);
        end
    end

    // A core reset clears CAL_RUNS, and an sdram reset starts a run.
    always @(posedge reset_request[1])
        cal_runs_due = 0;

    always @(posedge reset_request[3])
        if (cal_check) begin
            cal_runs_due = cal_runs_due + 1;
            memory_a.hold_reserved;
            memory_b.hold_reserved;
            held_reads[0]  = memory_a.reserved_reads;
            held_writes[0] = memory_a.reserved_writes;
            held_reads[1]  = memory_b.reserved_reads;
            held_writes[1] = memory_b.reserved_writes;
        end

    // A channel that turns ready after power-up or an sdram reset must
    // have read the calibration line at every tap since. After a core
    // reset alone its calibration stands, and ready returns without one.
    reg [1:0] sweep_due = 2'b11;

    always @(posedge reset_request[3])
        sweep_due = 2'b11;

    task calibration_seen;
        input integer channel;
        input integer reads;
        input integer writes;
        input real    mrs_ns;
        begin
            $display("CAL NOTE: channel %0s ready at %0.3f us, %0.3f us after its MODE REGISTER SET, after %0d reads and %0d writes of the calibration line",
                     channel ? "B" : "A", $realtime / 1000.0, ($realtime - mrs_ns) / 1000.0,
                     reads - held_reads[channel], writes - held_writes[channel]);
            if (sweep_due[channel] && (reads - held_reads[channel] < CAL_TAPS || writes == held_writes[channel]))
                note_error("channel ready without a calibration sweep");
            if (sweep_due[channel] && $realtime - mrs_ns > 1000.0 * cal_bound_us)
                note_error("channel ready beyond the calibration bound after its MRS");
            sweep_due[channel] = 1'b0;
            held_reads[channel]  = reads;
            held_writes[channel] = writes;
        end
    endtask

    always @(posedge dut.cha_ready)
        if (cal_check) begin
            calibration_seen(0, memory_a.reserved_reads, memory_a.reserved_writes, memory_a.mrs_time_ns);
            memory_a.end_reserved;
        end

    always @(posedge dut.chb_ready)
        if (cal_check) begin
            calibration_seen(1, memory_b.reserved_reads, memory_b.reserved_writes, memory_b.mrs_time_ns);
            memory_b.end_reserved;
        end

    // ---- access right after an sdram reset --------------------------
    // The request is dropped half a clock after ready is seen, so a
    // port that keeps to its ready never takes it. One that takes it
    // early shows it at the device pins, or as a read beat that the
    // store manager never asked for.
    reg     access_armed = 1'b0;
    reg     access_held = 1'b0;
    integer access_clocks = 0;

    always @(posedge reset_request[3])
        if (cal_reset_access)
            access_armed = 1'b1;

    always @(posedge dut.clk_core) begin
        if (access_armed && !access_held && (dut.rst_sdram_a | dut.rst_sdram_b) === 1'b0 && !reset_request[3]) begin
            access_armed  = 1'b0;
            access_held   = 1'b1;
            access_clocks = 0;
            force dut.cha_rd_req_valid = 1'b1;
            force dut.cha_rd_req       = 23'd0;
            force dut.chb_rd_req_valid = 1'b1;
            force dut.chb_rd_req       = 23'd0;
            $display("CAL NOTE: read request held at both ports from %0.3f us", $realtime / 1000.0);
        end
        if (access_held)
            access_clocks = access_clocks + 1;
    end

    // The request is forced low for a clock before the force ends. A
    // plain release left the forced value on the net until the next
    // clock under Verilator, and the port took the request. The store
    // manager sees ready two clocks late, so it sends nothing meanwhile.
    reg access_dropping = 1'b0;

    always @(negedge dut.clk_core)
        if (access_dropping) begin
            release dut.cha_rd_req_valid;
            release dut.cha_rd_req;
            release dut.chb_rd_req_valid;
            release dut.chb_rd_req;
            access_dropping = 1'b0;
        end else if (access_held && (dut.cha_rd_req_ready || dut.chb_rd_req_ready)) begin
            force dut.cha_rd_req_valid = 1'b0;
            force dut.chb_rd_req_valid = 1'b0;
            access_held     = 1'b0;
            access_dropping = 1'b1;
            $display("CAL NOTE: request held %0d core clocks, dropped when channel %0s turned ready at %0.3f us",
                     access_clocks, dut.cha_rd_req_ready ? "A" : "B", $realtime / 1000.0);
        end

    // ---- capture phase -----------------------------------------------
    real pin_edge [0:1];
    real capture_edge [0:1];

    always @(posedge sdram_a_clk) pin_edge[0] = $realtime;
    always @(posedge sdram_b_clk) pin_edge[1] = $realtime;
    always @(posedge dut.clk_sdram_cap_a) capture_edge[0] = $realtime;
    always @(posedge dut.clk_sdram_cap_b) capture_edge[1] = $realtime;

    // Position of a tap's sample in the device's own read cycle, in ns
    // after the eye of the previous word closed (tOH plus round trip).
    // The eye is shut from 0 to tAC - tOH.
    function real eye_position;
        input integer channel;
        input integer tap;
        real          place;
        begin
            place = capture_edge[channel] - pin_edge[channel] - TAP_NS * tap -
                    (channel ? memory_b.round_trip_ns : memory_a.round_trip_ns) - memory_a.T_OH_NS;
            eye_position = place - 8.0 * $floor(place / 8.0);
        end
    endfunction

    function shut;
        input integer channel;
        input integer tap;
        input real    slack;
        begin
            shut = eye_position(channel, tap) > slack &&
                   eye_position(channel, tap) < memory_a.T_AC_NS - memory_a.T_OH_NS - slack;
        end
    endfunction

    // ---- read back and check -----------------------------------------
    reg [31:0] cal_status [0:1];
    reg [31:0] cal_runs;
    reg [31:0] cal_bit [0:63];
    reg [31:0] index_value;
    integer    channel, dq, tap;
    integer    narrowest, lowest, highest, first_tap, last_tap;

    // A failed calibration adds a FLUSH that the message count does not
    // know of, so the case's own answers are let drain first.
    task cal_read_back;
        begin
            hold_start = $realtime;
            while ($realtime - hold_start < 20000.0)
                send_idle;
            register_read(REG_CAL_A, cal_status[0]);
            register_read(REG_CAL_B, cal_status[1]);
            register_read(REG_CAL_RUNS, cal_runs);
            for (dq = 0; dq < 64; dq = dq + 1) begin
                register_write(REG_CAL_INDEX, dq);
                register_read(REG_CAL_INDEX, index_value);
                if (index_value[5:0] != dq[5:0])
                    note_error("CAL_INDEX does not read back");
                register_read(REG_CAL_BIT, cal_bit[dq]);
            end
            $display("CAL NOTE: CAL_A %08h CAL_B %08h CAL_RUNS %08h, round trips %0.3f and %0.3f ns",
                     cal_status[0], cal_status[1], cal_runs, memory_a.round_trip_ns, memory_b.round_trip_ns);

            if (cal_runs[15:0] != cal_runs_due || cal_runs[31:16] != cal_runs_due)
                note_error("CAL_RUNS differs from the runs since the last core reset");
            for (channel = 0; channel < 2; channel = channel + 1) begin
                if (cal_fail[channel])
                    check_failed_channel(channel);
                else
                    check_passed_channel(channel);
            end
        end
    endtask

    task check_failed_channel;
        input integer channel;
        begin
            if (cal_status[channel][2:0] != 3'b011)
                note_error("failed calibration not shown as done and failed");
            if (channel ? dut.chb_ready : dut.cha_ready)
                note_error("channel ready after a failed calibration");
        end
    endtask

    task check_passed_channel;
        input integer channel;
        begin
            narrowest = CAL_TAPS;
            lowest    = CAL_TAPS;
            highest   = 0;
            for (dq = 32 * channel; dq < 32 * channel + 32; dq = dq + 1) begin
                first_tap = cal_bit[dq][14:8];
                last_tap  = first_tap + cal_bit[dq][23:16] - 1;
                $display("CAL NOTE: DQ %0d of channel %0s first tap %0d width %0d centre %0d", dq % 32,
                         channel ? "B" : "A", first_tap, cal_bit[dq][23:16], cal_bit[dq][6:0]);
                if (cal_bit[dq][23:16] < CAL_MIN_TAPS || last_tap >= CAL_TAPS)
                    note_error("calibrated window out of range");
                if (cal_bit[dq][6:0] != (first_tap + last_tap) / 2)
                    note_error("calibrated centre is not the window middle");
                if (cal_bit[dq] != cal_bit[32 * channel])
                    note_error("equal DQ bits calibrated apart");
                if (cal_bit[dq][23:16] < narrowest) narrowest = cal_bit[dq][23:16];
                if (cal_bit[dq][6:0] < lowest)      lowest    = cal_bit[dq][6:0];
                if (cal_bit[dq][6:0] > highest)     highest   = cal_bit[dq][6:0];

                // the window must be one whole open stretch of the model's eye
                for (tap = first_tap; tap <= last_tap; tap = tap + 1)
                    if (shut(channel, tap, TAP_NS))
                        note_error("calibrated window covers a shut tap of the eye");
                if (first_tap > 0 && !shut(channel, first_tap - 1, -TAP_NS))
                    note_error("calibrated window starts inside the eye");
                if (last_tap < CAL_TAPS - 1 && !shut(channel, last_tap + 1, -TAP_NS))
                    note_error("calibrated window ends inside the eye");
            end
            if (cal_status[channel][2:0] != 3'b001)
                note_error("passed calibration not shown as done alone");
            if (cal_status[channel][15:8] != narrowest || cal_status[channel][22:16] != lowest ||
                cal_status[channel][30:24] != highest)
                note_error("calibration summary differs from its bits");
        end
    endtask
`endif

    // ===============================================================
    // Run
    // ===============================================================
    real    run_start;
    integer found;

    initial begin
        if (!$value$plusargs("words=%s", words_path)) words_path = "words.txt";
        if (!$value$plusargs("trace=%s", trace_path)) trace_path = "trace.txt";
        if (!$value$plusargs("messages=%d", expect_messages)) expect_messages = 0;
        if (!$value$plusargs("train_cap=%d", train_cap)) train_cap = 1000000;
        found = $value$plusargs("drift_ppm=%f", drift_ppm);
        found = $value$plusargs("drift_period_us=%f", drift_period_us);
        if (drift_period_us <= 0.0) drift_period_us = 700.0;
        if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 20000.0;
        if (!$value$plusargs("drain_us=%f", drain_us)) drain_us = 30.0;
        found = $value$plusargs("return_bound_us=%f", return_bound_us);
        host_retry = $test$plusargs("host_retry");
`ifdef TB_MESO_HOST
`ifndef TB_GATE
        found = $value$plusargs("expect_failed_pairs=%h", expect_failed);
`endif
`endif

        trace = $fopen(trace_path, "w");
        words_file = $fopen(words_path, "r");
        if (words_file == 0) begin
            $fwrite(trace, "0 ERROR cannot open words file\n");
            $fwrite(trace, "0 END error\n");
            $fclose(trace);
            $finish;
        end
`ifdef TB_MESO_HOST
        take_link_settings;
        $fwrite(trace, "0 RUN lanes %0d grade %0d offset %0f ppm phase %0d ps %0s wander %0d ps at %0f ps/us\n",
                LANES, GRADE, offset_ppm, $rtoi(1000.0 * phase_ns), wander_shape, $rtoi(1000.0 * wander_peak_ns),
                wander_rate);
`else
        $fwrite(trace, "0 RUN lanes %0d grade %0d drift %0f ppm\n", LANES, GRADE, drift_ppm);
`endif

        #100 reset_n = 1'b1;
        play;
        driver_done = 1'b1;
        $fwrite(trace, "%0d DONE %0d words\n", $time, words_sent);
        run_start = $realtime;
        while (messages < expect_messages && $realtime - run_start < 2.0e6)
            send_idle;
`ifndef TB_GATE
        if (cal_check)
            cal_read_back;
`endif
        hold_start = $realtime;
        while ($realtime - hold_start < 1000.0 * drain_us)
            send_idle;
        finish_run(messages >= expect_messages ? "done" : "timeout");
    end

    initial begin
        #1;
        #(1000.0 * limit_us);
        finish_run("limit");
    end

    // Long runs show their progress in the trace.
    always #100000 $fflush(trace);

    task finish_run;
        input [8*16-1:0] how;
        begin
            $display("TB: %0d reference blocks waited for a credit, %0.1f us in all",
                     credit_waits, credit_wait_ns / 1000.0);
`ifndef TB_GATE
            if (held_cuts < held_cuts_wanted)
                note_error("no flush met a held sub-header");
`endif
            if (return_bound_us > 0.0 && (return_ns < 0.0 || awaiting_accept))
                note_error("no frame accepted after a clock return");
`ifdef TB_MESO_HOST
`ifndef TB_GATE
            if (expect_failed != 9'h0 && !failed_seen)
                note_error("no sweep failed on exactly the narrow pairs");
`endif
`endif
`ifdef TB_XCHECK
            $fwrite(trace, "%0d XCHECK core %0d sdram %0d tx %0d\n", $time, x_core, x_sdram, x_tx);
`endif
`ifndef TB_GATE
            $fwrite(trace, "%0d LANES %0d %0d %0d\n", $time, lane_busy_sum, lane_last, LANES);
            $fwrite(trace, "%0d IDLE", $time);
            for (cause = 0; cause < IDLE_CAUSES; cause = cause + 1)
                $fwrite(trace, " %0d", idle_sum[cause]);
            $fwrite(trace, "\n");
            $fwrite(trace, "%0d CLOCKS %0d %0d %0.0f\n", $time, core_edges, sdram_edges,
                    $realtime - CLOCK_COUNT_NS);
`endif
            $fwrite(trace, "%0d REFS %0d %0d\n", $time, ref_words, ref_words_held);
            $fwrite(trace, "%0d SDRAM sdram_a %0d\n", $time, memory_a.error_count);
            $fwrite(trace, "%0d SDRAM sdram_b %0d\n", $time, memory_b.error_count);
            $fwrite(trace, "%0d END %0s %0d messages %0d errors\n", $time, how, messages, errors);
            $fclose(trace);
            $finish;
        end
    endtask

endmodule
