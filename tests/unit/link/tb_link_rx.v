// ===================================================================
// tb_link_rx.v : receiver at bit level through the gearing models
// ===================================================================
`timescale 1ns/1ps
`include "sbm_defs.vh"

module tb_link_rx;

    parameter SEED = 7;

`include "sbm_link_crc.vh"

    // ---- clocks ---------------------------------------------------
    reg ref_clk  = 0;
    reg clk_core = 0;
    always #20.0  ref_clk  = ~ref_clk;
    always #4.762 clk_core = ~clk_core;

    reg  reset_n = 0;
    reg  realign = 0;
    wire rst_core;

    sbm_reset_sync core_reset (.clk(clk_core), .arst(!reset_n), .rst(rst_core));

    integer seed = SEED;
    reg [6:0]  frame_seq = 0;
    reg [7:0]  ctu_count = 0;
    reg [7:0]  ref_count = 0;

    // ---- host transmitter model -----------------------------------
    // Bits leave at a drifting rate, and every data pair has its own
    // delay against the forwarded clock, whole bits plus a fraction.
    real    bit_ns      = 1.7857;
    real    drift_ppm   = 0.0;
    reg     clock_stopped = 0;
    reg [8:0] raw = 9'h0;
    reg [7:0] pair_p = 8'h0;
    reg       clock_p = 1'b0;
    wire [7:0] data_pins;
    wire       clock_pin;
    real    skew [0:7];
    integer p;

    initial begin
        skew[0] = 0.0;  skew[1] = 1.2;  skew[2] = -0.8; skew[3] = 2.9;
        skew[4] = -2.8; skew[5] = 0.3;  skew[6] = 2.2;  skew[7] = -0.25;
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : lane
            always @(raw[g]) pair_p[g] <= #(3.0 * 1.7857 + skew[g] * 1.7857) raw[g];
            sbm_lvds_rx_model buffer (.p (pair_p[g]), .n (~pair_p[g]), .o (data_pins[g]));
        end
    endgenerate
    always @(raw[8]) clock_p <= #(3.0 * 1.7857) raw[8];
    sbm_lvds_rx_model clock_buffer (.p (clock_p), .n (~clock_p), .o (clock_pin));

    reg [55:0] word_queue [0:65535];
    integer    queue_head = 0;
    integer    queue_tail = 0;
    integer    words_sent = 0;
    integer    t;
    localparam [55:0] TRAIN_WORD = {8{7'b1111000}};
    localparam [6:0]  CLOCK_BITS = 7'b1100011;

    reg [55:0] current;
    initial begin
        forever begin
            if (clock_stopped) begin
                raw = 9'h0;
                #(bit_ns);
            end else begin
                if (queue_head != queue_tail) begin
                    current    = word_queue[queue_head[15:0]];
                    queue_head = queue_head + 1;
                end else
                    current = idle_word(frame_seq, ctu_count, ref_count);
                words_sent = words_sent + 1;
                for (t = 0; t < 7; t = t + 1) begin
                    for (p = 0; p < 8; p = p + 1)
                        raw[p] = current[7*p + 6 - t];
                    raw[8] = CLOCK_BITS[6 - t];
                    #(bit_ns);
                end
                bit_ns = 1.7857 * (1.0 + drift_ppm * 1.0e-6);
            end
        end
    end

    // ---- host frame builder ---------------------------------------
    function [55:0] idle_word;
        input [6:0] seq;
        input [7:0] ctu;
        input [7:0] refs;
        reg [47:0] bytes;
        begin
            bytes = {16'h0, refs, ctu, 1'b0, seq, `IDLE_SYNC};
            idle_word = {link_crc8({8'h0, bytes}), bytes};
        end
    endfunction

    task send_word;
        input [55:0] w;
        begin
            word_queue[queue_tail[15:0]] = w;
            queue_tail = queue_tail + 1;
        end
    endtask

    // ---- expected receive FIFO entries ----------------------------
    reg [66:0] expect_q [0:65535];
    integer    expect_head = 0;
    integer    expect_tail = 0;
    integer    bad_count = 0;
    reg        counts_fresh = 1;
    reg [22:0] last_counts = 0;

    task expect_entry;
        input [2:0]  kind;
        input [63:0] data;
        begin
            expect_q[expect_tail[15:0]] = {kind, data};
            expect_tail = expect_tail + 1;
        end
    endtask

    // send_frame: corrupt 1 flips a payload bit after the CRC, lose 1
    // consumes a sequence number without sending.
    reg [7:0]  payload_bytes [0:4095];
    reg [63:0] sent_beats [0:127][0:63];
    reg [63:0] beats [0:511];
    task send_frame;
        input [7:0] msg_type;
        input [8:0] length;
        input       corrupt;
        input       lose;
        integer b, n, words, i;
        reg [47:0] hb;
        reg [55:0] header, w;
        reg [31:0] crc;
        begin
            hb     = {ref_count, ctu_count, frame_seq, length[8], length[7:0], msg_type, `FRAME_SYNC};
            header = {link_crc8({8'h0, hb}), hb};
            for (b = 0; b < length; b = b + 1) begin
                beats[b] = {$random(seed), $random(seed)};
                if (b < 64) sent_beats[frame_seq][b] = beats[b];
                for (i = 0; i < 8; i = i + 1)
                    payload_bytes[8*b + i] = beats[b][8*i +: 8];
            end
            n     = 8 * length;
            words = (n + 6) / 7;
            for (i = n; i < 7 * words; i = i + 1)
                payload_bytes[i] = 8'h0;
            if (!lose) begin
                send_word(header);
                crc = link_crc32_step(32'hFFFFFFFF, header);
                for (i = 0; i < words; i = i + 1) begin
                    w = {payload_bytes[7*i+6], payload_bytes[7*i+5], payload_bytes[7*i+4],
                         payload_bytes[7*i+3], payload_bytes[7*i+2], payload_bytes[7*i+1],
                         payload_bytes[7*i]};
                    crc = link_crc32_step(crc, w);
                    if (corrupt && i == 0) w[13] = ~w[13];
                    send_word(w);
                end
                send_word({24'h0, ~crc});
                if (corrupt) begin
                    bad_count = bad_count + 1;
                    expect_entry(`RXK_BAD_FRAME, {56'h0, bad_count[7:0]});
                end else begin
                    expect_entry(`RXK_HEADER, {24'h0, ref_count, ctu_count, frame_seq, length, msg_type});
                    for (b = 0; b < length; b = b + 1)
                        expect_entry(`RXK_BEAT, beats[b]);
                    expect_entry(`RXK_END, 64'h0);
                end
                counts_fresh = 1;
            end
            frame_seq = frame_seq + 1;
        end
    endtask

    task send_idles;
        input integer n;
        integer i;
        begin
            for (i = 0; i < n; i = i + 1)
                send_word(idle_word(frame_seq, ctu_count, ref_count));
            if (n > 0 && (counts_fresh || last_counts != {ref_count, ctu_count, frame_seq})) begin
                expect_entry(`RXK_COUNTS, {40'h0, ref_count, ctu_count, 1'b0, frame_seq});
                counts_fresh = 0;
                last_counts  = {ref_count, ctu_count, frame_seq};
            end
        end
    endtask

    task send_training;
        input integer n;
        integer i;
        begin
            for (i = 0; i < n; i = i + 1)
                send_word(TRAIN_WORD);
        end
    endtask

    // ---- device ---------------------------------------------------
    wire eclk_rx, clk_rx, rst_rx, phy_rst_rx, rx_lock;
    wire rx_pll_eclk, rx_feedback, rx_stop, rx_gearing_ready;

    EHXPLLL #(
        .CLKI_DIV (2), .CLKFB_DIV (7), .CLKOP_DIV (2), .CLKOS_DIV (2),
        .CLKOP_CPHASE (1), .CLKOP_FPHASE (0), .CLKOS_CPHASE (1), .CLKOS_FPHASE (4),
        .CLKOS_ENABLE ("ENABLED"), .FEEDBK_PATH ("CLKOP"), .LOCK_DELAY_NS (2000.0)
    ) rx_pll (
        .CLKI (clock_pin), .CLKFB (rx_feedback), .RST (1'b0), .STDBY (1'b0),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
        .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (rx_feedback), .CLKOS (rx_pll_eclk), .CLKOS2 (), .CLKOS3 (),
        .LOCK (rx_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );
    ECLKSYNCB rx_eclk_sync (.ECLKI (rx_pll_eclk), .STOP (rx_stop), .ECLKO (eclk_rx));
    CLKDIVF #(.DIV ("3.5")) rx_divider (.CLKI (eclk_rx), .RST (phy_rst_rx), .ALIGNWD (1'b0), .CDIVX (clk_rx));
    sbm_gearing_start rx_start (.clk (ref_clk), .reset_n (reset_n), .pll_lock (rx_lock),
                                .stop (rx_stop), .phy_rst (phy_rst_rx), .ready (rx_gearing_ready));
    sbm_reset_sync rx_reset (.clk (clk_rx), .arst (!reset_n || !rx_gearing_ready || realign), .rst (rst_rx));

    wire        rxq_valid;
    reg         rxq_ready = 0;
    wire [2:0]  rxq_kind;
    wire [63:0] rxq_data;
    wire        rx_link_up, rx_heartbeat;

    sbm_link_rx dut (
        .eclk_rx (eclk_rx), .clk_rx (clk_rx), .rst_rx (rst_rx), .phy_rst_rx (phy_rst_rx),
        .rx_data_p (data_pins), .rx_clk_p (clock_pin), .rx_link_up (rx_link_up),
        .clk_core (clk_core), .rst_core (rst_core),
        .rxq_valid (rxq_valid), .rxq_ready (rxq_ready), .rxq_kind (rxq_kind), .rxq_data (rxq_data),
        .rx_heartbeat (rx_heartbeat),
        .rx_status (), .rx_train_fails (), .rx_drift (), .rx_taps_low (), .rx_taps_high (), .rx_eyes ()
    );

    // ---- checker --------------------------------------------------
    integer errors = 0;
    integer checked = 0;

    // In the overflow phase only the form of what arrives is checked:
    // whole frames with the beats that were sent, and a rising count of
    // bad frames.
    reg        structure_only = 0;
    integer    overflow_frame;
    reg        hold_ready = 0;
    integer    struct_frames = 0;
    integer    struct_bad = 0;
    integer    struct_beat = -1;
    reg [6:0]  struct_seq;
    reg [8:0]  struct_length;
    reg [7:0]  struct_last_bad = 0;

    always @(posedge clk_core) begin
        if (rxq_valid && rxq_ready && structure_only) begin
            case (rxq_kind)
            `RXK_HEADER: begin
                if (struct_beat >= 0) begin
                    errors = errors + 1;
                    $display("%0t FAIL header inside a frame", $time);
                end
                struct_seq    = rxq_data[23:17];
                struct_length = rxq_data[16:8];
                struct_beat   = 0;
            end
            `RXK_BEAT: begin
                if (struct_beat < 0 || struct_beat >= struct_length ||
                    rxq_data != sent_beats[struct_seq][struct_beat]) begin
                    errors = errors + 1;
                    $display("%0t FAIL stray or wrong beat", $time);
                end
                struct_beat = struct_beat + 1;
            end
            `RXK_END: begin
                if (struct_beat != struct_length) begin
                    errors = errors + 1;
                    $display("%0t FAIL frame ended after %0d of %0d beats", $time, struct_beat, struct_length);
                end
                struct_frames = struct_frames + 1;
                struct_beat   = -1;
            end
            `RXK_BAD_FRAME: begin
                if (rxq_data[7:0] == struct_last_bad || struct_beat >= 0) begin
                    errors = errors + 1;
                    $display("%0t FAIL bad-frame count %0d after %0d", $time, rxq_data[7:0], struct_last_bad);
                end
                struct_bad      = struct_bad + 1;
                struct_last_bad = rxq_data[7:0];
            end
            default: ;
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (rxq_valid && rxq_ready && !structure_only) begin
            if (expect_head == expect_tail) begin
                errors = errors + 1;
                if (errors < 10) $display("%0t FAIL unexpected entry %h", $time, {rxq_kind, rxq_data});
            end else if ({rxq_kind, rxq_data} !== expect_q[expect_head[15:0]]) begin
                errors = errors + 1;
                if (errors < 10) $display("%0t FAIL entry %h expected %h", $time,
                                          {rxq_kind, rxq_data}, expect_q[expect_head[15:0]]);
                expect_head = expect_head + 1;
            end else begin
                expect_head = expect_head + 1;
                checked = checked + 1;
            end
        end
        rxq_ready <= !hold_ready && ({$random(seed)} % 4 != 0);
    end

    task wait_drained;
        input integer limit_us;
        integer waited;
        begin
            waited = 0;
            while ((expect_head != expect_tail || queue_head != queue_tail) && waited < limit_us * 10) begin
                #100;
                waited = waited + 1;
            end
            if (expect_head != expect_tail) begin
                errors = errors + 1;
                $display("%0t FAIL %0d entries never arrived", $time, expect_tail - expect_head);
                expect_head = expect_tail;
            end
        end
    endtask

    // ---- one burst of traffic -------------------------------------
    task traffic;
        input integer frames;
        integer f, kind;
        begin
            for (f = 0; f < frames; f = f + 1) begin
                kind = {$random(seed)} % 10;
                if (kind == 0)
                    send_frame(`MSG_CU_JOBS, 9'd0, 0, 0);
                else if (kind == 1)
                    send_frame(`MSG_REF_BLOCK, 1 + {$random(seed)} % 40, 1, 0);
                else if (kind == 2)
                    send_frame(`MSG_CTU_HEADER, 9'd1, 0, 1);
                else if (kind == 3) begin
                    ctu_count = ctu_count + 1;
                    send_frame(`MSG_CTU_HEADER, 9'd1, 0, 0);
                end else if (kind == 4) begin
                    send_frame(`MSG_REF_BLOCK, 9'd241, 0, 0);
                    ref_count = ref_count + 1;
                end else
                    send_frame(`MSG_CU_JOBS, 1 + {$random(seed)} % 60, 0, 0);
                send_idles({$random(seed)} % 4);
            end
        end
    endtask

    // ---- sequence -------------------------------------------------
    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_link_rx.vcd");
            $dumpvars(0, tb_link_rx);
        end
        #100 reset_n = 1;

        // training, then traffic with a slow drift
        send_training(500);
        expect_entry(`RXK_LINK_UP, 64'h0);
        send_idles(4);
        drift_ppm = 300.0;
        traffic(40);
        drift_ppm = -300.0;
        traffic(40);
        wait_drained(200);
        $display("%0t phase 1 checked %0d entries", $time, checked);

        // lost word clock: PLL unlocks, rx resets, host retrains
        clock_stopped = 1;
        #2000;
        clock_stopped = 0;
        bad_count = 0;
        frame_seq = 0;
        ctu_count = 0;
        ref_count = 0;
        counts_fresh = 1;
        send_training(500);
        expect_entry(`RXK_LINK_UP, 64'h0);
        send_idles(4);
        traffic(30);
        wait_drained(200);
        $display("%0t phase 2 checked %0d entries", $time, checked);

        // realign request from the core in mid-traffic
        traffic(10);
        #3000;
        realign = 1;
        #200;
        realign = 0;
        queue_head  = queue_tail;
        expect_head = expect_tail;
        frame_seq = 0;
        ctu_count = 0;
        ref_count = 0;
        counts_fresh = 1;
        bad_count = 0;
        #200;
        send_training(200);
        expect_entry(`RXK_LINK_UP, 64'h0);
        send_idles(4);
        traffic(20);
        wait_drained(200);
        $display("%0t phase 3 checked %0d entries", $time, checked);

        // host training inside the running link, no rx reset
        send_training(10);
        send_idles(2);
        traffic(10);
        send_training(40);
        expect_entry(`RXK_LINK_UP, 64'h0);
        frame_seq = 0;
        ctu_count = 0;
        ref_count = 0;
        counts_fresh = 1;
        bad_count = 0;
        send_idles(4);
        traffic(20);
        wait_drained(200);
        $display("%0t phase 4 checked %0d entries", $time, checked);

        // the core stops reading until the receive FIFO overflows
        structure_only  = 1;
        struct_last_bad = bad_count[7:0];
        hold_ready      = 1;
        for (overflow_frame = 0; overflow_frame < 30; overflow_frame = overflow_frame + 1) begin
            send_frame(`MSG_CU_JOBS, 9'd60, 0, 0);
            send_idles(1);
        end
        while (queue_head != queue_tail) #100;
        #2000;
        hold_ready = 0;
        #30000;
        overflow_frame = struct_frames;
        send_frame(`MSG_CU_JOBS, 9'd5, 1, 0);
        send_frame(`MSG_CU_JOBS, 9'd5, 0, 0);
        send_idles(2);
        #5000;
        if (overflow_frame < 10 || struct_frames != overflow_frame + 1 ||
            struct_last_bad != bad_count[7:0] + 30 - overflow_frame) begin
            errors = errors + 1;
            $display("FAIL overflow phase: %0d whole frames, bad count %0d", overflow_frame, struct_last_bad);
        end
        $display("%0t overflow phase: %0d whole frames of 30, bad count %0d", $time,
                 overflow_frame, struct_last_bad);

        if (checked < 500) begin
            errors = errors + 1;
            $display("FAIL only %0d entries checked", checked);
        end
        $display("tb_link_rx: %0d entries checked, %0d words sent", checked, words_sent);
        if (errors == 0) $display("PASS tb_link_rx");
        else             $display("FAIL tb_link_rx errors=%0d", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_link_rx time-out");
        $finish;
    end

endmodule
