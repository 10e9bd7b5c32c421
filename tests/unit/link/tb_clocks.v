// ===================================================================
// tb_clocks.v : PLL settings, gearing start-up and domain resets
// ===================================================================
`timescale 1ns/1ps

module tb_clocks;

    parameter GRADE = 8;

    integer errors = 0;

    // ---- board and host clocks ------------------------------------
    reg ref_clk = 0;
    reg fwd_clk = 0;
    reg fwd_on  = 1;
    reg reset_n = 0;
    reg realign = 0;
    always #20.0 ref_clk = ~ref_clk;

    // The forwarded clock is high for four bit times and low for three.
    always begin
        if (fwd_on) begin
            fwd_clk = 1; #(4 * 1.7857);
            fwd_clk = 0; #(3 * 1.7857);
        end else
            #12.5;
    end

    wire clk_core, rst_core, clk_sdram, clk_sdram_cap_a, clk_sdram_cap_b, rst_sdram_a, rst_sdram_b;
    // either SDRAM channel's reset, and both
    wire rst_sdram     = rst_sdram_a | rst_sdram_b;
    wire rst_sdram_all = rst_sdram_a & rst_sdram_b;
    wire eclk_rx, clk_rx, rst_rx, phy_rst_rx, eclk_tx, clk_tx, rst_tx, phy_rst_tx;
    wire [3:0] pll_locked;

    sbm_clocks #(
        .CORE_MHZ        ((GRADE == 8) ? 105 : 95),
        .CAPTURE_PHASE_A (396),
        .CAPTURE_PHASE_B (135)
    ) dut (
        .ref_clk (ref_clk), .reset_n (reset_n), .rx_fwd_clk (fwd_clk), .realign (realign),
        .clk_core (clk_core), .rst_core (rst_core),
        .clk_sdram (clk_sdram), .clk_sdram_cap_a (clk_sdram_cap_a), .clk_sdram_cap_b (clk_sdram_cap_b),
        .rst_sdram_a (rst_sdram_a),
        .rst_sdram_b (rst_sdram_b),
        .eclk_rx (eclk_rx), .clk_rx (clk_rx), .rst_rx (rst_rx), .phy_rst_rx (phy_rst_rx),
        .eclk_tx (eclk_tx), .clk_tx (clk_tx), .rst_tx (rst_tx), .phy_rst_tx (phy_rst_tx),
        .pll_locked (pll_locked)
    );

    // ---- period and phase measurement -----------------------------
    task measure;
        input [8*16-1:0] name;
        input integer    which;
        input real       expect_mhz;
        realtime t0, t1;
        real     mhz;
        begin
            case (which)
            0: begin @(posedge clk_core);  t0 = $realtime; repeat (100) @(posedge clk_core);  end
            1: begin @(posedge clk_sdram); t0 = $realtime; repeat (100) @(posedge clk_sdram); end
            2: begin @(posedge eclk_rx);   t0 = $realtime; repeat (100) @(posedge eclk_rx);   end
            3: begin @(posedge clk_rx);    t0 = $realtime; repeat (100) @(posedge clk_rx);    end
            4: begin @(posedge eclk_tx);   t0 = $realtime; repeat (100) @(posedge eclk_tx);   end
            default: begin @(posedge clk_tx); t0 = $realtime; repeat (100) @(posedge clk_tx); end
            endcase
            t1  = $realtime;
            mhz = 100.0 * 1000.0 / (t1 - t0);
            if (mhz < expect_mhz * 0.999 || mhz > expect_mhz * 1.001) begin
                errors = errors + 1;
                $display("FAIL %0s at %f MHz, expected %f", name, mhz, expect_mhz);
            end else
                $display("%0s %f MHz", name, mhz);
        end
    endtask

    // Capture phase in degrees after the sdram clock edge.
    task phase_of;
        input [8*16-1:0] name;
        input integer    which;
        input real       expect_degrees;
        realtime t0, t1;
        real     degrees;
        begin
            @(posedge clk_sdram);
            t0 = $realtime;
            if (which == 0) @(posedge clk_sdram_cap_a);
            else            @(posedge clk_sdram_cap_b);
            t1 = $realtime;
            degrees = (t1 - t0) / 8.0 * 360.0;
            if (degrees > 359.5) degrees = degrees - 360.0;
            if (degrees < expect_degrees - 1.0 || degrees > expect_degrees + 1.0) begin
                errors = errors + 1;
                $display("FAIL %0s phase %f degrees, expected %f", name, degrees, expect_degrees);
            end else
                $display("%0s phase %f degrees", name, degrees);
        end
    endtask

    // ---- the rx edge clock samples mid-bit ------------------------
    // Word boundary is the forwarded clock's falling edge after four
    // high bits, so an edge half a bit later is mid-bit.
    task rx_sample_point;
        realtime fall, edge_time;
        real     offset;
        begin
            @(negedge fwd_clk);
            fall = $realtime;
            @(eclk_rx);
            edge_time = $realtime;
            offset = (edge_time - fall) / 1.7857;
            offset = offset - $floor(offset);
            if (offset < 0.4 || offset > 0.6) begin
                errors = errors + 1;
                $display("FAIL rx edge clock at %f of a bit", offset);
            end else
                $display("rx edge clock at %f of a bit", offset);
        end
    endtask

    // ---- sequence -------------------------------------------------
    initial begin
        #200 reset_n = 1;
        wait (pll_locked == 4'hF);
        wait (!rst_core && !rst_sdram && !rst_rx && !rst_tx);
        $display("%0t all domains out of reset", $time);

        measure("core",    0, (GRADE == 8) ? 105.0 : 95.0);
        measure("sdram",   1, 125.0);
        measure("eclk_rx", 2, 280.0);
        measure("clk_rx",  3, 80.0);
        measure("eclk_tx", 4, 280.0);
        measure("clk_tx",  5, 80.0);
        phase_of("capture a", 0, 36.0);
        phase_of("capture b", 1, 135.0);
`ifdef SBM_RX_FWD_PLL
        rx_sample_point;
`endif

        // realign resets rx alone, and the first rx clock after it runs
        @(posedge clk_core) realign <= 1;
        repeat (4) @(posedge clk_core);
        if (!rst_rx || rst_core || rst_tx || rst_sdram) begin
            errors = errors + 1;
            $display("FAIL realign must reset rx alone");
        end
        @(posedge clk_core) realign <= 0;
        repeat (10) @(posedge clk_rx);
        if (rst_rx) begin
            errors = errors + 1;
            $display("FAIL rx still in reset after realign");
        end

`ifdef SBM_RX_FWD_PLL
        // a lost word clock stops the rx PLL and resets rx alone
        fwd_on = 0;
        #500;
        if (!rst_rx || !phy_rst_rx || pll_locked[2] || rst_core || rst_tx || rst_sdram) begin
            errors = errors + 1;
            $display("FAIL lost word clock: rst_rx %b phy %b lock %b", rst_rx, phy_rst_rx, pll_locked);
        end
        fwd_on = 1;
        wait (!rst_rx);
        measure("clk_rx again", 3, 80.0);

`else
        // a lost word clock leaves the reference-fed rx PLL running
        fwd_on = 0;
        #500;
        if (rst_rx || phy_rst_rx || !pll_locked[2]) begin
            errors = errors + 1;
            $display("FAIL lost word clock: rst_rx %b phy %b lock %b", rst_rx, phy_rst_rx, pll_locked);
        end
        measure("clk_rx, no word clock", 3, 80.0);
        fwd_on = 1;
`endif

        // the reset pin resets every domain
        reset_n = 0;
        #50;
        if (!(rst_core && rst_sdram_all && rst_rx && rst_tx)) begin
            errors = errors + 1;
            $display("FAIL reset pin must reset every domain");
        end
        reset_n = 1;
        wait (!rst_core && !rst_sdram && !rst_rx && !rst_tx);

        if (errors == 0) $display("PASS tb_clocks");
        else             $display("FAIL tb_clocks errors=%0d", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_clocks time-out");
        $finish;
    end

endmodule
