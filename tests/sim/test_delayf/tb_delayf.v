// ===================================================================
// tb_delayf.v : DELAYF model steps, limits and short pulses
// ===================================================================
`timescale 1ns / 1ps

module tb_delayf;

    reg  pad = 1'b0;
    reg  loadn = 1'b0;
    reg  move = 1'b0;
    reg  direction = 1'b0;
    wire delayed;
    wire cflag;

    integer failures = 0;
    integer step;

    DELAYF delay (
        .A         (pad),
        .LOADN     (loadn),
        .MOVE      (move),
        .DIRECTION (direction),
        .Z         (delayed),
        .CFLAG     (cflag)
    );

    task pulse_move;
        begin
            #2 move = 1'b1;
            #2 move = 1'b0;
        end
    endtask

    // ---- one pulse through the delay --------------------------------
    // A pulse of the given width must leave exactly taps x 25 ps after
    // it enters, with its width kept.
    real rise_at;
    real fall_at;

    always @(posedge delayed) rise_at = $realtime;
    always @(negedge delayed) fall_at = $realtime;

    task check_pulse;
        input integer taps;
        input real    width;
        real          start;
        begin
            #20;
            start   = $realtime;
            rise_at = -1.0;
            fall_at = -1.0;
            pad = 1'b1;
            #(width) pad = 1'b0;
            #10;
            if (rise_at < 0.0 || fall_at < 0.0 ||
                rise_at - start - 0.025 * taps > 0.0005 || start + 0.025 * taps - rise_at > 0.0005 ||
                fall_at - rise_at - width > 0.0005 || width - (fall_at - rise_at) > 0.0005) begin
                $display("FAIL: %0.3f ns pulse at %0d taps left at %0.3f to %0.3f ns after it entered",
                         width, taps, rise_at - start, fall_at - start);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        #10 loadn = 1'b1;

        // up to the end and past it
        for (step = 0; step < 130; step = step + 1) begin
            if (step == 40)
                check_pulse(40, 5.3);
            if (step == 120)
                check_pulse(120, 0.4);
            pulse_move;
        end
        check_pulse(127, 2.7);
        if (!cflag) begin
            $display("FAIL: CFLAG low at tap 127 moving up");
            failures = failures + 1;
        end

        // back down, then load
        direction = 1'b1;
        pulse_move;
        check_pulse(126, 1.0);
        if (cflag) begin
            $display("FAIL: CFLAG high at tap 126 moving down");
            failures = failures + 1;
        end
        loadn = 1'b0;
        #5 loadn = 1'b1;
        check_pulse(0, 1.0);
        pulse_move;
        check_pulse(0, 1.0);
        if (!cflag) begin
            $display("FAIL: CFLAG low at tap 0 moving down");
            failures = failures + 1;
        end

        if (failures == 0)
            $display("PASS tb_delayf");
        else
            $display("FAIL tb_delayf with %0d failures", failures);
        $finish;
    end

endmodule
