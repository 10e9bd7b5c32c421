// ===================================================================
// sbm_link_rx.v : inbound link, pins to receive FIFO
// ===================================================================
`include "sbm_defs.vh"

module sbm_link_rx #(
    parameter PAIRS     = 8,
    parameter FIFO_ADDR = 10
) (
    // ---- rx domain ------------------------------------------------
    input  wire               eclk_rx,
    input  wire               clk_rx,
    input  wire               rst_rx,
    input  wire               phy_rst_rx,
    input  wire [PAIRS-1:0]   rx_data_p,
    input  wire               rx_clk_p,
`ifdef SBM_WORD_LINK
    input  wire               inject_valid,
    input  wire [7*PAIRS-1:0] inject_word,
`endif
    output wire               rx_link_up,

    // ---- core domain ----------------------------------------------
    input  wire               clk_core,
    input  wire               rst_core,
    output wire               rxq_valid,
    input  wire               rxq_ready,
    output wire [2:0]         rxq_kind,
    output wire [63:0]        rxq_data,
    output wire               rx_heartbeat,

    // ---- receiver status, core domain -----------------------------
    output wire [31:0]        rx_status,
    output wire [31:0]        rx_train_fails,
    output wire [31:0]        rx_drift,
    output wire [31:0]        rx_taps_low,
    output wire [31:0]        rx_taps_high,
    output wire [31:0]        rx_eyes
);

    wire               word_valid;
    wire [7*PAIRS-1:0] word;
    wire               lanes_locked;
    wire               relock;

    wire               clock_active;
    wire               retrain;

`ifdef SBM_WORD_LINK
    assign word_valid   = inject_valid;
    assign word         = inject_word;
    assign lanes_locked = 1'b1;
    assign clock_active = 1'b1;
    assign retrain      = 1'b0;
    wire   unused_pins  = &{1'b0, rx_data_p, rx_clk_p, eclk_rx, phy_rst_rx};
`elsif SBM_RX_FWD_PLL
    wire [7*PAIRS-1:0] lane_bits;

    sbm_rx_phy #(.PAIRS(PAIRS)) phy (
        .eclk            (eclk_rx),
        .sclk            (clk_rx),
        .rst             (phy_rst_rx),
        .data_p          (rx_data_p),
        .lane_bits       (lane_bits),
        .delay_loadn     (1'b1),
        .delay_direction (1'b0),
        .delay_move      ({PAIRS{1'b0}}),
        .delay_cflag     ()
    );

    sbm_rx_align #(.PAIRS(PAIRS)) align (
        .clk        (clk_rx),
        .rst        (rst_rx),
        .lane_bits  (lane_bits),
        .relock     (relock),
        .word_valid (word_valid),
        .word       (word),
        .locked     (lanes_locked)
    );

    assign clock_active = 1'b1;
    assign retrain      = 1'b0;
    wire   unused_pins  = &{1'b0, rx_clk_p};
`else
    // ---- nine delayed lanes, the word clock last ------------------
    wire [7*PAIRS+6:0] lane_bits;
    wire               delay_loadn;
    wire               delay_direction;
    wire [PAIRS:0]     delay_move;
    wire [PAIRS:0]     delay_cflag;
    wire               align_enable;

    sbm_rx_phy #(.PAIRS(PAIRS + 1)) phy (
        .eclk            (eclk_rx),
        .sclk            (clk_rx),
        .rst             (phy_rst_rx),
        .data_p          ({rx_clk_p, rx_data_p}),
        .lane_bits       (lane_bits),
        .delay_loadn     (delay_loadn),
        .delay_direction (delay_direction),
        .delay_move      (delay_move),
        .delay_cflag     (delay_cflag)
    );

    sbm_rx_align #(.PAIRS(PAIRS)) align (
        .clk        (clk_rx),
        .rst        (rst_rx),
        .lane_bits  (lane_bits[7*PAIRS-1:0]),
        .relock     (relock || !align_enable),
        .word_valid (word_valid),
        .word       (word),
        .locked     (lanes_locked)
    );

    // ---- trainer ----------------------------------------------------
    // Its status registers take the core reset, brought into the rx
    // domain, so that a realign does not clear what caused it.
    wire               keep_rst;
    wire [1:0]         train_state;
    wire [2:0]         sticky;
    wire [PAIRS:0]     failed;
    wire [31:0]        fail_count;
    wire [7:0]         drift_net;
    wire [7:0]         eye_narrowest;
    wire [7:0]         eye_widest;
    wire [7*PAIRS+6:0] taps;

    sbm_reset_sync keep_reset (.clk (clk_rx), .arst (rst_core), .rst (keep_rst));

    sbm_rx_train #(.PAIRS(PAIRS)) trainer (
        .clk             (clk_rx),
        .rst             (rst_rx),
        .keep_rst        (keep_rst),
        .lane_bits       (lane_bits),
        .aligned         (lanes_locked),
        .delay_loadn     (delay_loadn),
        .delay_direction (delay_direction),
        .delay_move      (delay_move),
        .delay_cflag     (delay_cflag),
        .state           (train_state),
        .align_enable    (align_enable),
        .clock_active    (clock_active),
        .retrain         (retrain),
        .sticky          (sticky),
        .failed          (failed),
        .fail_count      (fail_count),
        .drift_net       (drift_net),
        .eye_narrowest   (eye_narrowest),
        .eye_widest      (eye_widest),
        .taps            (taps)
    );

    // ---- status to the core ---------------------------------------
    wire [1:0]         core_state;
    wire [2:0]         core_sticky;
    wire [PAIRS:0]     core_failed;
    wire [7:0]         core_drift_net;
    wire [7*PAIRS+6:0] core_taps;

    sbm_bus_sync #(.WIDTH(2 + 3 + (PAIRS + 1) + 32 + 8 + 16 + 7 * (PAIRS + 1))) sync_status (
        .src_clk   (clk_rx),
        .src_rst   (keep_rst),
        .src_value ({train_state, sticky, failed, fail_count, drift_net, eye_widest, eye_narrowest, taps}),
        .dst_clk   (clk_core),
        .dst_rst   (rst_core),
        .dst_value ({core_state, core_sticky, core_failed, rx_train_fails, core_drift_net,
                     rx_eyes[15:0], core_taps})
    );

    assign rx_status    = {15'd0, core_failed, 3'd0, core_sticky, core_state};
    assign rx_drift     = {17'd0, core_taps[7*PAIRS +: 7], core_drift_net};
    assign rx_taps_low  = {1'b0, core_taps[21 +: 7], 1'b0, core_taps[14 +: 7],
                           1'b0, core_taps[7 +: 7],  1'b0, core_taps[0 +: 7]};
    assign rx_taps_high = {1'b0, core_taps[49 +: 7], 1'b0, core_taps[42 +: 7],
                           1'b0, core_taps[35 +: 7], 1'b0, core_taps[28 +: 7]};
    assign rx_eyes[31:16] = 16'd0;
`endif

`ifdef SBM_WORD_LINK
    assign rx_status      = 32'd0;
    assign rx_train_fails = 32'd0;
    assign rx_drift       = 32'd0;
    assign rx_taps_low    = 32'd0;
    assign rx_taps_high   = 32'd0;
    assign rx_eyes        = 32'd0;
`elsif SBM_RX_FWD_PLL
    assign rx_status      = 32'd0;
    assign rx_train_fails = 32'd0;
    assign rx_drift       = 32'd0;
    assign rx_taps_low    = 32'd0;
    assign rx_taps_high   = 32'd0;
    assign rx_eyes        = 32'd0;
`endif

    // ---- deframer -------------------------------------------------
    wire        fifo_valid;
    wire [66:0] fifo_data;
    wire        fifo_commit;
    wire        fifo_discard;
    wire        fifo_room;

    sbm_rx_deframe deframe (
        .clk          (clk_rx),
        .rst          (rst_rx),
        .in_valid     (word_valid),
        .in_word      (word),
        .lanes_locked (lanes_locked),
        .retrain      (retrain),
        .relock       (relock),
        .fifo_valid   (fifo_valid),
        .fifo_data    (fifo_data),
        .fifo_commit  (fifo_commit),
        .fifo_discard (fifo_discard),
        .fifo_room    (fifo_room),
        .link_up      (rx_link_up)
    );

    // ---- crossing to the core -------------------------------------
    sbm_async_fifo #(.WIDTH(67), .ADDR_WIDTH(FIFO_ADDR), .PACKET(1)) fifo (
        .wr_clk     (clk_rx),
        .wr_rst     (rst_rx),
        .wr_valid   (fifo_valid),
        .wr_ready   (),
        .wr_room    (fifo_room),
        .wr_data    (fifo_data),
        .wr_commit  (fifo_commit),
        .wr_discard (fifo_discard),
        .rd_clk     (clk_core),
        .rd_rst     (rst_core),
        .rd_valid   (rxq_valid),
        .rd_ready   (rxq_ready),
        .rd_data    ({rxq_kind, rxq_data})
    );

    // ---- word clock heartbeat -------------------------------------
    // A toggle every eight word clocks feeds the core's clock-loss
    // watchdog. It stops while the word-clock lane shows no edges.
    reg [2:0] beat_count;
    reg       beat_toggle;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            beat_count  <= 3'd0;
            beat_toggle <= 1'b0;
        end else begin
            if (clock_active)
                beat_count <= beat_count + 1'b1;
            if (clock_active && beat_count == 3'd7)
                beat_toggle <= ~beat_toggle;
        end
    end

    sbm_sync #(.WIDTH(1)) sync_heartbeat (
        .clk (clk_core), .rst (rst_core), .d (beat_toggle), .q (rx_heartbeat));

endmodule
