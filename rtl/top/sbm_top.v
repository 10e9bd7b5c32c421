// ===================================================================
// sbm_top.v : device top level, pins to clocks, link, memory, core
// ===================================================================
`include "sbm_defs.vh"

module sbm_top #(
    parameter LANES           = 7,
    parameter GRADE           = 8,
    parameter CORE_MHZ        = (GRADE == 8) ? 105 : 95,
    parameter CAPTURE_PHASE_A = 414,
    parameter CAPTURE_PHASE_B = 414
) (
    // ---- board clock and reset ------------------------------------
    input  wire        ref_clk,
    input  wire        reset_n,

    // ---- inbound link, LVDS -----------------------------------------
    input  wire        rx_clk_p,
    input  wire [7:0]  rx_data_p,
`ifdef SBM_WORD_LINK
    input  wire        rx_word_valid,
    input  wire [55:0] rx_word,
    output wire [55:0] tx_word,
    output wire        tx_word_start,
`endif

    // ---- outbound link, LVDS ----------------------------------------
    output wire        tx_clk_p,
    output wire [1:0]  tx_data_p,

    // ---- SDRAM channel A ------------------------------------------
    output wire        sdram_a_clk,
    output wire        sdram_a_cke,
    output wire        sdram_a_cs_n,
    output wire        sdram_a_ras_n,
    output wire        sdram_a_cas_n,
    output wire        sdram_a_we_n,
    output wire [1:0]  sdram_a_ba,
    output wire [12:0] sdram_a_a,
    output wire [3:0]  sdram_a_dqm,
    inout  wire [31:0] sdram_a_dq,

    // ---- SDRAM channel B ------------------------------------------
    output wire        sdram_b_clk,
    output wire        sdram_b_cke,
    output wire        sdram_b_cs_n,
    output wire        sdram_b_ras_n,
    output wire        sdram_b_cas_n,
    output wire        sdram_b_we_n,
    output wire [1:0]  sdram_b_ba,
    output wire [12:0] sdram_b_a,
    output wire [3:0]  sdram_b_dqm,
    inout  wire [31:0] sdram_b_dq
);

    // ---- clocks and resets ----------------------------------------
    wire clk_core, rst_core;
    wire clk_sdram, clk_sdram_cap_a, clk_sdram_cap_b, rst_sdram_a, rst_sdram_b;
    wire eclk_rx, clk_rx, rst_rx, phy_rst_rx;
    wire eclk_tx, clk_tx, rst_tx, phy_rst_tx;
    wire realign;

    sbm_clocks #(
        .CORE_MHZ        (CORE_MHZ),
        .CAPTURE_PHASE_A (CAPTURE_PHASE_A),
        .CAPTURE_PHASE_B (CAPTURE_PHASE_B)
    ) clocks (
        .ref_clk         (ref_clk),
        .reset_n         (reset_n),
        .rx_fwd_clk      (rx_clk_p),
        .realign         (realign),
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .clk_sdram       (clk_sdram),
        .clk_sdram_cap_a (clk_sdram_cap_a),
        .clk_sdram_cap_b (clk_sdram_cap_b),
        .rst_sdram_a     (rst_sdram_a),
        .rst_sdram_b     (rst_sdram_b),
        .eclk_rx         (eclk_rx),
        .clk_rx          (clk_rx),
        .rst_rx          (rst_rx),
        .phy_rst_rx      (phy_rst_rx),
        .eclk_tx         (eclk_tx),
        .clk_tx          (clk_tx),
        .rst_tx          (rst_tx),
        .phy_rst_tx      (phy_rst_tx),
        .pll_locked      ()
    );

    // ---- inbound link ---------------------------------------------
    wire        rxq_valid, rxq_ready;
    wire [2:0]  rxq_kind;
    wire [63:0] rxq_data;
    wire        rx_heartbeat;
    wire [31:0] rx_status, rx_train_fails, rx_drift, rx_taps_low, rx_taps_high, rx_eyes;

    sbm_link_rx link_rx (
        .eclk_rx      (eclk_rx),
        .clk_rx       (clk_rx),
        .rst_rx       (rst_rx),
        .phy_rst_rx   (phy_rst_rx),
        .rx_data_p    (rx_data_p),
        .rx_clk_p     (rx_clk_p),
`ifdef SBM_WORD_LINK
        .inject_valid (rx_word_valid),
        .inject_word  (rx_word),
`endif
        .rx_link_up   (),
        .clk_core     (clk_core),
        .rst_core     (rst_core),
        .rxq_valid    (rxq_valid),
        .rxq_ready    (rxq_ready),
        .rxq_kind     (rxq_kind),
        .rxq_data     (rxq_data),
        .rx_heartbeat   (rx_heartbeat),
        .rx_status      (rx_status),
        .rx_train_fails (rx_train_fails),
        .rx_drift       (rx_drift),
        .rx_taps_low    (rx_taps_low),
        .rx_taps_high   (rx_taps_high),
        .rx_eyes        (rx_eyes)
    );

    // ---- outbound link --------------------------------------------
    wire        ob_valid, ob_ready;
    wire [1:0]  ob_kind;
    wire [63:0] ob_data;
    wire [7:0]  ctu_grant, ref_grant;
    wire        tx_restarted;

    sbm_link_tx link_tx (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .ob_valid      (ob_valid),
        .ob_ready      (ob_ready),
        .ob_kind       (ob_kind),
        .ob_data       (ob_data),
        .ctu_grant     (ctu_grant),
        .ref_grant     (ref_grant),
        .tx_restarted  (tx_restarted),
        .eclk_tx       (eclk_tx),
        .clk_tx        (clk_tx),
        .rst_tx        (rst_tx),
        .phy_rst_tx    (phy_rst_tx),
        .tx_data_p     (tx_data_p),
        .tx_clk_p      (tx_clk_p),
`ifdef SBM_WORD_LINK
        .tx_word       (tx_word),
        .tx_word_start (tx_word_start)
`else
        .tx_word       (),
        .tx_word_start ()
`endif
    );

    // ---- SDRAM channels -------------------------------------------
    wire        cha_rd_req_valid, cha_rd_req_ready, cha_rd_rsp_valid, cha_rd_rsp_pop;
    wire [22:0] cha_rd_req;
    wire [63:0] cha_rd_rsp_data;
    wire        cha_wb_wr_en;
    wire [9:0]  cha_wb_wr_addr;
    wire [63:0] cha_wb_wr_data;
    wire        cha_blk_valid, cha_blk_ready, cha_blk_done, cha_ready;
    wire [23:0] cha_blk;
    wire [2:0]  cha_blk_done_buffer;

    wire        chb_rd_req_valid, chb_rd_req_ready, chb_rd_rsp_valid, chb_rd_rsp_pop;
    wire [22:0] chb_rd_req;
    wire [63:0] chb_rd_rsp_data;
    wire        chb_wb_wr_en;
    wire [9:0]  chb_wb_wr_addr;
    wire [63:0] chb_wb_wr_data;
    wire        chb_blk_valid, chb_blk_ready, chb_blk_done, chb_ready;
    wire [23:0] chb_blk;
    wire [2:0]  chb_blk_done_buffer;

    wire        wbuf_over_quarter;

    wire [4:0]  cal_index;
    wire [31:0] cal_status_a, cal_status_b, cal_bit_a, cal_bit_b;

    sdram_channel #(.CAPTURE_PHASE (CAPTURE_PHASE_A)) sdram_a (
        .clk_sdram         (clk_sdram),
        .rst_sdram         (rst_sdram_a),
        .clk_capture       (clk_sdram_cap_a),
        .clk_core          (clk_core),
        .rst_core          (rst_core),
        .sd_clk            (sdram_a_clk),
        .sd_cke            (sdram_a_cke),
        .sd_cs_n           (sdram_a_cs_n),
        .sd_ras_n          (sdram_a_ras_n),
        .sd_cas_n          (sdram_a_cas_n),
        .sd_we_n           (sdram_a_we_n),
        .sd_ba             (sdram_a_ba),
        .sd_a              (sdram_a_a),
        .sd_dqm            (sdram_a_dqm),
        .sd_dq             (sdram_a_dq),
        .rd_req_valid      (cha_rd_req_valid),
        .rd_req_ready      (cha_rd_req_ready),
        .rd_req            (cha_rd_req),
        .rd_rsp_valid      (cha_rd_rsp_valid),
        .rd_rsp_data       (cha_rd_rsp_data),
        .rd_rsp_pop        (cha_rd_rsp_pop),
        .wb_wr_en          (cha_wb_wr_en),
        .wb_wr_addr        (cha_wb_wr_addr),
        .wb_wr_data        (cha_wb_wr_data),
        .blk_valid         (cha_blk_valid),
        .blk_ready         (cha_blk_ready),
        .blk               (cha_blk),
        .blk_done          (cha_blk_done),
        .blk_done_buffer   (cha_blk_done_buffer),
        .wbuf_over_quarter (wbuf_over_quarter),
        .ready             (cha_ready),
        .cal_index         (cal_index),
        .cal_status        (cal_status_a),
        .cal_bit           (cal_bit_a)
    );

    sdram_channel #(.CAPTURE_PHASE (CAPTURE_PHASE_B)) sdram_b (
        .clk_sdram         (clk_sdram),
        .rst_sdram         (rst_sdram_b),
        .clk_capture       (clk_sdram_cap_b),
        .clk_core          (clk_core),
        .rst_core          (rst_core),
        .sd_clk            (sdram_b_clk),
        .sd_cke            (sdram_b_cke),
        .sd_cs_n           (sdram_b_cs_n),
        .sd_ras_n          (sdram_b_ras_n),
        .sd_cas_n          (sdram_b_cas_n),
        .sd_we_n           (sdram_b_we_n),
        .sd_ba             (sdram_b_ba),
        .sd_a              (sdram_b_a),
        .sd_dqm            (sdram_b_dqm),
        .sd_dq             (sdram_b_dq),
        .rd_req_valid      (chb_rd_req_valid),
        .rd_req_ready      (chb_rd_req_ready),
        .rd_req            (chb_rd_req),
        .rd_rsp_valid      (chb_rd_rsp_valid),
        .rd_rsp_data       (chb_rd_rsp_data),
        .rd_rsp_pop        (chb_rd_rsp_pop),
        .wb_wr_en          (chb_wb_wr_en),
        .wb_wr_addr        (chb_wb_wr_addr),
        .wb_wr_data        (chb_wb_wr_data),
        .blk_valid         (chb_blk_valid),
        .blk_ready         (chb_blk_ready),
        .blk               (chb_blk),
        .blk_done          (chb_blk_done),
        .blk_done_buffer   (chb_blk_done_buffer),
        .wbuf_over_quarter (wbuf_over_quarter),
        .ready             (chb_ready),
        .cal_index         (cal_index),
        .cal_status        (cal_status_b),
        .cal_bit           (cal_bit_b)
    );

    // ---- core -----------------------------------------------------
    sbm_core #(
        .LANES (LANES),
        .GRADE (GRADE)
    ) core (
        .clk                 (clk_core),
        .rst                 (rst_core),
        .rxq_valid           (rxq_valid),
        .rxq_ready           (rxq_ready),
        .rxq_kind            (rxq_kind),
        .rxq_data            (rxq_data),
        .rx_heartbeat        (rx_heartbeat),
        .rx_status           (rx_status),
        .rx_train_fails      (rx_train_fails),
        .rx_drift            (rx_drift),
        .rx_taps_low         (rx_taps_low),
        .rx_taps_high        (rx_taps_high),
        .rx_eyes             (rx_eyes),
        .count_restart       (),
        .realign             (realign),
        .tx_restarted        (tx_restarted),
        .ob_valid            (ob_valid),
        .ob_ready            (ob_ready),
        .ob_kind             (ob_kind),
        .ob_data             (ob_data),
        .ctu_grant           (ctu_grant),
        .ref_grant           (ref_grant),
        .cha_rd_req_valid    (cha_rd_req_valid),
        .cha_rd_req_ready    (cha_rd_req_ready),
        .cha_rd_req          (cha_rd_req),
        .cha_rd_rsp_valid    (cha_rd_rsp_valid),
        .cha_rd_rsp_data     (cha_rd_rsp_data),
        .cha_rd_rsp_pop      (cha_rd_rsp_pop),
        .cha_wb_wr_en        (cha_wb_wr_en),
        .cha_wb_wr_addr      (cha_wb_wr_addr),
        .cha_wb_wr_data      (cha_wb_wr_data),
        .cha_blk_valid       (cha_blk_valid),
        .cha_blk_ready       (cha_blk_ready),
        .cha_blk             (cha_blk),
        .cha_blk_done        (cha_blk_done),
        .cha_blk_done_buffer (cha_blk_done_buffer),
        .cha_ready           (cha_ready),
        .chb_rd_req_valid    (chb_rd_req_valid),
        .chb_rd_req_ready    (chb_rd_req_ready),
        .chb_rd_req          (chb_rd_req),
        .chb_rd_rsp_valid    (chb_rd_rsp_valid),
        .chb_rd_rsp_data     (chb_rd_rsp_data),
        .chb_rd_rsp_pop      (chb_rd_rsp_pop),
        .chb_wb_wr_en        (chb_wb_wr_en),
        .chb_wb_wr_addr      (chb_wb_wr_addr),
        .chb_wb_wr_data      (chb_wb_wr_data),
        .chb_blk_valid       (chb_blk_valid),
        .chb_blk_ready       (chb_blk_ready),
        .chb_blk             (chb_blk),
        .chb_blk_done        (chb_blk_done),
        .chb_blk_done_buffer (chb_blk_done_buffer),
        .chb_ready           (chb_ready),
        .wbuf_over_quarter   (wbuf_over_quarter),
        .cal_index           (cal_index),
        .cal_status_a        (cal_status_a),
        .cal_status_b        (cal_status_b),
        .cal_bit_a           (cal_bit_a),
        .cal_bit_b           (cal_bit_b),
        .ctu_slot_busy       (),
        .lane_busy           (),
        .lane_fault          (),
        .ref_users           ()
    );

endmodule
