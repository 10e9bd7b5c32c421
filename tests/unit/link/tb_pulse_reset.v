// ===================================================================
// tb_pulse_reset.v : pulse synchronizer with one side reset alone
// ===================================================================
`timescale 1ns/1ps

module tb_pulse_reset;

    integer errors = 0;

    // ---- clocks ---------------------------------------------------
    real src_half = 5.0;
    real dst_half = 5.0;
    reg  src_clk  = 0;
    reg  dst_clk  = 0;
    always #(src_half) src_clk = ~src_clk;
    always #(dst_half) dst_clk = ~dst_clk;

    // ---- synchronizer ---------------------------------------------
    reg  src_rst   = 1;
    reg  dst_rst   = 1;
    reg  src_pulse = 0;
    wire dst_pulse;

    sbm_pulse_sync pulse (
        .src_clk (src_clk), .src_rst (src_rst), .src_pulse (src_pulse),
        .dst_clk (dst_clk), .dst_rst (dst_rst), .dst_pulse (dst_pulse));

    integer received = 0;
    always @(posedge dst_clk) if (dst_pulse === 1'b1) received = received + 1;

    // ---- steps ----------------------------------------------------
    task settle;
        begin
            repeat (12) @(posedge src_clk);
            repeat (12) @(posedge dst_clk);
        end
    endtask

    task both_resets;
        begin
            src_rst = 1;
            dst_rst = 1;
            repeat (3) @(posedge src_clk);
            repeat (3) @(posedge dst_clk);
            @(negedge src_clk) src_rst = 0;
            @(negedge dst_clk) dst_rst = 0;
            settle;
        end
    endtask

    task send;
        begin
            @(negedge src_clk) src_pulse = 1;
            @(negedge src_clk) src_pulse = 0;
            settle;
        end
    endtask

    task expect_pulses;
        input integer count;
        input [8*48-1:0] step;
        input [8*24-1:0] ratio;
        begin
            if (received != count) begin
                errors = errors + 1;
                $display("FAIL %0s, %0s: %0d destination pulses, expected %0d",
                         ratio, step, received, count);
            end
            received = 0;
        end
    endtask

    task reset_alone;
        input source_side;
        begin
            if (source_side) begin
                @(negedge src_clk) src_rst = 1;
                repeat (4) @(posedge src_clk);
                @(negedge src_clk) src_rst = 0;
            end else begin
                @(negedge dst_clk) dst_rst = 1;
                repeat (4) @(posedge dst_clk);
                @(negedge dst_clk) dst_rst = 0;
            end
            settle;
        end
    endtask

    // One pulse after both resets, a reset of one side alone with no
    // pulse in flight, then one more pulse once both sides run again.
    task ratio_run;
        input real src_ns;
        input real dst_ns;
        input [8*24-1:0] ratio;
        begin
            src_half = src_ns / 2.0;
            dst_half = dst_ns / 2.0;

            both_resets;
            received = 0;
            send;
            expect_pulses(1, "pulse after both resets", ratio);
            reset_alone(1);
            expect_pulses(0, "src reset alone", ratio);
            send;
            expect_pulses(1, "pulse after src reset", ratio);

            both_resets;
            received = 0;
            send;
            expect_pulses(1, "pulse after both resets", ratio);
            reset_alone(0);
            expect_pulses(0, "dst reset alone", ratio);
            send;
            expect_pulses(1, "pulse after dst reset", ratio);

            // an even number of pulses before the reset
            both_resets;
            received = 0;
            send;
            send;
            expect_pulses(2, "two pulses after both resets", ratio);
            reset_alone(1);
            reset_alone(0);
            expect_pulses(0, "src then dst reset alone", ratio);
        end
    endtask

    initial begin
        ratio_run(5.0,   40.0,  "200 to 25 MHz");
        ratio_run(40.0,  5.0,   "25 to 200 MHz");
        ratio_run(9.524, 8.0,   "105 to 125 MHz");
        ratio_run(8.0,   9.524, "125 to 105 MHz");
        ratio_run(12.5,  10.526, "80 to 95 MHz");
        if (errors == 0) $display("PASS tb_pulse_reset");
        else             $display("FAIL tb_pulse_reset errors=%0d", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_pulse_reset: time-out");
        $finish;
    end

endmodule
