// ===================================================================
// clocks.v : PLLs, edge clocks and per-domain resets
// ===================================================================
module sbm_clocks #(
    parameter CORE_MHZ        = 105,
    parameter CAPTURE_PHASE_A = 414,
    parameter CAPTURE_PHASE_B = 414,
    parameter RX_SAMPLE_STEPS = 4
) (
    input  wire ref_clk,
    input  wire reset_n,
    input  wire rx_fwd_clk,
    input  wire realign,

    output wire clk_core,
    output wire rst_core,

    output wire clk_sdram,
    output wire clk_sdram_cap_a,
    output wire clk_sdram_cap_b,
    output wire rst_sdram_a,
    output wire rst_sdram_b,

    output wire eclk_rx,
    output wire clk_rx,
    output wire rst_rx,
    output wire phy_rst_rx,

    output wire eclk_tx,
    output wire clk_tx,
    output wire rst_tx,
    output wire phy_rst_tx,

    output wire [3:0] pll_locked
);

    wire core_lock, sdram_lock, rx_lock, tx_lock;
    assign pll_locked = {tx_lock, rx_lock, sdram_lock, core_lock};

    // ---- core PLL, upper left, 25 MHz to CORE_MHZ -----------------
    // The VCO runs at six times the core clock (570 to 630 MHz).
    wire core_feedback;

    (* LOC = "PLL_UL0" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (CORE_MHZ / 5),
        .CLKOP_DIV    (6),
        .CLKOP_CPHASE (5),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) core_pll (
        .CLKI (ref_clk), .CLKFB (core_feedback), .RST (1'b0), .STDBY (1'b0),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
        .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b1), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (core_feedback), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
        .LOCK (core_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );
    assign clk_core = core_feedback;

    // ---- SDRAM PLL, lower right, 125 MHz and two capture phases ---
    // A capture phase is given in degrees from the sdram edge. Whole
    // periods are absorbed by the controller's read latency, and the
    // rest is set in eighths of the 625 MHz VCO period (9 degrees).
    localparam CAPTURE_STEPS_A = (CAPTURE_PHASE_A % 360) / 9;
    localparam CAPTURE_STEPS_B = (CAPTURE_PHASE_B % 360) / 9;

    wire sdram_feedback;

    (* LOC = "PLL_LR0" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (5),
        .CLKOP_DIV     (5),
        .CLKOS_DIV     (5),
        .CLKOS2_DIV    (5),
        .CLKOP_CPHASE  (4),
        .CLKOP_FPHASE  (0),
        .CLKOS_CPHASE  (4 + CAPTURE_STEPS_A / 8),
        .CLKOS_FPHASE  (CAPTURE_STEPS_A % 8),
        .CLKOS2_CPHASE (4 + CAPTURE_STEPS_B / 8),
        .CLKOS2_FPHASE (CAPTURE_STEPS_B % 8),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS2_ENABLE ("ENABLED"),
        .FEEDBK_PATH   ("CLKOP")
    ) sdram_pll (
        .CLKI (ref_clk), .CLKFB (sdram_feedback), .RST (1'b0), .STDBY (1'b0),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
        .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b1), .ENCLKOS3 (1'b0),
        .CLKOP (sdram_feedback), .CLKOS (clk_sdram_cap_a), .CLKOS2 (clk_sdram_cap_b),
        .CLKOS3 (), .LOCK (sdram_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );
    assign clk_sdram = sdram_feedback;

`ifdef SBM_WORD_LINK
    // ---- word link: the forwarded clock is the rx word clock ------
    assign rx_lock = 1'b1;
    assign eclk_rx = 1'b0;
    assign clk_rx  = rx_fwd_clk;
    wire   rx_gearing_ready = 1'b1;
    assign phy_rst_rx = 1'b0;
`elsif SBM_RX_FWD_PLL
    // ---- rx PLL, lower left, from the forwarded word clock --------
    // CLKOP at 280 MHz closes the loop on the word clock. The edge
    // clock is CLKOS, moved by RX_SAMPLE_STEPS eighths of a bit time
    // so that its edges fall mid-bit on edge-aligned data.
    wire rx_feedback;
    wire rx_pll_eclk;

    (* LOC = "PLL_LL0" *)
    EHXPLLL #(
        .CLKI_DIV     (2),
        .CLKFB_DIV    (7),
        .CLKOP_DIV    (2),
        .CLKOS_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOS_CPHASE (1 + RX_SAMPLE_STEPS / 8),
        .CLKOS_FPHASE (RX_SAMPLE_STEPS % 8),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) rx_pll (
        .CLKI (rx_fwd_clk), .CLKFB (rx_feedback), .RST (1'b0), .STDBY (1'b0),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
        .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (rx_feedback), .CLKOS (rx_pll_eclk), .CLKOS2 (), .CLKOS3 (),
        .LOCK (rx_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    wire rx_stop;
    wire rx_gearing_ready;

    ECLKSYNCB rx_eclk_sync (.ECLKI (rx_pll_eclk), .STOP (rx_stop), .ECLKO (eclk_rx));
    CLKDIVF #(.DIV ("3.5")) rx_divider (
        .CLKI (eclk_rx), .RST (phy_rst_rx), .ALIGNWD (1'b0), .CDIVX (clk_rx));

    sbm_gearing_start rx_start (
        .clk        (ref_clk),
        .reset_n    (reset_n),
        .pll_lock   (rx_lock),
        .stop       (rx_stop),
        .phy_rst    (phy_rst_rx),
        .ready      (rx_gearing_ready)
    );
`else
    // ---- rx PLL, lower left, 25 MHz to 280 MHz --------------------
    // The word-clock pin is read as a data lane by the receiver, so
    // the rx clocks come from the reference and never depend on the
    // link.
    wire rx_feedback;
    wire rx_stop;
    wire rx_gearing_ready;
    wire unused_fwd_clk = rx_fwd_clk;

    (* LOC = "PLL_LL0" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (56),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) rx_pll (
        .CLKI (ref_clk), .CLKFB (rx_feedback), .RST (1'b0), .STDBY (1'b0),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
        .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b1), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (rx_feedback), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
        .LOCK (rx_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    ECLKSYNCB rx_eclk_sync (.ECLKI (rx_feedback), .STOP (rx_stop), .ECLKO (eclk_rx));
    CLKDIVF #(.DIV ("3.5")) rx_divider (
        .CLKI (eclk_rx), .RST (phy_rst_rx), .ALIGNWD (1'b0), .CDIVX (clk_rx));

    sbm_gearing_start rx_start (
        .clk        (ref_clk),
        .reset_n    (reset_n),
        .pll_lock   (rx_lock),
        .stop       (rx_stop),
        .phy_rst    (phy_rst_rx),
        .ready      (rx_gearing_ready)
    );
`endif

    // ---- tx PLL, upper right, 25 MHz to 280 MHz -------------------
    wire tx_feedback;
    wire tx_stop;
    wire tx_gearing_ready;

    (* LOC = "PLL_UR0" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (56),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) tx_pll (
        .CLKI (ref_clk), .CLKFB (tx_feedback), .RST (1'b0), .STDBY (1'b0),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
        .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b1), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (tx_feedback), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
        .LOCK (tx_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    ECLKSYNCB tx_eclk_sync (.ECLKI (tx_feedback), .STOP (tx_stop), .ECLKO (eclk_tx));
    CLKDIVF #(.DIV ("3.5")) tx_divider (
        .CLKI (eclk_tx), .RST (phy_rst_tx), .ALIGNWD (1'b0), .CDIVX (clk_tx));

    sbm_gearing_start tx_start (
        .clk        (ref_clk),
        .reset_n    (reset_n),
        .pll_lock   (tx_lock),
        .stop       (tx_stop),
        .phy_rst    (phy_rst_tx),
        .ready      (tx_gearing_ready)
    );

    // ---- domain resets --------------------------------------------
    sbm_reset_sync core_reset (
        .clk (clk_core), .arst (!reset_n || !core_lock), .rst (rst_core));

    // Each SDRAM channel has a reset of its own. The channels sit at
    // opposite edges of the die, and one reset register's release into
    // both channels' reset copies missed the sdram clock on the full
    // device. The two releases may differ by a clock; the channels share
    // no sdram-domain logic.
    sbm_reset_sync sdram_reset_a (
        .clk (clk_sdram), .arst (!reset_n || !sdram_lock), .rst (rst_sdram_a));

    sbm_reset_sync sdram_reset_b (
        .clk (clk_sdram), .arst (!reset_n || !sdram_lock), .rst (rst_sdram_b));

    sbm_reset_sync rx_reset (
        .clk (clk_rx), .arst (!reset_n || !rx_gearing_ready || realign), .rst (rst_rx));

    sbm_reset_sync tx_reset (
        .clk (clk_tx), .arst (!reset_n || !tx_gearing_ready), .rst (rst_tx));

endmodule

// ===================================================================
// Gearing start-up
// ===================================================================
// The edge clock is stopped while the divider and the gearboxes leave
// reset, so that every IDDR71B and ODDR71B of a side starts on the same
// edge-clock phase.
module sbm_gearing_start (
    input  wire clk,
    input  wire reset_n,
    input  wire pll_lock,
    output reg  stop,
    output reg  phy_rst,
    output reg  ready
);

    wire       rst;
    wire       locked;
    reg  [4:0] count;

    sbm_reset_sync start_reset (.clk (clk), .arst (!reset_n), .rst (rst));
    sbm_sync #(.WIDTH(1)) sync_lock (.clk (clk), .rst (rst), .d (pll_lock), .q (locked));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            count   <= 5'd0;
            stop    <= 1'b1;
            phy_rst <= 1'b1;
            ready   <= 1'b0;
        end else if (!locked) begin
            count   <= 5'd0;
            stop    <= 1'b1;
            phy_rst <= 1'b1;
            ready   <= 1'b0;
        end else if (count != 5'd24) begin
            count <= count + 1'b1;
            if (count == 5'd8)  phy_rst <= 1'b0;
            if (count == 5'd16) stop    <= 1'b0;
        end else
            ready <= 1'b1;
    end

endmodule
