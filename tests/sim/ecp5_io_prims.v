// ===================================================================
// ecp5_io_prims.v : behavioural ECP5 clock and I/O gearing models
// ===================================================================
`timescale 1ns/1ps

// ---- EHXPLLL --------------------------------------------------------
// Outputs are re-anchored to CLKI every CLKI_DIV input periods, and the
// period is taken from the last such interval, so a drifting input is
// followed. Lock is shown LOCK_DELAY_NS after the input starts and is
// lost when the input stops for three periods. The data sheet lock time
// is far longer than the default, which keeps simulations short.
module EHXPLLL #(
    parameter CLKI_DIV      = 1,
    parameter CLKFB_DIV     = 1,
    parameter CLKOP_DIV     = 8,
    parameter CLKOS_DIV     = 8,
    parameter CLKOS2_DIV    = 8,
    parameter CLKOS3_DIV    = 8,
    parameter CLKOP_ENABLE  = "ENABLED",
    parameter CLKOS_ENABLE  = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE  = 0,
    parameter CLKOS_CPHASE  = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE  = 0,
    parameter CLKOS_FPHASE  = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH   = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED",
    parameter LOCK_DELAY_NS    = 10000.0
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    localparam integer FB_OUT_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                                    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam integer FB_CPHASE  = (FEEDBK_PATH == "CLKOS")  ? CLKOS_CPHASE  :
                                    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_CPHASE :
                                    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_CPHASE : CLKOP_CPHASE;
    localparam integer FB_FPHASE  = (FEEDBK_PATH == "CLKOS")  ? CLKOS_FPHASE  :
                                    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_FPHASE :
                                    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_FPHASE : CLKOP_FPHASE;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    realtime last_edge   = 0.0;
    realtime in_period   = 0.0;
    realtime anchor      = 0.0;
    realtime vco_period  = 0.0;
    realtime start_time  = 0.0;
    integer  edge_count  = 0;
    integer  intervals   = 0;
    reg      running     = 1'b0;

    initial begin
        CLKOP  = 1'b0;
        CLKOS  = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK   = 1'b0;
    end

    // ---- input measurement ----------------------------------------
    always @(posedge CLKI) begin
        if (RST) begin
            edge_count = 0;
            intervals  = 0;
        end else begin
            if (last_edge > 0.0)
                in_period = $realtime - last_edge;
            last_edge = $realtime;
            if (intervals == 0 && edge_count == 0)
                start_time = $realtime;
            if (edge_count % CLKI_DIV == 0) begin
                if (intervals > 0)
                    vco_period = ($realtime - anchor) / (CLKFB_DIV * FB_OUT_DIV);
                anchor    = $realtime;
                intervals = intervals + 1;
                if (intervals > 1)
                    running = 1'b1;
                if (running && $realtime - start_time >= LOCK_DELAY_NS)
                    LOCK = 1'b1;
            end
            edge_count = edge_count + 1;
        end
    end

    // ---- loss of input or reset -----------------------------------
    always begin
        #5;
        if (RST || (running && $realtime - last_edge > 3.0 * in_period)) begin
            running    = 1'b0;
            LOCK       = 1'b0;
            edge_count = 0;
            intervals  = 0;
            last_edge  = 0.0;
        end
    end

    // ---- output generators ----------------------------------------
    // Phase is counted in eighths of a VCO period relative to the
    // feedback output, which the loop aligns to CLKI.
    function real phase_of;
        input integer cphase;
        input integer fphase;
        phase_of = ((cphase - FB_CPHASE) * 8 + (fphase - FB_FPHASE)) * vco_period / 8.0;
    endfunction

    task automatic next_rise;
        input  integer  divider;
        input  integer  cphase;
        input  integer  fphase;
        output realtime wait_time;
        realtime period, base;
        integer  k;
        begin
            period = vco_period * divider;
            base   = anchor + phase_of(cphase, fphase);
            while (base > $realtime) base = base - period;
            k = $rtoi(($realtime - base) / period) + 1;
            wait_time = base + k * period - $realtime;
            if (wait_time < 0.001) wait_time = wait_time + period;
        end
    endtask

    realtime wait_op, wait_os, wait_os2, wait_os3;

    always begin
        if (!running) @(posedge running);
        next_rise(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, wait_op);
        #(wait_op) CLKOP = running;
        #(vco_period * CLKOP_DIV / 2.0) CLKOP = 1'b0;
    end

    always begin
        if (!running) @(posedge running);
        next_rise(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, wait_os);
        #(wait_os) CLKOS = running && CLKOS_ENABLE == "ENABLED";
        #(vco_period * CLKOS_DIV / 2.0) CLKOS = 1'b0;
    end

    always begin
        if (!running) @(posedge running);
        next_rise(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, wait_os2);
        #(wait_os2) CLKOS2 = running && CLKOS2_ENABLE == "ENABLED";
        #(vco_period * CLKOS2_DIV / 2.0) CLKOS2 = 1'b0;
    end

    always begin
        if (!running) @(posedge running);
        next_rise(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, wait_os3);
        #(wait_os3) CLKOS3 = running && CLKOS3_ENABLE == "ENABLED";
        #(vco_period * CLKOS3_DIV / 2.0) CLKOS3 = 1'b0;
    end

endmodule

// ---- ECLKSYNCB ------------------------------------------------------
// STOP is taken while the edge clock is low, so ECLKO never glitches.
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);
    reg stopped = 1'b1;
    always @(negedge ECLKI) stopped <= STOP;
    assign ECLKO = ECLKI & ~stopped;
endmodule

// ---- CLKDIVF --------------------------------------------------------
// At 3.5 the output rises every seven edge-clock half periods, high for
// four and low for three, so it rises on alternate ECLK edge polarities.
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);
    integer count = 0;
    initial CDIVX = 1'b0;

    always @(CLKI or posedge RST) begin
        if (RST) begin
            count = 0;
            CDIVX <= #0.01 1'b0;
        end else if (DIV == "3.5") begin
            count = (count + 1) % 7;
            CDIVX <= #0.01 (count < 4);
        end else if (CLKI) begin
            count = (count + 1) % 2;
            CDIVX <= #0.01 (count == 1);
        end
    end

    always @(posedge ALIGNWD)
        if (!RST) begin
            count = (count + 6) % 7;
        end
endmodule

// ---- DELAYF ---------------------------------------------------------
// Input delay of 128 taps. The tap size and the sense of DIRECTION are
// assumed (25 ps, 0 adds delay), because no Lattice figure was read for
// them. LOADN low returns to DEL_VALUE, and a MOVE rise while LOADN is
// high steps one tap, saturating at either end. The delay is transport,
// so a move while an edge is in flight keeps every edge.
module DELAYF #(
    parameter     DEL_MODE  = "USER_DEFINED",
    parameter     DEL_VALUE = 0,
    parameter real TAP_PS   = 25.0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);
    localparam DEPTH = 64;

    integer  tap = DEL_VALUE;
    realtime due   [0:DEPTH-1];
    reg      level [0:DEPTH-1];
    integer  head = 0;
    integer  tail = 0;

    initial Z = 1'b0;

    always @(negedge LOADN)
        tap = DEL_VALUE;

    always @(posedge MOVE)
        if (LOADN === 1'b1) begin
            if (DIRECTION === 1'b0 && tap < 127) tap = tap + 1;
            if (DIRECTION === 1'b1 && tap > 0)   tap = tap - 1;
        end

    assign CFLAG = (DIRECTION === 1'b0) ? (tap == 127) : (tap == 0);

    // Edges in flight wait in a queue with the delay they met at the
    // pin. Verilator takes the right side of a delayed nonblocking
    // assignment when it matures, so "Z <= #d A" loses every edge that
    // follows another within d. An edge that a smaller tap would move
    // ahead of the one before it leaves right after that one. Z changes
    // by a nonblocking assignment, so a flop clocked at the instant an
    // edge leaves samples the level before it, whichever process the
    // simulator runs first (a blocking one moved DQ 0's first passing
    // tap by one in mem-cal-test under Icarus).
    always @(A) begin
        due[tail % DEPTH]   = $realtime + tap * TAP_PS / 1000.0;
        level[tail % DEPTH] = A;
        tail = tail + 1;
    end

    always begin
        wait (head != tail);
        if (due[head % DEPTH] > $realtime)
            #(due[head % DEPTH] - $realtime);
        Z <= level[head % DEPTH];
        head = head + 1;
    end
endmodule

// ---- IDDR71B --------------------------------------------------------
// The pad is sampled on both ECLK edges. At each SCLK rise, Q shows the
// seven samples ending at the first ECLK edge after the previous SCLK
// rise, in the time order Q4 Q5 Q6 Q0 Q1 Q2 Q3.
module IDDR71B #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3,
    output reg  Q4,
    output reg  Q5,
    output reg  Q6
);
    reg [6:0] samples  = 7'h0;
    reg [6:0] snapshot = 7'h0;
    reg       armed    = 1'b0;

    initial {Q0, Q1, Q2, Q3, Q4, Q5, Q6} = 7'h0;

    always @(ECLK) begin
        samples = {samples[5:0], D};
        if (armed) begin
            snapshot = samples;
            armed    = 1'b0;
        end
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            {Q0, Q1, Q2, Q3, Q4, Q5, Q6} <= 7'h0;
            armed = 1'b0;
        end else begin
            {Q4, Q5, Q6, Q0, Q1, Q2, Q3} <= snapshot;
            armed = 1'b1;
        end
    end

    always @(posedge ALIGNWD)
        $display("%t %m: ALIGNWD is not routed by nextpnr-ecp5 and is ignored", $realtime);
endmodule

// ---- ODDR71B --------------------------------------------------------
// A word taken at one SCLK rise leaves at the next one, D0 first, one
// bit per ECLK half period from the ECLK edge after that rise.
module ODDR71B #(
    parameter GSR = "ENABLED"
) (
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    input  wire D4,
    input  wire D5,
    input  wire D6,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    output reg  Q
);
    reg [6:0] first_rank  = 7'h0;
    reg [6:0] second_rank = 7'h0;
    reg [6:0] shifter     = 7'h0;
    reg       armed       = 1'b0;
    integer   index       = 7;

    initial Q = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first_rank  <= 7'h0;
            second_rank <= 7'h0;
            armed = 1'b0;
        end else begin
            second_rank <= first_rank;
            first_rank  <= {D6, D5, D4, D3, D2, D1, D0};
            armed = 1'b1;
        end
    end

    always @(ECLK) begin
        if (armed) begin
            shifter = second_rank;
            index   = 0;
            armed   = 1'b0;
        end
        if (index < 7) begin
            Q     = shifter[index];
            index = index + 1;
        end
    end
endmodule

// ---- LVDS pair ------------------------------------------------------
// A receiver that shows X unless the pair is driven differentially.
module sbm_lvds_rx_model (
    input  wire p,
    input  wire n,
    output wire o
);
    assign o = (p === 1'b1 && n === 1'b0) ? 1'b1 :
               (p === 1'b0 && n === 1'b1) ? 1'b0 : 1'bx;
endmodule
