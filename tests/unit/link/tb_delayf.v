// ===================================================================
// tb_delayf.v : DELAYF model against random bits at 560 Mb/s
// ===================================================================
`timescale 1ns/1ps

module tb_delayf;

    localparam real BIT_NS = 12.5 / 7.0;
    localparam real TAP_NS = 0.025;
    localparam integer BITS = 400;

    reg  a = 1'b0;
    reg  loadn = 1'b0;
    reg  move = 1'b0;
    reg  direction = 1'b0;
    wire z;
    wire cflag;

    DELAYF line (.A (a), .LOADN (loadn), .MOVE (move), .DIRECTION (direction), .Z (z), .CFLAG (cflag));

    integer errors = 0;
    integer seed = 11;
    integer n, k, setting;
    integer wrong;
    reg     sent [0:BITS-1];
    real    start_ns;

    task check;
        input condition;
        input [8*48-1:0] text;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s (tap %0d)", text, line.tap);
            end
        end
    endtask

    task step;
        input integer count;
        begin
            for (k = 0; k < count; k = k + 1) begin
                #2 move = 1'b1;
                #2 move = 1'b0;
            end
        end
    endtask

    // ---- random bits through the delay ----------------------------
    // Bit n leaves the pin at start + n UI and must be seen by Z in the
    // middle of its delayed bit time.
    task run_bits;
        begin
            for (n = 0; n < BITS; n = n + 1)
                sent[n] = $random(seed);
            wrong = 0;
            start_ns = $realtime + 1.0;
            fork
                for (n = 0; n < BITS; n = n + 1) begin
                    #(start_ns + n * BIT_NS - $realtime);
                    a = sent[n];
                end
                for (k = 0; k < BITS; k = k + 1) begin
                    #(start_ns + line.tap * TAP_NS + (k + 0.5) * BIT_NS - $realtime);
                    if (z !== sent[k]) wrong = wrong + 1;
                end
            join
            check(wrong == 0, "random bits through the delay");
            if (wrong) $display("  %0d of %0d bits wrong", wrong, BITS);
            #10;
        end
    endtask

    initial begin
        #5 loadn = 1'b1;

        // ---- delays shorter and longer than a bit -----------------
        for (setting = 0; setting < 5; setting = setting + 1) begin
            run_bits;
            step(setting == 0 ? 40 : setting == 1 ? 31 : setting == 2 ? 29 : 27);
        end
        check(line.tap == 127, "127 after 127 steps");
        run_bits;

        // ---- ends, CFLAG and load ---------------------------------
        check(cflag === 1'b1, "CFLAG at 127 adding delay");
        step(3);
        check(line.tap == 127, "saturation at 127");
        direction = 1'b1;
        #1 check(cflag === 1'b0, "no CFLAG at 127 removing delay");
        step(130);
        check(line.tap == 0 && cflag === 1'b1, "saturation and CFLAG at 0");
        direction = 1'b0;
        step(20);
        loadn = 1'b0;
        #2 check(line.tap == 0, "LOADN returns to DEL_VALUE");
        step(2);
        check(line.tap == 0, "no step while LOADN is low");

        if (errors == 0) $display("PASS delayf");
        else             $display("FAIL delayf: %0d errors", errors);
        $finish;
    end

endmodule
