// ===================================================================
// sbm_rx_phy.v : input delays and IDDR71B deserializers, inbound pairs
// ===================================================================
module sbm_rx_phy #(
    parameter PAIRS = 8
) (
    input  wire               eclk,
    input  wire               sclk,
    input  wire               rst,
    input  wire [PAIRS-1:0]   data_p,
    output reg  [7*PAIRS-1:0] lane_bits,

    // ---- delay control, one DELAYF a pair ---------------------------
    input  wire               delay_loadn,
    input  wire               delay_direction,
    input  wire [PAIRS-1:0]   delay_move,
    output wire [PAIRS-1:0]   delay_cflag
);

    wire [6:0]       q [0:PAIRS-1];
    wire [PAIRS-1:0] delayed;

`ifdef SBM_RX_FWD_PLL
    wire unused_delay = &{1'b0, delay_loadn, delay_direction, delay_move};
`endif

    // IDDR71B publishes the seven samples of a word in the time order
    // Q4 Q5 Q6 Q0 Q1 Q2 Q3, so they are put back in order here with
    // the first bit at bit 6. ALIGNWD is tied off because nextpnr-ecp5
    // leaves it unrouted, and word alignment is done in the fabric.
    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : pair
`ifdef SBM_RX_FWD_PLL
            assign delayed[p]     = data_p[p];
            assign delay_cflag[p] = 1'b0;
`else
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) delay (
                .A         (data_p[p]),
                .LOADN     (delay_loadn),
                .MOVE      (delay_move[p]),
                .DIRECTION (delay_direction),
                .Z         (delayed[p]),
                .CFLAG     (delay_cflag[p])
            );
`endif

            IDDR71B deserializer (
                .D       (delayed[p]),
                .ECLK    (eclk),
                .SCLK    (sclk),
                .RST     (rst),
                .ALIGNWD (1'b0),
                .Q0      (q[p][0]),
                .Q1      (q[p][1]),
                .Q2      (q[p][2]),
                .Q3      (q[p][3]),
                .Q4      (q[p][4]),
                .Q5      (q[p][5]),
                .Q6      (q[p][6])
            );

            always @(posedge sclk)
                lane_bits[7*p +: 7] <= {q[p][4], q[p][5], q[p][6],
                                        q[p][0], q[p][1], q[p][2], q[p][3]};
        end
    endgenerate

endmodule
