// ===================================================================
// sbm_pulse_sync.v : toggle handshake for single pulses
// ===================================================================
module sbm_pulse_sync (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output reg  dst_pulse
);

    // The toggle, its synchronizer and the destination's last level have
    // no reset, so a reset of either side alone cannot set the two levels
    // apart and make a pulse. A source reset only refuses new pulses. The
    // last level follows the toggle through a destination reset, and a
    // pulse that arrives then is lost.

    // ---- source toggle --------------------------------------------
    // Pulses closer than three destination clocks apart can cancel in pairs.
    reg  src_toggle;
    wire dst_toggle;
    reg  dst_last;

    // Configuration loads both levels equal.
    initial begin
        src_toggle = 1'b0;
        dst_last   = 1'b0;
    end

    always @(posedge src_clk)
        if (src_pulse && !src_rst)
            src_toggle <= ~src_toggle;

    // ---- destination edge -----------------------------------------
    sbm_sync #(.WIDTH(1), .STAGES(2)) sync_toggle (
        .clk (dst_clk),
        .rst (1'b0),
        .d   (src_toggle),
        .q   (dst_toggle)
    );

    always @(posedge dst_clk)
        dst_last <= dst_toggle;

    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst)
            dst_pulse <= 1'b0;
        else
            dst_pulse <= dst_toggle ^ dst_last;
    end

endmodule
